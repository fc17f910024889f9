# Replace every flop by its scan twin under the same name and hang its enable
# on the scan enable. The scan flop has two more pins, so the instance is made
# anew rather than swapped. This runs before the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_flops $::env(SCAN_FLOPS)
set scan_masters [lmap {plain scan} $scan_flops { set scan }]

set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  [$block findBTerm $::env(SCAN_ENABLE)] connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $scan_flops $name] } {
    set instance_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $name]] $instance_name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  } elseif { $name in $scan_masters } {
    incr kept
  } elseif { [$master isSequential] && ![$master isBlock] && ![string match *lgcp* $name] } {
    error "scan: no scan twin for [$inst getName] ($name)"
  }
}
puts "scan: $swapped flops swapped, $kept already scan flops"
