# release 1.3: the map error flag, a metal-only change of the compact top
# (specification, section Functional ECO: map error flag)
include $(FLOW_DIR)/cep_top/compact.mk

# The partition and its views stay release 1.2's.
export QUAD_VIEWS = $(PROJECT)/build/cep_quad/results/ihp-sg13g2/cep_quad/compact

# spare modules of the change: the opcode decode beside the host decoder's
# state register, the set term and the flag beside its packet error register,
# the clear term and the T2 bit beside the readout stage
export ECO_OPCODE_MODULE = spare_top_c02_r05
export ECO_FLAG_MODULE = spare_top_c02_r07
export ECO_STAGE_MODULE = spare_top_c06_r09

# routing of the change
# The changed nets are guided below Metal5. The router's top layer stays the
# flow's, since a lower one would route every net above it anew.
export ECO_ROUTING_LAYERS = Metal2-Metal4
