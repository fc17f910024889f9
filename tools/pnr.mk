# place and route: laypnr, driven through OpenROAD-flow-scripts
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE

# functional change on the routed top: antennas are cured by layer jumpers
# alone, and the router leaves the start database's wires as they are
export ECO_ANTENNA_ARGS = -jumper_only -spare_given
export ECO_ROUTE_ARGS = -bridge_antennas
