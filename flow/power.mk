# power estimate of a layout stage at the typical corner, for trials of the
# power-recovered variant (flow/power_estimate.tcl); the activity comes from a
# sign-off run of the level (POWER_ACTIVITY_quad, POWER_ACTIVITY_top); the
# constraints lose their driving cells, which name the slow library
POWER_STAGE ?= 4_cts
POWER_PARASITICS ?= placement
POWER_ACTIVITY_quad ?= $(QUAD_SIGNOFF_DIR)/activity/activity.tcl
POWER_ACTIVITY_top ?= $(TOP_SIGNOFF_DIR)/activity/activity.tcl
POWER_GROUPS := clock_cells 'clk*' clock_gates 'cell:*lgcp*' registers 'cell:*df*' \
  hold_cells 'hold*' delay_cells 'cell:*dlygate*' repair 'rebuffer*' repair 'split*' \
  repair 'fanout*' repair 'max_cap*' repair 'load_slew*' repair 'wire*' repair 'max_length*' \
  ports 'input*' ports 'output*' srams 'cell:RM_*' partitions 'cell:cep_quad'

.PHONY: power-estimate-quad power-estimate-top
power-estimate-quad power-estimate-top: power-estimate-%:
	test -s $(POWER_ACTIVITY_$*) || { echo "power estimate: no activity $(POWER_ACTIVITY_$*)"; exit 1; }
	grep -v set_driving_cell $($(if $(filter quad,$*),QUAD,TOP)_RESULTS)/$(POWER_STAGE).sdc > $($(if $(filter quad,$*),QUAD,TOP)_RESULTS)/$(POWER_STAGE)_power.sdc
	$($(if $(filter quad,$*),QUAD,TOP)_FLOW) run CORNERS=typ POWER_STAGE=$(POWER_STAGE) POWER_PARASITICS=$(POWER_PARASITICS) \
	  POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY_$*)) POWER_GROUPS="$(POWER_GROUPS)" \
	  POWER_REPORT=$($(if $(filter quad,$*),QUAD_REPORTS,TOP_REPORTS))/$(POWER_STAGE)_power.rpt \
	  RUN_SCRIPT=$(PROJECT)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=$(POWER_STAGE)_power

# power recovery after the late repair (flow/recover.tcl), in the
# power-recovered variant alone; a database that the stage wrote is not
# recovered again
define recover_stage
.PHONY: recover-$(1)
recover-$(1): eco-$(1)
	@test -n "$$(filter $$(RECOVER_VARIANTS),$$($(2)_VARIANT))" || { echo "recover-$(1): only in $$(RECOVER_VARIANTS)"; exit 1; }
	@if [ -e $$($(2)_RESULTS)/6_1_fill.odb.recovered ] && sha256sum $$($(2)_RESULTS)/6_1_fill.odb | cmp -s - $$($(2)_RESULTS)/6_1_fill.odb.recovered; then \
	  echo "recover-$(1): the database is the recovered one"; \
	else \
	  $$($(2)_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/recover.tcl RUN_LOG_NAME_STEM=7_recover && \
	  sha256sum $$($(2)_RESULTS)/6_1_fill.odb > $$($(2)_RESULTS)/6_1_fill.odb.recovered && \
	  $$($(2)_FLOW) do-6_report && $(3) $$($(2)_FLOW) do-gds; \
	fi
endef
$(eval $(call recover_stage,quad,QUAD,))
$(eval $(call recover_stage,top,TOP,$$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/cep_top/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_trunk &&))

# power and clock tables of the power-recovered variant against the released
# levels (release 1.2's partition, release 1.3's top)
# The release runs' outputs are not in a checkout, so their tables stand in
# runs/ as generated files.
POWER_TABLE_DIR ?= $(if $(GRADE),$(GRADE_DIR),build)/power_table
POWER_TABLE_LEVELS ?= cep_quad cep_top
POWER_TABLE_BEFORE_cep_quad ?= runs/power_map_release_1.2_quad.txt
POWER_TABLE_BEFORE_cep_top ?= runs/power_map_release_1.3_top.txt
power_table_options_cep_quad = --signoff $(QUAD_SIGNOFF_DIR)
power_table_options_cep_top = --signoff $(TOP_SIGNOFF_DIR) --partition $(QUAD_SIGNOFF_DIR)
power_table = $(PYTHON) scripts/power_map.py $(power_table_options_$(1)) --before $(POWER_TABLE_BEFORE_$(1)) \
  --out $(POWER_TABLE_DIR)/$(1).txt && sed -n '/^before: /,$$p' $(POWER_TABLE_DIR)/$(1).txt

.PHONY: power-table clock-table-release
power-table:
	@mkdir -p $(POWER_TABLE_DIR); status=0; \
	$(foreach level,$(POWER_TABLE_LEVELS),rm -f $(POWER_TABLE_DIR)/$(level).txt; $(call power_table,$(level)) || status=1;) \
	exit $$status

# The released levels' reports are compared as read and not judged again,
# because their SRAM leads are partly under the 0.8 ns that clock-table holds a
# new layout to (0.7993 ns in release 1.2's partition, 0.733 to 0.782 ns at
# three banks of release 1.3's top).
CLOCK_TABLE_RELEASE_cep_quad ?= runs/clock_table_release_1.2_quad.rpt
CLOCK_TABLE_RELEASE_cep_top ?= runs/clock_table_release_1.3_top.rpt

clock-table-release:
	@status=0; \
	$(MAKE) --no-print-directory clock-table || status=1; \
	rm -rf $(CLOCK_TABLE_DIR)/release; mkdir -p $(CLOCK_TABLE_DIR)/release; \
	$(foreach level,$(CLOCK_TABLE_LEVELS),cp $(CLOCK_TABLE_RELEASE_$(level)) $(CLOCK_TABLE_DIR)/release/$(level).rpt || status=1;) \
	$(MAKE) --no-print-directory clock-table-compare CLOCK_TABLE_BEFORE=$(CLOCK_TABLE_DIR)/release || status=1; \
	exit $$status
