# RELEASE THE REGIONS
# The placer keeps every cell outside a region's group out of it, so the port buffers of the north pins
# and the repeaters of the tracker's own nets ended up in the channel below pipe 0. Once global placement
# has put each group in its band, the regions go, and an incremental pass lets those cells move in.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -incremental -density $::env(PLACE_DENSITY)

# REPEATERS OF THE PARTITION NETS
# Timing-driven placement buffers nets while the cells are still far from their final places, and on the
# nets to and from the partitions those trees zigzag between the west margin and the spine. They are taken
# out, so that repair builds each tree again on the final placement. Port buffers stay, found by their
# nets, since timing-driven placement renames those it resizes.
proc repeater {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[[$pin getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

global repeaters
set repeaters {}
proc collect_upstream {pin} {
  upvar #0 repeaters repeaters
  foreach driver [[$pin getNet] getITerms] {
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![repeater $inst] || [dict exists $repeaters $inst]} continue
    dict set repeaters $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        collect_upstream $input
      }
    }
  }
}
proc collect_downstream {net} {
  upvar #0 repeaters repeaters
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![repeater $inst] || [dict exists $repeaters $inst]} continue
    dict set repeaters $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        collect_downstream [$output getNet]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} {
      collect_upstream $pin
    } elseif {[$pin isOutputSignal]} {
      collect_downstream [$pin getNet]
    }
  }
}

# remove_buffers with no instances would strip every buffer in the design.
set names [lmap inst [dict keys $repeaters] {$inst getName}]
if {[llength $names]} {
  remove_buffers {*}[get_cells $names]
}
utl::info FLW 190 "[llength $names] repeaters taken off the nets of the partitions"
