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
set top_level [[$tech findLayer M6] getRoutingLevel]
set highest 0
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_WEST_EAST PIN_LAYER_NORTH_SOUTH} {
  set highest [expr {max($highest, [[$tech findLayer $setting($name)] getRoutingLevel])}]
}
verdict [expr {$highest <= $top_level}] layers \
  "signals on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), pins on $setting(PIN_LAYER_WEST_EAST) and $setting(PIN_LAYER_NORTH_SOUTH), M6 at most"

set high_pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$term getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] pins above M6 [lrange $high_pins 0 2]"

set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict set supply_layers "no $name" 1
    continue
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq {M6}}] supply_pins "supply pins on [join [dict keys $supply_layers] {, }]"

# OUTLINE AND UTILIZATION
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {$ratio > 1.8 && $ratio < 2.2}] outline "core [um [$core dx]] x [um [$core dy]] um, ratio [format %.2f $ratio]"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
verdict [expr {$utilization <= $::env(MAX_UTILIZATION)}] utilization \
  "[format %.1f [expr {100 * $utilization}]]% of the core (cells with taps and macros), at most [expr {100 * $::env(MAX_UTILIZATION)}]%"

# MACROS
set macros {}
set banks {}
set ages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[string match $setting(BANK_MACROS) [$inst getName]]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  } elseif {[string match $setting(AGE_MACROS) [$inst getName]]} {
    lappend ages $inst
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
verdict [expr {[llength $macros] == 6 && [llength $banks] == 4 && [llength $ages] == 2}] macro_count \
  "[llength $macros] macros, [llength $banks] counter banks, [llength $ages] age files"

# A macro may stand above the south edge by less than a row, where no row can open below it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getOrient] in {R0 MY} && [$inst isFixed]}] orientation "$name fixed, [$inst getOrient]"
  set gap [expr {[$box yMin] - [$core yMin]}]
  verdict [expr {$gap >= 0 && $gap < $row_height && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] south_edge \
    "$name at ([um [$box xMin]], [um [$box yMin]])"
}

# The pins are on the west edge in R0 and on the east edge in MY.
proc pin_edge {inst} {
  set box [$inst getBBox]
  expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}
}
set pin_edges {}
foreach {first second} $banks {
  if {$second eq ""} break
  set channel [expr {[pin_edge $second] - [pin_edge $first]}]
  verdict [expr {[$first getOrient] eq "MY" && [$second getOrient] eq "R0" && $channel >= [ord::microns_to_dbu 14]}] bank_pair \
    "[$first getName] and [$second getName] face each other across [um $channel] um"
}
set middle [expr {([[[lindex $banks 0] getBBox] xMin] + [[[lindex $banks end] getBBox] xMax]) / 2.0}]
verdict [expr {$middle > [$core xMin] + [$core dx] / 3.0 && $middle < [$core xMin] + 2 * [$core dx] / 3.0}] bank_middle \
  "the counter banks are centred at [um [expr {round($middle)}]] um, in a core from [um [$core xMin]] to [um [$core xMax]] um"
set west_banks [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set east_ages [tcl::mathfunc::max {*}[lmap inst $ages {[$inst getBBox] xMax}]]
verdict [expr {$east_ages < $west_banks}] ages_west "the age files end at [um $east_ages] um, west of the banks at [um $west_banks] um"

# KEEP-OUTS AND ROWS
# No cell within the halo of a macro, no row piece under a tap span, and rows at least MIN_PIN_BAND deep
# along every pin edge, over the macro's whole height.
set halo_x [ord::microns_to_dbu $setting(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $setting(MACRO_ROWS_HALO_Y)]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
        [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] halo "$intruders cells inside a macro halo of $setting(MACRO_ROWS_HALO_X) x $setting(MACRO_ROWS_HALO_Y) um"

set short 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < [ord::microns_to_dbu $setting(MIN_ROW_WIDTH)]} {
    incr short
  }
}
verdict [expr {$short == 0}] row_width "$short row pieces shorter than $setting(MIN_ROW_WIDTH) um"

set band [ord::microns_to_dbu $::env(MIN_PIN_BAND)]
# Row ends snap inwards to the site grid, by up to one site.
set snap [[[lindex [$block getRows] 0] getSite] getWidth]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set low [expr {[$box xMin] - $halo_x - $band}]
    set high [expr {[$box xMin] - $halo_x - $snap}]
  } else {
    set low [expr {[$box xMax] + $halo_x + $snap}]
    set high [expr {[$box xMax] + $halo_x + $band}]
  }
  set covered {}
  foreach row [$block getRows] {
    set rows_box [$row getBBox]
    if {[$rows_box yMin] < [$box yMin] || [$rows_box yMax] > [$box yMax]} continue
    dict set covered [$rows_box yMin] [expr {[dict exists $covered [$rows_box yMin]] && [dict get $covered [$rows_box yMin]] ||
      ([$rows_box xMin] <= $low && [$rows_box xMax] >= $high)}]
  }
  set checked [dict size $covered]
  set missing [llength [lsearch -all [dict values $covered] 0]]
  verdict [expr {$missing == 0 && $checked > 0}] pin_band "[$macro getName]: rows $::env(MIN_PIN_BAND) um deep along the pin edge, $missing rows short"
}

# PINS
set wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[string match arr_* $name]} {
    set edge west
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match dec_* $name]} {
    set edge east
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set edge north
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok} {
    lappend wrong "$name off the $edge edge"
  }
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 2]"

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through SI and QN of scan flops, and through buffers and
# inverters that repair put in, which must come in pairs.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [list [expr {$inverted ? "inverted" : "port"}] [$term getName]]
    }
  }
  return $found
}

set chained 0
set lengths {}
set chains 0
set broken {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} continue
  incr chains
  set net [$term getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength [lsearch -all -index 0 $loads inverted]]} {
      lappend broken "$name is inverted after $length flops at [$net getName]"
      break
    } elseif {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[info exists seen($inst)]} {
        lappend broken "$name loops"
        break
      }
      set seen($inst) 1
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && $ports eq [list [list port scan_out\[$index\]]]} {
      break
    } else {
      lappend broken "$name breaks after $length flops at [$net getName] ([llength $flops] flops, [llength $ports] ports)"
      break
    }
  }
  lappend lengths $length
  incr chained $length
}
# Spare flops stay out of the chains, and are counted apart.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
verdict [expr {$chains == $setting(SCAN_CHAINS) && [llength $broken] == 0}] chains "$chains chains of $setting(SCAN_CHAINS) [join $broken {, }]"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict [expr {$chained == $scan_flops && $plain_flops == 0 && $spread <= 1}] chain_cover \
  "$chained of $scan_flops scan flops on chains of [join $lengths {, }], $plain_flops flops without scan, $spare_flops spare flops outside the chains"

source [file join [file dirname [info script]] check_spares.tcl]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
