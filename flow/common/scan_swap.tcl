# SCAN FLOP SWAP
# Each DFFHQNx<n> is rebuilt as the SDFHx<n> of its own Vt under the same name, since the database swaps
# masters only between cells of equal pins. SE goes to the scan enable at once; SI stays open until the
# chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set unscanned [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
proc excluded_from_scan {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[excluded_from_scan [$inst getName] $unscanned]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 102 "$name of [$inst getName] has no scan twin"
  }
  set flop [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $flop]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![excluded_from_scan [$inst getName] $unscanned]} {
    lappend plain [[$inst getMaster] getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 104 "[llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
utl::info FLW 105 "$swapped flops swapped to scan flops"
