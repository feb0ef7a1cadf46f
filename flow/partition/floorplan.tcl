# PINS
# Arrivals enter on the west and decisions leave on the east, both above the macros. Every other port is on
# the north edge, with the clock at its centre and the east end kept for scan. The reset enters at the
# north-west corner beside both ready outputs, because each ready is gated with it on a path of 81 ps.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
  }
}
set core [$block getCoreArea]
set side_low [expr {[ord::dbu_to_microns [$core yMin]] + $macro_top + 3.0}]
set side_high [expr {[ord::dbu_to_microns [$core yMax]] - 3.0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc spread_pins {names layer edge low high} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $width $position] }
      north { set location [list $position $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set west [port_names {arr_data[*] arr_valid arr_ready}]
spread_pins $west $::env(PIN_LAYER_WEST_EAST) west $side_low $side_high

set east [port_names {dec_valid dec_data[*]}]
spread_pins $east $::env(PIN_LAYER_WEST_EAST) east $side_low $side_high

set north [port_names {core_rst_n dep_ready dep_valid dep_data[*] cong_level[*] occ_free[*] occ_add[*] occ_sub[*]
                       scan_en pipe_id[*] init_done reg_valid reg_write reg_addr[*] reg_wdata[*]
                       reg_ack reg_error reg_rdata[*]}]
set north [linsert $north [expr {[llength $north] / 2}] core_clk]
spread_pins $north $::env(PIN_LAYER_NORTH_SOUTH) north 1.0 [expr {$width - $::env(SCAN_PIN_SPAN)}]

# The scan ports take the east end of the north edge, each chain's input beside its output.
set scan {}
foreach input [port_names {scan_in[*]}] {
  lappend scan $input [string map {scan_in scan_out} $input]
}
spread_pins $scan $::env(PIN_LAYER_NORTH_SOUTH) north [expr {$width - $::env(SCAN_PIN_SPAN)}] $width

set placed [llength [concat $west $east $north $scan]]
if {$placed != [llength [all_inputs]] + [llength [all_outputs]]} {
  utl::error FLW 101 "$placed pins placed, but the design has [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports"
}

# SCAN FLOPS
source $::env(COMMON_DIR)/scan_swap.tcl
