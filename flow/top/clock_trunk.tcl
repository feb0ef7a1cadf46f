# CORE CLOCK TRUNK
# The core clock enters the east spine at mid-height. A trunk of buffers in the spine splits in two at every
# level, with equal wires on either side, down to one tap level with each partition's clock pin. Every tap
# drives its partition and the top's registers nearest to it, and the tree builder then builds below the taps
# alone. The partitions' views carry about 230 ps of their own tree at SS, so the tree below each tap pads
# its registers to the partition's latency, which keeps the taps balanced.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

set taps {}
set sinks {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set box [$pin getBBox]
    lappend taps [list [expr {([$box yMin] + [$box yMax]) / 2}] $pin {}]
  } else {
    lappend sinks $pin
  }
}
foreach pin [$clock_net getITerms] {
  $pin disconnect
}

# TRUNK LEVELS
# A node is {y partition_pin children}. Pairs of neighbours get a parent halfway between them.
set level [lsort -integer -index 0 $taps]
while {[llength $level] > 1} {
  set parents {}
  foreach {low high} $level {
    if {$high eq ""} {
      lappend parents $low
    } else {
      lappend parents [list [expr {([lindex $low 0] + [lindex $high 0]) / 2}] {} [list $low $high]]
    }
  }
  set level $parents
}
set root [lindex $level 0]

# TRUNK BUFFERS
global trunk_nets tap_nets trunk_count
set trunk_nets {}
set tap_nets {}
set trunk_count 0

proc trunk_buffer {y input} {
  upvar #0 trunk_nets trunk_nets trunk_count count
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {[$core xMax] - [ord::microns_to_dbu [expr {$::env(EAST_SPINE) / 2.0}]]}]
  set name clock_trunk_$count
  incr count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_BUFFER)] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_nets $output
  return $output
}

proc build_trunk {node input} {
  upvar #0 tap_nets tap_nets
  lassign $node y pin children
  set output [trunk_buffer $y $input]
  if {$pin ne {}} {
    $pin connect $output
    lappend tap_nets [list $y $output]
    return
  }
  set segment [ord::microns_to_dbu $::env(TRUNK_SEGMENT)]
  foreach child $children {
    set child_y [lindex $child 0]
    if {abs($child_y - $y) > $segment} {
      build_trunk $child [trunk_buffer [expr {($y + $child_y) / 2}] $output]
    } else {
      build_trunk $child $output
    }
  }
}
build_trunk $root $clock_net

# SINKS TO TAPS
foreach pin $sinks {
  set box [[$pin getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach tap $tap_nets {
    set distance [expr {abs([lindex $tap 0] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $tap 1]]
    }
  }
  $pin connect [lindex $best 1]
}
utl::info FLW 220 "clock trunk of $trunk_count buffers with [llength $tap_nets] taps, [llength $sinks] registers hung on them"
detailed_placement

# TREES BELOW THE TAPS
set tree_nets [lmap tap $tap_nets {[lindex $tap 1] getName}]
foreach port $::env(OTHER_CLOCK_PORTS) {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -max_skew $::env(CLOCK_MAX_SKEW) \
  -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# USEFUL SKEW
# The upper bits of the occupancy hub's added and removed counts capture the partitions' occupancy outputs
# across half the die and through the hub's adders. The partitions launch from their own tree, which their
# views fix at about 220 ps at SS, while the extracted top tree came out 70 ps faster than its estimate, so
# those registers get a short chain of buffers ahead of their clock pins. Their own paths onward kept over
# 100 ps of setup slack and their hold over 80 ps at FF.
set skew_pins {}
foreach inst [$block getInsts] {
  if {[regexp $::env(SKEW_REGISTERS) [string map {\\ {}} [$inst getName]]]} {
    set pin [$inst findITerm CLK]
    dict lappend skew_pins [[$pin getNet] getName] [sta::db_to_sta_pin $pin]
  }
}
dict for {net pins} $skew_pins {
  set loads $pins
  for {set stage 0} {$stage < $::env(SKEW_STAGES)} {incr stage} {
    set buffer [insert_buffer -buffer_cell $::env(SKEW_BUFFER) -load_pins $loads \
      -buffer_name clock_skew_ -net_name clock_skew_net_]
    set loads [sta::db_to_sta_pin [$buffer findITerm A]]
  }
}
utl::info FLW 221 "[dict size $skew_pins] leaf nets, [llength [concat {*}[dict values $skew_pins]]] registers delayed by $::env(SKEW_STAGES) buffers each"
