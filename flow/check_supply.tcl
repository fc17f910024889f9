# Stop on a supply pin left off its net or a grid with loose pieces.

set block [ord::get_db_block]
global_connect

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr loose
      if { $loose <= 10 } {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
if { $loose } {
  error "supply: $loose supply pins have no net"
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] -floorplanning
  }
}
