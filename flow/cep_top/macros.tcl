# Partitions west to east on the south, each behind the port strip. Bank b
# stands in column b mod G of row b div G, G being the bank groups (four, or
# three at six banks). Row 0 is turned MX so its pins face the band above;
# the other rows stay R0 with their pins facing the band below.

source $::env(FLOW_DIR)/cep_top/bands.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set bands [top_bands [expr { [$core yMin] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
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

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(BANK_MACRO) } {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set banks $index $inst
  }
}
if { [dict size $banks] != $::env(N_BANKS) } {
  error "floorplan: [dict size $banks] bank SRAMs for N_BANKS = $::env(N_BANKS)"
}
set groups [expr { min(4, $::env(N_BANKS) / 2) }]
set bank_width [expr { [[[ord::get_db] findMaster $::env(BANK_MACRO)] getWidth] / double($dbu) }]
dict for {index inst} $banks {
  set column [expr { $index % $groups }]
  set row [expr { $index / $groups }]
  set x [expr { $core_west + $column * $pitch + ($quad_width - $bank_width) / 2 }]
  set x [expr { round($x / 0.01) * 0.01 }]
  place_macro -macro_name [$inst getName] -orientation [expr { $row == 0 ? "MX" : "R0" }] -exact \
    -location [list $x [dict get $bands row_$row]]
  $inst setPlacementStatus FIRM
}
