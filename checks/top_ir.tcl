package require json

# INPUTS
foreach name {LEFS TOP_DEF INSTANCE_POWER PARTITION_REPORT SOURCES RC_FILES} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "$name: $path cannot be read"
    }
  }
}
set output $::env(OUTPUT)
file mkdir $output
set_thread_count $::env(THREADS)

# LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rails {VDD VSS}

# Strap pieces on one layer
proc straps {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# LAYER RESISTANCE
# The RC files give kOhm per um of minimum-width wire and kOhm per cut. The database takes ohms per square and
# per cut, so a wire value is scaled by the layer's minimum width.
set values {}
foreach file $::env(RC_FILES) {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_layer_rc\s+(.*?)\s*$} $line -> arguments]} continue
    set options [dict create {*}$arguments]
    if {![dict exists $options -resistance]} continue
    foreach kind {-layer -via} {
      if {[dict exists $options $kind]} {
        dict set values [dict get $options $kind] [dict get $options -resistance]
      }
    }
  }
  close $handle
}

set top_layer ""
foreach rail $rails {
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        set top_layer $layer
      }
    }
  }
}
set top_level [$top_layer getRoutingLevel]

foreach layer [$tech getLayers] {
  set name [$layer getName]
  switch [$layer getType] {
    ROUTING {
      set used [expr {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level}]
    }
    CUT {
      set below [$layer getLowerLayer]
      set above [$layer getUpperLayer]
      set used [expr {$below ne "NULL" && $above ne "NULL" && [$below getRoutingLevel] >= 1
                      && [$above getRoutingLevel] <= $top_level}]
    }
    default {
      set used 0
    }
  }
  if {!$used} continue
  if {![dict exists $values $name] || [dict get $values $name] <= 0} {
    error "no resistance for $name in $::env(RC_FILES)"
  }
  set ohms [expr {[dict get $values $name] * 1000.0}]
  if {[$layer getType] eq "ROUTING"} {
    set ohms [expr {$ohms * [ord::dbu_to_microns [$layer getWidth]]}]
    puts [format "%-3s %8.4f ohm/sq" $name $ohms]
  } else {
    puts [format "%-3s %8.4f ohm/cut" $name $ohms]
  }
  $layer setResistance $ohms
}

# LOAD MASTERS
# Each partition is replaced by one load on every via stack that lands on its M6 supply pins, with an equal
# share of its power. A load's only pin is an M6 square over the via's landing.
set load_size 0.3
set handle [open $output/loads.lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach rail $rails use {POWER GROUND} {
  puts $handle "MACRO ir_load_$rail
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $load_size BY $load_size ;
  PIN $rail
    DIRECTION INOUT ;
    USE $use ;
    PORT
      LAYER M6 ;
        RECT 0 0 $load_size $load_size ;
    END
  END $rail
END ir_load_$rail
"
}
puts $handle "END LIBRARY"
close $handle
read_lef $output/loads.lef

# PARTITION POWER
set handle [open $::env(PARTITION_REPORT)]
set report [json::json2dict [read $handle]]
close $handle
if {![dict exists $report figures power_mw]} {
  error "$::env(PARTITION_REPORT) gives no power_mw"
}
set partition_power [expr {[dict get $report figures power_mw] / 1000.0}]

# LOADS AT THE VIA STACKS
set half [expr {[ord::microns_to_dbu $load_size] / 2}]
set partitions {}
set loads {}
set stack_count {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  error "no $::env(PARTITION_MASTER) in $::env(TOP_DEF)"
}

foreach rail $rails {
  set net [$block findNet $rail]
  set strips {}
  foreach strip [straps $net M7] {
    lassign $strip x0 y0 x1 y1
    if {$x1 - $x0 < $y1 - $y0} {
      lappend strips $strip
    }
  }
  set stacks {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach inst $partitions {
    set partition [$inst getName]
    if {[$inst getOrient] ne "R0"} {
      error "$partition is not in R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set pins {}
    foreach term [[$inst getMaster] getMTerms] {
      if {[$term getName] ne $rail} continue
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend pins [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                               [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
          }
        }
      }
    }

    set points {}
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x < $px0 || $x > $px1 || $y0 > $py0 || $y1 < $py1} continue
        set y [expr {($py0 + $py1) / 2}]
        set landed 0
        foreach stack $stacks {
          lassign $stack sx0 sy0 sx1 sy1
          if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          error [format "%s M7 strap crosses the %s pin at (%.3f, %.3f) without a via" \
            $rail $partition [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        lappend points [list $x $y]
      }
    }
    if {![llength $points]} {
      error "no $rail M7 strap reaches the $partition pins"
    }

    set master [[ord::get_db] findMaster ir_load_$rail]
    set share [expr {$partition_power / [llength $points]}]
    set index 0
    foreach point [lsort -unique $points] {
      lassign $point x y
      set load [odb::dbInst_create $block $master ir_load_${partition}_${rail}_$index]
      $load setOrigin [expr {$x - $half}] [expr {$y - $half}]
      $load setPlacementStatus FIRM
      lappend loads [list $load $rail $partition $share]
      incr index
    }
    dict set stack_count $partition $rail $index
  }
}

# Partitions out
set partition_names {}
foreach inst $partitions {
  set partition [$inst getName]
  puts [format "%s: %d VDD and %d VSS via stacks, %.2f mW" $partition \
    [dict get $stack_count $partition VDD] [dict get $stack_count $partition VSS] [expr {$partition_power * 1000}]]
  lappend partition_names $partition
  odb::dbInst_destroy $inst
}

# Loads on the supply nets
add_global_connection -net VDD -inst_pattern {ir_load_.*} -pin_pattern VDD -power
add_global_connection -net VSS -inst_pattern {ir_load_.*} -pin_pattern VSS -ground
global_connect
foreach entry $loads {
  lassign $entry load rail
  set net [[$load findITerm $rail] getNet]
  if {$net eq "NULL" || [$net getName] ne $rail} {
    error "[$load getName] is not connected to $rail"
  }
}

# INSTANCE POWER
set handle [open $::env(INSTANCE_POWER)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set header [split [lindex $lines 0] \t]
set name_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
  error "$::env(INSTANCE_POWER) has no instance, cell and total_w columns"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  set name [lindex $fields $name_column]
  set cell [lindex $fields $cell_column]
  set power [lindex $fields $power_column]
  if {$name in $partition_names} continue
  set row_power($name) $power
  if {![info exists cell_count($cell)]} {
    set cell_power($cell) 0.0
    set cell_count($cell) 0
  }
  set cell_power($cell) [expr {$cell_power($cell) + $power}]
  incr cell_count($cell)
}

# The file gives timing names, without the escapes that the layout keeps before brackets. A cell that the
# file does not name, such as a buffer of a later repair, takes the mean power of its master there.
set top_power 0.0
set matched 0
set estimated 0
set estimated_power 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ir_load_* $name]} continue
  set key [string map {\\ ""} $name]
  set master [[$inst getMaster] getName]
  if {[info exists row_power($key)]} {
    set power $row_power($key)
    unset row_power($key)
    incr matched
  } elseif {[info exists cell_count($master)]} {
    set power [expr {$cell_power($master) / $cell_count($master)}]
    set estimated_power [expr {$estimated_power + $power}]
    incr estimated
  } else {
    error "$name ($master) has no power in $::env(INSTANCE_POWER), nor has any other $master"
  }
  set_pdnsim_inst_power -inst $name -power $power
  set top_power [expr {$top_power + $power}]
}
set dropped_power 0.0
foreach name [array names row_power] {
  set dropped_power [expr {$dropped_power + $row_power($name)}]
}
puts [format "power: %d top cells from the file, %d more at their master's mean (%.3f mW)" \
  $matched $estimated [expr {$estimated_power * 1000}]]
puts [format "power: %d rows of the file not in the layout (%.3f mW)" [array size row_power] \
  [expr {$dropped_power * 1000}]]

foreach entry $loads {
  lassign $entry load rail partition share
  set_pdnsim_inst_power -inst [$load getName] -power $share
}
puts [format "power: top cells %.2f mW, %d partitions %.2f mW each" [expr {$top_power * 1000}] \
  [llength $partition_names] [expr {$partition_power * 1000}]]

# FEED POINTS
# A source file names no layer, and the analysis takes the nearest node for a point off the grid without a
# warning. Each point must therefore lie on a strap of its rail on the top layer.
set handle [open $::env(SOURCES)]
set table ""
set sources {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*\[+([^\]]+)\]+} $line -> name]} {
    set table [string trim $name]
    continue
  }
  if {$table ne "power" || ![regexp {^\s*sources\.(\w+)\s*=\s*(.*?)\s*$} $line -> rail value]} continue
  set pattern {\[\s*"(\w+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]}
  set rest [regsub -all $pattern $value ""]
  if {![regexp {^\[[\s,]*\]$} $rest]} {
    error "$::env(SOURCES): cannot read the line for $rail: $line"
  }
  foreach {match layer x y} [regexp -all -inline $pattern $value] {
    dict lappend sources $rail [list $layer $x $y]
  }
}
close $handle

set supply $::env(SUPPLY)
foreach rail $rails {
  if {![dict exists $sources $rail]} {
    error "$::env(SOURCES) has no sources for $rail in its \[power\] table"
  }
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $rail -voltage $voltage
  set strips [straps [$block findNet $rail] [$top_layer getName]]
  set handle [open $output/$rail.vsrc w]
  foreach source [dict get $sources $rail] {
    lassign $source layer x y
    if {$layer ne [$top_layer getName]} {
      error "$rail source at $x, $y is on $layer, and the grid's top layer is [$top_layer getName]"
    }
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set size 0
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        break
      }
    }
    if {!$size} {
      error "$rail source at $x, $y is on no $layer strap of $rail"
    }
    puts $handle [format "%.4f, %.4f, %.4f, %.4f" $x $y [ord::dbu_to_microns $size] $voltage]
  }
  close $handle
  puts "$rail: [llength [dict get $sources $rail]] feed points on [$top_layer getName]"
}

# ANALYSIS
# For VSS the drop is the rise above ground.
set worst_drop 0.0
foreach rail $rails {
  file delete $output/$rail.voltage.csv $output/$rail.errors
  analyze_power_grid -net $rail -vsrc $output/$rail.vsrc -voltage_file $output/$rail.voltage.csv \
    -error_file $output/$rail.errors

  set handle [open $output/$rail.voltage.csv]
  gets $handle
  set worst {}
  set by_partition {}
  set seen {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {$terminal ne $rail} continue
    set drop [expr {100.0 * ($rail eq "VDD" ? $supply - $voltage : $voltage) / $supply}]
    if {[regexp {^ir_load_(.+)_(VDD|VSS)_\d+$} $inst -> partition]} {
      set group loads
      dict set seen $inst 1
      if {![dict exists $by_partition $partition] || $drop > [dict get $by_partition $partition]} {
        dict set by_partition $partition $drop
      }
    } else {
      set group top
    }
    if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop [format "%s at (%.3f, %.3f) um" $inst $x $y]]
    }
  }
  close $handle

  foreach entry $loads {
    lassign $entry load load_rail
    if {$load_rail eq $rail && ![dict exists $seen [$load getName]]} {
      error "[$load getName] has no voltage in $output/$rail.voltage.csv"
    }
  }
  foreach group {top loads} label {"top cells" "partition loads"} {
    if {![dict exists $worst $group]} {
      error "$rail: no $label in $output/$rail.voltage.csv"
    }
    lassign [dict get $worst $group] drop where
    puts [format "%s %-15s worst %.3f%% (%.2f mV), %s" $rail $label $drop [expr {$drop * $supply * 10}] $where]
    set worst_drop [expr {max($worst_drop, $drop)}]
  }
  foreach partition $partition_names {
    puts [format "%s   %-13s %.3f%%" $rail $partition [dict get $by_partition $partition]]
  }
}

# VERDICT
set limit $::env(LIMIT)
if {$worst_drop > $limit} {
  puts [format "FAIL top IR drop %.3f%% of %s V, limit %s%%" $worst_drop $supply $limit]
  exit 1
}
puts [format "PASS top IR drop %.3f%% of %s V, limit %s%%" $worst_drop $supply $limit]
