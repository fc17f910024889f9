add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ring, straps across the die to its edges, and the top's own rows
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
# The TopMetal2 ring is 8.5 um wide with 5.0 um between its nets, as the
# kit's wide-line rule TM2.bR asks of lines wider than 5.0 um, so it keeps
# the 22 um band of the TopMetal1 ring (10 um lines 2.0 um apart).
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {8.5 10.0} -spacings {5.0 2.0} \
  -core_offsets {4.0 4.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(GRID_METAL5_WIDTH) -pitch 75.6 -offset 17.0
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOPMETAL1_WIDTH) -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 120.0 -offset $::env(GRID_TOPMETAL2_OFFSET) \
  -spacing $::env(GRID_TOPMETAL2_SPACING) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins
define_pdn_grid -name quad -macro -cells {cep_quad} -grid_over_boundary
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}

# bank SRAMs: Metal5 stripes across the Metal4 supply pins, as in the partition
define_pdn_grid -name bank -macro -cells {RM_IHPSG13_2P_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width $::env(GRID_BANK_METAL5_WIDTH) -pitch 20.0 -offset 5.0
add_pdn_stripe -grid bank -layer TopMetal1 -width $::env(GRID_TOPMETAL1_WIDTH) -pitch 60.0 -offset 20.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}
