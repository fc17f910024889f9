# Balancing after the tree only adds buffers ahead of trunk buffers, one stage
# at a time, and each step stops within half a stage of its target. The port
# budgets are read again only once the tree is final, since they count from
# the registers' mean arrival.

source $::env(FLOW_DIR)/cep_top/clock_common.tcl

set block [ord::get_db_block]
set slow $::env(BALANCE_SCENE)
set scenes [list $slow $::env(HOLD_SCENE)]

# Where the next stage goes: BALANCE_SPACING um from the head towards the
# buffer that feeds it. Where that buffer is nearer than twice the spacing,
# the stage goes the spacing beyond the head instead, since stages closer than
# that leave nets short enough for the router to take them off the trunk's
# layers: halfway steps left stages 8 and 22 um apart, whose nets were routed
# on Metal3 and failed the trunk check.
proc step_toward { head driver } {
  set x [inst_um $head x]
  set y [inst_um $head y]
  set dx [expr { [inst_um $driver x] - $x }]
  set dy [expr { [inst_um $driver y] - $y }]
  set distance [expr { hypot($dx, $dy) }]
  if { $distance < 1.0 } {
    return [list $x $y]
  }
  set step [expr { $::env(BALANCE_SPACING) / $distance }]
  if { $distance < 2.0 * $::env(BALANCE_SPACING) } {
    set step [expr { -$step }]
  }
  list [expr { $x + $dx * $step }] [expr { $y + $dy * $step }]
}

# A stage under a TopMetal1 strap is moved beside it, further from its head,
# because the strap's via stacks close Metal4 above the stage's input and its
# trunk net then came down on Metal3, which failed the trunk check.
set ::balance_straps [strap_spans $block]

# Put buffers in front of a trunk buffer until what measure (a command that is
# given the scene) reaches the targets (a dict of scene and time). It stops
# once within half a stage of the target in any scene, so it errs early.
proc delay_to { head measure targets } {
  set base [$head getName]_delay
  set stages 0
  while { 1 } {
    set missing {}
    set reached {}
    dict for {scene target} $targets {
      set time [{*}$measure $scene]
      dict set reached $scene $time
      lappend missing [expr { $target - $time }]
    }
    if { [tcl::mathfunc::min {*}$missing] < $::env(BALANCE_STEP) / 2.0 || $stages >= $::env(BALANCE_MAX_STAGES) } {
      return [list $stages $reached]
    }
    set input [$head findITerm A]
    set feeder [[$input getNet] getFirstOutput]
    if { $feeder eq "NULL" } {
      # fed straight from a port: the stage goes beside the head
      set x [inst_um $head x]
      set y [inst_um $head y]
    } else {
      lassign [step_toward $head [$feeder getInst]] x y
    }
    set direction [expr { $x < [inst_um $head x] - 1.0 ? -1 : ($x > [inst_um $head x] + 1.0 ? 1 : 0) }]
    set x [beside_straps $x $::balance_straps $::env(BALANCE_STRAP_CLEARANCE) $direction]
    set feed [get_nets [[$input getNet] getName]]
    unset_dont_touch [get_cells [$head getName]]
    unset_dont_touch $feed
    set inserted [insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins [list [get_pins [$head getName]/A]] \
      -location [list $x $y] -buffer_name $base -net_name ${base}_net]
    if { [catch { $inserted getName } name] } {
      set name [get_full_name $inserted]
    }
    set_dont_touch [get_cells [$head getName]]
    set head [[ord::get_db_block] findInst $name]
    set net [[$head findITerm X] getNet]
    assign_ndr -ndr $::env(TRUNK_RULE) -net [$net getName]
    $net setSigType CLOCK
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells $name]
    set_dont_touch $feed
    estimate_parasitics -placement
    incr stages
  }
}

set lines {}

# free registers against the gated ones of their root
set registers [register_arrivals $slow]
foreach root {clk_tap0 clk_tap1 clk_tap2 clk_tap3 ro_clk} {
  if { [$block findInst ${root}_free_buf] eq "NULL" || ![dict exists $registers $root] } {
    continue
  }
  set gated [average [dict get $registers $root]]
  set before [free_mean $root $slow]
  lassign [delay_to [$block findInst ${root}_free_buf] [list free_mean $root] [dict create $slow $gated]] stages after
  lappend lines [format "%-9s free registers %.3f -> %.3f ns against gated %.3f ns, %d stages" \
    $root $before [dict get $after $slow] $gated $stages]
}

# Every group is brought up to the latest of the groups and of the
# partitions' registers as they stand without delay, so that the drops can
# then be delayed to meet the groups.
set quad_insertion {}
foreach scene $scenes {
  dict set quad_insertion $scene [view_insertion $::env(QUAD_MODELS)/cep_quad_$scene.lib $::env(PARTITION_CLOCK_SLEW)]
}
set latest {}
foreach quad [masters_of cep_quad] {
  lappend latest [expr { [pin_mid [$quad getName]/clk $slow] + [dict get $quad_insertion $slow] }]
}
for { set g 0 } { $g < 4 } { incr g } {
  lappend latest [tap_mean clk_tap$g $slow]
}
set latest [tcl::mathfunc::max {*}$latest]
for { set g 0 } { $g < 4 } { incr g } {
  set before [tap_mean clk_tap$g $slow]
  lassign [delay_to [$block findInst clk_trunk_tap${g}_buf] [list tap_mean clk_tap$g] [dict create $slow $latest]] \
    stages after
  lappend lines [format "clk_tap%d  registers %.3f -> %.3f ns against %.3f ns, %d stages" \
    $g $before [dict get $after $slow] $latest $stages]
}

# partitions
set registers {}
set targets {}
foreach scene $scenes {
  dict set registers $scene [register_arrivals $scene]
  dict set targets $scene [expr { [average [dict get $registers $scene clk]] - [dict get $quad_insertion $scene] }]
}
foreach quad [lsort -command west_first_inst [masters_of cep_quad]] {
  set name [$quad getName]
  set before [pin_mid $name/clk $slow]
  lassign [delay_to [$block findInst clk_trunk_drop[quad_index $quad]_buf] [list pin_mid $name/clk] $targets] \
    stages after
  set line [format "%-9s %d stages, pin %.3f ns ->" $name $stages $before]
  foreach scene $scenes {
    append line [format " %s %.3f ns (registers %+.3f ns from the mean)" $scene [dict get $after $scene] \
      [expr { [dict get $after $scene] - [dict get $targets $scene] }]]
    append line [format ", insertion %.3f ns" [dict get $quad_insertion $scene]]
  }
  lappend lines $line
}

# SRAM lead, bank by bank against the registers of its group
foreach bank [lsort -command west_first_inst [masters_of $::env(BANK_MACRO)]] {
  set index [bank_index $bank]
  set group [nearest_tap $bank]
  set group_mean [average [dict get $registers $slow group$group]]
  set pin "[$bank getName]/A_CLK"
  set before [pin_mid $pin $slow]
  lassign [delay_to [$block findInst clk_trunk_sram${index}_buf] [list pin_mid $pin] \
    [dict create $slow [expr { $group_mean - $::env(SRAM_CLOCK_LEAD) }]]] stages after
  lappend lines [format "bank %-4d group %d, lead %.3f -> %.3f ns, %d stages" \
    $index $group [expr { $group_mean - $before }] [expr { $group_mean - [dict get $after $slow] }] $stages]
}

foreach scene $scenes {
  set registers [register_arrivals $scene]
  set late [dict get $registers clk_late]
  set early [dict get $registers clk_early]
  lappend lines [format "%s clk registers: mean %.3f ns, late %.3f to %.3f ns, skew %.3f ns" $scene \
    [average [dict get $registers clk]] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] }]]
  for { set g 0 } { $g < 4 } { incr g } {
    lappend lines [format "%s group %d: %d registers, mean %.3f ns" $scene $g \
      [llength [dict get $registers group$g]] [average [dict get $registers group$g]]]
  }
  foreach root {ro_clk ro_clk_free} {
    if { [dict exists $registers $root] } {
      set values [dict get $registers $root]
      lappend lines [format "%s %s: %d registers, %.3f to %.3f ns" $scene $root [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}
set report [open $::env(REPORTS_DIR)/4_clock_trunk.rpt w]
puts $report "mid of early and late arrival; partition insertion delay $quad_insertion ns"
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# spares fixed once the tree stands, before the repair
if { [info exists ::env(SPARE_PITCH)] } {
  source $::env(FLOW_DIR)/spares.tcl
}

# port budgets against the built tree, then repair
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair must leave each port with its own buffer: on one run it moved a
# flop's reset pin onto the ro_rst_n port net.
set_dont_touch [get_nets -of_objects [concat [all_inputs] [all_outputs]]]
repair_timing_helper
detailed_placement
check_placement -verbose
