# mode
# Sign-off names the mode. The layout flow names none, and then leaves test_mode,
# scan_en and mbist_mode free at the functional clock, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set cep_mode $::SIGNOFF_MODE
} else {
    set cep_mode layout
}
if {$cep_mode ni {layout func shift capture mbist}} {
    error "constraints/cep_quad.sdc: unknown mode $cep_mode"
}

# core period and reset bound of the speed grade
# CEP_CLK_PERIOD, as a Tcl or environment variable, sets the functional period
# of clk; without it the period is the specification's 8.70 ns. The speed grade
# g125 sets 8.00 ns, and with it CEP_RESET_NS, the bound of the reset input,
# whose default is 8.0 ns (specification, section Speed grade: 125 MHz).
foreach {cep_name cep_default} {CEP_CLK_PERIOD 8.70 CEP_RESET_NS 8.0} {
    if {[info exists ::$cep_name]} {
        set cep_value [set ::$cep_name]
    } elseif {[info exists ::env($cep_name)]} {
        set cep_value $::env($cep_name)
    } else {
        set cep_value $cep_default
    }
    if {![string is double -strict $cep_value] || $cep_value <= 0} {
        error "constraints/cep_quad.sdc: $cep_name is not a positive number: $cep_value"
    }
    set cep_setting($cep_name) $cep_value
}
set core_period $cep_setting(CEP_CLK_PERIOD)
set reset_bound $cep_setting(CEP_RESET_NS)

# timing models
# The session that writes the hand-off models sets the Tcl variable
# CEP_TIMING_MODEL to 1 and reads the layout mode otherwise.
set timing_model [expr {[info exists ::CEP_TIMING_MODEL] && $::CEP_TIMING_MODEL}]

# clocks
set shift_period 40.0
if {$cep_mode eq "shift"} {
    set clk_period $shift_period
} else {
    set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
        # functional operation: the map SRAM is not under memory test
        set_case_analysis 0 [get_ports mbist_mode]
    }
    shift {
        # scan shift: the reset synchronizer is bypassed
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # scan capture: the reset synchronizer stays bypassed
        set_case_analysis 1 [get_ports test_mode]
        # scan capture: launch and capture through the functional inputs
        set_case_analysis 0 [get_ports scan_en]
    }
    mbist {
        # memory test: the BIST controller owns the map SRAM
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

# port budgets
# Each port that passes straight through the top gets the top's budget plus the
# top's buffers and wire: 0.8 ns on the south edge, 2.0 ns from the north edge.
# scan_en gets 10.0 ns in shift instead, where it is timed, because it reaches
# this pin through the top's scan enable tree, which also feeds every scan flop
# of the top and changes with each layout of the top: flat timing of the
# routed top T7 put 6.3 ns between the top's port and this pin. That is
# 10 + 10.0 = 20.0 ns of the 40 ns period, and 20 ns are left inside.
if {$cep_mode eq "shift"} {
    set top_test_delay [expr {0.25 * $clk_period}]
    set patch_delay [expr {$top_test_delay + 0.8}]
} else {
    set top_test_delay [expr {0.5 * $clk_period}]
    set patch_delay [expr {3.9 + 0.8}]
}
set link_delay [expr {0.5 * $clk_period}]
set scan_delay [expr {$top_test_delay + 0.8}]
set test_delay [expr {$top_test_delay + 2.0}]
set scan_en_shift_delay [expr {0.25 * $shift_period + 10.0}]
set scan_en_delay [expr {$cep_mode eq "shift" ? $scan_en_shift_delay : $test_delay}]

# patch stream
set patch_inputs [get_ports {ev_valid ev_patch* ev_col* ev_row*}]
set_input_delay {*}$core -max $patch_delay $patch_inputs
set_input_delay {*}$core -min 0.0 $patch_inputs
set_output_delay {*}$core -max $patch_delay [get_ports ev_ready]
set_output_delay {*}$core -min 0.0 [get_ports ev_ready]

# links to the top
set link_inputs [get_ports {cfg_mode3x3 map_valid map_addr* map_data* pos_ready mbist_mode mbist_start}]
set link_outputs [get_ports {map_ready pos_valid pos_x* pos_y* mbist_done mbist_fail}]
set_input_delay {*}$core -max $link_delay $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max $link_delay $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# scan chains
set_input_delay {*}$core -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# test controls
set_input_delay {*}$core -max $test_delay [get_ports test_mode]
set_input_delay {*}$core -max $scan_en_delay [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# asynchronous reset
# rst_n is asserted asynchronously and released through the reset synchronizer,
# so it is bounded below one core period (8.0 ns, 7.9 ns in the speed grade)
# and has no hold check.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reset input in the layout flow
# With test_mode set, the top's reset path runs on into this reset tree, and
# flat timing reads the two shares as one path. CEP_RESET_LAYOUT_MARGIN (the
# power-recovered variant: the top's share under the crosstalk bound and the
# setup floor, else 0) times rst_n that much inside its bound in the layout
# flow. Sign-off's modes keep the bound.
if {$cep_mode eq "layout"} {
    set layout_margin [expr {[info exists ::env(CEP_RESET_LAYOUT_MARGIN)] ? $::env(CEP_RESET_LAYOUT_MARGIN) : 0.0}]
    if {$layout_margin > 0} {
        set_max_delay [expr {$reset_bound - $layout_margin}] -ignore_clock_latency -from [get_ports rst_n]
    }
}

# test pins in the layout flow
# test_mode is held by case analysis in every mode, so its setup is not
# repaired by the flow; its hold paths still are. scan_en is timed only in
# shift, where it has the 40 ns period less its 20.0 ns input delay. The flow
# holds it to those 20 ns from its input delay here by a maximum delay in
# place of the functional period, so that repair builds its tree for the
# requirement of shift. The timing models keep scan_en's setup arc, so that the
# top can time the settling that launch-on-capture needs, and test_mode's
# false path, since test_mode never switches between shift and capture.
if {$cep_mode eq "layout"} {
    set_false_path -setup -from [get_ports test_mode]
}
if {$cep_mode eq "layout" && !$timing_model} {
    set_max_delay [expr {$shift_period - $scan_en_shift_delay + $scan_en_delay}] -from [get_ports scan_en]
}
