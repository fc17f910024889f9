proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flat_timing: $name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "flat_timing: missing or empty input $path"
    }
    puts "flat: input [file normalize $path]"
    return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set checks [setting FLAT_CHECKS]
set partitions [setting FLAT_PARTITIONS]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? [string trim $::env(FLAT_TOP_SPEF)] : ""}]
puts "flat: mode $mode corner $corner checks $checks"

# libraries
foreach lib [setting FLAT_LIBS] {
    read_liberty [input_file $lib]
}

# netlists
foreach netlist [setting FLAT_NETLISTS] {
    read_verilog [input_file $netlist]
}
link_design [setting FLAT_TOP]

# A black-box stub of the partition in a later netlist would replace its real
# netlist without a word, so each instance must hold cells.
foreach instance $partitions {
    set cells [llength [get_cells -quiet $instance/*]]
    if {$cells == 0} {
        error "flat_timing: $instance holds no cells"
    }
    puts "flat: $instance holds $cells cells"
}

# parasitics
set partition_spef [input_file [setting FLAT_PARTITION_SPEF]]
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}
if {$top_spef ne ""} {
    read_spef [input_file $top_spef]
} else {
    puts "flat: trial without parasitics at the top"
}

# constraints
# Behind a built tree the port budgets count from the mean clock arrival, as at
# sign-off. The placed trial has no tree, so they count from the clock edge.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$top_spef ne ""}]
source [input_file [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# The SDC sets the output loads, and a load set after the SPEF is read is
# timed wrongly until the file is read again.
if {$top_spef ne ""} {
    read_spef $top_spef
}

# annotation
# A driver with no load (an unused SRAM output, a spare tie cell) has no
# parasitics to read, so it is counted apart and fails nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set unloaded 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> found(partial)]} {
        set section partial
        continue
    }
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found(none)]} {
        set section none
        continue
    }
    set pin [string trim $line]
    if {$pin eq "" || $section eq ""} continue
    if {$section eq "partial"} {
        incr partial
        puts "flat: partially annotated $pin"
        continue
    }
    with_output_to_variable net_report { report_net $pin }
    if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
        error "flat_timing: no load count for the net of $pin"
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        incr loaded
        if {$loaded <= 50} { puts "flat: unannotated $pin" }
    }
}
if {![info exists found(none)] || ![info exists found(partial)]
        || $loaded + $unloaded != $found(none) || $partial != $found(partial)} {
    error "flat_timing: the annotation report does not match its own counts"
}
puts "flat: unannotated loaded drivers $loaded"
puts "flat: unannotated unloaded drivers $unloaded"
puts "flat: partially annotated drivers $partial"

# partition edges
set edge_pins {}
foreach instance $partitions {
    lappend edge_pins {*}[get_pins $instance/*]
}
puts "flat: partition edge pins [llength $edge_pins]"
set register_clocks [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]

# slack
set fields {slew capacitance input_pin fanout}
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    puts "flat: $check"
    report_worst_slack -$side -digits 3
    report_tns -$side -digits 3
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded -fields $fields -digits 3
    puts "flat: $check across a partition edge"
    report_checks -path_delay $side -through $edge_pins -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded -fields $fields -digits 3
    puts "flat: $check between registers across a partition edge"
    report_checks -path_delay $side -from $register_clocks -to $register_inputs -through $edge_pins \
        -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields $fields -digits 3
}

puts "flat: done"
