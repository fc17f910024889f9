# SRAM pins that change only at clk edges
# The top is read together with the partition's netlist, so its report covers
# all twelve SRAMs. The partition is also checked alone, against its own ports.

SRAM_PINS_DIR ?= build/sram_pins
SRAM_PINS_CHECK = $(PYTHON) scripts/check_sram_pins.py
SRAM_PINS_TOP_COUNT ?= $(shell echo $$(( $(or $(N_BANKS),8) + 4 )))

SRAM_PINS_QUAD_FINAL ?= build/cep_quad/results/ihp-sg13g2/cep_quad/$(or $(QUAD_VARIANT),$(VARIANT))/6_final.v
SRAM_PINS_TOP_FINAL ?= build/cep_top/results/ihp-sg13g2/cep_top/$(VARIANT)/6_final.v
SRAM_PINS_QUAD_SYNTH ?= $(or $(QUAD_NETLIST),build/synth/cep_quad/cep_quad.v)
SRAM_PINS_TOP_SYNTH ?= $(or $(TOP_NETLIST),build/synth/cep_top/cep_top.v)

# Both levels always run, and the target fails if either check does.
define sram_pins_levels
	mkdir -p $(1)
	status=0; \
	$(SRAM_PINS_CHECK) --srams 1 $(2) > $(1)/cep_quad.rpt || status=$$?; \
	$(SRAM_PINS_CHECK) --srams $(SRAM_PINS_TOP_COUNT) $(3) $(2) > $(1)/cep_top.rpt || status=$$?; \
	grep -H "^summary" $(1)/cep_quad.rpt $(1)/cep_top.rpt; \
	exit $$status
endef

.PHONY: sram-pins sram-pins-synth

sram-pins:
	$(call sram_pins_levels,$(SRAM_PINS_DIR)/final,$(SRAM_PINS_QUAD_FINAL),$(SRAM_PINS_TOP_FINAL))

sram-pins-synth:
	$(call sram_pins_levels,$(SRAM_PINS_DIR)/synth,$(SRAM_PINS_QUAD_SYNTH),$(SRAM_PINS_TOP_SYNTH))

# a netlist whose read enable comes from a flop cleared from rst_n, which the
# check must fail on that pin
.PHONY: sram-pins-bad
sram-pins-bad:
	mkdir -p $(SRAM_PINS_DIR)/bad
	status=0; $(SRAM_PINS_CHECK) --srams 1 tests/sram_pins/bad_enable.v > $(SRAM_PINS_DIR)/bad/bad_enable.rpt || status=$$?; \
	grep -E "^(FAIL|summary)" $(SRAM_PINS_DIR)/bad/bad_enable.rpt; \
	test $$status -eq 1 && grep -Eq "^FAIL +u_sram A_MEN: .*RESET_B from port rst_n" $(SRAM_PINS_DIR)/bad/bad_enable.rpt
