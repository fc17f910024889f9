# The port nets were held during timing repair so that each port keeps its
# own buffer. Antenna repair in detailed routing needs them free again. The
# trunk keeps its hold.
set released {}
foreach net [get_nets -of_objects [concat [all_inputs] [all_outputs]]] {
  set rule [[sta::sta_to_db_net $net] getNonDefaultRule]
  if { $rule eq "NULL" || [$rule getName] ne $::env(TRUNK_RULE) } {
    lappend released $net
  }
}
unset_dont_touch $released
puts "global route: [llength $released] port nets released"
