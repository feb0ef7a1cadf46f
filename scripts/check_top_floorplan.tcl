foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# SETTINGS
foreach file $::env(SETTINGS) {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      set setting($name) $value
    }
  }
  close $in
}

set failures 0
proc verdict {ok name text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# ROUTING LAYERS
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
set layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_WEST_EAST PIN_LAYER_NORTH_SOUTH} {
  lappend layers $setting($name)
}
lappend layers {*}[split $setting(LONG_NET_LAYERS) -]
set highest [tcl::mathfunc::max {*}[lmap name $layers {[$tech findLayer $name] getRoutingLevel}]]
verdict [expr {$highest <= $top_level}] layers \
  "signals on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), long nets on $setting(LONG_NET_LAYERS), $::env(TOP_LAYER) at most"

set high_pins {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$term getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] signal pins above $::env(TOP_LAYER) [lrange $high_pins 0 2]"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] wire_layers "$high_wires signal wire shapes above $::env(TOP_LAYER)"

# PARTITIONS
# Pipe 0 stands at the north, and each lower pipe one channel below the last.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $setting(PARTITION_MASTER)} continue
  regexp {(\d+)$} [$inst getName] -> pipe
  lappend partitions [list $pipe $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
verdict [expr {[llength $partitions] == $::env(PARTITIONS)}] partition_count "[llength $partitions] partitions"

set turned {}
foreach inst $partitions {
  if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
    lappend turned [$inst getName]
  }
}
verdict [expr {[llength $turned] == 0}] orientation "[llength $turned] partitions not fixed in R0 [lrange $turned 0 2]"

set lefts [lsort -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
verdict [expr {[llength $lefts] == 1}] column "west edges at [join [lmap x $lefts {um $x}] {, }] um"

set margin [expr {[lindex [lsort -integer $lefts] 0] - [$core xMin]}]
verdict [expr {$margin >= [ord::microns_to_dbu $::env(MIN_WEST_MARGIN)]}] west_margin \
  "[um $margin] um between the core's west edge and the partitions, at least $::env(MIN_WEST_MARGIN) um"

set order {}
foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
  if {[[$lower getBBox] yMin] > [[$upper getBBox] yMin]} {
    lappend order "[$lower getName] above [$upper getName]"
  }
}
set stacked [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] yMin] $inst}]]
set channels {}
foreach lower [lrange $stacked 0 end-1] upper [lrange $stacked 1 end] {
  lappend channels [expr {[[[lindex $upper 1] getBBox] yMin] - [[[lindex $lower 1] getBBox] yMax]}]
}
verdict [expr {[llength $order] == 0}] pipe_order "[llength $order] partitions out of pipe order [lrange $order 0 1]"
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
verdict [expr {$widest <= [ord::microns_to_dbu $::env(MAX_CHANNEL)]}] channels \
  "channels of [join [lmap channel $channels {um $channel}] {, }] um, at most $::env(MAX_CHANNEL) um"

# TAPS
# Every row piece that holds a cell holds a tap too, since the tap rule counts from the nearest one.
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set tapped {}
set filled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {![dict exists $pieces [$box yMin]]} continue
  foreach piece [dict get $pieces [$box yMin]] {
    lassign $piece low high
    if {[$box xMin] >= $low && [$box xMax] <= $high} {
      set key "[$box yMin] $low"
      if {[string match TAPCELL* [$master getName]]} {
        dict set tapped $key 1
      } else {
        dict set filled $key 1
      }
      break
    }
  }
}
set untapped {}
foreach key [dict keys $filled] {
  if {![dict exists $tapped $key]} {
    lappend untapped $key
  }
}
set example [lmap key [lrange $untapped 0 1] {lassign $key y x; format "(%s, %s)" [um $x] [um $y]}]
verdict [expr {[llength $untapped] == 0}] taps \
  "[llength $untapped] of [dict size $filled] row pieces with cells have no tap [join $example {, }]"

# PINS
# Arrivals west, decisions and the core clock and reset east, departures and credits north, the rest south.
set wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[string match arr* $name]} {
    set edge west
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match dec* $name] || $name in {core_clk core_rst_n}} {
    set edge east
    set ok [expr {[$box xMax] == [$die xMax]}]
  } elseif {[string match dep* $name] || [string match crd* $name]} {
    set edge north
    set ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set edge south
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$ok} {
    lappend wrong "$name off the $edge edge"
  }
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 2]"

# Each pipe's arrival and decision pins stand level with the partition's own pins, within half a track,
# since the top's pins snap to its own track grid.
set tolerance [[$tech findLayer $setting(PIN_LAYER_WEST_EAST)] getPitch]
set uneven {}
set compared 0
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> pipe
  foreach pin [$inst getITerms] {
    if {![regexp {^(arr|dec)_(.*)$} [[$pin getMTerm] getName] -> interface rest]} continue
    set term [$block findBTerm $interface$pipe\_$rest]
    if {$term eq "NULL"} continue
    incr compared
    set inner [$pin getBBox]
    set outer [[lindex [$term getBPins] 0] getBBox]
    if {abs([$inner yMin] + [$inner yMax] - [$outer yMin] - [$outer yMax]) >= $tolerance} {
      lappend uneven [$term getName]
    }
  }
}
verdict [expr {$compared > 0 && [llength $uneven] == 0}] pin_levels \
  "[llength $uneven] of $compared arrival and decision pins off their partition's pin by half a track or more [lrange $uneven 0 2]"

source [file join [file dirname [info script]] check_spares.tcl]

if {$failures} {
  puts "check_top_floorplan: $failures checks failed"
  exit 1
}
puts "check_top_floorplan: all checks passed"
