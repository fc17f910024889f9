# Partitions west to east behind the port strip, as in the base outline.
# Bank group g < 3 stands in bank column g: bank 2g in row A (MX, pins north)
# and bank 2g + 1 in row B (R0, pins south), both facing strip S1. Group 3 is
# bank row C over columns 1 and 2 (MX, pins north), facing strip S2, with the
# side area beside it.

source $::env(FLOW_DIR)/cep_top/compact/bands.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set bands [compact_bands [expr { [$core yMin] / double($dbu) }] [expr { [$core yMax] / double($dbu) }] \
  $core_west [expr { [$core xMax] / double($dbu) }]]
set quad_width [expr { [[[ord::get_db] findMaster cep_quad] getWidth] / double($dbu) }]
set pitch [expr { $quad_width + $::env(CHANNEL) }]

for { set q 0 } { $q < 4 } { incr q } {
  set inst [$block findInst u_quad$q]
  if { $inst eq "NULL" } {
    error "floorplan: no partition u_quad$q"
  }
  place_macro -macro_name u_quad$q -orientation R0 -exact \
    -location [list [expr { $core_west + $q * $pitch }] [dict get $bands quad]]
  $inst setPlacementStatus FIRM
}

if { $::env(N_BANKS) != 8 } {
  error "floorplan: the compact outline holds 8 banks, N_BANKS = $::env(N_BANKS)"
}
set places {
  0 {a 0 MX} 1 {b 0 R0} 2 {a 1 MX} 3 {b 1 R0} 4 {a 2 MX} 5 {b 2 R0} 6 {c 1 MX} 7 {c 2 MX}
}
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BANK_MACRO) } {
    continue
  }
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  lassign [dict get $places $index] row column orient
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [lindex [dict get $bands columns] $column] [dict get $bands row_$row]]
  $inst setPlacementStatus FIRM
  incr placed
}
if { $placed != 8 } {
  error "floorplan: $placed bank SRAMs placed, 8 expected"
}
