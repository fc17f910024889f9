# place and route: laypnr, driven through OpenROAD-flow-scripts
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE
