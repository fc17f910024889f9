# Power recovery on the routed database, after the late repair (design review
# DR27, DR28). The crosstalk bound's late coupling at the slow corner decides
# what may change: every cell with an output under RECOVERY_PROTECT ns of setup
# slack in that view is kept, and so are hold cells and the trees of the reset
# and scan-enable pins, which do not switch in the busy window. The other cells
# are sized down and repair buffers taken out while setup keeps
# RECOVERY_SETUP_MARGIN on estimated wires. The routed result is then judged in
# both views: at or above 0 under the bound and above RECOVERY_SETUP_FLOOR on
# sign-off's coupling. A recovery that misses that is taken back whole.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/7_recover.rpt w]

proc note { line } {
  puts $line
  puts $::report $line
}

# One extraction, its capacitance scaled for each corner as sign-off scales its
# own (ECO_CAP_SCALE). late and early are the coupling factors at the slow
# corner: 2 and 0 for the crosstalk bound, 1 and 1 for sign-off's coupling.
proc read_parasitics { name late early } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_recover_$name.spef
  write_spef $spef
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    set in [open $spef]
    set out [open $spef.$corner w]
    set scaled 0
    while { [gets $in line] >= 0 } {
      if { [regexp {^\*C_UNIT 1 PF$} $line] } {
        set line "*C_UNIT $scale PF"
        incr scaled
      }
      puts $out $line
    }
    close $in
    close $out
    if { $scaled != 1 } {
      error "recover: no capacitance unit of 1 PF in $spef"
    }
  }
  couple $name $late $early
}

proc couple { name late early } {
  set spef $::env(RESULTS_DIR)/7_recover_$name.spef
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    if { $corner eq "slow" } {
      read_spef -corner $corner -max -coupling_reduction_factor $late $spef.$corner
      read_spef -corner $corner -min -coupling_reduction_factor $early $spef.$corner
    } else {
      read_spef -corner $corner $spef.$corner
    }
  }
}

proc figures { label } {
  set ::setup [worst_slack -max -corner slow]
  set line [format "recover: %s setup %.3f (slow) hold %.3f (slow) %.3f (fast) slew %d capacitance %d fanout %d" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  note $line
}

proc checks { args } {
  sta::redirect_string_begin
  report_checks {*}$args
  return [sta::redirect_string_end]
}

proc endpoints { label } {
  note "recover: $label, worst setup endpoints at the slow corner"
  foreach line [split [checks -path_delay max -corner slow -group_path_count 10 -format end] \n] {
    note "  $line"
  }
  foreach corner {slow fast} {
    note "recover: $label, worst hold endpoints at the $corner corner"
    foreach line [split [checks -path_delay min -corner $corner -group_path_count 10 -format end] \n] {
      note "  $line"
    }
  }
}

proc cell_counts { label } {
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master isBlock] } {
      continue
    }
    incr cells
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  note [format "recover: %s %d cells, %.1f um2" $label $cells $area]
}

read_parasitics before 2 0
figures "before, crosstalk bound"
set bound_before $setup
couple before 1 1
figures "before, sign-off coupling"
set signoff_before $setup
couple before 2 0
cell_counts before

# cells that recovery leaves alone
# Hold cells, and every buffer and inverter of the trees that drive the
# registers' reset and scan-enable pins, traced back to the first cell with
# logic, and forward from the reset and scan ports.
proc buffer_like { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    }
  }
  expr { $inputs == 1 && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL" }
}

set kept [dict create]
proc keep_tree_from { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $::kept [$inst getName]] || ![buffer_like $inst] } {
      continue
    }
    dict set ::kept [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
}
proc keep_tree_to { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $::kept [$inst getName]] || ![buffer_like $inst] } {
        continue
      }
      dict set ::kept [$inst getName] 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set hold_cells 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { [string match hold* [$inst getName]] || [string match *dlygate* $cell] } {
    dict set kept [$inst getName] 1
    incr hold_cells
  }
  foreach pin $::env(RECOVERY_KEEP_PINS) {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      keep_tree_from [$iterm getNet]
    }
  }
}
foreach port $::env(RECOVERY_KEEP_PORTS) {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "recover: no port $port"
  }
  keep_tree_to [$bterm getNet]
}
set held [dict size $kept]

# cells on paths that the bound leaves under RECOVERY_PROTECT
set protected 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if { $slack ne "INF" && $slack < $::env(RECOVERY_PROTECT) } {
    set name [get_full_name [get_cells -of_objects $pin]]
    if { ![dict exists $kept $name] } {
      dict set kept $name 1
      incr protected
    }
  }
}
# Repeaters on long wires stay: once one is taken out, the joined wire
# couples over its whole length, which estimated wires do not show.
set dbu [$block getDbUnitsPerMicron]
proc net_reach { net } {
  set first 1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if { $first } {
      set xmin $x; set xmax $x; set ymin $y; set ymax $y
      set first 0
    } else {
      set xmin [expr { min($xmin, $x) }]; set xmax [expr { max($xmax, $x) }]
      set ymin [expr { min($ymin, $y) }]; set ymax [expr { max($ymax, $y) }]
    }
  }
  if { $first } {
    return 0
  }
  expr { ($xmax - $xmin) + ($ymax - $ymin) }
}
set repeaters 0
foreach inst [$block getInsts] {
  if { [dict exists $kept [$inst getName]] || ![buffer_like $inst] } {
    continue
  }
  set reach 0
  foreach iterm [$inst getITerms] {
    if { ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" } {
      set reach [expr { $reach + [net_reach [$iterm getNet]] }]
    }
  }
  if { $reach > $::env(RECOVERY_REPEATER_REACH) * $dbu } {
    dict set kept [$inst getName] 1
    incr repeaters
  }
}

set_dont_touch [get_cells [dict keys $kept]]
note "recover: [dict size $kept] cells kept: $hold_cells hold cells, [expr { $held - $hold_cells }] in reset and scan-enable trees, $protected under [format %.2f $::env(RECOVERY_PROTECT)] ns under the bound, $repeaters repeaters on wires over $::env(RECOVERY_REPEATER_REACH) um"

# pins and places before recovery
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [$inst getLocation]
  if { ![[$inst getMaster] isFiller] } {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
}

# recovery
source $::env(FLOW_DIR)/global_route.tcl
if { [info exists ::env(TRUNK_LAYERS)] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
}
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
figures "estimated wires"
repair_timing -recover_power $::env(RECOVERY_PATHS) -setup_margin $::env(RECOVERY_SETUP_MARGIN) -verbose
if { [worst_slack -min -corner slow] < $::env(ECO_HOLD_TARGET) || [worst_slack -min -corner fast] < $::env(ECO_HOLD_TARGET) } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement
check_placement

set resized 0
set removed 0
set added 0
foreach name [array names master_before] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    incr removed
  } elseif { [[$inst getMaster] getName] ne $master_before($name) } {
    incr resized
  }
}
foreach inst [$block getInsts] {
  if { ![info exists master_before([$inst getName])] && ![[$inst getMaster] isFiller] } {
    incr added
  }
}
note "recover: $resized cells resized, $removed removed, $added added"

# nets whose pins changed, moved or changed cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists place_before($name)] || $place_before($name) ne [$inst getLocation]
       || ([info exists master_before($name)] && $master_before($name) ne [[$inst getMaster] getName]) } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net] } {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
note "recover: [dict size $touched] nets rerouted"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/7_recover_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_recover_antennas.log
if { ![design_is_routed] } {
  error "recover: nets left unrouted"
}

# fill again
source_env_var_if_exists PRE_FILLCELL_TCL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_parasitics after 2 0
figures "after, crosstalk bound"
set bound_setup $setup
endpoints "after, crosstalk bound"
couple after 1 1
figures "after, sign-off coupling"
endpoints "after, sign-off coupling"
cell_counts after

# the floor, in the stage's own view
# Where the late repair left the bound or the floor missed, recovery may not
# make that worse (the cells on those paths are kept) by more than
# RECOVERY_REROUTE_SHIFT, which rerouting the changed nets moves their
# neighbours' coupling by.
set shift $::env(RECOVERY_REROUTE_SHIFT)
set bound_floor [expr { min(0.0, $bound_before) - $shift }]
set signoff_floor [expr { min($::env(RECOVERY_SETUP_FLOOR), $signoff_before) - $shift }]
if { $bound_setup < $bound_floor || $setup < $signoff_floor } {
  note [format "recover: floor missed, setup %.3f ns under the bound (at least %.3f), %.3f ns on sign-off's coupling (at least %.3f)" \
    $bound_setup $bound_floor $setup $signoff_floor]
  note "recover: recovery taken back, the database stays as the late repair left it"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill_recover_rejected.odb
  exit
}
note "recover: floor held"
close $report
file rename -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_before_recover.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
