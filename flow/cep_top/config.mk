export DESIGN_NAME = cep_top
export DESIGN_NICKNAME = cep_top
export SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
export BANK_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
export N_BANKS ?= 8
include $(PROJECT)/flow/common.mk

export SYNTH_NETLIST_FILES = $(abspath $(TOP_NETLIST))
export SDC_FILE = $(abspath $(TOP_SDC))

# partitions as hardened blocks, from the partition's placed views
export QUAD_VIEWS = $(PROJECT)/build/cep_quad/results/ihp-sg13g2/cep_quad/base
export ADDITIONAL_LEFS += $(QUAD_VIEWS)/cep_quad.lef
export ADDITIONAL_SLOW_LIBS += $(QUAD_VIEWS)/cep_quad_slow.lib
export ADDITIONAL_FAST_LIBS += $(QUAD_VIEWS)/cep_quad_fast.lib
export ADDITIONAL_TYP_LIBS += $(QUAD_VIEWS)/cep_quad_typ.lib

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
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cep_top/pins.tcl
export MACRO_ORIENTATION = cep_quad R0 RM_IHPSG13_2P_512x32_c2_bm_bist {R0 MX}
export PDN_TCL = $(FLOW_DIR)/cep_top/pdn.tcl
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
