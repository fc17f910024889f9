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
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? [string trim $::env(FLAT_PARTITIONS)] : ""}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? [string trim $::env(FLAT_TOP_SPEF)] : ""}]
set coupling [expr {[info exists ::env(FLAT_COUPLING)] ? [string trim $::env(FLAT_COUPLING)] : ""}]
puts "flat: mode $mode corner $corner checks $checks"

# coupling factors
if {$coupling ne ""} {
    if {[llength $coupling] != 2
            || ![string is double -strict [lindex $coupling 0]]
            || ![string is double -strict [lindex $coupling 1]]} {
        error "flat_timing: FLAT_COUPLING must be two factors, late and early, not $coupling"
    }
    if {$top_spef eq ""} {
        error "flat_timing: coupling factors need the top's parasitics"
    }
    puts "flat: coupling factor late [lindex $coupling 0] early [lindex $coupling 1]"
}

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
# A level timed alone names no partitions, and its own file is the top's.
set partition_spef ""
if {[llength $partitions]} {
    set partition_spef [input_file [setting FLAT_PARTITION_SPEF]]
}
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

# coupling
# The timer grounds coupling capacitance, scaled by read_spef's factor. The late
# side (setup data and launch clock, hold capture clock) takes the first factor
# and the early side the second. The files are read again only after the SDC,
# which picks the port budgets' reference register from the parasitics it finds.
proc read_parasitics {factors partitions partition_spef top_spef} {
    lassign $factors late early
    foreach instance $partitions {
        read_spef -max -coupling_reduction_factor $late -path $instance $partition_spef
        read_spef -min -coupling_reduction_factor $early -path $instance $partition_spef
    }
    read_spef -max -coupling_reduction_factor $late $top_spef
    read_spef -min -coupling_reduction_factor $early $top_spef
}

if {$coupling ne ""} {
    read_parasitics $coupling $partitions $partition_spef $top_spef
}

# annotation
# A driver with no load (an unused SRAM output, a spare tie cell) or with no
# net (a spare cell's open output) has no parasitics to read, so it is counted
# apart and fails nothing.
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
    if {[[get_pins $pin] net] eq "NULL"} {
        incr unloaded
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
    if {![llength $edge_pins]} continue
    puts "flat: $check across a partition edge"
    report_checks -path_delay $side -through $edge_pins -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded -fields $fields -digits 3
    puts "flat: $check between registers across a partition edge"
    report_checks -path_delay $side -from $register_clocks -to $register_inputs -through $edge_pins \
        -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields $fields -digits 3
}

# every endpoint below FLAT_LIST_BELOW ns, when it is set (the speed grade's
# map of short paths); under the crosstalk bound in its sessions
if {[info exists ::env(FLAT_LIST_BELOW)] && [string trim $::env(FLAT_LIST_BELOW)] ne ""} {
    set below [string trim $::env(FLAT_LIST_BELOW)]
    foreach check $checks {
        set side [dict get {setup max hold min} $check]
        set listed 0
        foreach path [find_timing_paths -path_delay $side -slack_max $below -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack] {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            set clocks {}
            foreach key {startpoint_clock endpoint_clock} {
                set clock [get_property $path $key]
                lappend clocks [expr { $clock eq "" ? "none" : [get_property $clock full_name] }]
            }
            puts [format "flat: below %s %.4f %s %s %s %s" $check [get_property $path slack] \
                [get_full_name $start] [get_full_name $end] {*}$clocks]
            incr listed
        }
        puts "flat: below $check listed $listed under $below"
    }
}

# crosstalk bound
proc worst_ends {side count} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
        lappend ends [list [get_property $end slack] $end]
    }
    return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}

proc path_slack {side start end} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -from $start -to $end -group_path_count 100] {
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
        error "flat_timing: no $side path from [get_full_name $start] to [get_full_name $end]"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# The full report shows the clock network delay of launch and capture on lines
# of their own, so the worst path is split from its text. Every figure must be
# found and the slack must follow from them, or the session stops.
proc path_terms {side start end} {
    with_output_to_variable text {
        report_checks -path_delay $side -from $start -to $end -group_path_count 100 -format full -digits 4
    }
    puts $text
    set worst {}
    foreach block [lrange [split [string map [list Startpoint: "\x01Startpoint:"] $text] "\x01"] 1 end] {
        set terms [dict create launch_edge 0 launch_clock 0 capture_clock 0 crpr 0]
        set section launch
        foreach line [split $block "\n"] {
            if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)\s*$} $line -> time]} {
                if {$section eq "launch"} { dict set terms launch_edge $time }
            } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> delay]} {
                dict set terms ${section}_clock $delay
            } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> delay]} {
                dict set terms crpr $delay
            } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
                if {$section eq "launch"} {
                    dict set terms arrival $time
                    set section capture
                }
            } elseif {[regexp {^\s*(-?[\d.]+)\s+data required time} $line -> time]} {
                if {![dict exists $terms required]} { dict set terms required $time }
            } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
                dict set terms slack $slack
            }
        }
        foreach key {arrival required slack} {
            if {![dict exists $terms $key]} {
                error "flat_timing: no $key in the report of [get_full_name $start] to [get_full_name $end]"
            }
        }
        set arrival [dict get $terms arrival]
        set required [dict get $terms required]
        set slack [dict get $terms slack]
        set expected [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
        if {abs($expected - $slack) > 0.0003} {
            error "flat_timing: the report of [get_full_name $start] to [get_full_name $end] does not add up"
        }
        dict set terms data [expr {$arrival - [dict get $terms launch_edge] - [dict get $terms launch_clock]}]
        if {$worst eq "" || $slack < [dict get $worst slack]} {
            set worst $terms
        }
    }
    if {$worst eq ""} {
        error "flat_timing: no report of [get_full_name $start] to [get_full_name $end]"
    }
    if {abs([dict get $worst slack] - [path_slack $side $start $end]) > 0.0005} {
        error "flat_timing: the report of [get_full_name $start] to [get_full_name $end] is not its worst path"
    }
    return $worst
}

proc print_terms {check label terms} {
    set line "flat: crosstalk $check terms $label"
    foreach key {launch_clock data capture_clock crpr arrival required slack} {
        append line [format " %s %.4f" $key [dict get $terms $key]]
    }
    puts $line
}

if {$coupling ne ""} {
    set path_count 10
    foreach check $checks {
        set side [dict get {setup max hold min} $check]
        puts [format "flat: crosstalk %s worst slack %.4f" $check [worst_slack -$side]]
        set ends($check) [worst_ends $side $path_count]
        puts "flat: crosstalk $check paths [llength $ends($check)]"
        set rank 0
        foreach pair $ends($check) {
            set end [lindex $pair 1]
            puts [format "flat: crosstalk %s path %d slack %.4f from %s to %s" $check [incr rank] [lindex $pair 0] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        set worst [lindex $ends($check) 0 1]
        print_terms $check bound [path_terms $side [get_property $worst startpoint] [get_property $worst endpoint]]
    }

    # the same paths at factor 1
    read_parasitics {1 1} $partitions $partition_spef $top_spef
    puts "flat: crosstalk parasitics read again at factor 1"
    foreach check $checks {
        set side [dict get {setup max hold min} $check]
        puts [format "flat: crosstalk %s worst slack factor1 %.4f" $check [worst_slack -$side]]
        set rank 0
        foreach pair $ends($check) {
            set end [lindex $pair 1]
            set slack [path_slack $side [get_property $end startpoint] [get_property $end endpoint]]
            puts [format "flat: crosstalk %s path %d factor1 slack %.4f" $check [incr rank] $slack]
        }
        set worst [lindex $ends($check) 0 1]
        print_terms $check factor1 [path_terms $side [get_property $worst startpoint] [get_property $worst endpoint]]
    }
}

puts "flat: done"
