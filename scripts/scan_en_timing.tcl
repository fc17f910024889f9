proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "scan_en_timing: $name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "scan_en_timing: missing or empty input $path"
    }
    puts "scan_en: input [file normalize $path]"
    return $path
}

set corner [setting SCAN_EN_CORNER]
set checks [setting SCAN_EN_CHECKS]
set spef [expr {[info exists ::env(SCAN_EN_SPEF)] ? [string trim $::env(SCAN_EN_SPEF)] : ""}]
foreach check $checks {
    if {$check ni {setup hold}} {
        error "scan_en_timing: unknown check $check"
    }
}
puts "scan_en: corner $corner checks $checks"

# libraries and netlist
foreach lib [setting SCAN_EN_LIBS] {
    read_liberty [input_file $lib]
}
read_verilog [input_file [setting SCAN_EN_NETLIST]]
link_design cep_top

# A black box of the partition in the netlist would take the place of its
# model without a word, and leave its scan_en pin without a check.
set partitions [get_cells -quiet -filter "ref_name == cep_quad" *]
if {[llength $partitions] == 0} {
    error "scan_en_timing: the netlist has no cep_quad instance"
}
foreach partition $partitions {
    if {[llength [get_lib_cells -quiet -of_objects $partition]] == 0} {
        error "scan_en_timing: [get_full_name $partition] is not linked to the partition's timing model"
    }
}

# parasitics and constraints
# The constraints set the output loads after the first reading, so the
# parasitics are read again behind them.
if {$spef ne ""} {
    read_spef [input_file $spef]
}
set ::SIGNOFF_MODE shift
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc [input_file [setting SCAN_EN_SDC]]
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    puts "scan_en: no parasitics and ideal clocks, a quick look only"
}

# scan enable tree
# Buffers, inverters and delay cells carry scan_en on, and every other pin
# that they reach is a load. Antenna diodes have no output and load nothing.
set port [get_ports scan_en]
set nets [list [get_nets -of_objects $port]]
set drivers [list scan_en]
set loads {}
set diodes 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $lib_cell] && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            lappend drivers [get_full_name $outputs]
            set next [get_nets -quiet -of_objects $outputs]
            if {[llength $next]} {
                lappend nets $next
            }
        } elseif {[llength $lib_cell] && [llength $outputs] == 0} {
            incr diodes
        } else {
            lappend loads $pin
        }
    }
}
puts "scan_en: tree of [expr {[llength $drivers] - 1}] buffers and inverters, $diodes antenna diodes"

# loads by kind
# The clock gates' test enables, the scan flops' enables and the partitions'
# pins are the scan-enable loads. Any other load is listed and fails, since
# it would be left unchecked.
set kinds {clock_gate scan_flop partition other}
foreach kind $kinds {
    set members($kind) {}
}
foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {$master eq "cep_quad" && $name eq "scan_en"} {
        set kind partition
    } elseif {[string match sg13g2_slgcp_* $master] && $name eq "SCE"} {
        set kind clock_gate
    } elseif {[string match sg13g2_sdf* $master] && $name eq "SCE"} {
        set kind scan_flop
    } else {
        set kind other
    }
    lappend members($kind) [get_full_name $pin]
}
puts "scan_en: loads [join [lmap kind $kinds {list $kind [llength $members($kind)]}] {, }]"
set enables [concat $members(clock_gate) $members(scan_flop) $members(partition)]

# parasitics of the tree
set unannotated {}
if {$spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set listed {}
    foreach line [split $annotation "\n"] {
        dict set listed [string trim $line] 1
    }
    foreach driver $drivers {
        if {[dict exists $listed $driver]} {
            lappend unannotated $driver
        }
    }
    puts "scan_en: [llength $unannotated] of [llength $drivers] tree drivers without parasitics"
}

# paths from the port
# Each load takes its worst path from either of scan_en's clock references.
set failures {}
foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst [dict create]
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
            dict set worst $end $slack
        }
    }
    set timed 0
    set negative 0
    set least ""
    set least_pin ""
    set untimed {}
    foreach pin $enables {
        if {![dict exists $worst $pin]} {
            lappend untimed $pin
            continue
        }
        incr timed
        set slack [dict get $worst $pin]
        if {$slack < 0} {
            incr negative
        }
        if {$least eq "" || $slack < $least} {
            set least $slack
            set least_pin $pin
        }
    }
    foreach kind {clock_gate scan_flop partition} {
        set kind_timed 0
        foreach pin $members($kind) {
            incr kind_timed [dict exists $worst $pin]
        }
        puts "scan_en: $check $kind $kind_timed of [llength $members($kind)] timed"
    }
    set shown [expr {$least eq "" ? "none" : [format %.3f $least]}]
    puts "scan_en: $check $corner endpoints $timed of [llength $enables] worst $shown $least_pin"
    if {[llength $enables] == 0} {
        lappend failures "no scan-enable load found"
    }
    if {[llength $untimed]} {
        lappend failures "[llength $untimed] loads without a $check path, first [lindex $untimed 0]"
    }
    if {$negative} {
        lappend failures "$negative loads with negative $check slack, worst $shown at $least_pin"
    }
}
if {[llength $members(other)]} {
    lappend failures "[llength $members(other)] loads that are no scan enable, first [lindex $members(other) 0]"
}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] tree drivers without parasitics, first [lindex $unannotated 0]"
}

# worst paths
foreach check $checks {
    puts "scan_en: worst $check path"
    report_checks -from $port -path_delay [expr {$check eq "setup" ? "max" : "min"}] -digits 3 -fields {slew cap fanout}
}

if {[llength $failures]} {
    puts "scan_en: FAIL [join $failures {; }]"
} else {
    puts "scan_en: pass"
}
