# The trunk of clk, built before the tree builder runs. It starts at a root
# buffer under the clk port, runs down the middle gap of bank row B to a centre
# buffer on the spine, and splits there into a west and an east buffer, each
# halfway between its two bank groups, so that every group tap lies at the same
# wire length from the root. The partition drops and the SRAM buffers hang on
# the same nets as the taps.
#
# The spine runs TRUNK_SPINE_ROWS rows above the taps. Between the west buffer
# and the centre the spine and the west net run side by side, and on one row
# the router stepped them around each other.

source $::env(FLOW_DIR)/cep_top/clock_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]

# floorplan as placed
set quads {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "cep_quad" } {
    lappend quads $inst
  } elseif { $master eq $::env(BANK_MACRO) } {
    lappend banks $inst
  }
}
if { [llength $quads] != 4 } {
  error "trunk: [llength $quads] partitions, four expected"
}
set quads [lsort -command west_first_inst $quads]

set row_a {}
set row_b {}
set band_middle [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]
foreach bank $banks {
  if { [box_um [$bank getBBox] y_centre] < $band_middle } {
    lappend row_a $bank
  } else {
    lappend row_b $bank
  }
}
set row_a [lsort -command west_first_inst $row_a]
set row_b [lsort -command west_first_inst $row_b]
if { [llength $row_a] != 4 || [llength $row_b] != 4 } {
  error "trunk: bank rows of [llength $row_a] and [llength $row_b], the trunk is drawn for four bank groups"
}

set row_a_top [tcl::mathfunc::max {*}[lmap bank $row_a { box_um [$bank getBBox] y_max }]]
set row_b_bottom [tcl::mathfunc::min {*}[lmap bank $row_b { box_um [$bank getBBox] y_min }]]
set tap_y [expr { ($row_a_top + $row_b_bottom) / 2.0 }]
set spine_y [expr { $tap_y + $::env(TRUNK_SPINE_ROWS) * $row_height }]
set group_x {}
for { set g 0 } { $g < 4 } { incr g } {
  lappend group_x [expr { ([box_um [[lindex $row_a $g] getBBox] x_centre] \
    + [box_um [[lindex $row_b $g] getBBox] x_centre]) / 2.0 }]
}

set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
lassign [$clk_port getFirstPinLocation] placed port_x port_y
set port_x [expr { $port_x / double($dbu) }]

# buffers of the trunk
set strong [$db findMaster $::env(TRUNK_BUFFER)]
set small [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set root [trunk_cell $block $strong clk_trunk_root $port_x [expr { [$core yMax] / double($dbu) - 2 * $row_height }]]
set centre [trunk_cell $block $strong clk_trunk_centre $port_x $spine_y]
set west_x [expr { ([lindex $group_x 0] + [lindex $group_x 1]) / 2.0 }]
set east_x [expr { ([lindex $group_x 2] + [lindex $group_x 3]) / 2.0 }]
set west [trunk_cell $block $strong clk_trunk_west $west_x $spine_y]
set east [trunk_cell $block $strong clk_trunk_east $east_x $spine_y]

set taps {}
for { set g 0 } { $g < 4 } { incr g } {
  lappend taps [trunk_cell $block $strong clk_trunk_tap$g [lindex $group_x $g] $tap_y]
}

# An SRAM buffer stands outside the keep-out in front of its bank's clock pins.
set sram_buffers {}
foreach bank [concat $row_a $row_b] {
  set pins [bank_clock_pins $bank]
  set x [expr { [tcl::mathop::+ {*}[lmap iterm $pins { iterm_um $iterm x }]] / [llength $pins] }]
  if { $bank in $row_a } {
    set y [expr { [box_um [$bank getBBox] y_max] + $halo + $row_height }]
  } else {
    set y [expr { [box_um [$bank getBBox] y_min] - $halo - 2 * $row_height }]
  }
  dict set sram_buffers $bank [trunk_cell $block $small clk_trunk_sram[bank_index $bank] $x $y]
}

# A drop comes down the gap of bank row A nearest to its partition's clk pin
# and turns along the pin channel. Its buffer stands above the row, on the x
# in the gap farthest from the TopMetal1 straps, whose via stacks down to the
# rails of the gap's rows close Metal4 at every row.
set straps [strap_spans $block]
set gaps {}
set edge [expr { [$core xMin] / double($dbu) }]
foreach bank $row_a {
  lappend gaps [list $edge [box_um [$bank getBBox] x_min]]
  set edge [box_um [$bank getBBox] x_max]
}
lappend gaps [list $edge [expr { [$core xMax] / double($dbu) }]]
set drops {}
foreach quad $quads {
  set pin_x [iterm_um [$quad findITerm clk] x]
  set gap [lindex [lsort -command [list gap_nearer_to $pin_x] $gaps] 0]
  dict set drops $quad [trunk_cell $block $strong clk_trunk_drop[quad_index $quad] [clear_of $gap $straps] \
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
lappend trunk_nets [trunk_net $block clk_trunk_root $root [list [$centre findITerm A]]]

set spine_loads [list [$west findITerm A] [$east findITerm A]]
set quad_centre [lindex $quads 1]
lappend spine_loads [[dict get $drops $quad_centre] findITerm A]
lappend trunk_nets [trunk_net $block clk_trunk_spine $centre $spine_loads]

foreach side {west east} node [list $west $east] first {0 2} {
  set loads {}
  foreach g [list $first [expr { $first + 1 }]] {
    lappend loads [[lindex $taps $g] findITerm A]
    lappend loads [[dict get $sram_buffers [lindex $row_a $g]] findITerm A]
    lappend loads [[dict get $sram_buffers [lindex $row_b $g]] findITerm A]
  }
  foreach quad $quads {
    if { $quad eq $quad_centre } {
      continue
    }
    set drop [dict get $drops $quad]
    set drop_x [inst_um $drop x]
    if { ($side eq "west") == ($drop_x < $port_x) } {
      lappend loads [$drop findITerm A]
    }
  }
  lappend trunk_nets [trunk_net $block clk_trunk_$side $node $loads]
}

dict for {quad drop} $drops {
  lappend trunk_nets [trunk_net $block clk_trunk_drop[quad_index $quad] $drop [list [$quad findITerm clk]]]
}
dict for {bank buffer} $sram_buffers {
  lappend trunk_nets [trunk_net $block clk_trunk_sram[bank_index $bank] $buffer [bank_clock_pins $bank]]
}

# Every other sink joins the tap of the nearest bank group by x.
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
  set x [inst_um [$iterm getInst] x]
  set nearest 0
  for { set g 1 } { $g < 4 } { incr g } {
    if { abs($x - [lindex $group_x $g]) < abs($x - [lindex $group_x $nearest]) } {
      set nearest $g
    }
  }
  $iterm connect [lindex $tap_nets $nearest]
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
puts [format "trunk: spine at y %.2f um, group taps at y %.2f um and x %s um" $spine_y $tap_y \
  [join [lmap x $group_x { format %.2f $x }] {, }]]
puts [format "trunk: drops at x %s um" [join [lmap drop [dict values $drops] { format %.2f [inst_um $drop x] }] {, }]]
puts "trunk: [llength $trunk_nets] trunk nets, $moved sinks on the taps, [llength $tree_nets] nets left to the tree builder"
