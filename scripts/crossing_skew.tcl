proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "crossing_skew: $name is not set"
    }
    return [string trim $::env($name)]
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "crossing_skew: missing or empty input $path"
    }
    puts "skew: input [file normalize $path]"
    return $path
}

proc number {value what} {
    if {![string is double -strict $value]} {
        error "crossing_skew: $what is not a number: $value"
    }
    return $value
}

set mode [setting SKEW_MODE]
set corner [setting SKEW_CORNER]
set pointers [setting SKEW_POINTERS]
set partitions [expr {[info exists ::env(SKEW_PARTITIONS)] ? [string trim $::env(SKEW_PARTITIONS)] : ""}]
puts "skew: mode $mode corner $corner"

# libraries and netlists
foreach lib [setting SKEW_LIBS] {
    read_liberty [input_file $lib]
}
foreach netlist [setting SKEW_NETLISTS] {
    read_verilog [input_file $netlist]
}
link_design [setting SKEW_TOP]

foreach instance $partitions {
    set cells [llength [get_cells -quiet $instance/*]]
    if {$cells == 0} {
        error "crossing_skew: $instance holds no cells"
    }
}

# parasitics
if {[llength $partitions]} {
    set partition_spef [input_file [setting SKEW_PARTITION_SPEF]]
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }
}
set top_spef [input_file [setting SKEW_TOP_SPEF]]
read_spef $top_spef

# constraints
# The mode's SDC as sign-off wrote it, so the session times the period and
# bounds that sign-off timed. The SDC sets the output loads, and a load set
# after the SPEF is read is timed wrongly until the file is read again.
read_sdc [input_file [setting SKEW_SDC]]
read_spef $top_spef

set clock_names {}
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    lappend clock_names $name
    puts [format "skew: clock %s period %.4f" $name [number [get_property $clock period] "the period of $name"]]
}
if {[llength $clock_names] != 2} {
    error "crossing_skew: [llength $clock_names] clocks, not two: $clock_names"
}

# The worst path of a start is split from its report, which must add up:
# slack = bound - setup - arrival, with the launch clock's latency left out by
# -ignore_clock_latency.
proc path_terms {start end} {
    with_output_to_variable text {
        report_checks -path_delay max -from $start -to $end -format full -digits 4
    }
    puts $text
    foreach key {bound setup arrival slack} {
        set pattern [dict get {
            bound {^\s*(-?[\d.]+)\s+-?[\d.]+\s+max_delay\s*$}
            setup {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library setup time\s*$}
            arrival {^\s*(-?[\d.]+)\s+data arrival time\s*$}
            slack {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)\s*$}
        } $key]
        set found {}
        foreach line [split $text "\n"] {
            if {[regexp $pattern $line -> value]} {
                lappend found $value
            }
        }
        if {![llength $found]} {
            error "crossing_skew: no $key in the report of [get_full_name $start] to [get_full_name $end]"
        }
        dict set terms $key [lindex $found 0]
    }
    dict set terms setup [expr {-[dict get $terms setup]}]
    set expected [expr {[dict get $terms bound] - [dict get $terms setup] - [dict get $terms arrival]}]
    if {abs($expected - [dict get $terms slack]) > 0.0003} {
        error "crossing_skew: the report of [get_full_name $start] to [get_full_name $end] does not add up"
    }
    return $terms
}

# crossing paths
# Every path from one clock to the other is listed, up to path_limit for each
# end. An end that reaches the limit may hide a start, so it stops the session.
set path_limit 1000
set starts {}
foreach launch $clock_names {
    set capture [lindex [lsearch -all -inline -not -exact $clock_names $launch] 0]
    set paths [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1000000 -endpoint_path_count $path_limit]
    set ends {}
    set worst {}
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [number [get_property $path slack] "a slack from [get_full_name $start]"]
        dict incr ends [get_full_name $end]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }

        if {[get_property $start is_port]} {
            set key port:[get_full_name $start]
        } else {
            set key [get_full_name [get_property $start instance]]
        }
        if {![dict exists $starts $key] || $slack < [dict get $starts $key slack]} {
            dict set starts $key [dict create launch $launch capture $capture slack $slack \
                arrival [number [get_property $path arrival] "an arrival"] start $start end $end]
        }
    }
    if {![llength $paths]} {
        error "crossing_skew: no path from $launch to $capture"
    }
    set most [tcl::mathfunc::max {*}[dict values $ends]]
    if {$most >= $path_limit} {
        error "crossing_skew: an end of $launch to $capture has $most paths, the limit"
    }
    puts [format "skew: crossing %s %s paths %d ends %d worst_slack %.4f" $launch $capture \
        [llength $paths] [dict size $ends] $worst]
}

# launch registers
# Each register's clock arrival is read at its clock pin, on the late side as
# the setup check takes it and on the early side for reference. A group is a
# bus (the name without its bit index and cell suffix).
set groups {}
dict for {key start} $starts {
    if {[string match port:* $key]} {
        puts [format "skew: port %s clock %s to %s slack %.4f arrival %.4f" [string range $key 5 end] \
            [dict get $start launch] [dict get $start capture] [dict get $start slack] [dict get $start arrival]]
        continue
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells $key] -filter "is_register_clock==1"]
    if {[llength $clock_pins] != 1} {
        error "crossing_skew: $key has [llength $clock_pins] register clock pins"
    }
    set clock_pin [lindex $clock_pins 0]
    set pin_clocks [lmap clock [get_property $clock_pin clocks] {get_property $clock full_name}]
    if {$pin_clocks ne [list [dict get $start launch]]} {
        error "crossing_skew: $key is clocked by {$pin_clocks}, not [dict get $start launch] alone"
    }
    set late [number [get_property $clock_pin arrival_max_rise] "the late clock arrival of $key"]
    set early [number [get_property $clock_pin arrival_min_rise] "the early clock arrival of $key"]
    regsub {\$.*$} $key {} group
    regsub {\[\d+\]$} $group {} group
    puts [format "skew: register %s group %s clock %s late %.4f early %.4f slack %.4f arrival %.4f" \
        $key $group [dict get $start launch] $late $early [dict get $start slack] [dict get $start arrival]]
    dict lappend groups $group [dict merge $start [dict create name $key late $late]]
}

foreach pointer $pointers {
    if {![dict exists $groups $pointer] || [llength [dict get $groups $pointer]] < 2} {
        error "crossing_skew: pointer $pointer launches no crossing from two or more registers"
    }
}

# groups
# The spread is that of the late arrivals. The group's worst path gives the
# share of the bound that the crossing uses, the capture register's setup
# included, because a bit that changes inside that window can be taken either
# way.
dict for {group members} $groups {
    set lates [lmap member $members {dict get $member late}]
    set launches [lsort -unique [lmap member $members {dict get $member launch}]]
    if {[llength $launches] != 1} {
        error "crossing_skew: group $group launches from $launches"
    }
    set worst [lindex [lsort -real -index 1 [lmap member $members {list $member [dict get $member slack]}]] 0 0]
    set terms [path_terms [dict get $worst start] [dict get $worst end]]
    if {abs([dict get $terms slack] - [dict get $worst slack]) > 0.0005} {
        error "crossing_skew: the report of group $group is not its worst path"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    puts [format "skew: group %s launch %s capture %s registers %d pointer %d late_min %.4f late_max %.4f spread %.4f bound %.4f slack %.4f arrival %.4f setup %.4f start %s end %s" \
        $group [lindex $launches 0] [dict get $worst capture] [llength $members] [expr {$group in $pointers}] \
        [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] $spread \
        [dict get $terms bound] [dict get $terms slack] [dict get $terms arrival] [dict get $terms setup] \
        [dict get $worst name] [get_full_name [dict get $worst end]]]
}

puts "skew: done"
