# Static IR drop and supply currents of one net on the merged grid of both levels.
#
# Reads, from the environment:
#   MERGED_LEFS     the technology LEF first, then the cell and SRAM LEFs
#   MERGED_DEF      the merged DEF that scripts/merge_grid.py wrote
#   MERGED_POWERS   component<TAB>watts for every merged component with a power
#   MERGED_NET      the supply net (VDD or VSS)
#   MERGED_VOLTS    the supply voltage of the power net
#   MERGED_SOURCES  feed points: "LAYER X Y" in um, separated by ';', or "pins"
#   MERGED_OUT      file stem for NET.voltage.csv, NET.current.csv and NET.summary
#
# Resistances are the technology LEF's (RESISTANCE RPERSQ of each routing layer,
# RESISTANCE of each cut). Each feed point becomes a square of the width of the
# net's wire that holds it, and those squares are the only sources: any block
# pin of the net in the DEF is kept as a wire and is no longer a pin. With
# "pins", the net is fed over every shape of its own block pins instead, as a
# level's sign-off IR run feeds it.
#
# The cell LEF is the one that scripts/cell_contacts.py writes, with each supply
# pin cut down to one contact on its rail, so that no solver ties a rail's nodes
# together under a cell.

proc need {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "merged_ir: $name is not set"
  }
  return $::env($name)
}

if { [catch {
  set lefs [need MERGED_LEFS]
  set def_file [need MERGED_DEF]
  set powers_file [need MERGED_POWERS]
  set net_name [need MERGED_NET]
  set volts [need MERGED_VOLTS]
  set sources [need MERGED_SOURCES]
  set out [need MERGED_OUT]

  foreach lef $lefs { read_lef $lef }
  read_def $def_file

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } { error "merged_ir: no net $net_name" }

  foreach other [$block getNets] {
    if { [$other getSigType] eq "POWER" } { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    if { [$other getSigType] eq "GROUND" } { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }

  # powers: every line must name a component of the merged DEF
  # A level's own DEF keeps escaped names (u_sums.out_col\[4\]), which the power
  # tables write without the backslashes.
  set plain_names {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if { $plain ne [$inst getName] } { dict set plain_names $plain $inst }
  }
  set handle [open $powers_file]
  gets $handle header
  set total 0.0
  set count 0
  set unplaced {}
  set powered {}
  while { [gets $handle line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 2 || ![string is double -strict [lindex $fields 1]] } {
      error "merged_ir: cannot parse '$line' in $powers_file"
    }
    lassign $fields name watts
    set inst [$block findInst $name]
    if { $inst eq "NULL" && [dict exists $plain_names $name] } { set inst [dict get $plain_names $name] }
    if { $inst eq "NULL" } { error "merged_ir: $powers_file names $name, which the merged DEF does not hold" }
    # a supply pin without shapes would leave the cell's current out of the solution
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq $net && ![lindex [$iterm getAvgXY] 0] } {
        lappend unplaced "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    dict set powered [$inst getName] 1
    set total [expr { $total + $watts }]
    incr count
  }
  close $handle
  if { [llength $unplaced] } {
    error "merged_ir: [llength $unplaced] supply pins of $net_name have no shape, first [lrange $unplaced 0 4]"
  }
  puts "merged_ir: $count instance powers, [format %.3f [expr { $total * 1000 }]] mW in all"

  # a macro with no power, such as a partition missing from the table, would draw nothing
  set unpowered {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && ![dict exists $powered [$inst getName]] } {
      lappend unpowered [$inst getName]
    }
  }
  if { [llength $unpowered] } {
    error "merged_ir: [llength $unpowered] macros have no power, first [lrange $unpowered 0 4]"
  }

  if { $sources eq "pins" } {
    set fed 0
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($dbu) } }]
          puts "merged_ir: source [[$box getTechLayer] getName] $corners"
          incr fed
        }
      }
    }
    if { !$fed } { error "merged_ir: $net_name has no block pin to feed it" }
  } else {
    # The solver feeds a net at its block pins. Pins that the DEF brings are kept
    # as metal and cease to be pins, so that the feed points alone feed the net.
    set kept 0
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        set wire [odb::dbSWire_create $net ROUTED]
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
          incr kept
        }
        odb::dbBPin_destroy $pin
      }
    }
    puts "merged_ir: $kept pin shapes of $net_name kept as wires"

    # feed points: a square at each point, on the net's wire that holds it
    set port [odb::dbBTerm_create $net merged_source]
    set pin [odb::dbBPin_create $port]
    foreach source [split $sources ";"] {
      lassign $source layer_name x_um y_um
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" } { error "merged_ir: no layer $layer_name" }
      set x [expr { round($x_um * $dbu) }]
      set y [expr { round($y_um * $dbu) }]
      set found {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [$box getTechLayer] ne $layer } { continue }
          if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
            set found $box
            break
          }
        }
        if { $found ne "" } { break }
      }
      if { $found eq "" } { error "merged_ir: no $layer_name wire of $net_name at $x_um $y_um" }
      # the square is centred on the point and slid along the wire to stay inside it
      set side [expr { min([$found getDX], [$found getDY]) }]
      set x1 [expr { max([$found xMin], min($x - $side / 2, [$found xMax] - $side)) }]
      set y1 [expr { max([$found yMin], min($y - $side / 2, [$found yMax] - $side)) }]
      set x2 [expr { $x1 + $side }]
      set y2 [expr { $y1 + $side }]
      odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
      puts "merged_ir: source $layer_name [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] [expr { $x2 / double($dbu) }] [expr { $y2 / double($dbu) }]"
    }
    $pin setPlacementStatus FIRM
  }

  analyze_power_grid -net $net_name -voltage_file $out.voltage.csv -enable_em -em_outfile $out.current.csv
} error] } {
  puts "merged_ir: error: $error"
  exit 1
}
puts "merged_ir: finished"
