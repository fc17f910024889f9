# Bands of the compact top from south to north, in microns from the core's
# south edge: the port strip, the partitions, their pin channel, bank row A
# (pins north), the strip S1, bank row B (pins south) back to back with bank
# row C (pins north), and the strip S2, which takes the rest of the height.
# Columns run west to east: the side area, then three bank columns with the
# gap after each (BANK_COLUMN_GAPS), so the east gap lies over the last
# partition's clk pin.
proc compact_bands { core_bottom core_top core_west core_east } {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set quad [$db findMaster cep_quad]
  set bank [$db findMaster $::env(BANK_MACRO)]
  set quad_height [expr { [$quad getHeight] / double($dbu) }]
  set bank_width [expr { [$bank getWidth] / double($dbu) }]
  set bank_height [expr { [$bank getHeight] / double($dbu) }]

  set y [expr { $core_bottom + $::env(SOUTH_STRIP) }]
  dict set bands quad $y
  set y [expr { $y + $quad_height + $::env(BANK_GAP) }]
  dict set bands row_a $y
  set y [expr { $y + $bank_height + $::env(BANK_BAND) }]
  dict set bands row_b $y
  set y [expr { $y + $bank_height + $::env(BANK_PAIR_GAP) }]
  dict set bands row_c $y
  set y [expr { $y + $bank_height }]
  dict set bands north_band [expr { $core_top - $y }]
  dict set bands fixed [expr { $y - $core_bottom }]

  set columns {}
  set x $core_east
  foreach gap [lreverse $::env(BANK_COLUMN_GAPS)] {
    set x [expr { $x - $gap - $bank_width }]
    set columns [linsert $columns 0 [expr { round($x / 0.01) * 0.01 }]]
  }
  dict set bands columns $columns
  dict set bands side [expr { [lindex $columns 0] - $core_west }]
  return $bands
}
