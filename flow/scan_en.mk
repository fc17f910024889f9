# scan enable timing in shift
# SCAN_EN_STAGE names the top's netlist: signoff (sign-off's netlist with its
# parasitics of each corner), routed (the layout flow's final netlist and its
# one extraction) or synth (the synthesized netlist with ideal clocks and no
# parasitics, a quick look only). Without it the sign-off outputs are taken
# where they exist, else the routed ones. The partitions are their hand-off
# models.

SCAN_EN_DIR ?= build/scan_en
SCAN_EN_TIMER ?= $(OPENROAD_EXE)
SCAN_EN_THREADS ?= 1
SCAN_EN_TIMEOUT ?= 1800
SCAN_EN_SDC ?= constraints/cep_top.sdc
SCAN_EN_QUAD_MODELS ?= $(or $(HANDOFF_LIB_DIR),build/handoff/lib)
SCAN_EN_SIGNOFF ?= $(or $(TOP_SIGNOFF_DIR),build/signoff/cep_top)
SCAN_EN_RESULTS ?= build/cep_top/results/ihp-sg13g2/cep_top/$(VARIANT)
SCAN_EN_SYNTH ?= $(or $(TOP_NETLIST),build/synth/cep_top/cep_top.v)
SCAN_EN_STAGE ?= $(if $(wildcard $(SCAN_EN_SIGNOFF)/layout/final.v),signoff,$(if $(wildcard $(SCAN_EN_RESULTS)/6_final.v),routed))
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# corners
# The cells are read from the flow's platform and the bank SRAM from the kit,
# whose fast view is characterized at -55 C against the cells' -40 C.
SCAN_EN_CORNERS := slow_1p08V_125C fast_1p32V_m40C
scan_en_checks = $(if $(filter slow_%,$(1)),setup hold,hold)
scan_en_sram_corner = $(if $(filter fast_%,$(1)),fast_1p32V_m55C,$(1))
scan_en_model = $(SCAN_EN_QUAD_MODELS)/cep_quad_$(if $(filter slow_%,$(1)),slow,fast).lib
scan_en_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(call scan_en_sram_corner,$(1)).lib \
  $(call scan_en_model,$(1))

# top netlist and parasitics
scan_en_netlist_signoff := $(SCAN_EN_SIGNOFF)/layout/final.v
scan_en_netlist_routed := $(SCAN_EN_RESULTS)/6_final.v
scan_en_netlist_synth := $(SCAN_EN_SYNTH)
scan_en_spef_signoff = $(SCAN_EN_SIGNOFF)/parasitics/$(1).spef
scan_en_spef_routed = $(SCAN_EN_RESULTS)/6_final.spef
scan_en_spef_synth =

# one session for each corner
# A session that stops leaves its log beside the report, and no report.
define scan_en_session
.PHONY: scan-en-timing-$(1)
scan-en-timing-$(1):
	@case "$(SCAN_EN_STAGE)" in signoff|routed|synth) ;; \
	  "") echo "scan_en timing: no routed top in $(SCAN_EN_SIGNOFF) or $(SCAN_EN_RESULTS); SCAN_EN_STAGE=synth gives a quick look"; exit 1;; \
	  *) echo "scan_en timing: SCAN_EN_STAGE must be signoff, routed or synth"; exit 1;; esac
	@test -x "$(SCAN_EN_TIMER)" || { echo "scan_en timing: no router in OPENROAD_EXE"; exit 1; }
	@mkdir -p $(SCAN_EN_DIR)
	@rm -f $(SCAN_EN_DIR)/$(1).rpt
	SCAN_EN_CORNER=$(1) SCAN_EN_CHECKS="$(call scan_en_checks,$(1))" \
	SCAN_EN_LIBS="$(call scan_en_libs,$(1))" SCAN_EN_NETLIST=$(scan_en_netlist_$(SCAN_EN_STAGE)) \
	SCAN_EN_SPEF="$(call scan_en_spef_$(SCAN_EN_STAGE),$(1))" SCAN_EN_SDC=$(SCAN_EN_SDC) \
	timeout $(SCAN_EN_TIMEOUT) $(SCAN_EN_TIMER) -no_splash -threads $(SCAN_EN_THREADS) -exit scripts/scan_en_timing.tcl \
	  > $(SCAN_EN_DIR)/$(1).rpt.log 2>&1 \
	  || { tail -n 20 $(SCAN_EN_DIR)/$(1).rpt.log; echo "scan_en timing: $(1) stopped, log in $(SCAN_EN_DIR)/$(1).rpt.log"; exit 1; }
	@mv $(SCAN_EN_DIR)/$(1).rpt.log $(SCAN_EN_DIR)/$(1).rpt
endef
$(foreach corner,$(SCAN_EN_CORNERS),$(eval $(call scan_en_session,$(corner))))

# summary
# Every scan-enable load of scan_en (the clock gates' test enables, the scan
# flops' enables and the partitions' scan_en pins) must have a setup and a
# hold path from the port with slack of at least 0. Each report must end in
# its verdict, and one without it fails.
.PHONY: scan-en-timing
scan-en-timing: $(foreach corner,$(SCAN_EN_CORNERS),scan-en-timing-$(corner))
	@set -u; summary=$(SCAN_EN_DIR)/summary.txt; status=0; \
	echo "scan_en timing in shift, top from $(SCAN_EN_STAGE), constraints $(SCAN_EN_SDC)" > $$summary; \
	for corner in $(SCAN_EN_CORNERS); do \
	  report=$(SCAN_EN_DIR)/$$corner.rpt; \
	  grep -E "^scan_en: (corner|tree|loads|no parasitics|[0-9]+ of|(setup|hold) $$corner|pass|FAIL)" $$report >> $$summary || status=1; \
	  grep -q "^scan_en: pass$$" $$report || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan_en timing: pass" >> $$summary; else echo "scan_en timing: FAIL" >> $$summary; fi; \
	cat $$summary; exit $$status
