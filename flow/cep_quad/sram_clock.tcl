# The map SRAM's clock pins, taken off the tree by detach_sram_clock.tcl, are
# fed from the clock port by a branch of their own, and the register tree is
# held back until the SRAM sees the clock SRAM_CLOCK_LEAD before the registers'
# mean at the slow corner.

# spares fixed once the tree stands
if { [info exists ::env(SPARE_PITCH)] } {
  source $::env(FLOW_DIR)/spares.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_net [$block findNet clk_sram]
set hop_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set ::sram_clock_step_master [$db findMaster sg13g2_buf_2]
set ::sram_clock_cells {}

proc add_buffer { master name input output x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  lappend ::sram_clock_cells $inst
  return $inst
}

# branch: south from the port, then west under the SRAM's keep-out
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set port_y [expr { [$port_box yMin] / double($dbu) - 5.0 }]
set sram [[lindex [$sram_net getITerms] 0] getInst]
set sram_south [expr { [[$sram getBBox] yMin] / double($dbu) }]
set pin_x 0.0
foreach iterm [$sram_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set pin_x [expr { $pin_x + $x / double($dbu) / [llength [$sram_net getITerms]] }]
}
set row_y [expr { $sram_south - $::env(MACRO_HALO) - 4.0 }]

set path_length [expr { ($port_y - $row_y) + ($port_x - $pin_x) }]
set hops [expr { max(1, int(ceil($path_length / $::env(SRAM_CLOCK_HOP)))) }]
set input $clock_net
for { set i 0 } { $i <= $hops } { incr i } {
  set along [expr { $path_length * $i / $hops }]
  if { $along <= $port_y - $row_y } {
    set x $port_x
    set y [expr { $port_y - $along }]
  } else {
    set x [expr { $port_x - ($along - ($port_y - $row_y)) }]
    set y $row_y
  }
  if { $i == $hops } {
    set output $sram_net
  } else {
    set output [odb::dbNet_create $block clk_sram_hop$i]
    $output setSigType CLOCK
  }
  add_buffer $hop_master clk_sram_buffer$i $input $output $x $y
  set input $output
}
set branch_head [lindex $::sram_clock_cells 0]

# clock arrival at a pin, midway between early and late, at the slow corner
proc slow_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "sram clock: no rising clock at [get_full_name $pin]"
  }
  expr { ($early + $late) / 2.0 }
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
    set inst [$pin instance]
    if { [get_property $inst is_macro] } {
      continue
    }
    if { [string match *lgcp* [get_property $inst ref_name]] } {
      continue
    }
    set total [expr { $total + [slow_arrival $pin] }]
    incr count
  }
  expr { $total / $count }
}

set ::sram_clock_pins [lmap iterm [$sram_net getITerms] {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]

proc lead {} {
  set sram 0.0
  foreach pin $::sram_clock_pins {
    set sram [expr { max($sram, [slow_arrival $pin]) }]
  }
  list [register_mean] $sram
}

# One more buffer at the head of a net: its loads, but for the pins of keep,
# move behind the new buffer.
proc add_step { net keep name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set head [odb::dbNet_create $block $name]
  $head setSigType CLOCK
  set moved {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $keep } {
      $iterm disconnect
      $iterm connect $head
      lappend moved $iterm
    }
  }
  lassign [[lindex $moved 0] getAvgXY] found x y
  add_buffer $::sram_clock_step_master ${name}_buffer $net $head \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]
}

# lead
estimate_parasitics -placement
set target $::env(SRAM_CLOCK_LEAD)
set steps 0
while { 1 } {
  lassign [lead] registers sram
  set gap [expr { $registers - $sram }]
  puts [format "sram clock: registers %.3f ns, SRAM %.3f ns, lead %.3f ns" $registers $sram $gap]
  # A step is about 0.1 ns, so the window is wider above the target than
  # below, to avoid hunting between the two sides.
  if { $gap >= $target - 0.05 && $gap <= $target + 0.1 } {
    break
  }
  if { [incr steps] > 20 } {
    error "sram clock: lead of $target ns not reached"
  }
  if { $gap < $target } {
    # the register tree comes later
    add_step $clock_net $branch_head clk_lead$steps
  } else {
    # the branch comes later
    add_step [[$branch_head findITerm X] getNet] $branch_head clk_sram_lag$steps
  }
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
lassign [lead] registers sram
puts [format "sram clock: legalized, registers %.3f ns, SRAM %.3f ns, lead %.3f ns, %d cells" \
  $registers $sram [expr { $registers - $sram }] [llength $::sram_clock_cells]]
foreach inst $::sram_clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# port budgets against the built tree, then repair at both corners
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
