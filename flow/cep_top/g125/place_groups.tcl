source $::env(FLOW_DIR)/cep_top/compact/strips.tcl

# The host inputs' budget leaves the block 3.70 ns at 8.00 ns, and release
# 1.2 placed the host decoder about 1,000 um south of the host pins, beside
# its loads. The decoder's first stage (every cell from a host input to the
# first registers, and the host_ready register) is held in a box under the
# host pins; the decoder's state reaches its far loads in a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc first_stage_end { inst } {
  expr { [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL" }
}

# The host pins are placed after this step, inside HOST_PORT_SPAN of the
# north edge, and the pin placer puts them next to their loads: the box takes
# the span's east end, nearest the clk port and the decoder's loads.
set die_width [[$block getDieArea] dx]
lassign [lmap share $::env(HOST_PORT_SPAN) { expr { round($share * $die_width) } }] span_west span_east
set stage {}
set walk {}
foreach bterm [$block getBTerms] {
  if { ![string match $::env(HOST_INPUTS) [$bterm getName]] || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend walk [$iterm getInst]
  }
}
if { ![llength $walk] } {
  error "host stage: no input port matches $::env(HOST_INPUTS)"
}
for { set next 0 } { $next < [llength $walk] } { incr next } {
  set inst [lindex $walk $next]
  set name [$inst getName]
  if { [dict exists $stage $name] || [[$inst getMaster] isBlock] } {
    continue
  }
  dict set stage $name $inst
  if { [first_stage_end $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend walk [$load getInst]
      }
    }
  }
}
foreach name $::env(HOST_STAGE_REGISTERS) {
  set found 0
  foreach inst [$block getInsts] {
    if { [string match $name [$inst getName]] } {
      dict set stage [$inst getName] $inst
      set found 1
    }
  }
  if { !$found } {
    error "host stage: no instance matches $name"
  }
}

set area 0
dict for {name inst} $stage {
  set master [$inst getMaster]
  incr area [expr { [$master getWidth] * [$master getHeight] }]
}
set east [expr { min([$core xMax], $span_east) }]
set west [expr { max([$core xMin], $span_west, $east - round($::env(HOST_STAGE_WIDTH) * $dbu)) }]
set height [expr { round($area / double($east - $west) / $::env(HOST_STAGE_DENSITY)) }]
set north [$core yMax]
set south [expr { $north - $height }]
set region [odb::dbRegion_create $block host_stage]
odb::dbBox_create $region $west $south $east $north
dict for {name inst} $stage {
  $region addInst $inst
}
puts [format "host stage: %d cells, %.0f um2, in %.2f %.2f %.2f %.2f um" [dict size $stage] \
  [expr { $area / double($dbu) / $dbu }] {*}[lmap value [list $west $south $east $north] { expr { $value / double($dbu) } }]]
