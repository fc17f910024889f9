export PLATFORM = ihp-sg13g2
export FLOW_DIR := $(PROJECT)/flow
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# corners
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export LOAD_ADDITIONAL_FILES = 0

# scan: each plain flop and the scan flop that replaces it
export SCAN_FLOPS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE = scan_en
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# floorplan
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export ROW_MIN_WIDTH = 0
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# global routing: capacity adjustments are set here only, so the placer
# does not read them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/check_timing.tcl
export CHECK_SDC_FILE = $(SDC_FILE)
export CHECK_SDC_MODES = layout func shift capture mbist
export TIE_CELLS = sg13g2_tiehi sg13g2_tielo

# late repair on the routed database
# Sign-off scales one extraction's capacitance for each corner; the repair
# reads the same factors.
export ECO_CAP_SCALE = slow 1.12 fast 0.88
export ECO_HOLD_TARGET = 0
export ECO_HOLD_MARGIN = 0.02
