# The map SRAM sits in the north-west corner of the core in R0, so its pin
# edge (south) faces the pipeline below it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 1 } {
  error "floorplan: expected one map SRAM, found [llength $macros] macros"
}
set sram [lindex $macros 0]

set x [expr { [$core xMin] / double($dbu) }]
set y [expr { ([$core yMax] - [[$sram getMaster] getHeight]) / double($dbu) }]
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
$sram setPlacementStatus FIRM
