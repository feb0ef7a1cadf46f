# PINS
# Each pipe's arrival pins are on the west edge and its decision pins on the east edge, each level with the
# partition's own pin, so the wires run straight across the margin and the spine. Departures and credits
# are on the north edge in pipe order; AHB-Lite, the fabric clock and reset and the test ports are on the
# south edge, with its east end kept for scan; the core clock and reset enter the east edge at mid-height.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set placed {}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    regexp {(\d+)$} [$inst getName] -> pipe
    dict set partitions $pipe $inst
  }
}
dict for {pipe inst} $partitions {
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {![regexp {^(arr|dec)_(.*)$} $name -> interface rest]} continue
    set port $interface$pipe\_$rest
    if {[$block findBTerm $port] eq "NULL"} continue
    set box [$pin getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {$interface eq "arr" ? 0 : $width}]
    place_pin -pin_name $port -layer $::env(PIN_LAYER_WEST_EAST) -location [list $x $y] -force_to_die_boundary
    lappend placed $port
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc spread_pins {names layer y low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $position $y] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set north {}
for {set pipe 0} {$pipe < [dict size $partitions]} {incr pipe} {
  lappend north {*}[port_names [list dep${pipe}_valid dep${pipe}_data* dep${pipe}_ready]]
}
lappend north {*}[port_names {crd_valid crd_dest* crd_count*}]
spread_pins $north $::env(PIN_LAYER_NORTH_SOUTH) $height 1.0 [expr {$width - 1.0}]

set south [port_names {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                       ahb_hreadyout ahb_hresp ahb_hrdata* fabric_clk fabric_rst_n scan_en test_mode}]
spread_pins $south $::env(PIN_LAYER_NORTH_SOUTH) 0 1.0 [expr {$width - $::env(SCAN_PIN_SPAN)}]

# The scan ports take the east end of the south edge, each chain's input beside its output.
set scan {}
foreach input [port_names {scan_in[*]}] {
  lappend scan $input [string map {scan_in scan_out} $input]
}
spread_pins $scan $::env(PIN_LAYER_NORTH_SOUTH) 0 [expr {$width - $::env(SCAN_PIN_SPAN)}] $width

# The core clock and reset enter the channel between pipes 3 and 4.
set above [[dict get $partitions 3] getBBox]
set below [[dict get $partitions 4] getBBox]
set middle [ord::dbu_to_microns [expr {([$above yMin] + [$below yMax]) / 2}]]
place_pin -pin_name core_clk -layer $::env(PIN_LAYER_WEST_EAST) -location [list $width [expr {$middle + 1}]] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $::env(PIN_LAYER_WEST_EAST) -location [list $width [expr {$middle - 1}]] -force_to_die_boundary

set total [expr {[llength $placed] + [llength $north] + [llength $south] + [llength $scan] + 2}]
if {$total != [llength [all_inputs]] + [llength [all_outputs]]} {
  utl::error FLW 101 "$total pins placed, but the design has [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports"
}
