# outline of the compact derivative: three bank rows over a narrower partition
# row, 453 rows of core (the die is derived in the specification, section
# Compact outline)

# floorplan
export OUTLINE_ASPECT = 1.56
export BANK_GAP = 69.84
export BANK_BAND = 250
export BANK_PAIR_GAP = 20
# gaps after bank columns 0, 1 and 2: the first carries the trunk and the
# wires between strip S1 and the area beside bank row C
export BANK_COLUMN_GAPS = 99.84 39.84 39.84
export NORTH_BAND = 120
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cep_top/compact/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cep_top/compact/macros.tcl
# Rows between the partitions and in the gaps of 40 um between banks are
# removed: no TopMetal1 strap of both nets reaches them, and a cell there
# would stand on a rail cut off from the grid.
export ROW_MIN_WIDTH = 40
# clk enters over the gap of bank row B between columns 0 and 1
export CLOCK_PORT_SHARE = 0.446
# The readout engine and its FIFO stand beside bank row C, west of the clk
# port, so the readout stream leaves there and the host stream further west;
# east of clk the readout wires crossed strip S2 in front of bank 6.
export HOST_PORT_SPAN = 0.03 0.22
export READOUT_PORT_SPAN = 0.25 0.42

# power grid
# Metal5 stripes of 2.6 um keep 0.27 um from the Metal5 pads of the rail via
# stacks on either side; 2.8 um came within 0.17 um of them.
export GRID_METAL5_WIDTH = 2.6
export GRID_BANK_METAL5_WIDTH = 2.8
export GRID_TOPMETAL1_WIDTH = 6.0
# TopMetal2 straps in VSS and VDD pairs, so that a pair runs through the pin
# channel, whose rows no other VDD strap reaches. The straps are 10 um wide,
# so the kit's wide-line rule TM2.bR holds them 5.0 um apart. The first VSS
# strap is centred 10.5 um above the core's south edge, so the highest VDD
# strap stays 5.84 um from the ring's inner TopMetal2 segment; the pair in
# the pin channel lies 5.82 um and 19.02 um inside the macros' halos.
export GRID_TOPMETAL2_OFFSET = 10.5
export GRID_TOPMETAL2_SPACING = 5.0

# clock tree
# The tree builder can hang more than eight leaf buffers on a group tap (nine
# on clk_tap2 with the repaired RTL), which breaks the fanout limit, so such
# nets are split behind buffers before the balance, as in lp.
export PRE_CTS_TCL = $(FLOW_DIR)/cep_top/compact/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cep_top/clock_fanout.tcl
export CLOCK_FANOUT_LIMIT = 8
export CLOCK_FANOUT_BUFFER = sg13g2_buf_8

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/cep_top/compact/strips.tcl
export BANK_QUEUE_DENSITY = 0.6

# spare cells (flow/spares.tcl), one module in every 150 um tile of
# standard-cell area, none in the port strip, in the gaps and channels between
# macros (stretches of row under 100 um) or in the delay-cell rows along the
# banks' pin edges
export SPARE_PITCH = 150
export SPARE_LEVEL = top
export SPARE_MODULE = nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 2 \
  a21o sg13g2_a21o_1 1 mux2 sg13g2_mux2_1 1 xor2 sg13g2_xor2_1 1 buf4 sg13g2_buf_4 1 \
  flop sg13g2_sdfrbpq_1 1
export SPARE_CLOCK_PORT = clk
export SPARE_EDGE_STRIPS = south $(SOUTH_STRIP)
export SPARE_MIN_STRETCH = 100
export SPARE_PIN_EDGE_MACROS = RM_IHPSG13_*
export SPARE_PIN_EDGE_BAND = 20
# the Liberty's default fanout and capacitance limits, which the tie cell takes
export SPARE_TIE = sg13g2_tielo L_LO
export SPARE_TIE_FANOUT = 8
export SPARE_TIE_MAX_CAP = 0.3

# reset inputs
# The flat crosstalk bound takes coupling inside the partitions' reset trees
# too, which their timing models leave out: in trial W1, the first build with
# the grid of 5.0 um pairs, the bound read rst_n to u_quad3's input registers
# in shift at -0.266 ns, 0.843 ns under the same path at factor 1, while the
# layout flow saw the path inside its 8.0 ns. The layout flow therefore times rst_n and ro_rst_n 0.8 ns inside
# their bound, as the speed grade does (constraints/cep_top.sdc).
export CEP_RESET_LAYOUT_MARGIN = 0.8

# late repair
# Long links of the compact top missed the flat crosstalk bound by 0.605 ns
# in run R17 (bank 7's read data, weak drivers on long wires), so the late
# repair times setup at the slow corner with the bound's late coupling. The
# early side keeps its coupling: with none, hold at the slow corner read
# -0.48 ns on the repair's own extraction and its repair did not converge.
export ECO_COUPLING = slow 2 1
# Hold is repaired to 0.075 ns on the repair's own view, for the goal of
# +0.05 ns at the fast corner: with the common target of 0, the first build
# from the repaired RTL ended its repair at +0.061 ns and sign-off read
# +0.037 ns (a scan path into u_host.map_valid).
export ECO_HOLD_TARGET = 0.075
export ECO_HOLD_MARGIN = 0.075
# The late repair's own wires are routed after it, and in trial W1 (the grid of
# 5.0 um pairs) the router took a buffer's new net to bank 1's BIST_ADDR[5] pins
# 1,309 um round the SRAM, where sign-off read a slew of 0.717 ns against
# 0.595 ns. Up to two more rounds repair slew, capacitance and fanout alone on
# the routed parasitics.
export ECO_LIMIT_ROUNDS = 3
