export DESIGN_NAME = cep_top
export DESIGN_NICKNAME = cep_top
export SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
export BANK_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
export N_BANKS ?= 8
include $(PROJECT)/flow/common.mk

export SYNTH_NETLIST_FILES = $(abspath $(TOP_NETLIST))
export SDC_FILE = $(abspath $(TOP_SDC))

# partitions as hardened blocks
# The outline and GDS come from the partition's layout. Its timing models are
# the hand-off models, written on the partition's sign-off parasitics, so the
# top is built and signed off on the views that chip integration receives.
export QUAD_VIEWS = $(PROJECT)/build/cep_quad/results/ihp-sg13g2/cep_quad/$(FLOW_VARIANT)
export QUAD_MODELS ?= $(PROJECT)/build/handoff/lib
export ADDITIONAL_LEFS += $(QUAD_VIEWS)/cep_quad.lef
export ADDITIONAL_SLOW_LIBS += $(QUAD_MODELS)/cep_quad_slow.lib
export ADDITIONAL_FAST_LIBS += $(QUAD_MODELS)/cep_quad_fast.lib
export ADDITIONAL_TYP_LIBS += $(QUAD_MODELS)/cep_quad_typ.lib
export ADDITIONAL_GDS += $(QUAD_VIEWS)/6_final.gds

# floorplan
export CORE_MARGIN_X = 29.76
export CORE_MARGIN_Y = 30.24
export CHANNEL = 39.84
export SOUTH_STRIP = 30.24
export BANK_GAP = 18.9
export BANK_BAND = 453.6
export NORTH_BAND = 151.2
export OUTLINE_ASPECT = 1.6
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cep_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cep_top/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/cep_top/pins.tcl
export CLOCK_PORT_SHARE = 0.5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cep_top/pins.tcl
export MACRO_ORIENTATION = cep_quad R0 RM_IHPSG13_2P_512x32_c2_bm_bist {R0 MX}
export PDN_TCL = $(FLOW_DIR)/cep_top/pdn.tcl
export GRID_METAL5_WIDTH = 1.8
export GRID_BANK_METAL5_WIDTH = 1.8
export GRID_TOPMETAL1_WIDTH = 4.0
# TopMetal2 straps of VSS and VDD alternate every 60 um
export GRID_TOPMETAL2_OFFSET = 40.0
export GRID_TOPMETAL2_SPACING = 50.0
export POST_PDN_TCL = $(FLOW_DIR)/cep_top/taps.tcl
export TAPS_FILE = $(PROJECT)/build/cep_top/power_sources.toml

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export SCAN_FIRST_PORT = 16
export SCAN_PORT_EDGE = north
export SCAN_OWN_CLOCK = ro_clk
export SCAN_STRIP_WIDTH = 120
export PLACE_DENSITY = 0.55
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/cep_top/port_buffers.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cep_top/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cep_top/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(abspath $(TOP_SDC))
export TRUNK_BUFFER = sg13g2_buf_16
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export TRUNK_RULE = clk_trunk_double
export TRUNK_LAYERS = Metal4-Metal5
export TRUNK_SPINE_ROWS = 8
export TRUNK_STRAP_LAYER = TopMetal1
export CTS_LOCAL_ARGS = -sink_clustering_size 8 -max_skew $(CLOCK_MAX_SKEW) -apply_ndr none
export SRAM_CLOCK_LEAD = 0.8
export BALANCE_SCENE = slow
export HOLD_SCENE = fast
export CLOCK_MAX_SKEW = 0.15
export BALANCE_STEP = 0.1
export BALANCE_MAX_STAGES = 16
export BALANCE_BUFFER = sg13g2_buf_2
export BALANCE_SPACING = 40
export BALANCE_STRAP_CLEARANCE = 4.0
export PARTITION_CLOCK_SLEW = 0.1
# Hold is repaired with 0.1 ns in hand. From this repair at global route to
# sign-off, the top's worst hold slack fell by 0.061 ns in run R10 (0.200 to
# 0.139), and the layout before it, repaired with 0.1 ns, met hold at sign-off
# by 0.074 ns. Flat timing now reads the same cell views as sign-off.
export HOLD_SLACK_MARGIN = 0.1

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cep_top/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cep_top/release_ports.tcl
export PARTITION_DIODE = sg13g2_antennanp

# outline of the variant
include $(FLOW_DIR)/cep_top/$(FLOW_VARIANT).mk

# fill
# Decap cells break the Metal1 spacing rule M1.b, so fill takes fill cells alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_FILLCELL_TCL = $(FLOW_DIR)/cep_top/fill_rows.tcl
export FILL_GAP_MAX = 10
export FILL_ROW_GRID = 4.8
