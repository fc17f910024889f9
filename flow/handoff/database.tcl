foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design [$block getName]
if { $design ne $::env(HANDOFF_DESIGN) } {
  error "handoff: $::env(HANDOFF_ODB) holds $design, not $::env(HANDOFF_DESIGN)"
}

# database against its DEF
# The views are written from the odb, while sign-off's netlist and parasitics
# come from the DEF of the same flow step. Counts that differ mean that one of
# the two was rebuilt after the other.
set counts [dict create COMPONENTS none PINS none]
set def [open $::env(HANDOFF_DEF)]
while { [gets $def line] >= 0 } {
  if { [regexp {^(COMPONENTS|PINS) (\d+) ;} $line -> section count] } {
    dict set counts $section $count
    if { $section eq "PINS" } {
      break
    }
  }
}
close $def
set found [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]]]
dict for {section count} $found {
  if { [dict get $counts $section] ne $count } {
    error "handoff: $design has $count $section in $::env(HANDOFF_ODB) but [dict get $counts $section] in $::env(HANDOFF_DEF)"
  }
}
puts "handoff: $design [dict get $found COMPONENTS] instances and [dict get $found PINS] pins, as in its DEF"

if { ![info exists ::env(HANDOFF_SDC)] } {
  return
}

# constraints and parasitics
# The constraints set the output loads after the first reading, so the
# parasitics are read again behind them.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# annotation
# A driver without a load (a spare tie cell, an unused SRAM output) or without
# a net (a spare cell's open output) has nothing to extract, so it is counted
# apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set loaded {}
set unloaded 0
set partial {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> reported(none)] } {
    set section none
    continue
  }
  if { [regexp {^Found (\d+) partially unannotated drivers} $line -> reported(partial)] } {
    set section partial
    continue
  }
  set pin [string trim $line]
  if { $pin eq "" || $section eq "" } {
    continue
  }
  if { $section eq "partial" } {
    lappend partial $pin
    continue
  }
  if { [[get_pins $pin] net] eq "NULL" } {
    incr unloaded
    continue
  }
  with_output_to_variable net { report_net $pin }
  if { ![regexp {Number of loads: (\d+)} $net -> loads] } {
    error "handoff: no load count for the net of $pin"
  }
  if { $loads > 0 } {
    lappend loaded $pin
  } else {
    incr unloaded
  }
}
if { ![info exists reported(none)] || ![info exists reported(partial)]
     || [llength $loaded] + $unloaded != $reported(none) || [llength $partial] != $reported(partial) } {
  error "handoff: the annotation report of $design does not match its own counts"
}
if { [llength $loaded] || [llength $partial] } {
  error "handoff: $::env(HANDOFF_SPEF) leaves [llength $loaded] loaded drivers of $design without parasitics\
    and [llength $partial] in part, first [lindex [concat $loaded $partial] 0]"
}
puts "handoff: $design annotated from $::env(HANDOFF_SPEF), $unloaded drivers without a load"
