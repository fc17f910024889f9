# A partition's views for the top: one corner a session, since with several
# corners loaded every view takes the slow clock-to-output. The SDC has no
# set_driving_cell, which would count the port driver into each arc. Views of
# a routed partition (ABSTRACT_STAGE 6_final) carry its clock tree and its
# extracted wires; those of a placed one have ideal clocks.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
if { $stage eq "6_final" } {
  set ::clock_tree_built 1
}
load_design $stage.odb 3_views.sdc
if { $stage eq "6_final" } {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
