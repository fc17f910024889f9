# power-recovered variant lp (specification, section Power-recovered
# variant): compact's partition, floorplan and grid, laid out again from its
# frozen RTL with a clock tree and a late repair built for power
include $(FLOW_DIR)/cep_quad/compact.mk

# clock tree
# Release 1.2's tree aimed at the libraries' slew of 83.6 ps at the registers
# (63 ps at the typical corner in sign-off, against a limit of 150 ps) and
# drove most sink clusters of eight registers with four-times buffers and the
# levels above with eight- and sixteen-times ones. Here the leaves aim at
# 0.16 ns at the slow corner, new cells may drive up to their own capacitance
# limit, the tree takes inverters and buffers of up to four times, and no
# level gets a non-default rule (trials P3 and P4, runs/power.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} \
  -max_slew 0.16 -sink_buffer_max_cap_derate 1.0 -apply_ndr none

# SRAM clock lead
# The map SRAM keeps at least 0.8 ns of register latency at the slow corner
# (design review DR30); the branch aimed at 0.8 ns gave 0.792 ns in sign-off's
# timing of trial P4S (release 1.2: 0.799 ns), so it aims at 0.85 ns.
export SRAM_CLOCK_LEAD = 0.85

# reset input
# With test_mode set, the top's reset path runs on into this reset tree (design
# review DR29). Release 1.2 read it at +2.488 ns in the partition alone (run
# Q17, shift and capture) and at +0.556 ns flat under the crosstalk bound (run
# R19), so the top's share with its coupling is 1.93 ns; with the setup floor
# of 0.5 ns, rst_n is timed 2.45 ns inside its bound in the layout flow.
export CEP_RESET_LAYOUT_MARGIN = 2.45

# late repair
# Hold is repaired at both corners with the crosstalk bound's early coupling,
# since the partition must meet hold under the bound too (the first layout of
# this variant read -0.017 ns at the slow corner there, trial P2), and setup
# at the slow corner with its late coupling.
export ECO_COUPLING = slow 2 0 fast 1 0

# power recovery after the late repair (flow/recover.tcl)
# Cells are sized down and buffers taken out on estimated wires with 0.55 ns
# of setup in hand: the floor of 0.5 ns and a little for the gap between the
# estimate and extraction. Cells under 1.0 ns of setup slack under the
# crosstalk bound, repeaters on wires over 100 um, hold cells and the trees of
# the reset and scan-enable pins and ports are kept; the last two do not
# switch in the busy window. The routed result must hold the floor on
# sign-off's coupling and 0 under the bound, each within 0.02 ns of what the
# late repair left where that was lower, or the recovery is taken back.
export RECOVERY_PATHS = 100
export RECOVERY_SETUP_MARGIN = 0.55
export RECOVERY_SETUP_FLOOR = 0.5
export RECOVERY_PROTECT = 1.0
export RECOVERY_REPEATER_REACH = 100
export RECOVERY_REROUTE_SHIFT = 0.02
export RECOVERY_KEEP_PINS = RESET_B SCE
export RECOVERY_KEEP_PORTS = rst_n scan_en test_mode

# spare cells as in compact (the hand-off lists them from this file)
export SPARE_PITCH = 150
