# Patch and scan ports of quadrant q stand on the south edge exactly in front
# of partition q's own pins. The other ports share the north edge: clk and
# rst_n where the trunk starts (CLOCK_PORT_SHARE of the width), the host
# stream west of them, the readout stream with ro_clk and ro_rst_n east of
# them, and the test ports further east.

source $::env(FLOW_DIR)/cep_top/bands.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]
set quad [$db findMaster cep_quad]
set pitch [expr { [$quad getWidth] / double($dbu) + $::env(CHANNEL) }]

proc top_port { q pin } {
  if { [regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction k] } {
    return "scan_$direction\[[expr { 4 * $q + $k }]\]"
  }
  return [regsub {^ev_} $pin "ev${q}_"]
}

for { set q 0 } { $q < 4 } { incr q } {
  set origin [expr { $core_west + $q * $pitch }]
  foreach mterm [$quad getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$mterm getBBox]
    if { [$box yMin] != 0 } {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr { $origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    place_pin -pin_name [top_port $q [$mterm getName]] -layer [$layer getName] \
      -location [list $x 0] -force_to_die_boundary
  }
}

set centre [expr { $::env(CLOCK_PORT_SHARE) * $die_width }]
set_io_pin_constraint -region top:[expr { $centre - 60 }]-[expr { $centre + 60 }] \
  -pin_names [get_ports {clk rst_n}]
# HOST_PORT_SPAN and READOUT_PORT_SPAN, where given, place those streams
# between two shares of the width instead.
set host_span [list [expr { 0.25 * $die_width }] [expr { $centre - 80 }]]
set readout_span [list [expr { $centre + 80 }] [expr { 0.75 * $die_width }]]
if { [info exists ::env(HOST_PORT_SPAN)] } {
  set host_span [lmap share $::env(HOST_PORT_SPAN) { expr { $share * $die_width } }]
}
if { [info exists ::env(READOUT_PORT_SPAN)] } {
  set readout_span [lmap share $::env(READOUT_PORT_SPAN) { expr { $share * $die_width } }]
}
set_io_pin_constraint -region top:[join $host_span -] -pin_names [get_ports {host_*}]
set_io_pin_constraint -region top:[join $readout_span -] -pin_names [get_ports {ro_*}]
set top_chains {}
foreach port [get_ports {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> index
  if { $index >= 16 } {
    lappend top_chains $port
  }
}
set_io_pin_constraint -region top:[expr { 0.75 * $die_width + 20 }]-[expr { 0.95 * $die_width }] \
  -pin_names [concat [get_ports {scan_en test_mode mbist_*}] $top_chains]
