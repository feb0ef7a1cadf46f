# REGIONS
# The credit tracker and the skid buffers fill the north band, the occupancy hub and the register block
# stand in the spine at mid-height, the AHB-Lite slave in the south band, and each partition's reset
# register beside the partition's reset pin at its north-west corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    regexp {(\d+)$} [$inst getName] -> pipe
    dict set partitions $pipe $inst
  }
}
set north [[dict get $partitions 0] getBBox]
set south [[dict get $partitions [expr {[dict size $partitions] - 1}]] getBBox]

# Synthesis keeps module names on registers alone, so a region takes its registers by name and then the
# logic that feeds them, back to the nearest register or pin. The placer keeps every other cell out of a
# region, so logic left outside would be pulled away from its own registers. Logic that feeds two regions,
# such as the address decode of the register reads, stays free.
proc register_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL)} [$master getName]]}
}

proc fan_in {nets} {
  set cone {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cone $inst] || [register_cell $inst]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict keys $cone
}

# The flow sources this file inside a procedure, so the regions are kept in a global variable.
global regions
set regions {}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc define_region {name box patterns {ports {}} {except {}}} {
  upvar #0 regions regions
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set nets {}
  set count 0
  foreach inst [$block getInsts] {
    if {![matches [$inst getName] $patterns] || [matches [$inst getName] $except]} continue
    $group addInst $inst
    incr count
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} {
        lappend nets [$pin getNet]
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pattern $ports {
      if {[string match $pattern [$term getName]] && [$term getIoType] eq "OUTPUT"} {
        lappend nets [$term getNet]
      }
    }
  }
  dict set regions $name [list $group $count [fan_in $nets]]
}

# Instance names keep the escaped brackets of the netlist, as in pipe_rst_n\[0\].
# Each pipe's skid buffer stands in a strip along the foot of the north band, right under its own north
# pins. Left to the whole band, the placer spread them over its width, and the lane of pipe 7 ran from
# its pins at the east end to a read select at the west end and back again. The register of init_done
# stays free, so that it can stand between its partition and the north pins.
set band_foot [expr {[$north yMax] + $halo}]
set strip_top [expr {$band_foot + [ord::microns_to_dbu $::env(SKID_STRIP)]}]
for {set pipe 0} {$pipe < [dict size $partitions]} {incr pipe} {
  set left {}
  set right {}
  foreach term [$block getBTerms] {
    if {![string match "dep${pipe}_*" [$term getName]]} continue
    set box [$term getBBox]
    set left [expr {$left eq {} ? [$box xMin] : min($left, [$box xMin])}]
    set right [expr {$right eq {} ? [$box xMax] : max($right, [$box xMax])}]
  }
  define_region skid_$pipe [list $left $band_foot $right $strip_top] \
    [list "g_pipe?\\\[$pipe?\\\].u_departure_buffer.*" "skid_rst_n?\\\[$pipe?\\\]*"] [list dep${pipe}_ready] \
    {*.init_seen*}
}

define_region north_band [list [$core xMin] $strip_top [$core xMax] [$core yMax]] \
  [list u_credit_tracker.* "pipe_rst_n?\\\[0?\\\]*"]

define_region south_band [list [$core xMin] [$core yMin] [$core xMax] [expr {[$south yMin] - $halo}]] \
  {u_ahb_slave.*} {ahb_*}

# The hub and the register block, with their reset register, share the spine from the middle of pipe 3 to
# the middle of pipe 4. Both talk to every partition, and the register block's side towards the AHB-Lite
# slave is a clock crossing with a bound of 1,000 ps, which the wire down to the south band fits.
set upper [[dict get $partitions 3] getBBox]
set lower [[dict get $partitions 4] getBBox]
define_region middle [list [expr {[$north xMax] + $halo}] [expr {([$lower yMin] + [$lower yMax]) / 2}] [$core xMax] \
  [expr {([$upper yMin] + [$upper yMax]) / 2}]] {u_occupancy_hub.* u_register_block.* block_rst_n*}

# Each reset register takes 15 um on either side of the partition's west edge, in the channel above it.
# Pipe 0's stands in the north band.
set side [ord::microns_to_dbu 15]
dict for {pipe inst} $partitions {
  if {$pipe == 0} continue
  set box [$inst getBBox]
  set top [expr {[$box yMax] + $halo}]
  define_region pipe_reset_$pipe [list [expr {[$box xMin] - $side}] $top [expr {[$box xMin] + $side}] \
    [expr {$top + [ord::microns_to_dbu 4]}]] [list "pipe_rst_n?\\\[$pipe?\\\]*"]
}

# LOGIC
set owners {}
dict for {name entry} $regions {
  foreach inst [lindex $entry 2] {
    dict lappend owners $inst $name
  }
}
dict for {name entry} $regions {
  lassign $entry group count cone
  set logic 0
  foreach inst $cone {
    if {[llength [dict get $owners $inst]] == 1} {
      $group addInst $inst
      incr logic
    }
  }
  utl::info FLW 180 "region $name holds $count registers and $logic cells of their logic"
}
