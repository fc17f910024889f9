# speed grade g125: the compact top with release 1.3's function at a core
# period of 8.00 ns (specification, section Speed grade: 125 MHz). The
# netlist is the patched RTL's, synthesized at 8.00 ns; the floorplan, the
# macro places, the pins and the grid are compact's.
include $(FLOW_DIR)/cep_top/compact.mk

# The partition is compact's routed partition; its timing models are the
# grade's, written at 8.00 ns (QUAD_MODELS, set by the project's make).
export QUAD_VIEWS = $(PROJECT)/build/cep_quad/results/ihp-sg13g2/cep_quad/compact

# spare cells as in compact: one module in every 150 um tile of cell area
export SPARE_PITCH = 150

# Each bank's pick logic and read-stage registers stand in its own column,
# in the box of its queues, so that the pick from a queue's count to the word
# register stays short (design review DR22: release 1.2's banks 0, 1 and 6
# had their word registers west of their columns, on long coupled wires).
export BANK_READ_STAGE = last r_access r_update r_read r_word r_half
# The read stage makes each box about 1.8 times as large, so the boxes are
# filled a little less densely; at 0.5 the taps and the spine of the trunk,
# which stand north of the boxes in strip S1, no longer fit below bank row B.
export BANK_QUEUE_DENSITY = 0.55

# the host decoder's first stage under the north host pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/cep_top/g125/place_groups.tcl
export HOST_INPUTS = host_*
export HOST_STAGE_REGISTERS = u_host.host_ready*
export HOST_STAGE_WIDTH = 180
export HOST_STAGE_DENSITY = 0.5

# global routing
# Release 1.2's global route ended with 24 gcell edges one track over, nearly
# all Metal2 edges of two to five derated tracks beside the dense boxes and
# Metal3 edges where the partitions' links meet the source stages in the pin
# channel. The grade keeps a little more of Metal2 and Metal3 for the router.
export GRT_ADJUST_METAL2 = 0.55
export GRT_ADJUST_METAL3 = 0.4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# reset inputs timed 0.8 ns inside their bound in the layout flow (see the
# top's constraints)
export CEP_RESET_LAYOUT_MARGIN = 0.8

# late repair
# Trial G4 met the top's hold goal at the fast corner (+0.05 ns) by 0.5 ps, so
# the grade's late repair repairs hold below the goal on its own view, to
# 0.06 ns.
export ECO_HOLD_TARGET = 0.05
export ECO_HOLD_MARGIN = 0.06
