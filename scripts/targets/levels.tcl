# Sourced in openroad with TOP_ODB and PART_ODB in the environment. Loads the
# top as the main database and the partition into a database of its own.

source [file join [file dirname [info script]] shared.tcl]

read_db [input_file TOP_ODB]
set top_block [ord::get_db_block]
set part_db [odb::dbDatabase_create]
odb::read_db $part_db [input_file PART_ODB]
set part_block [[$part_db getChip] getBlock]
if {[$top_block getName] ne "jmx_top" || [$part_block getName] ne "jmx_part"} {
  fail "blocks [$top_block getName] and [$part_block getName], jmx_top and jmx_part expected"
}

set copies 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "jmx_part"} {
    incr copies
  }
}
if {$copies != 8} {
  fail "$copies instances of jmx_part in the top, eight expected"
}

proc um2 {block master} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# logic cells of a level, with the physical-only cells and the macros aside
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" ||
        [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  if {![llength $cells]} {
    fail "no logic cells in [$block getName]"
  }
  return $cells
}
