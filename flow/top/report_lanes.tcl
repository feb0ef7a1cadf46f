# DEPARTURE LANES
# Worst setup slack at the slow corner on each pipe's four departure paths: the north pins into its skid
# buffer, the skid buffer out to the ready pin, the skid buffer down to the partition's pins, and the
# partition's ready back up to the skid buffer. LANE_SPEF names the parasitics, else the extraction with
# via resistance or the flow's own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} elseif {[file exists $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_vias.spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_vias.spef
} elseif {[file exists $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max -scene slow -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    utl::error FLW 240 "no path for $args"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

proc place_of {pins} {
  set box [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getBBox]
  format "%.0f %.0f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]
}

set out [open $::env(LANE_REPORT) w]
puts $out [format "%-5s %8s %8s %10s %10s  %s" pipe pins ready partition returned "read select at (um)"]
for {set pipe 0} {$pipe < 8} {incr pipe} {
  set skid [get_cells "g_pipe\\\[$pipe\\\].u_departure_buffer.*"]
  set select [get_pins -of_objects [get_cells "g_pipe\\\[$pipe\\\].u_departure_buffer.read_slot*"] -filter "direction == output"]
  puts $out [format "%-5d %8s %8s %10s %10s  %s" $pipe \
    [worst -from [get_ports "dep${pipe}_valid dep${pipe}_data*"]] \
    [worst -to [get_ports dep${pipe}_ready]] \
    [worst -to [get_pins "u_pipe$pipe/dep_valid u_pipe$pipe/dep_data*"]] \
    [worst -from [get_pins u_pipe$pipe/dep_ready] -to $skid] \
    [place_of $select]]
}
close $out
