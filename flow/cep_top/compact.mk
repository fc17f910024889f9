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
# clk enters over the gap of bank row B between columns 0 and 1
export CLOCK_PORT_SHARE = 0.446

# power grid
export GRID_METAL5_WIDTH = 2.8
export GRID_BANK_METAL5_WIDTH = 2.4

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cep_top/compact/clock_trunk.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/cep_top/compact/strips.tcl
export BANK_QUEUE_DENSITY = 0.6
