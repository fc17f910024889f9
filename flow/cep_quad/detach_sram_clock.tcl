# The map SRAM's clock pins leave the clock net before the tree is built, so
# that the tree is balanced over the registers alone. sram_clock.tcl feeds
# them again once the tree stands.

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK

set moved {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    $iterm disconnect
    $iterm connect $sram_net
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if { [llength $moved] == 0 } {
  error "sram clock: no macro clock pin on [$clock_net getName]"
}
puts "sram clock: [join $moved {, }] moved to clk_sram"
