# FINAL ROUTED TOP
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final_before_metal1.odb 6_final_before_metal1.sdc
set block [ord::get_db_block]

# The final's layout kept 85 ps more setup on the response registers for a fix of this kind. With the fix
# in, they are timed as sign-off times them, and the constraints written below leave the reserve out.
unset_clock_uncertainty -setup [get_pins {u_register_block.response_*/CLK}]

# THE CHANGE
# Gates of the patch: name, spare master, and the source of each input pin. A source is q:REGISTER (the
# register's inverted output, from its own buffer tree), d:REGISTER (the register's next state before the
# change) or g:GATE (another gate of the patch). The last three lines move the registers' D pins.
set patch {
  address_01   NAND2xp5  {A q:u_register_block.reg_addr[0]  B q:u_register_block.reg_addr[1]}
  address_23   NAND2xp5  {A q:u_register_block.reg_addr[2]  B q:u_register_block.reg_addr[3]}
  address_45   NAND2xp5  {A q:u_register_block.reg_addr[4]  B q:u_register_block.reg_addr[5]}
  address_67   NAND2xp5  {A q:u_register_block.reg_addr[6]  B q:u_register_block.reg_addr[7]}
  address_89   NAND2xp5  {A q:u_register_block.reg_addr[8]  B q:u_register_block.reg_addr[9]}
  address_ab   NAND2xp5  {A q:u_register_block.reg_addr[10] B q:u_register_block.reg_addr[11]}
  state_02     NAND2xp5  {A q:u_register_block.state[2]     B q:u_register_block.state[0]}
  address_lo   NOR2xp33  {A g:address_01 B g:address_23}
  address_mid  NOR2xp33  {A g:address_45 B g:address_67}
  address_hi   NOR2xp33  {A g:address_89 B g:address_ab}
  top_state    NOR2xp33  {A g:state_02   B q:u_register_block.state[1]}
  address_low8 NAND2xp5  {A g:address_lo B g:address_mid}
  id_top_hi    NAND2xp5  {A g:address_hi B g:top_state}
  id_read      NOR2xp33  {A g:address_low8 B g:id_top_hi}
  top_write    NAND2xp5  {A g:top_state  B q:u_register_block.reg_write}
  data0_n      OAI21xp5  {A1 g:address_low8 A2 g:id_top_hi B d:u_register_block.response_data[0]}
  data0        INVx2     {A g:data0_n}
  data1_n      NOR2xp33  {A g:id_read B d:u_register_block.response_data[1]}
  data1        INVx2     {A g:data1_n}
  error_n      NAND2xp5  {A g:top_write B d:u_register_block.response_error}
  error        INVx2     {A g:error_n}
}
set moves {
  u_register_block.response_data[0] data0
  u_register_block.response_data[1] data1
  u_register_block.response_error   error
}

# REGISTERS BY RTL NAME
# A register's cell carries its RTL name, with escaped brackets and the synthesis suffix after '$'.
set registers {}
foreach inst [$block getInsts] {
  set name [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}]
  dict set registers $name $inst
}
proc register {name} {
  upvar #0 registers registers
  if {![dict exists $registers $name]} {
    utl::error FLW 240 "metal1: no register $name"
  }
  set inst [dict get $registers $name]
  if {[$inst findITerm QN] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    utl::error FLW 241 "metal1: $name is a [[$inst getMaster] getName], which has no QN and D"
  }
  return $inst
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PLACES
# A gate on the way to a D pin is built near the register that it feeds, because the old next state arrives
# late. Every other gate is built near the registers that it reads: its anchor is the mean place of those
# registers and of its input gates' anchors.
set feeds {}
dict for {name gate} $moves {
  dict lappend feeds $gate $name
}
foreach {gate kind pins} $patch {
  if {$kind ne "INVx2"} continue
  set input [string range [dict get $pins A] 2 end]
  if {[dict exists $feeds $gate]} {
    foreach name [dict get $feeds $gate] {
      dict lappend feeds $input $name
    }
  }
}

set anchors {}
foreach {gate kind pins} $patch {
  set points {}
  if {[dict exists $feeds $gate]} {
    foreach name [dict get $feeds $gate] {
      lappend points [centre [[register $name] getBBox]]
    }
  } else {
    foreach {pin source} $pins {
      lassign [split $source :] type name
      if {$type eq "g"} {
        lappend points [dict get $anchors $name]
      } else {
        lappend points [centre [[register $name] getBBox]]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set anchors $gate [list $x $y]
}

# FREE SPARES
# A spare is free while every input sits on its cluster's tie and no output is connected. Each gate, in the
# order of the patch, takes the free spare of its master nearest its anchor.
proc free_spare {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
    if {[$pin isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [free_spare $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Gates on the way to a D pin choose first, and an inverter that follows one of them stands beside it.
set order {}
foreach {gate kind pins} $patch {
  if {[dict exists $feeds $gate]} {
    lappend order $gate
  }
}
foreach {gate kind pins} $patch {
  if {![dict exists $feeds $gate]} {
    lappend order $gate
  }
}

set gates {}
foreach {gate kind pins} $patch {
  dict set gates $gate [list $kind $pins]
}

set cells {}
foreach gate $order {
  lassign [dict get $gates $gate] kind pins
  set master ${kind}_ASAP7_75t_L
  lassign [dict get $anchors $gate] x y
  if {$kind eq "INVx2" && [dict exists $feeds $gate]} {
    set input [string range [dict get $pins A] 2 end]
    if {[dict exists $cells $input]} {
      lassign [centre [[dict get $cells $input] getBBox]] x y
    }
  }
  set best {}
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    lassign [centre [$inst getBBox]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    utl::error FLW 242 "metal1: no free spare $master for $gate"
  }
  lassign $best distance inst
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  dict set cells $gate $inst
  utl::info FLW 243 "metal1: $gate on [$inst getName], [ord::dbu_to_microns $distance] um from its anchor"
}

# SOURCES
# A register's inverted output is taken from the net of its buffer tree, through buffers alone, that lies
# nearest the spare that reads it.
proc tree_nets {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

proc net_distance {net x y} {
  set best {}
  foreach pin [$net getITerms] {
    lassign [centre [[$pin getInst] getBBox]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc source_net {source inst} {
  upvar #0 cells cells
  lassign [split $source :] kind name
  switch $kind {
    q {
      lassign [centre [$inst getBBox]] x y
      set best {}
      foreach net [tree_nets [[[register $name] findITerm QN] getNet]] {
        set distance [net_distance $net $x $y]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
      return [lindex $best 1]
    }
    d {
      return [[[register $name] findITerm D] getNet]
    }
    g {
      return [[[dict get $cells $name] findITerm Y] getNet]
    }
  }
  utl::error FLW 244 "metal1: unknown source $source"
}

# REWIRING
# Global routing follows the edits from here on. Outputs are joined first, so that every g: source has its
# net, and the old next-state nets are read before any D pin moves.
global_route -start_incremental
set touched {}
set held {}
dict for {gate inst} $cells {
  $inst setDoNotTouch 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set held [$net getName] $net
    }
  }
}
dict for {gate inst} $cells {
  set net [odb::dbNet_create $block metal1_$gate]
  [$inst findITerm Y] connect $net
  dict set touched [$net getName] $net
}
set old_next {}
dict for {name gate} $moves {
  dict set old_next $name [[[register $name] findITerm D] getNet]
}
foreach {gate kind pins} $patch {
  set inst [dict get $cells $gate]
  foreach {pin source} $pins {
    if {[string match d:* $source]} {
      set net [dict get $old_next [string range $source 2 end]]
    } else {
      set net [source_net $source $inst]
    }
    set term [$inst findITerm $pin]
    dict set touched [[$term getNet] getName] [$term getNet]
    $term disconnect
    $term connect $net
    dict set touched [$net getName] $net
  }
}
dict for {name gate} $moves {
  set term [[register $name] findITerm D]
  dict set touched [[$term getNet] getName] [$term getNet]
  $term disconnect
  $term connect [[[dict get $cells $gate] findITerm Y] getNet]
}

# Spares now in use keep their fixed place and are kept from repair again, as are the ties.
dict for {gate inst} $cells {
  $inst setDoNotTouch 1
}
dict for {name net} $held {
  $net setDoNotTouch 1
}
set used [open $::env(RESULTS_DIR)/metal1_spares.txt w]
dict for {gate inst} $cells {
  puts $used "[$inst getName] $gate"
}
close $used
set listing [open $::env(RESULTS_DIR)/metal1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing
utl::info FLW 245 "metal1: [dict size $cells] spares used, [dict size $touched] nets touched"

# ROUTING
# The touched nets lose their wires and are routed again, global routing first for those nets alone.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal1_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# No instance changed, so fill and supplies stay as they were.
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
# The flow's final step takes its constraints from the routing stage's file.
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
