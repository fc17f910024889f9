# arguments: top, output folder, then sources and -blackbox MODULE
set top [lindex $argv 0]
set out [lindex $argv 1]
set boxes {}
set sources {}
for {set i 2} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-blackbox"} {
        incr i
        lappend boxes [lindex $argv $i]
    } else {
        lappend sources $word
    }
}
file mkdir $out
set_thread_count 4

# libraries, slow corner first
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells left to the layout
# The first line is the platform's own list. Clock gates come from the RTL only,
# scan flops and lockup latches from scan insertion, delay cells from hold repair.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}

# sources
set read_options [list -top $top]
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# constraints of the layout flow
read_sdc -read_dir /opt/signoff constraints/$top.sdc
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
