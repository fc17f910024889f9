# A placed partition's views for the top: one corner a session, since with
# several corners loaded every view takes the slow clock-to-output. The SDC
# has no set_driving_cell, which would count the port driver into each arc.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_views.sdc
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
