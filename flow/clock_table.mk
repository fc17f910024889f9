# clock table of both levels (specification, section Power-recovered variant)
# The sessions run again on every call, because the sign-off folders are
# variables and an older report could stand for another folder.
CLOCK_TABLE_QUAD ?= $(or $(QUAD_SIGNOFF_DIR),build/signoff/cep_quad)
CLOCK_TABLE_TOP ?= $(or $(TOP_SIGNOFF_DIR),build/signoff/cep_top)
CLOCK_TABLE_QUAD_MODEL ?= $(or $(HANDOFF_LIB_DIR),build/handoff/lib)/cep_quad_slow.lib
CLOCK_TABLE_DIR ?= $(if $(GRADE),$(GRADE_DIR),build)/clock_table
CLOCK_TABLE_TIMER ?= $(FLAT_TIMER)
CLOCK_TABLE_THREADS ?= 1
CLOCK_TABLE_TIMEOUT ?= 900
CLOCK_TABLE_CORNER := slow_1p08V_125C

# Every SRAM keeps at least 0.8 ns of register latency below its tap at the
# slow corner, because its input hold is 1.03 ns there.
CLOCK_TABLE_LEAD := 0.8
CLOCK_TABLE_DERATE := 1.05 0.95

# the cell views that sign-off reads at the slow corner
CLOCK_TABLE_CELLS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CLOCK_TABLE_CORNER).lib
CLOCK_TABLE_SRAM_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
clock_table_sram = $(CLOCK_TABLE_SRAM_LIBS)/RM_IHPSG13_$(1)_512x32_c2_bm_bist_$(CLOCK_TABLE_CORNER).lib

# level settings
# A bank SRAM is measured against the registers below the tap of its group,
# and its group is the tap that clocks most of its bank's registers.
clock_table_folder_cep_quad = $(CLOCK_TABLE_QUAD)
clock_table_folder_cep_top = $(CLOCK_TABLE_TOP)
clock_table_libs_cep_quad = $(CLOCK_TABLE_CELLS) $(call clock_table_sram,1P)
clock_table_libs_cep_top = $(CLOCK_TABLE_CELLS) $(call clock_table_sram,1P) $(call clock_table_sram,2P) \
  $(CLOCK_TABLE_QUAD_MODEL)
clock_table_env_cep_quad = CLOCK_SRAM_PINS=A_CLK
clock_table_env_cep_top = CLOCK_SRAM_PINS="A_CLK B_CLK" CLOCK_TAP_PATTERN='^clk_tap\d+$$' \
  CLOCK_OWNER_PATTERN='^u_accum\.g_bank\[\d+\]'
clock_table_inputs = $(clock_table_libs_$(1)) $(addprefix $(clock_table_folder_$(1))/,layout/final.v \
  parasitics/$(CLOCK_TABLE_CORNER).spef timing/func/$(CLOCK_TABLE_CORNER)/effective.sdc power/instances.tsv)

CLOCK_TABLE_LEVELS := cep_quad cep_top
CLOCK_TABLE_REPORTS := $(foreach level,$(CLOCK_TABLE_LEVELS),$(CLOCK_TABLE_DIR)/$(level).rpt)

.PHONY: clock-table clock-table-rerun clock-table-compare
clock-table-rerun:

define clock_table_session
$(CLOCK_TABLE_DIR)/$(1).rpt: scripts/clock_table.tcl clock-table-rerun
	@command -v $(CLOCK_TABLE_TIMER) > /dev/null || { echo "clock table: no timer $(CLOCK_TABLE_TIMER)"; exit 1; }
	@status=0; for input in $$(call clock_table_inputs,$(1)); do \
	  [ -s $$$$input ] || { echo "clock table: $(1): missing or empty input $$$$input"; status=1; }; \
	done; exit $$$$status
	@mkdir -p $$(@D); rm -f $$@
	CLOCK_DESIGN=$(1) CLOCK_CORNER=$(CLOCK_TABLE_CORNER) CLOCK_LEAD_MIN=$(CLOCK_TABLE_LEAD) \
	CLOCK_DERATE="$(CLOCK_TABLE_DERATE)" CLOCK_LIBS="$$(clock_table_libs_$(1))" \
	CLOCK_NETLIST=$$(clock_table_folder_$(1))/layout/final.v \
	CLOCK_SPEF=$$(clock_table_folder_$(1))/parasitics/$(CLOCK_TABLE_CORNER).spef \
	CLOCK_SDC=$$(clock_table_folder_$(1))/timing/func/$(CLOCK_TABLE_CORNER)/effective.sdc \
	CLOCK_POWER=$$(clock_table_folder_$(1))/power/instances.tsv $$(clock_table_env_$(1)) \
	timeout $(CLOCK_TABLE_TIMEOUT) $(CLOCK_TABLE_TIMER) -no_splash -threads $(CLOCK_TABLE_THREADS) -exit \
	  scripts/clock_table.tcl > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; echo "clock table: $(1) stopped, log in $$@.log"; exit 1; }
	mv $$@.log $$@
endef
$(foreach level,$(CLOCK_TABLE_LEVELS),$(eval $(call clock_table_session,$(level))))

# check
# Each report must end on its final line and hold at least one SRAM lead, and
# every lead must be a number of at least CLOCK_TABLE_LEAD ns that the session
# also judged ok. The reports stay when a lead is short.
clock-table: $(CLOCK_TABLE_REPORTS)
	@status=0; for report in $(CLOCK_TABLE_REPORTS); do \
	  awk -v report=$$report -v limit=$(CLOCK_TABLE_LEAD) ' \
	    function number(x) { return x ~ /^-?[0-9]+(\.[0-9]+)?$$/ } \
	    { last = $$0 } \
	    /^clock: (insertion|skew) / { print report ": " $$0 } \
	    /^clock: power [^ ]+ total / { print report ": " $$0 } \
	    /^clock: lead / { \
	      leads++; value = ""; \
	      for (i = 3; i < NF; i++) if ($$i == "lead") { value = $$(i + 1); verdict = $$(i + 2); break } \
	      if (!number(value)) { print report ": unparsed lead: " $$0; bad = 1; next } \
	      if (value < limit || verdict != "ok") { short++; print report ": SHORT " $$0 } \
	      else print report ": " $$0 } \
	    END { \
	      if (last != "clock: done") { print report ": no final line"; exit 1 } \
	      if (!leads) { print report ": no SRAM lead"; exit 1 } \
	      if (bad) exit 1; \
	      printf "%s: %d leads, %d under %s ns\n", report, leads, short, limit; \
	      exit (short > 0) }' $$report || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "clock table: pass"; else echo "clock table: FAIL"; fi; exit $$status

# one table of two runs, such as a released level before and the variant after
CLOCK_TABLE_BEFORE ?= build/clock_table
CLOCK_TABLE_AFTER ?= $(CLOCK_TABLE_DIR)
clock-table-compare: scripts/clock_table_compare.py
	$(PYTHON) scripts/clock_table_compare.py $(CLOCK_TABLE_BEFORE) $(CLOCK_TABLE_AFTER) $(CLOCK_TABLE_LEVELS)
