# Clock figures of the routed top from its extracted parasitics: insertion
# delay, skew of the registers, the partitions against them and the SRAM
# lead, at each corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(FLOW_DIR)/cep_top/clock_common.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set lines {}
foreach scene [list $::env(BALANCE_SCENE) $::env(HOLD_SCENE)] {
  set registers [register_arrivals $scene]
  set mean [average [dict get $registers clk]]
  set late [dict get $registers clk_late]
  set early [dict get $registers clk_early]
  lappend lines [format "%s: %d clk registers, insertion delay %.3f ns (mean), late %.3f to %.3f ns, skew %.3f ns" \
    $scene [llength $late] $mean [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] }]]
  set insertion [view_insertion $::env(QUAD_MODELS)/cep_quad_$scene.lib $::env(PARTITION_CLOCK_SLEW)]
  foreach quad [lsort -command west_first_inst [masters_of cep_quad]] {
    set pin [pin_mid [$quad getName]/clk $scene]
    lappend lines [format "%s: %-8s clk pin %.3f ns, its registers %.3f ns, %+.3f ns from the mean" \
      $scene [$quad getName] $pin [expr { $pin + $insertion }] [expr { $pin + $insertion - $mean }]]
  }
  for { set g 0 } { $g < 4 } { incr g } {
    set group [dict get $registers group$g]
    set leads {}
    foreach bank [masters_of $::env(BANK_MACRO)] {
      if { [nearest_tap $bank] == $g } {
        foreach name {A_CLK B_CLK} {
          lappend leads [expr { [average $group] - [pin_mid [$bank getName]/$name $scene] }]
        }
      }
    }
    lappend lines [format "%s: group %d, %d registers, mean %.3f ns, SRAM clock lead %.3f to %.3f ns" \
      $scene $g [llength $group] [average $group] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  set readout [concat [dict get $registers ro_clk] [dict get $registers ro_clk_free]]
  lappend lines [format "%s: %d ro_clk registers, %.3f to %.3f ns" $scene [llength $readout] \
    [tcl::mathfunc::min {*}$readout] [tcl::mathfunc::max {*}$readout]]
}

set report [open $::env(REPORTS_DIR)/6_clock_trunk.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
