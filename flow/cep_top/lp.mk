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

# late repair
# Hold is repaired to 0.09 ns at both corners with the crosstalk bound's early
# coupling, the goal and the largest gap seen between the repair's view and
# sign-off's (design review DR28); setup at the slow corner keeps the bound's
# late coupling.
export ECO_COUPLING = slow 2 0 fast 1 0
export ECO_HOLD_TARGET = 0.09
export ECO_HOLD_MARGIN = 0.09

# power recovery after the late repair (flow/recover.tcl), as in the partition
export RECOVERY_PATHS = 100
export RECOVERY_SETUP_MARGIN = 0.55
export RECOVERY_SETUP_FLOOR = 0.5
export RECOVERY_PROTECT = 1.0
export RECOVERY_KEEP_PINS = RESET_B SCE
export RECOVERY_KEEP_PORTS = rst_n ro_rst_n scan_en test_mode
