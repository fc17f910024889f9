# mode
# Sign-off names the mode. The layout flow names none, and then leaves test_mode,
# scan_en and mbist_mode free at the functional clocks, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set cep_mode $::SIGNOFF_MODE
} else {
    set cep_mode layout
}
if {$cep_mode ni {layout func shift capture mbist}} {
    error "constraints/cep_top.sdc: unknown mode $cep_mode"
}

# core period and bounds of the speed grade
# CEP_CLK_PERIOD, as a Tcl or environment variable, sets the functional period
# of clk; without it the period is the specification's 8.70 ns. The speed grade
# g125 sets 8.00 ns, and with it CEP_CROSSING_NS and CEP_RESET_NS, the bounds of
# the crossings between clk and ro_clk and of the reset inputs, whose defaults
# are 8.0 ns (specification, section Speed grade: 125 MHz).
foreach {cep_name cep_default} {CEP_CLK_PERIOD 8.70 CEP_CROSSING_NS 8.0 CEP_RESET_NS 8.0} {
    if {[info exists ::$cep_name]} {
        set cep_value [set ::$cep_name]
    } elseif {[info exists ::env($cep_name)]} {
        set cep_value $::env($cep_name)
    } else {
        set cep_value $cep_default
    }
    if {![string is double -strict $cep_value] || $cep_value <= 0} {
        error "constraints/cep_top.sdc: $cep_name is not a positive number: $cep_value"
    }
    set cep_setting($cep_name) $cep_value
}
set core_period $cep_setting(CEP_CLK_PERIOD)
set crossing_bound $cep_setting(CEP_CROSSING_NS)
set reset_bound $cep_setting(CEP_RESET_NS)

# timing models
# The session that writes the hand-off models sets the Tcl variable
# CEP_TIMING_MODEL to 1 and reads the layout mode otherwise.
set timing_model [expr {[info exists ::CEP_TIMING_MODEL] && $::CEP_TIMING_MODEL}]

# clocks
# In shift the tester drives both clock ports at 40 ns.
set shift_period 40.0
if {$cep_mode eq "shift"} {
    set clk_period $shift_period
    set ro_period $shift_period
    set ro_setup 0.26
} else {
    set clk_period $core_period
    set ro_period 12.5
    set ro_setup 0.38
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ro_clk -period $ro_period [get_ports ro_clk]
set_clock_uncertainty -setup $ro_setup [get_clocks ro_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ro_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode pins
switch $cep_mode {
    func {
        # functional operation: scan and memory test are off
        set_case_analysis 0 [get_ports test_mode]
        # functional operation: scan flops take their functional input
        set_case_analysis 0 [get_ports scan_en]
        # functional operation: no SRAM is under memory test
        set_case_analysis 0 [get_ports mbist_mode]
    }
    shift {
        # scan shift: the reset synchronizers are bypassed
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # scan capture: the reset synchronizers stay bypassed
        set_case_analysis 1 [get_ports test_mode]
        # scan capture: launch and capture through the functional inputs
        set_case_analysis 0 [get_ports scan_en]
    }
    mbist {
        # memory test: the BIST controllers own every SRAM
        set_case_analysis 1 [get_ports mbist_mode]
        # memory test runs with scan off
        set_case_analysis 0 [get_ports test_mode]
        # memory test runs with scan flops on their functional input
        set_case_analysis 0 [get_ports scan_en]
    }
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set readout [at_mean_arrival ro_clk]

# port budgets
if {$cep_mode eq "shift"} {
    set patch_delay [expr {0.25 * $clk_period}]
    set host_delay [expr {0.25 * $clk_period}]
    set readout_delay [expr {0.25 * $ro_period}]
    set test_share 0.25
} else {
    set patch_delay 3.9
    set host_delay 4.3
    set readout_delay 5.0
    set test_share 0.5
}

# patch streams
set patch_inputs [get_ports {ev*_valid ev*_patch* ev*_col* ev*_row*}]
set_input_delay {*}$core -max $patch_delay $patch_inputs
set_input_delay {*}$core -min 0.0 $patch_inputs
set_output_delay {*}$core -max $patch_delay [get_ports ev*_ready]
set_output_delay {*}$core -min 0.0 [get_ports ev*_ready]

# host stream
set host_inputs [get_ports {host_valid host_data* host_last}]
set_input_delay {*}$core -max $host_delay $host_inputs
set_input_delay {*}$core -min 0.0 $host_inputs
set_output_delay {*}$core -max $host_delay [get_ports host_ready]
set_output_delay {*}$core -min 0.0 [get_ports host_ready]

# readout stream
set readout_outputs [get_ports {ro_valid ro_data* ro_last}]
set_input_delay {*}$readout -max $readout_delay [get_ports ro_ready]
set_input_delay {*}$readout -min 0.0 [get_ports ro_ready]
set_output_delay {*}$readout -max $readout_delay $readout_outputs
set_output_delay {*}$readout -min 0.0 $readout_outputs

# test pins
# The last scan chain holds the ro_clk flops, every other chain the clk flops.
set chains [llength [get_ports scan_in*]]
set ro_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ro_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat [get_ports {scan_en test_mode mbist_mode mbist_start}] $core_scan_in]
set test_outputs [concat [get_ports {mbist_done mbist_fail*}] $core_scan_out]
set test_delay [expr {$test_share * $clk_period}]
set_input_delay {*}$core -max $test_delay $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_delay $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs

# scan_en also reaches the ro_clk flops and clock gates, so it is timed against both clocks
set ro_scan_delay [expr {$test_share * $ro_period}]
set_input_delay {*}$readout -max $ro_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$readout -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$readout -max $ro_scan_delay [get_ports "scan_in\[$ro_chain\]"]
set_input_delay {*}$readout -min 0.0 [get_ports "scan_in\[$ro_chain\]"]
set_output_delay {*}$readout -max $ro_scan_delay [get_ports "scan_out\[$ro_chain\]"]
set_output_delay {*}$readout -min 0.0 [get_ports "scan_out\[$ro_chain\]"]

# clock domain crossings
# clk and ro_clk are asynchronous. The readout FIFO crosses with Gray pointers and
# start and abort with a request and acknowledge pair, so both directions are
# bounded below one core period and have no hold check. The bound leaves room for
# the launch skew of the pointer registers, which -ignore_clock_latency does not
# count: 8.0 ns leaves 0.70 ns of it at 8.70 ns, and the speed grade's 7.0 ns
# leaves 1.0 ns at 8.00 ns.
# In shift the bound starts at each clock's registers, where every crossing
# starts. scan_en has an input delay against both clocks there, but its paths
# from one clock's delay into the other clock's registers are no crossing: the
# pin changes only between shift and capture with both clocks stopped, and
# each register's enable settles against its own clock. Both clocks run at
# 40 ns in shift, so these paths get the same requirement as scan_en's own
# paths. A false path would leave them with no bound between the clocks. The
# other modes, the layout flow and the timing models keep the bound between
# the clocks themselves: a timing model, which has no registers, read
# host_ready 0.44 ns later than the routed top with the bound from registers.
if {$cep_mode eq "shift"} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ro_clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock ro_clk] -to [get_clocks clk]
} else {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ro_clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ro_clk] -to [get_clocks clk]
}
set_false_path -hold -from [get_clocks clk] -to [get_clocks ro_clk]
set_false_path -hold -from [get_clocks ro_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ro_rst_n are asserted asynchronously and released through reset
# synchronizers in both domains, so they are bounded below one core period
# (8.0 ns, 7.9 ns in the speed grade) and have no hold check.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ro_rst_n}]
set_false_path -hold -from [get_ports {rst_n ro_rst_n}]

# reset inputs in the layout flow
# With test_mode set, rst_n runs through each partition's reset tree, whose
# coupling the partitions' timing models leave out: in the speed grade's trial
# G3 the crosstalk bound took 0.71 ns from rst_n to a partition's register and
# the path missed its bound by 0.21 ns. CEP_RESET_LAYOUT_MARGIN (the speed
# grade: 0.8 ns, else 0) times these inputs that much inside their bound in the
# layout flow, so that repair shortens the top's share. Sign-off's modes keep
# the bound.
if {$cep_mode eq "layout"} {
    set layout_margin [expr {[info exists ::env(CEP_RESET_LAYOUT_MARGIN)] ? $::env(CEP_RESET_LAYOUT_MARGIN) : 0.0}]
    if {$layout_margin > 0} {
        set_max_delay [expr {$reset_bound - $layout_margin}] -ignore_clock_latency -from [get_ports {rst_n ro_rst_n}]
    }
}

# test pins in the layout flow
# test_mode is held by case analysis in every mode, so its setup is not
# repaired by the flow; its hold paths still are. scan_en is timed only in
# shift, where it has the 40 ns period less its 10 ns input delay. The flow
# holds it to those 30 ns from its input delay against clk here (a little less
# from its larger one against ro_clk) by a maximum delay in place of the
# functional periods, so that repair builds its tree for the requirement of
# shift. The timing models keep scan_en's setup arc, so that the chip can time
# the settling that launch-on-capture needs, and test_mode's false path, since
# test_mode never switches between shift and capture.
if {$cep_mode eq "layout"} {
    set_false_path -setup -from [get_ports test_mode]
}
if {$cep_mode eq "layout" && !$timing_model} {
    set_max_delay [expr {0.75 * $shift_period + $test_delay}] -from [get_ports scan_en]
}

# hold margin at the top's own inputs in the layout flow
# The host and test inputs end on the top's own registers. Flat timing across
# the hierarchy takes the port budgets' reference from every clk register, the
# partitions' included, which are clocked earlier than the top's; in that
# session the host inputs met hold with 0.084 ns less than in the top's own
# sign-off and missed it by up to 0.025 ns at the fast corner. Between global
# and detailed routing the hold slack of the scan inputs also fell by up to
# 0.16 ns (scan_in[17] to u_mbist_ctrl, whose register is clocked 0.15 ns after
# the reference), after the last hold repair. The layout flow therefore repairs
# the hold of these inputs against a minimum input delay below the budget's 0:
# 0.15 ns below for the host inputs, whose hold buffers also delay their setup
# paths to host_ready (0.35 ns left 0.11 ns of setup), and 0.35 ns below for
# the test inputs, whose setup has most of the period to spare. -add_delay
# keeps scan_en's ro_clk reference. Sign-off's modes keep the budget.
if {$cep_mode eq "layout"} {
    set_input_delay {*}$core -min -0.15 -add_delay $host_inputs
    set_input_delay {*}$core -min -0.35 -add_delay $test_inputs
}
