export DESIGN_NAME = cep_quad
export DESIGN_NICKNAME = cep_quad
export SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist
include $(PROJECT)/flow/common.mk

export SYNTH_NETLIST_FILES = $(abspath $(QUAD_NETLIST))
export SDC_FILE = $(abspath $(QUAD_SDC))

# floorplan
# The bank SRAM that stands above the partition at the top is 685.49 um wide,
# so the partition is as wide as the bank columns' pitch less a channel.
export DIE_WIDTH = 700
export CORE_MARGIN_SITES = 10
export CORE_MARGIN_ROWS = 2
export TARGET_DENSITY = 0.56
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cep_quad/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cep_quad/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/cep_quad/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cep_quad/pins.tcl
export MACRO_ORIENTATION = RM_IHPSG13_1P_512x32_c2_bm_bist R0
export PDN_TCL = $(FLOW_DIR)/cep_quad/pdn.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export SCAN_FIRST_PORT = 0
export SCAN_PORT_EDGE = south
export SCAN_STRIP_WIDTH = 40
export PLACE_DENSITY = 0.62

# clock tree
# The map SRAM's clock pins are fed from the clock port by their own buffered
# branch, SRAM_CLOCK_LEAD ahead of the registers' mean arrival at the slow
# corner. Timing is repaired only after the port budgets are read again.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_CTS_TCL = $(FLOW_DIR)/cep_quad/detach_sram_clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cep_quad/sram_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(abspath $(QUAD_SDC))
export SRAM_CLOCK_LEAD = 0.8
export SRAM_CLOCK_BUFFER = sg13g2_buf_16
export SRAM_CLOCK_HOP = 240
export HOLD_SLACK_MARGIN = 0.1

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# outline of the variant
include $(FLOW_DIR)/cep_quad/$(FLOW_VARIANT).mk

# finishing
# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows are
# filled with plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
