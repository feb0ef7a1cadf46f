foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The viewer leaves out cells under about four pixels a micron, so a large layout is shown in part.
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
save_image {*}$area -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
