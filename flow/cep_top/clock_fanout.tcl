# Clock nets that the tree builder left over the fanout limit are split into
# groups of CLOCK_FANOUT_LIMIT loads, each behind a buffer at its loads'
# centre, and the tree is then balanced. With cells of up to four times drive
# (lp), the builder hangs up to 27 branches on a net that a trunk buffer drives
# (trial P6), and with the stock cells it hung nine on a group tap.

source $::env(FLOW_DIR)/cep_top/clock_common.tcl

set block [ord::get_db_block]
set limit $::env(CLOCK_FANOUT_LIMIT)
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list [iterm_um $iterm x] [iterm_um $iterm y] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { [llength $loads] <= $limit } {
    continue
  }

  # groups of neighbours: loads in order of angle around their centre
  set x0 [average [lmap load $loads { lindex $load 0 }]]
  set y0 [average [lmap load $loads { lindex $load 1 }]]
  set ordered [lsort -real -index 3 [lmap load $loads {
    concat $load [expr { atan2([lindex $load 1] - $y0, [lindex $load 0] - $x0) }]
  }]]
  set groups [expr { int(ceil([llength $ordered] / double($limit))) }]
  set size [expr { int(ceil([llength $ordered] / double($groups))) }]
  for { set g 0 } { $g < $groups } { incr g } {
    set group [lrange $ordered [expr { $g * $size }] [expr { ($g + 1) * $size - 1 }]]
    set x [average [lmap load $group { lindex $load 0 }]]
    set y [average [lmap load $group { lindex $load 1 }]]
    set name [$net getName]_split$g
    set inserted [insert_buffer -buffer_cell $::env(CLOCK_FANOUT_BUFFER) \
      -load_pins [get_pins [lmap load $group { lindex $load 2 }]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    if { [catch { $inserted getName } inserted_name] } {
      set inserted_name [get_full_name $inserted]
    }
    [[[$block findInst $inserted_name] findITerm X] getNet] setSigType CLOCK
  }
  puts [format "clock fanout: %s %d loads in %d groups" [$net getName] [llength $loads] $groups]
  incr split
}
puts "clock fanout: $split nets split"
if { $split > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

source $::env(FLOW_DIR)/cep_top/clock_balance.tcl
