# Bands of the top from south to north. Every hook of the top asks this one
# procedure, so the floorplan, the macros and the pins agree.
proc top_bands { core_bottom core_top } {
  set db [ord::get_db]
  set quad [$db findMaster cep_quad]
  set bank [$db findMaster $::env(BANK_MACRO)]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set quad_height [expr { [$quad getHeight] / double($dbu) }]
  set bank_height [expr { [$bank getHeight] / double($dbu) }]
  set bank_rows [expr { $::env(N_BANKS) > 8 ? 3 : 2 }]

  set fixed [expr { $::env(SOUTH_STRIP) + $quad_height + $::env(BANK_GAP) \
    + $bank_rows * $bank_height + $::env(NORTH_BAND) }]
  set bank_bands [expr { $bank_rows - 1 }]
  set band [expr { ($core_top - $core_bottom - $fixed) / $bank_bands }]

  set y [expr { $core_bottom + $::env(SOUTH_STRIP) }]
  dict set bands quad $y
  set y [expr { $y + $quad_height + $::env(BANK_GAP) }]
  dict set bands row_0 $y
  for { set row 1 } { $row < $bank_rows } { incr row } {
    set y [expr { $y + $bank_height + $band }]
    dict set bands row_$row $y
  }
  dict set bands band $band
  dict set bands fixed $fixed
  dict set bands rows $bank_rows
  return $bands
}
