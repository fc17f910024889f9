source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/7_map_error.rpt w]

proc say { line } {
  puts "map_error: $line"
  puts $::report $line
}

# lookups
# Instance names carry escaped brackets, so they are compared without the
# escapes. A register is named by its RTL name up to the synthesis suffix.
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc find_register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string first "$name\$" [plain [$inst getName]]] == 0 && [$inst findITerm CLK] ne "NULL" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "map_error: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc find_cell { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "map_error: no cell $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "map_error: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# the net behind an input port's buffer, which the decode logic reads
proc port_net { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "map_error: no port $port"
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 } {
    error "map_error: port $port drives [llength $loads] cells, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![[$buffer getMaster] isCoreAutoPlaceable] || [$buffer findITerm X] eq "NULL" } {
    error "map_error: port $port ends on [[$buffer getMaster] getName], not a buffer"
  }
  return [pin_net $buffer X]
}

proc new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "map_error: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# signals of the change, from register pins and ports
set opcode_28 [port_net host_data\[28\]]
set opcode_29 [port_net host_data\[29\]]
set opcode_30 [port_net host_data\[30\]]
set opcode_31 [port_net host_data\[31\]]
set entries_state [pin_net [find_register {u_host.state[0]}] Q]
set packet_error_next [pin_net [find_register u_host.packet_error] D]
set stage_last_next [pin_net [find_register {u_readout.fifo_wr_data[32]}] D]
set stage_load [pin_net [find_register u_readout.fifo_wr_en] D]
set stage_bit30_register [find_register {u_readout.fifo_wr_data[30]}]
set stage_bit30_old [pin_net $stage_bit30_register D]

# spare modules
set opcode_module $::env(ECO_OPCODE_MODULE)
set flag_module $::env(ECO_FLAG_MODULE)
set stage_module $::env(ECO_STAGE_MODULE)
set flag_register [find_cell ${flag_module}_flop_1]
set flag [pin_net $flag_register Q]

# pins and places before the change
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes {}
  $::shape_iterator begin $wire
  while { [$::shape_iterator next $::wire_shape] } {
    if { [$::wire_shape isVia] } {
      set via [$::wire_shape getTechVia]
      set name [expr { $via eq "NULL" ? [[$::wire_shape getVia] getName] : [$via getName] }]
    } else {
      set name [[$::wire_shape getTechLayer] getName]
    }
    lappend shapes [list $name [$::wire_shape xMin] [$::wire_shape yMin] [$::wire_shape xMax] [$::wire_shape yMax]]
  }
  return $shapes
}
set shape_iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]

foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
  set wire_before([$net getName]) [wire_shapes $net]
}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# logic
# Each row: spare cell, then pin and net pairs. A net that is given by name
# is created for the output. The used spares leave their tie cells.
set eco_nets {}
proc wire_cell { cell args } {
  set inst [find_cell $cell]
  $inst setDoNotTouch 0
  foreach {pin net} $args {
    if { ![string match *_p_odb__dbNet $net] } {
      set net [expr { [$::block findNet $net] ne "NULL" ? [$::block findNet $net] : [new_net $net] }]
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "map_error: $cell has no pin $pin"
    }
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
  lappend ::used_spares $cell
}
set used_spares {}

# opcode == MAP, or the entries state
wire_cell ${opcode_module}_inv_1 A $opcode_28 Y map_error_opcode_28_n
wire_cell ${opcode_module}_nor2_1 A $opcode_31 B $opcode_30 Y map_error_opcode_31_30_zero
wire_cell ${opcode_module}_nor2_2 A $opcode_29 B map_error_opcode_28_n Y map_error_opcode_29_28
wire_cell ${opcode_module}_a21o_1 A1 map_error_opcode_31_30_zero A2 map_error_opcode_29_28 \
  B1 $entries_state X map_error_context

# set term and the flag's next state: set, or held until T2 is loaded
wire_cell ${flag_module}_nand2_1 A $packet_error_next B map_error_context Y map_error_set_n
wire_cell ${flag_module}_inv_1 A map_error_set_n Y map_error_set
wire_cell ${flag_module}_a21o_1 A1 $flag A2 map_error_clear_n B1 map_error_set X map_error_next
wire_cell ${flag_module}_flop_1 D map_error_next

# clear term and T2 bit 30
wire_cell ${stage_module}_nand2_1 A $stage_last_next B $stage_load Y map_error_clear_n
wire_cell ${stage_module}_mux2_1 A0 $stage_bit30_old A1 $flag S $stage_last_next X map_error_stage_30
$stage_bit30_register setDoNotTouch 0
set iterm [$stage_bit30_register findITerm D]
$iterm disconnect
$iterm connect [$block findNet map_error_stage_30]

# changed nets
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net] } {
    lappend changed $name
  }
}
set changed [lsort $changed]
say "[llength $used_spares] spare cells used: [lsort $used_spares]"
say "[llength $changed] nets changed: $changed"

# routing of the changed nets alone
# Every other signal net is set dont_touch, so that the router takes its
# wires as they are.
foreach name $changed {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getName] ni $changed && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -start_incremental
global_route -end_incremental
repair_antennas {*}$::env(ECO_ANTENNA_ARGS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/7_map_error_drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)

# what moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists cell_before($name)] } {
    lappend moved "added $name"
  } elseif { $cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    lappend moved "changed $name"
  }
  unset -nocomplain cell_before($name)
}
foreach name [array names cell_before] {
  lappend moved "removed $name"
}
set rerouted {}
set held_changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set before [expr { [info exists wire_before($name)] ? $wire_before($name) : {} }]
  if { $before ne [wire_shapes $net] } {
    lappend rerouted $name
    if { $name ni $changed } {
      lappend held_changed $name
    }
  }
}
# layers whose wires or vias differ
set layers {}
foreach name $changed {
  set after [wire_shapes [$block findNet $name]]
  set before [expr { [info exists wire_before($name)] ? $wire_before($name) : {} }]
  foreach item $before {
    if { $item ni $after } {
      dict incr layers [lindex $item 0]
    }
  }
  foreach item $after {
    if { $item ni $before } {
      dict incr layers [lindex $item 0]
    }
  }
}
say "cells added, removed, moved or resized: [llength $moved] $moved"
say "nets rerouted: [llength $rerouted], of which outside the list: [llength $held_changed] [lrange $held_changed 0 20]"
say "shapes removed or added by layer or via: $layers"
foreach net $held {
  $net setDoNotTouch 0
}

# antennas, cured by the router with layer jumpers alone
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_map_error_antennas.log]
say "antenna violations: $antennas"
close $report

set violations [file size $::env(REPORTS_DIR)/7_map_error_drc.rpt]
if { [llength $moved] || [llength $held_changed] || $antennas || $violations || ![design_is_routed] } {
  error "map_error: the change moved cells or held wires, or left antennas, rule violations or opens"
}

# results
set out [open $::env(RESULTS_DIR)/map_error_nets.txt w]
puts $out [join $changed \n]
close $out
set out [open $::env(RESULTS_DIR)/map_error_spares.txt w]
puts $out [join [lsort $used_spares] \n]
close $out
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
