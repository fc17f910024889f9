add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Widths of the TopMetal1 straps and of the SRAM's Metal5 stripes, which set
# the cuts of every via array under them (PDN_STRAP_WIDTH, PDN_SRAM_STRIPE_WIDTH)
set strap_width 4.0
if { [info exists ::env(PDN_STRAP_WIDTH)] } {
  set strap_width $::env(PDN_STRAP_WIDTH)
}
set sram_stripe_width 1.8
if { [info exists ::env(PDN_SRAM_STRIPE_WIDTH)] } {
  set sram_stripe_width $::env(PDN_SRAM_STRIPE_WIDTH)
}

# logic: rails, Metal5 stripes one pair every 20 rows, TopMetal1 straps as pins
# The Metal5 offset matters: a stripe on a rail left the next four rows of
# rails without a via up to TopMetal1, and the grid could not be built.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 75.6 -offset 17.0
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch 50.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM: Metal5 stripes across its Metal4 supply pins. The VDD! pins end
# 38.8 um above the pin edge and VDDARRAY! starts above them, so the pitch
# puts VDD stripes on both.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
