set db [ord::get_db]
set block [ord::get_db_block]
lassign $::env(SCAN_FLOP_MAP) plain_prefix scan_prefix

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable == "NULL"} {
  utl::error FLW 901 "no net $::env(SCAN_ENABLE_PORT) for the scan enable"
}

# scan flops
# Each plain flop is rebuilt as the scan flop of its drive, since the two
# masters differ in pins, and the new flop then takes the old name. SI takes
# the flop's own QN until the chains are stitched, so that no input floats.
set plain {}
foreach inst [$block getInsts] {
  if {[string match "${plain_prefix}*" [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
set swapped 0
foreach inst $plain {
  set name [$inst getName]
  set scan_name [regsub "^$plain_prefix" [[$inst getMaster] getName] $scan_prefix]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master == "NULL"} {
    utl::error FLW 902 "$name: no scan master $scan_name"
  }
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL"} {
      utl::error FLW 903 "$name: $pin is not connected"
    }
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 904 "$swapped flops swapped for $scan_prefix scan flops"

# anything sequential left, macros aside
set left {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {![$master isBlock] && ![string match "${scan_prefix}*" [$master getName]]} {
    lappend left [get_full_name $cell]
  }
}
if {[llength $left]} {
  utl::error FLW 905 "[llength $left] flops without scan: [lrange $left 0 9]"
}
