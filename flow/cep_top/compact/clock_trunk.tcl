# The trunk of clk in the compact outline, built before the tree builder
# runs. A root buffer under the clk port feeds a centre buffer on the spine in
# strip S1, down the area beside bank row C and the gap of bank row B below
# the port, and a north buffer in strip S2 a quarter of the way to bank row C.
# The spine feeds a west buffer a quarter of the way to the tap of group 0 and
# an east buffer over
# the gap between columns 1 and 2, and these feed the taps of groups 0 to 2 in
# S1; the north buffer feeds the tap of group 3 (row C). The
# partition drops and the SRAM buffers hang on the same nets as the taps.
# Groups and partitions are balanced afterwards, as in the base outline, by
# stages that step at most 40 um towards the feeding buffer, so every tap
# stands well away from the buffer that feeds it: stages that abut leave nets
# too short for the router to keep on the trunk's layers.

source $::env(FLOW_DIR)/cep_top/clock_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set core_west [dbu_um [$core xMin]]
set core_east [dbu_um [$core xMax]]
set core_top [dbu_um [$core yMax]]
set row_height [dbu_um [[[lindex [$block getRows] 0] getSite] getHeight]]

# floorplan as placed
set quads [lsort -command west_first_inst [masters_of cep_quad]]
if { [llength $quads] != 4 } {
  error "trunk: [llength $quads] partitions, four expected"
}
proc south_first_inst { a b } {
  expr { [inst_um $a y] < [inst_um $b y] ? -1 : 1 }
}
set banks [lsort -command south_first_inst [masters_of $::env(BANK_MACRO)]]
if { [llength $banks] != 8 } {
  error "trunk: [llength $banks] banks, the compact trunk is drawn for eight"
}
set row_a [lsort -command west_first_inst [lrange $banks 0 2]]
set row_b [lsort -command west_first_inst [lrange $banks 3 5]]
set row_c [lsort -command west_first_inst [lrange $banks 6 7]]

set row_a_top [tcl::mathfunc::max {*}[lmap bank $row_a { box_um [$bank getBBox] y_max }]]
set row_b_bottom [tcl::mathfunc::min {*}[lmap bank $row_b { box_um [$bank getBBox] y_min }]]
set row_c_top [tcl::mathfunc::max {*}[lmap bank $row_c { box_um [$bank getBBox] y_max }]]
# The taps and the spine stand just north of the queue boxes of their strip,
# whose cells the placer packs close: balancing stages inside a box were
# routed off the trunk's layers.
proc above_boxes { bottom top row_height } {
  set edge ""
  foreach region [[ord::get_db_block] getRegions] {
    if { ![string match bank_queues_* [$region getName]] } {
      continue
    }
    foreach box [$region getBoundaries] {
      set box_top [dbu_um [$box yMax]]
      if { [dbu_um [$box yMin]] >= $bottom && $box_top <= $top && ($edge eq "" || $box_top > $edge) } {
        set edge $box_top
      }
    }
  }
  if { $edge eq "" } {
    return [expr { ($bottom + $top) / 2.0 }]
  }
  expr { $edge + 3 * $row_height }
}
set tap_y [above_boxes $row_a_top $row_b_bottom $row_height]
set spine_y [expr { $tap_y + $::env(TRUNK_SPINE_ROWS) * $row_height }]
if { $spine_y > $row_b_bottom - $halo - 2 * $row_height } {
  error [format "trunk: the spine at y %.2f um runs into the keep-out of bank row B" $spine_y]
}
set north_y [above_boxes [expr { $row_c_top + $halo }] $core_top $row_height]
set group_x {}
for { set g 0 } { $g < 3 } { incr g } {
  lappend group_x [expr { ([inst_um [lindex $row_a $g] x] + [inst_um [lindex $row_b $g] x]) / 2.0 }]
}
lappend group_x [expr { ([inst_um [lindex $row_c 0] x] + [inst_um [lindex $row_c 1] x]) / 2.0 }]

# The TopMetal1 straps, whose via stacks down to the rails close Metal4 at
# every row, so a drop keeps clear of them.
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $::env(TRUNK_STRAP_LAYER) && [$box getDY] > [$box getDX] } {
        lappend straps [list [dbu_um [$box xMin]] [dbu_um [$box xMax]]]
      }
    }
  }
}
proc row_gaps { row west east } {
  set gaps {}
  set edge $west
  foreach bank $row {
    lappend gaps [list $edge [box_um [$bank getBBox] x_min]]
    set edge [box_um [$bank getBBox] x_max]
  }
  lappend gaps [list $edge $east]
}

set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
lassign [$clk_port getFirstPinLocation] placed port_x port_y
set port_x [dbu_um $port_x]
set trunk_gap [lindex [lsort -command [list gap_nearer_to $port_x] [row_gaps $row_b $core_west $core_east]] 0]
set trunk_x [clear_of $trunk_gap $straps]

# buffers of the trunk
set strong [$db findMaster $::env(TRUNK_BUFFER)]
set small [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set root [trunk_cell $block $strong clk_trunk_root $port_x [expr { $core_top - 2 * $row_height }]]
set centre [trunk_cell $block $strong clk_trunk_centre $trunk_x $spine_y]
set north [trunk_cell $block $strong clk_trunk_north [expr { $port_x + ([lindex $group_x 3] - $port_x) / 4.0 }] $north_y]
set west [trunk_cell $block $strong clk_trunk_west [expr { $trunk_x + ([lindex $group_x 0] - $trunk_x) / 4.0 }] $spine_y]
set east [trunk_cell $block $strong clk_trunk_east \
  [expr { ([lindex $group_x 1] + [lindex $group_x 2]) / 2.0 }] $spine_y]
set taps {}
for { set g 0 } { $g < 3 } { incr g } {
  lappend taps [trunk_cell $block $strong clk_trunk_tap$g [lindex $group_x $g] $tap_y]
}
lappend taps [trunk_cell $block $strong clk_trunk_tap3 [lindex $group_x 3] $north_y]

# An SRAM buffer stands outside the keep-out in front of its bank's clock pins.
set sram_buffers {}
foreach bank $banks {
  set pins [bank_clock_pins $bank]
  set x [expr { [tcl::mathop::+ {*}[lmap iterm $pins { iterm_um $iterm x }]] / [llength $pins] }]
  if { $bank in $row_b } {
    set y [expr { [box_um [$bank getBBox] y_min] - $halo - 2 * $row_height }]
  } else {
    set y [expr { [box_um [$bank getBBox] y_max] + $halo + $row_height }]
  }
  dict set sram_buffers $bank [trunk_cell $block $small clk_trunk_sram[bank_index $bank] $x $y]
}

# A drop comes down the gap of bank row A nearest to its partition's clk pin,
# at the x within 40 um of the pin farthest from the TopMetal1 straps, and
# turns along the pin channel. Its buffer stands above the row.
# It ends on a landing buffer in the pin channel over the clk pin. A net that
# reaches the partition's clock pin is left off the trunk's layer range, and
# in run R15 the router took such a drop onto Metal3 beside a strap's via
# stacks, so only the landing net, a few rows long, reaches the pin.
set drops {}
set landings {}
foreach quad $quads {
  set pin_x [iterm_um [$quad findITerm clk] x]
  dict set landings $quad [trunk_cell $block $strong clk_trunk_land[quad_index $quad] $pin_x \
    [expr { [box_um [$quad getBBox] y_max] + 2 * $row_height }]]
  set gap [lindex [lsort -command [list gap_nearer_to $pin_x] [row_gaps $row_a $core_west $core_east]] 0]
  lassign $gap left right
  set near [list [expr { max($left, min($pin_x, $right) - 40.0) }] [expr { min($right, max($pin_x, $left) + 40.0) }]]
  dict set drops $quad [trunk_cell $block $strong clk_trunk_drop[quad_index $quad] [clear_of $near $straps] \
    [expr { $row_a_top + $halo + $row_height }]]
}

# wiring
set sinks {}
foreach iterm [$clk_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
[$root findITerm A] connect $clk_net
set trunk_nets [list $clk_net]
lappend trunk_nets [trunk_net $block clk_trunk_root $root [list [$centre findITerm A] [$north findITerm A]]]
lappend trunk_nets [trunk_net $block clk_trunk_north $north [list [[lindex $taps 3] findITerm A] \
  [[dict get $sram_buffers [lindex $row_c 0]] findITerm A] [[dict get $sram_buffers [lindex $row_c 1]] findITerm A]]]

# The drop whose gap holds the trunk hangs on the spine, the others on the
# west or east buffer by side.
set spine_loads [list [$west findITerm A] [$east findITerm A]]
set west_loads {}
set east_loads {}
dict for {quad drop} $drops {
  set drop_x [inst_um $drop x]
  if { abs($drop_x - $trunk_x) < ([lindex $trunk_gap 1] - [lindex $trunk_gap 0]) } {
    lappend spine_loads [$drop findITerm A]
  } elseif { $drop_x < $trunk_x } {
    lappend west_loads [$drop findITerm A]
  } else {
    lappend east_loads [$drop findITerm A]
  }
}
lappend trunk_nets [trunk_net $block clk_trunk_spine $centre $spine_loads]
for { set g 0 } { $g < 3 } { incr g } {
  set loads [list [[lindex $taps $g] findITerm A] [[dict get $sram_buffers [lindex $row_a $g]] findITerm A] \
    [[dict get $sram_buffers [lindex $row_b $g]] findITerm A]]
  if { $g == 0 } {
    set west_loads [concat $west_loads $loads]
  } else {
    set east_loads [concat $east_loads $loads]
  }
}
lappend trunk_nets [trunk_net $block clk_trunk_west $west $west_loads]
lappend trunk_nets [trunk_net $block clk_trunk_east $east $east_loads]

dict for {quad drop} $drops {
  set landing [dict get $landings $quad]
  lappend trunk_nets [trunk_net $block clk_trunk_drop[quad_index $quad] $drop [list [$landing findITerm A]]]
  lappend trunk_nets [trunk_net $block clk_trunk_land[quad_index $quad] $landing [list [$quad findITerm clk]]]
}
dict for {bank buffer} $sram_buffers {
  lappend trunk_nets [trunk_net $block clk_trunk_sram[bank_index $bank] $buffer [bank_clock_pins $bank]]
}

# Every other sink joins the nearest tap.
set tap_nets {}
for { set g 0 } { $g < 4 } { incr g } {
  set net [odb::dbNet_create $block clk_tap$g]
  $net setSigType CLOCK
  [[lindex $taps $g] findITerm X] connect $net
  lappend tap_nets $net
}
set moved 0
foreach iterm $sinks {
  if { [$iterm getNet] ne "NULL" } {
    continue
  }
  set inst [$iterm getInst]
  set nearest ""
  for { set g 0 } { $g < 4 } { incr g } {
    set tap [lindex $taps $g]
    set distance [expr { hypot([inst_um $inst x] - [inst_um $tap x], [inst_um $inst y] - [inst_um $tap y]) }]
    if { $nearest eq "" || $distance < [lindex $nearest 1] } {
      set nearest [list $g $distance]
    }
  }
  $iterm connect [lindex $tap_nets [lindex $nearest 0]]
  incr moved
}

# The registers clocked straight from a tap, or from the ro_clk port, move
# behind a buffer of their own, so that they can be delayed to meet the
# registers behind the clock gates, which sit one gate and one tree lower.
set free_nets {}
foreach net [concat $tap_nets [list [[$block findBTerm ro_clk] getNet]]] {
  set free {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock] } {
      lappend free $iterm
    }
  }
  if { [llength $free] == 0 } {
    continue
  }
  set x [expr { [tcl::mathop::+ {*}[lmap iterm $free { inst_um [$iterm getInst] x }]] / [llength $free] }]
  set y [expr { [tcl::mathop::+ {*}[lmap iterm $free { inst_um [$iterm getInst] y }]] / [llength $free] }]
  set buffer [trunk_cell $block $small [$net getName]_free $x $y]
  [$buffer findITerm A] connect $net
  set free_net [odb::dbNet_create $block [$net getName]_free]
  $free_net setSigType CLOCK
  [$buffer findITerm X] connect $free_net
  foreach iterm $free {
    $iterm disconnect
    $iterm connect $free_net
  }
  lappend free_nets $free_net
}

# trunk wiring rules
create_ndr -name $::env(TRUNK_RULE) -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr $::env(TRUNK_RULE) -net [$net getName]
  $net setSigType CLOCK
}
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [get_cells {clk_trunk_*_buf *_free_buf}]

# The tree builder gets the tap nets and every gated net below them, since a
# net behind a clock gate is otherwise left unbuffered, and ro_clk whole.
set tree_nets [lmap net [concat $tap_nets $free_nets] { $net getName }]
lappend tree_nets ro_clk
foreach net [concat $tap_nets [list [[$block findBTerm ro_clk] getNet]]] {
  foreach iterm [$net getITerms] {
    set gate_output [[$iterm getInst] findITerm GCLK]
    if { $gate_output ne "NULL" } {
      lappend tree_nets [[$gate_output getNet] getName]
    }
  }
}

set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $::env(CTS_LOCAL_ARGS)]
puts [format "trunk: enters at x %.2f um, drops at x %.2f um to the spine at y %.2f um" $port_x $trunk_x $spine_y]
puts [format "trunk: group taps at x %s um" [join [lmap tap $taps { format "%.2f, y %.2f" [inst_um $tap x] [inst_um $tap y] }] {; }]]
puts [format "trunk: partition drops at x %s um" [join [lmap drop [dict values $drops] { format %.2f [inst_um $drop x] }] {, }]]
puts "trunk: [llength $trunk_nets] trunk nets, $moved sinks on the taps, [llength $tree_nets] nets left to the tree builder"
