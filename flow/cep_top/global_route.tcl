source $::env(FLOW_DIR)/global_route.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The trunk and the upper levels of the trees keep to Metal4 and Metal5. The
# router applies the clock range to clock nets that reach no register or macro
# clock pin, so the drops into the partitions are left to the rule's width
# alone, and the trunk check holds their layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
set trunk 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq $::env(TRUNK_RULE) } {
    incr trunk
  }
}
if { $trunk == 0 } {
  error "global route: no net has the rule $::env(TRUNK_RULE)"
}
puts "global route: $trunk nets on the rule $::env(TRUNK_RULE)"

# The partitions' abstracts carry no antenna data, so the router cannot see
# the gates behind their inputs. Each input gets a diode beside its pin, and
# each gate that a partition drives gets one beside it.
proc nearest_row_point { block width x y } {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] - [$box xMin] < $width } {
      continue
    }
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
    set cost [expr { abs($row_x - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $row_x [$box yMin] [$row getOrient]]
    }
  }
  lrange $best 1 end
}

set diode [$db findMaster $::env(PARTITION_DIODE)]
set ::diode_count 0
proc add_diode { block diode net x y } {
  lassign [nearest_row_point $block [$diode getWidth] $x $y] row_x row_y orient
  set inst [odb::dbInst_create $block $diode partition_diode_$::diode_count]
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}

set held {}
foreach quad [$block getInsts] {
  if { [[$quad getMaster] getName] ne "cep_quad" } {
    continue
  }
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net isDoNotTouch] } {
      lappend held [$net getName]
      $net setDoNotTouch 0
    }
    if { [$iterm isInputSignal] } {
      # A clk pin fed by a landing buffer of the trunk a few rows away has
      # that buffer's drain beside it, and a diode pushed further off by
      # legalisation took the trunk net off its layers (run R16).
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" && [string match clk_trunk_land*_buf [[$driver getInst] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { $load ne $iterm && [$load isInputSignal] && ![[$inst getMaster] isBlock] } {
          lassign [$inst getOrigin] x y
          add_diode $block $diode $net $x $y
        }
      }
    }
  }
}
foreach name $held {
  [$block findNet $name] setDoNotTouch 1
}
puts "global route: $::diode_count diodes at the partitions' pins"
global_connect
detailed_placement
check_placement -verbose
