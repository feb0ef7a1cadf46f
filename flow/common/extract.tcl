# EXTRACTION WITH VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the router's own extraction, which reads
# none either, counted the departure lane to pipe 7 (26 repeaters, each with via stacks up to M7) 13.6 ps
# faster than sign-off. This extraction gives every cut the kit's resistance and reads the layout as DEF,
# as sign-off does.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The cut resistances come from the platform's RC settings at run time, in kilohms a cut as the libraries'
# units give them, so that the flow's extraction and sign-off's read the same figures.
set tech [ord::get_db_tech]
set settings [open $::env(RC_SETTINGS)]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    utl::info FLW 170 "cut layer $layer: [expr {1000.0 * $kilohms}] ohms"
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  utl::error FLW 171 "no cut resistance in $::env(RC_SETTINGS)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
