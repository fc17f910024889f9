# The same area as base at a lower aspect: 1,326 sites gave 144 rows at the
# starting density, so the die stays under the partition's area goal. The top
# places this outline, so the rows stay at 144 when the cells change.
export DIE_WIDTH = 646.1
export CORE_ROWS = 144

# spare cells (flow/spares.tcl), one module in every 150 um tile of
# standard-cell area, none in the south port strip or in the delay-cell rows
# along the SRAM's pin edge
export SPARE_PITCH = 150
export SPARE_LEVEL = quad
export SPARE_MODULE = nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 2 \
  a21o sg13g2_a21o_1 1 mux2 sg13g2_mux2_1 1 xor2 sg13g2_xor2_1 1 buf4 sg13g2_buf_4 1 \
  flop sg13g2_sdfrbpq_1 1
export SPARE_CLOCK_PORT = clk
export SPARE_EDGE_STRIPS = south $(SCAN_STRIP_WIDTH)
export SPARE_PIN_EDGE_MACROS = RM_IHPSG13_*
export SPARE_PIN_EDGE_BAND = 20
# the Liberty's default fanout and capacitance limits, which the tie cell takes
export SPARE_TIE = sg13g2_tielo L_LO
export SPARE_TIE_FANOUT = 8
export SPARE_TIE_MAX_CAP = 0.3

# supply grid
# The straps and the SRAM's stripes are widened for the cuts under them,
# because a cut layer's limit also holds per square micron of cut, 27.7 times
# stricter than per cut on Via1 to Via4 and 5.7 times on TopVia1.
export PDN_STRAP_WIDTH = 6.0
export PDN_SRAM_STRIPE_WIDTH = 8.0
