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
