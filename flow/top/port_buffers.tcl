# PORT BUFFERS
# Every input that switches drives one buffer of its own. Timing-driven placement and repair leave some
# inputs wired to several gates or straight to a partition pin, and those get a buffer beside the pin.
set block [ord::get_db_block]
set added 0
foreach port [all_inputs -no_clocks] {
  set term [$block findBTerm [get_name $port]]
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  set box [$term getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER_CELL) -location $location \
    -buffer_name port_buffer -net_name port_net
  incr added
}
utl::info FLW 195 "$added inputs given a buffer of their own"
