# power-recovered variant lp (specification, section Power-recovered
# variant): the compact top with release 1.3's function, laid out again on the
# compact floorplan with a clock tree and a late repair built for power, over
# the variant's own partition (QUAD_VIEWS of the variant, models from
# QUAD_MODELS)
include $(FLOW_DIR)/cep_top/compact.mk

# Each bank's pick logic and read-stage registers stand in its own column and
# the host decoder's first stage under the host pins, as in the speed grade
# (design review DR22).
export BANK_READ_STAGE = last r_access r_update r_read r_word r_half
export BANK_QUEUE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/cep_top/g125/place_groups.tcl
export HOST_INPUTS = host_*
export HOST_STAGE_REGISTERS = u_host.host_ready*
export HOST_STAGE_WIDTH = 180
export HOST_STAGE_DENSITY = 0.5

# global routing as in the speed grade
export GRT_ADJUST_METAL2 = 0.55
export GRT_ADJUST_METAL3 = 0.4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# clock tree
# Release 1.3's leaves aimed at the libraries' slew of 83.6 ps and were mostly
# eight- and sixteen-times inverters and eight-times buffers, whose input
# capacitance matched their loads (power map, trial P1). Here the leaves aim at
# 0.16 ns at the slow corner, new cells may drive up to their own capacitance
# limit, and the tree takes inverters and buffers of up to four times; the
# trunk keeps its own buffers. At the clock tree the estimate of the clock
# cells' power fell from 9.07 to 6.66 mW (trial P3, runs/power.rst).
export CTS_LOCAL_ARGS = -sink_clustering_size 8 -max_skew $(CLOCK_MAX_SKEW) -apply_ndr none -max_slew 0.16 \
  -sink_buffer_max_cap_derate 1.0 -buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# After the tree, clock nets over the fanout limit are split behind buffers,
# then the tree is balanced (flow/cep_top/clock_fanout.tcl). The balance's
# stages stand 60 um apart: with 40 um, as in compact, the first release run
# of lp routed jogs of two stage nets on Metal2 and Metal3 and failed the
# trunk check, while 60 um passed on the same placement and 30 um failed.
export POST_CTS_TCL = $(FLOW_DIR)/cep_top/clock_fanout.tcl
export CLOCK_FANOUT_LIMIT = 8
export CLOCK_FANOUT_BUFFER = sg13g2_buf_8
export BALANCE_SPACING = 60

# late repair
# Hold is repaired to 0.09 ns, the goal and the largest gap seen between the
# repair's view and sign-off's (design review DR28), at the fast corner with
# the crosstalk bound's early coupling. At the slow corner the early side
# keeps sign-off's coupling: without it the repair's own view read -0.48 ns on
# the source lanes' registers and did not converge (as in compact, and again
# in trial P5), while the bound's hold in flat timing is judged on sign-off's
# parasitics. Setup at the slow corner takes the bound's late coupling.
export ECO_COUPLING = slow 2 1 fast 1 0
export ECO_HOLD_TARGET = 0.09
export ECO_HOLD_MARGIN = 0.09

# SRAM clock lead
# Each bank SRAM keeps at least 0.8 ns of register latency below its tap at the
# slow corner (design review DR30). The balance stops within half a stage of
# its aim, and routing took up to 0.06 ns off the lead in trial P5, so it aims
# at 0.95 ns.
export SRAM_CLOCK_LEAD = 0.95

# power recovery after the late repair (flow/recover.tcl), as in the partition
# The top keeps every cell under 2.0 ns of setup slack under the bound: with
# 1.0 and 1.5 ns, cells beside paths that the late repair had left under the
# bound took 0.035 and 0.031 ns more from them (trials P5 and P6), mostly by
# the coupling of the rerouted nets, for which the stage allows 0.02 ns.
export RECOVERY_PATHS = 100
export RECOVERY_SETUP_MARGIN = 0.55
export RECOVERY_SETUP_FLOOR = 0.5
export RECOVERY_PROTECT = 2.0
export RECOVERY_REPEATER_REACH = 100
export RECOVERY_REROUTE_SHIFT = 0.02
export RECOVERY_KEEP_PINS = RESET_B SCE
export RECOVERY_KEEP_PORTS = rst_n ro_rst_n scan_en test_mode

# spare cells as in compact (the hand-off lists them from this file)
export SPARE_PITCH = 150
