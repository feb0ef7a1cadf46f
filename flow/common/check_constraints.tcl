# CONSTRAINT CHECK
# Unconstrained endpoints, inputs or outputs without a budget, unclocked registers and loops stop the flow.
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]

# Spare flops have their clock pins tied low, so those pins are the only unclocked ones allowed. A pin passes
# only if its cell is a spare flop and its net is driven by a tie-low cell.
proc spare_clock {name} {
  set pin [[ord::get_db_block] findITerm $name]
  if {$pin eq "NULL" || ![string match spare_* [[$pin getInst] getName]]} {
    return 0
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set sections {}
foreach line [split $messages \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s} $line]} {
    lset sections end 1 [concat [lindex $sections end 1] [list [string trim $line]]]
  } else {
    lappend sections [list $line {}]
  }
}
set gaps {}
set spares 0
foreach section $sections {
  lassign $section header items
  if {[string match "*unclocked register/latch pins*" $header]} {
    set others {}
    foreach item $items {
      if {[spare_clock $item]} {
        incr spares
      } else {
        lappend others $item
      }
    }
    if {[llength $others] == 0} continue
    set items $others
  }
  lappend gaps $header {*}[lmap item $items {string cat "  " $item}]
}
if {$spares} {
  utl::info FLW 133 "$spares spare flop clock pins tied low"
}
if {[llength $gaps]} {
  puts [join $gaps \n]
  utl::error FLW 132 "check_setup found gaps in the constraints"
}
