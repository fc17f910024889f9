proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "clock_table: $name is not set"
    }
    return [string trim $::env($name)]
}

proc optional {name} {
    if {![info exists ::env($name)]} {
        return ""
    }
    return [string trim $::env($name)]
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "clock_table: missing or empty input $path"
    }
    puts "clock: input [file normalize $path]"
    return $path
}

proc number {value what} {
    if {![string is double -strict $value]} {
        error "clock_table: $what is not a number: $value"
    }
    return $value
}

# Names as the netlist writes them, without the escapes of the timer.
proc plain_name {object} {
    string map {\\ ""} [get_full_name $object]
}

proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set design [setting CLOCK_DESIGN]
set corner [setting CLOCK_CORNER]
set lead_min [number [setting CLOCK_LEAD_MIN] CLOCK_LEAD_MIN]
set sram_pins [setting CLOCK_SRAM_PINS]
set tap_pattern [optional CLOCK_TAP_PATTERN]
set owner_pattern [optional CLOCK_OWNER_PATTERN]
puts "clock: design $design corner $corner"

# libraries and netlist
foreach lib [setting CLOCK_LIBS] {
    read_liberty [input_file $lib]
}
read_verilog [input_file [setting CLOCK_NETLIST]]
link_design $design

# constraints and parasitics
# The SDC sets the output loads, and a load set after the SPEF is read is
# timed wrongly until the file is read again, so the SPEF comes last.
read_sdc [input_file [setting CLOCK_SDC]]
set spef [input_file [setting CLOCK_SPEF]]
read_spef $spef
set_propagated_clock [all_clocks]

# on-chip variation
# Sign-off times with 5% OCV on every cell and wire. Only clock arrivals are
# read here, so the derates are set again on the clock network alone and do
# not depend on what the SDC holds.
lassign [setting CLOCK_DERATE] late early
number $late "the late derate"
number $early "the early derate"
foreach type {cell_delay net_delay} {
    set_timing_derate -clock -$type -late $late
    set_timing_derate -clock -$type -early $early
}
puts [format "clock: derate clock cells and nets late %.3f early %.3f" $late $early]

# power of each instance
set power_file [input_file [setting CLOCK_POWER]]
set channel [open $power_file]
set header [split [gets $channel] "\t"]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "clock_table: unexpected header in $power_file: $header"
}
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        error "clock_table: unparsed line in $power_file: $line"
    }
    set power([lindex $fields 0]) [lrange $fields 1 end]
}
close $channel
puts "clock: power rows [array size power]"

# A clock passes a buffer, an inverter and any cell with a combinational arc
# from the pin it reaches, which is a clock gate when that pin also clocks a
# setup check. Elsewhere it ends, on a memory, a register (a cell with a state
# function on an output) or a hardened block.
proc role_of {lib_cell port} {
    global roles
    set key "[get_property $lib_cell name]/$port"
    if {[info exists roles($key)]} {
        return $roles($key)
    }
    set passes 0
    set checks 0
    foreach arcs [$lib_cell timing_arc_sets] {
        set from [$arcs from]
        if {$from eq "NULL" || [$from name] ne $port} {
            continue
        }
        switch [$arcs role] {
            combinational { set passes 1 }
            setup { set checks 1 }
        }
    }
    set functions 0
    set ports [$lib_cell liberty_port_iterator]
    while {[$ports has_next]} {
        if {[[$ports next] function] ne ""} {
            set functions 1
        }
    }
    $ports finish
    if {[get_property $lib_cell is_buffer]} {
        set role buffer
    } elseif {[get_property $lib_cell is_inverter]} {
        set role inverter
    } elseif {$passes} {
        set role [expr {$checks ? "clock_gate" : "logic"}]
    } elseif {[get_property $lib_cell is_memory]} {
        set role memory
    } elseif {$functions} {
        set role register
    } else {
        set role block
    }
    set roles($key) $role
    return $role
}

# tracing
# Each clock is followed from its source port through every buffer, inverter,
# clock gate and other combinational cell to the pins it ends on. A cell's
# level is the count of clock cells from the port up to and including it.
set traced_pins {}
set clock_names {}
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    lappend clock_names $name
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "clock_table: clock $name has [llength $sources] sources"
    }
    set source [lindex $sources 0]
    puts [format "clock: clock %s source %s period %.3f" $name [get_full_name $source] \
        [number [get_property $clock period] "the period of $name"]]

    set cells($name) {}
    set sinks($name) {}
    set others($name) {}
    if {[$source is_top_level_port]} {
        set root [get_nets [get_full_name $source]]
    } else {
        set root [get_nets -of_objects $source]
    }
    set queue [list [list $root 0 {}]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level taps
        set queue [lrange $queue 1 end]
        set net_name [plain_name $net]
        if {$tap_pattern ne "" && [regexp $tap_pattern $net_name]} {
            lappend taps $net_name
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $instance]
            set kind [role_of $lib_cell [get_property $pin lib_pin_name]]
            set instance_name [plain_name $instance]
            if {$kind in {buffer inverter clock_gate logic}} {
                if {[info exists seen($instance_name)]} {
                    error "clock_table: $instance_name is reached twice by the clock network"
                }
                set seen($instance_name) $name
                lappend cells($name) [list $instance_name [get_property $lib_cell name] $kind [expr {$level + 1}]]
                foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} {
                        lappend traced_pins [plain_name $output]
                        lappend queue [list $next [expr {$level + 1}] $taps]
                    }
                }
            } elseif {[get_property $pin is_register_clock]} {
                lappend sinks($name) [list $pin $kind $level [lindex $taps end]]
            } else {
                lappend others($name) [plain_name $pin]
            }
        }
    }
}

# annotation of the clock network
# Every driver in the clock network must be annotated by the SPEF read, or
# the arrivals below are not those of the extracted wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
        set section partial
        continue
    }
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section none
        continue
    }
    set pin_name [string map {\\ ""} [string trim $line]]
    if {$pin_name ne "" && $section ne ""} {
        set missing($pin_name) $section
    }
}
if {$section eq ""} {
    error "clock_table: no annotation report"
}
foreach pin_name $traced_pins {
    if {[info exists missing($pin_name)]} {
        lappend unannotated "$pin_name ($missing($pin_name))"
    }
}
puts "clock: clock drivers [llength $traced_pins] unannotated [llength $unannotated]"
if {[llength $unannotated]} {
    error "clock_table: clock drivers without parasitics from $spef: [lrange $unannotated 0 9]"
}

# registers that no clock reaches
set reached 0
foreach name $clock_names {
    incr reached [llength $sinks($name)]
}
set register_pins [llength [all_registers -clock_pins]]
puts "clock: register clock pins $register_pins reached $reached"
if {$register_pins != $reached} {
    error "clock_table: [expr {$register_pins - $reached}] register clock pins are on no traced clock"
}

set leads {}
foreach name $clock_names {
    # cells by kind and master
    array unset count
    foreach cell $cells($name) {
        lassign $cell instance_name master kind
        incr count([list $kind $master])
        incr count([list $kind total])
    }
    foreach key [lsort -dictionary [array names count]] {
        lassign $key kind master
        if {$master ne "total"} {
            puts [format "clock: cells %s %-10s %-20s %5d" $name $kind $master $count($key)]
        }
    }
    set line "clock: cells $name total [llength $cells($name)]"
    foreach kind {buffer inverter clock_gate logic} {
        append line " $kind [expr {[info exists count([list $kind total])] ? $count([list $kind total]) : 0}]"
    }
    puts $line

    # power of the clock cells
    set totals {0 0 0 0}
    foreach kind {buffer inverter clock_gate logic} {
        set sums($kind) {0 0 0 0}
    }
    foreach cell $cells($name) {
        lassign $cell instance_name master kind
        if {![info exists power($instance_name)]} {
            error "clock_table: $instance_name is not in $power_file"
        }
        lassign $power($instance_name) listed internal switching leakage total
        if {$listed ne $master} {
            error "clock_table: $instance_name is $master in the netlist and $listed in $power_file"
        }
        set values [list $internal $switching $leakage $total]
        set sums($kind) [lmap sum $sums($kind) value $values {expr {$sum + [number $value "the power of $instance_name"]}}]
        set totals [lmap sum $totals value $values {expr {$sum + $value}}]
    }
    foreach kind {buffer inverter clock_gate logic total} {
        set values [expr {$kind eq "total" ? $totals : $sums($kind)}]
        puts [format "clock: power %s %-10s internal %.3f switching %.3f leakage %.4f total %.3f mW" $name $kind \
            {*}[lmap value $values {expr {$value * 1e3}}]]
    }

    # sinks, levels and arrivals
    set registers {}
    set memories {}
    set blocks {}
    array unset histogram
    # A pin whose rising edge comes from the falling edge of its clock has no
    # rising arrival of its own and stops the session.
    set pattern [string cat {\(} $name { \^\) r ([-0-9.]+):([-0-9.]+)}]
    foreach sink $sinks($name) {
        lassign $sink pin kind level tap
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp $pattern $text -> early_arrival late_arrival]} {
            error "clock_table: no rising arrival of $name at [get_full_name $pin]"
        }
        set middle [expr {($early_arrival + $late_arrival) / 2.0}]
        set entry [list [plain_name $pin] $level $early_arrival $late_arrival $middle $tap]
        switch $kind {
            register {
                lappend registers $entry
                incr histogram($level)
            }
            memory { lappend memories $entry }
            default { lappend blocks $entry }
        }
    }
    puts [format "clock: sinks %s registers %d memory pins %d block pins %d other loads %d" $name \
        [llength $registers] [llength $memories] [llength $blocks] [llength $others($name)]]
    foreach pin_name [lrange $others($name) 0 19] {
        puts "clock: other load $name $pin_name"
    }
    if {![llength $registers]} {
        puts "clock: no registers on $name"
        continue
    }

    set levels [lsort -integer [array names histogram]]
    puts [format "clock: levels %s min %d max %d" $name [lindex $levels 0] [lindex $levels end]]
    foreach level $levels {
        puts [format "clock: histogram %s %2d %6d" $name $level $histogram($level)]
    }

    # Insertion and leads take the middle of the early and late arrival, which
    # is the arrival without derates. Skew takes the latest late arrival
    # against the earliest early one, so the shared trunk counts at both
    # derates and no reconvergence pessimism is removed.
    set middles [lmap entry $registers {lindex $entry 4}]
    set earlies [lmap entry $registers {lindex $entry 2}]
    set lates [lmap entry $registers {lindex $entry 3}]
    set late_max [tcl::mathfunc::max {*}$lates]
    set early_min [tcl::mathfunc::min {*}$earlies]
    puts [format "clock: insertion %s mean %.3f min %.3f max %.3f" $name [average $middles] \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
    puts [format "clock: skew %s %.3f late max %.3f early min %.3f spread %.3f" $name \
        [expr {$late_max - $early_min}] $late_max $early_min \
        [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]

    foreach entry [lsort -dictionary -index 0 $blocks] {
        lassign $entry pin_name level early_arrival late_arrival middle
        puts [format "clock: block pin %s %s level %d arrival %.3f" $name $pin_name $level $middle]
    }

    # registers below each tap
    array unset below
    foreach entry $registers {
        set tap [lindex $entry 5]
        if {$tap_pattern eq ""} {
            set tap $name
        } elseif {$tap eq ""} {
            continue
        }
        lappend below($tap) [lindex $entry 4]
    }
    foreach tap [lsort -dictionary [array names below]] {
        puts [format "clock: tap %s %s registers %d mean %.3f" $name $tap [llength $below($tap)] [average $below($tap)]]
    }

    # SRAM clock leads
    # Without taps an SRAM is measured against every register of its clock.
    # With taps its group is the tap that clocks most of the registers of its
    # owner (the instance that the owner pattern finds in its name), and the
    # owner's registers are shown beside the group.
    foreach entry [lsort -dictionary -index 0 $memories] {
        lassign $entry pin_name level early_arrival late_arrival middle
        if {[lindex [split $pin_name /] end] ni $sram_pins} {
            continue
        }
        set instance_name [join [lrange [split $pin_name /] 0 end-1] /]
        set owner ""
        set owner_arrivals {}
        set owner_taps {}
        if {$owner_pattern ne ""} {
            if {![regexp $owner_pattern $instance_name owner]} {
                error "clock_table: no owner in the name of $instance_name"
            }
            foreach register $registers {
                if {[string first "$owner." [lindex $register 0]] == 0} {
                    lappend owner_arrivals [lindex $register 4]
                    lappend owner_taps [lindex $register 5]
                }
            }
            if {![llength $owner_arrivals]} {
                error "clock_table: no registers in $owner"
            }
        }
        if {$tap_pattern eq ""} {
            set group $name
        } else {
            if {![llength $owner_taps]} {
                error "clock_table: taps need the owner pattern to place $instance_name"
            }
            array unset votes
            foreach tap $owner_taps {
                incr votes($tap)
            }
            set group ""
            foreach tap [lsort -dictionary [array names votes]] {
                if {$tap ne "" && ($group eq "" || $votes($tap) > $votes($group))} {
                    set group $tap
                }
            }
            if {$group eq "" || ![info exists below($group)]} {
                error "clock_table: no tap for $instance_name"
            }
        }
        set lead [expr {[average $below($group)] - $middle}]
        set verdict [expr {$lead >= $lead_min ? "ok" : "LOW"}]
        set line [format "clock: lead %s %s level %d arrival %.3f group %s mean %.3f lead %.4f %s" \
            $name $pin_name $level $middle $group [average $below($group)] $lead $verdict]
        if {$owner ne ""} {
            append line [format " owner %s registers %d mean %.3f lead %.4f" $owner [llength $owner_arrivals] \
                [average $owner_arrivals] [expr {[average $owner_arrivals] - $middle}]]
        }
        puts $line
        lappend leads $lead
    }
}

# leads against the requirement
set low 0
foreach lead $leads {
    if {$lead < $lead_min} {
        incr low
    }
}
puts [format "clock: leads %d limit %.3f ns met %d under %d" [llength $leads] $lead_min \
    [expr {[llength $leads] - $low}] $low]
if {![llength $leads]} {
    error "clock_table: no SRAM clock pin named $sram_pins on any clock"
}
puts "clock: done"
