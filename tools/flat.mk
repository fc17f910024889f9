# flat timing across the hierarchy: laypnr times both levels' netlists
FLAT_TIMER ?= laypnr
FLAT_THREADS ?= 1
FLAT_TIMEOUT ?= 1800
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_PARTITIONS ?= u_quad0 u_quad1 u_quad2 u_quad3
FLAT_SDC ?= constraints/cep_top.sdc
FLAT_DIR ?= build/flat
FLAT_SIGNOFF_DIR ?= build/signoff
FLAT_TRIAL ?=
PDK_ROOT ?= /opt/pdk

# the cell views that sign-off reads, read in place: the standard cells from
# the layout flow's platform (Liberty revision 0.1.3, as the layout flow itself
# reads them), the SRAMs from the kit
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
FLOW_HOME ?= /opt/orfs/flow
FLAT_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
flat_sram_corner = $(if $(filter fast_1p32V_m40C,$(1)),fast_1p32V_m55C,$(1))
flat_libs = $(FLAT_CELL_LIBS)/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_KIT)/sg13g2_sram/lib/$(sram)_$(call flat_sram_corner,$(1)).lib)
flat_checks = $(if $(filter slow_%,$(1)),setup hold,hold)

# sign-off outputs, copied first because every sign-off run empties its folder
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_QUAD_NETLIST := $(FLAT_INPUTS)/cep_quad/layout/final.v
flat_quad_spef = $(FLAT_INPUTS)/cep_quad/parasitics/$(1).spef

$(FLAT_INPUTS)/%: $(FLAT_SIGNOFF_DIR)/%
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@
	sha256sum $@ >> $(FLAT_INPUTS)/copied.txt

$(FLAT_INPUTS)/%:
	@echo "flat timing: $(FLAT_SIGNOFF_DIR)/$* is missing; run that level's sign-off first"; exit 1

# top inputs
# placed: the placed database's netlist, no top parasitics
# routed: the layout flow's final netlist and its one extraction, for both corners
FLAT_TOP_RESULTS := build/cep_top/results/ihp-sg13g2/cep_top/$(VARIANT)
FLAT_TRIAL_DIR := $(FLAT_DIR)/trial
ifeq ($(FLAT_TRIAL),)
FLAT_RUN_DIR ?= $(FLAT_DIR)
FLAT_TOP_NETLIST := $(FLAT_INPUTS)/cep_top/layout/final.v
flat_top_spef = $(FLAT_INPUTS)/cep_top/parasitics/$(1).spef
else ifeq ($(FLAT_TRIAL),placed)
FLAT_RUN_DIR ?= $(FLAT_DIR)/trial_placed
FLAT_TOP_NETLIST := $(FLAT_TRIAL_DIR)/cep_top_placed.v
flat_top_spef =
else ifeq ($(FLAT_TRIAL),routed)
FLAT_RUN_DIR ?= $(FLAT_DIR)/trial_routed
FLAT_TOP_NETLIST := $(FLAT_TRIAL_DIR)/cep_top_routed.v
flat_top_spef = $(FLAT_TRIAL_DIR)/cep_top_routed.spef
else
$(error FLAT_TRIAL must be empty, placed or routed)
endif

$(FLAT_TRIAL_DIR)/cep_top_placed.v: $(FLAT_TOP_RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	cp $< $(@D)/cep_top_placed.odb
	PLACED_DB=$(@D)/cep_top_placed.odb NETLIST=$@.tmp $(FLAT_TIMER) -exit tests/scan/write_netlist.tcl \
	  > $(@D)/cep_top_placed.log 2>&1 || (tail -n 20 $(@D)/cep_top_placed.log; exit 1)
	mv $@.tmp $@

$(FLAT_TRIAL_DIR)/cep_top_routed.%: $(FLAT_TOP_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

# one session for each mode and corner
# A session that stops or runs out of time leaves its log beside the report,
# and no report.
define flat_session
$(FLAT_RUN_DIR)/$(1)_$(2).rpt: scripts/flat_timing.tcl $(FLAT_SDC) $(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST) $(call flat_libs,$(2)) \
  $(call flat_quad_spef,$(2)) $(call flat_top_spef,$(2))
	@command -v $(FLAT_TIMER) > /dev/null || { echo "flat timing: no timer $(FLAT_TIMER)"; exit 1; }
	@mkdir -p $$(@D)
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS="$(call flat_checks,$(2))" \
	FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_TOP=cep_top \
	FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_NETLISTS="$(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST)" \
	FLAT_PARTITION_SPEF=$(call flat_quad_spef,$(2)) FLAT_TOP_SPEF="$(call flat_top_spef,$(2))" \
	FLAT_SDC=$(FLAT_SDC) \
	timeout $(FLAT_TIMEOUT) $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; echo "flat timing: $(1) $(2) stopped, log in $$@.log"; exit 1; }
	mv $$@.log $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN_DIR)/$(mode)_$(corner).rpt))

# summary
# Every report must show its end, the annotation counts, and for each check the
# worst slack, the TNS and the worst paths across a partition's edge, from any
# start and from register to register. A figure that is missing or not a number
# fails the target, as do a negative slack, a loaded net without parasitics and
# a partly annotated net.
.PHONY: flat-timing flat-timing-clean
flat-timing: $(FLAT_REPORTS)
	@set -u; table=$(FLAT_RUN_DIR)/summary.txt; status=0; \
	{ case "$(FLAT_TRIAL)" in \
	    "") echo "both levels from their sign-off outputs";; \
	    placed) echo "TRIAL: top from the placed database, without clock tree or parasitics";; \
	    routed) echo "TRIAL: top from the layout flow's final netlist and extraction, not sign-off's";; \
	  esac; \
	  printf '%-8s %-16s %-6s %9s %12s %9s %9s %11s %8s  %s\n' \
	    mode corner check "WNS(ns)" "TNS(ns)" "edge(ns)" "reg(ns)" unannotated partial result; } > $$table; \
	for report in $(FLAT_REPORTS); do \
	  awk -v report=$$report ' \
	    function number(x) { return x ~ /^-?[0-9]+(\.[0-9]+)?$$/ } \
	    /^flat: mode / { mode = $$3; corner = $$5; for (i = 7; i <= NF; i++) checks[++count] = $$i } \
	    /^flat: unannotated loaded drivers / { loaded = $$5 } \
	    /^flat: partially annotated drivers / { partial = $$5 } \
	    /^flat: (setup|hold)$$/ { check = $$2; edge = 0 } \
	    /^flat: (setup|hold) across a partition edge$$/ { check = $$2; edge = 1 } \
	    /^flat: (setup|hold) between registers across a partition edge$$/ { check = $$2; edge = 2 } \
	    /^worst slack (max|min) / { wns[check] = $$4 } \
	    /^tns (max|min) / { tns[check] = $$3 } \
	    /slack \((MET|VIOLATED)\)/ && edge == 1 && !(check in worst_edge) { worst_edge[check] = $$1 } \
	    /slack \((MET|VIOLATED)\)/ && edge == 2 && !(check in worst_register) { worst_register[check] = $$1 } \
	    /^flat: done$$/ { done = 1 } \
	    END { \
	      bad = 0; \
	      if (!done || !count || !number(loaded) || !number(partial) || index(report, "/" mode "_" corner ".rpt") == 0) { \
	        printf "%-8s %-16s %-6s %9s %12s %9s %9s %11s %8s  %s\n", "?", "?", "?", "?", "?", "?", "?", "?", "?", "unparsed " report; exit 1 } \
	      for (i = 1; i <= count; i++) { \
	        c = checks[i]; result = ""; \
	        if (!number(wns[c]) || !number(tns[c]) || !number(worst_edge[c]) || !number(worst_register[c])) result = "unparsed"; \
	        else if (wns[c] < 0 || worst_edge[c] < 0 || worst_register[c] < 0) result = "negative slack"; \
	        if (loaded > 0 || partial > 0) result = result (result == "" ? "" : ", ") "unannotated"; \
	        if (result == "") result = "pass"; else bad = 1; \
	        printf "%-8s %-16s %-6s %9s %12s %9s %9s %11s %8s  %s\n", mode, corner, c, wns[c], tns[c], worst_edge[c], worst_register[c], loaded, partial, result } \
	      exit bad }' $$report >> $$table || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat timing: pass" >> $$table; else echo "flat timing: FAIL" >> $$table; fi; \
	cat $$table; exit $$status

flat-timing-clean:
	rm -rf $(FLAT_RUN_DIR)/*.rpt $(FLAT_RUN_DIR)/*.rpt.log $(FLAT_RUN_DIR)/summary.txt

# crosstalk bound
# The flat sessions again, with every SPEF read once more for each side, its
# coupling capacitance at FLAT_CROSSTALK_COUPLING's first factor on the late
# side and at its second on the early side. FLAT_CROSSTALK_SCOPE=partition or top times one level alone for
# comparison: the partition on its own parasitics, or the top with the
# partitions as their hand-off timing models.
FLAT_CROSSTALK_COUPLING ?= 2 0
FLAT_CROSSTALK_SCOPE ?= flat
FLAT_QUAD_MODELS ?= build/handoff/lib
flat_quad_model = $(FLAT_QUAD_MODELS)/cep_quad_$(if $(filter slow_%,$(1)),slow,fast).lib
ifeq ($(FLAT_CROSSTALK_SCOPE),flat)
FLAT_CROSSTALK_DIR ?= $(FLAT_DIR)/crosstalk
FLAT_CROSSTALK_TOP := cep_top
FLAT_CROSSTALK_PARTITIONS := $(FLAT_PARTITIONS)
FLAT_CROSSTALK_SDC := $(FLAT_SDC)
FLAT_CROSSTALK_NETLISTS := $(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST)
flat_crosstalk_libs = $(call flat_libs,$(1))
flat_crosstalk_partition_spef = $(call flat_quad_spef,$(1))
flat_crosstalk_top_spef = $(call flat_top_spef,$(1))
else ifeq ($(FLAT_CROSSTALK_SCOPE),partition)
FLAT_CROSSTALK_DIR ?= $(FLAT_DIR)/crosstalk_partition
FLAT_CROSSTALK_TOP := cep_quad
FLAT_CROSSTALK_PARTITIONS :=
FLAT_CROSSTALK_SDC := constraints/cep_quad.sdc
FLAT_CROSSTALK_NETLISTS := $(FLAT_QUAD_NETLIST)
flat_crosstalk_libs = $(call flat_libs,$(1))
flat_crosstalk_partition_spef =
flat_crosstalk_top_spef = $(call flat_quad_spef,$(1))
else ifeq ($(FLAT_CROSSTALK_SCOPE),top)
FLAT_CROSSTALK_DIR ?= $(FLAT_DIR)/crosstalk_top
FLAT_CROSSTALK_TOP := cep_top
FLAT_CROSSTALK_PARTITIONS :=
FLAT_CROSSTALK_SDC := $(FLAT_SDC)
FLAT_CROSSTALK_NETLISTS := $(FLAT_TOP_NETLIST)
flat_crosstalk_libs = $(call flat_libs,$(1)) $(call flat_quad_model,$(1))
flat_crosstalk_partition_spef =
flat_crosstalk_top_spef = $(call flat_top_spef,$(1))
else
$(error FLAT_CROSSTALK_SCOPE must be flat, partition or top)
endif

define flat_crosstalk_session
$(FLAT_CROSSTALK_DIR)/$(1)_$(2).rpt: scripts/flat_timing.tcl $(FLAT_CROSSTALK_SDC) $(FLAT_CROSSTALK_NETLISTS) \
  $(call flat_crosstalk_libs,$(2)) $(call flat_crosstalk_partition_spef,$(2)) $(call flat_crosstalk_top_spef,$(2))
	@command -v $(FLAT_TIMER) > /dev/null || { echo "flat crosstalk: no timer $(FLAT_TIMER)"; exit 1; }
	@mkdir -p $$(@D)
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS="$(call flat_checks,$(2))" \
	FLAT_PARTITIONS="$(FLAT_CROSSTALK_PARTITIONS)" FLAT_TOP=$(FLAT_CROSSTALK_TOP) \
	FLAT_LIBS="$(call flat_crosstalk_libs,$(2))" \
	FLAT_NETLISTS="$(FLAT_CROSSTALK_NETLISTS)" \
	FLAT_PARTITION_SPEF="$(call flat_crosstalk_partition_spef,$(2))" FLAT_TOP_SPEF="$(call flat_crosstalk_top_spef,$(2))" \
	FLAT_SDC=$(FLAT_CROSSTALK_SDC) FLAT_COUPLING="$(FLAT_CROSSTALK_COUPLING)" \
	timeout $(FLAT_TIMEOUT) $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; echo "flat crosstalk: $(1) $(2) stopped, log in $$@.log"; exit 1; }
	mv $$@.log $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_crosstalk_session,$(mode),$(corner)))))

FLAT_CROSSTALK_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_CROSSTALK_DIR)/$(mode)_$(corner).rpt))

.PHONY: flat-crosstalk flat-crosstalk-clean
flat-crosstalk: $(FLAT_CROSSTALK_REPORTS) scripts/check_crosstalk.py
	$(PYTHON) scripts/check_crosstalk.py --coupling "$(FLAT_CROSSTALK_COUPLING)" \
	  --summary $(FLAT_CROSSTALK_DIR)/summary.txt $(FLAT_CROSSTALK_REPORTS)

flat-crosstalk-clean:
	rm -rf $(FLAT_CROSSTALK_DIR)/*.rpt $(FLAT_CROSSTALK_DIR)/*.rpt.log $(FLAT_CROSSTALK_DIR)/summary.txt
