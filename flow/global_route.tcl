set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjust_metal2 [expr { [info exists ::env(GRT_ADJUST_METAL2)] ? $::env(GRT_ADJUST_METAL2) : 0.65 }]
set_global_routing_layer_adjustment Metal2 $adjust_metal2
set adjust_metal3 [expr { [info exists ::env(GRT_ADJUST_METAL3)] ? $::env(GRT_ADJUST_METAL3) : 0.5 }]
set_global_routing_layer_adjustment Metal3 $adjust_metal3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# No signal crosses an SRAM below TopMetal1. Its obstructions close Metal1 to
# Metal4, and Metal5 above it is taken out of the global router's capacity.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match RM_IHPSG13_* [$master getName]] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
    [expr { [$box yMax] / double($dbu) }]] -layer Metal5 -adjustment 1.0
}
