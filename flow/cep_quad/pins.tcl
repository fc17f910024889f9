# Patch and scan ports on the south edge, the ports towards the top's bank
# band on the north edge east of the SRAM, and the clock and reset at the
# north-east end, where the top's trunk drops through the channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]
set core_west [expr { [[$block getCoreArea] xMin] / double($dbu) }]

set sram_width 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sram_width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  }
}
set north_start [expr { $core_west + $sram_width + $::env(MACRO_HALO) + 5 }]
set clock_start [expr { $die_width - 40 }]

set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {ev_valid ev_ready ev_patch* ev_col* ev_row* scan_in* scan_out*}]
set_io_pin_constraint -region top:$clock_start-[expr { $die_width - 10 }] \
  -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region top:$north_start-[expr { $clock_start - 5 }] \
  -pin_names [get_ports {cfg_mode3x3 map_* pos_* mbist_* scan_en test_mode}]
