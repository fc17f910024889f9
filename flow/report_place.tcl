# Placed timing at the slow corner and the placement density of the level,
# under the constraints of one mode (REPORT_MODE). The layout mode is the one
# the flow repaired, with the test pins free at the functional clock.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_$::env(REPORT_MODE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / double($dbu) * [$core dy] / double($dbu) }]
set cell_area 0.0
set keepout 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    set halo [expr { $::env(MACRO_HALO) * $dbu }]
    set west [expr { max([$box xMin] - $halo, [$core xMin]) }]
    set south [expr { max([$box yMin] - $halo, [$core yMin]) }]
    set east [expr { min([$box xMax] + $halo, [$core xMax]) }]
    set north [expr { min([$box yMax] + $halo, [$core yMax]) }]
    set keepout [expr { $keepout + ($east - $west) / double($dbu) * ($north - $south) / double($dbu) }]
    continue
  }
  if { [$master isFiller] } {
    continue
  }
  incr cells
  if { [$inst findITerm SCD] ne "NULL" } {
    incr flops
  }
  set cell_area [expr { $cell_area + $area }]
}

puts [format "placed: die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr { [[$block getDieArea] dx] / double($dbu) }] [expr { [[$block getDieArea] dy] / double($dbu) }] \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts [format "placed: %d cells, %d scan flops, cell area %.0f um2, density %.1f %%" \
  $cells $flops $cell_area [expr { 100.0 * $cell_area / ($core_area - $keepout) }]]
set worst INF
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
  set worst [expr { min($worst, [get_property $path slack]) }]
}
set total 0.0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set total [expr { $total + [get_property $path slack] }]
}
puts [format "placed: %s mode, slow corner WNS %.3f ns, TNS %.2f ns" $::env(REPORT_MODE) $worst $total]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -digits 3
