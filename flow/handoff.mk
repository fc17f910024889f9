# views for chip integration
# HANDOFF_RUN names the sign-off run that judged the routed databases, for the
# manifest; HANDOFF_RUN_QUAD and HANDOFF_RUN_TOP name each level's where they
# differ.

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_LIB_DIR ?= $(HANDOFF_DIR)/lib
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_RUN ?= unrecorded
HANDOFF_RUN_QUAD ?= $(HANDOFF_RUN)
HANDOFF_RUN_TOP ?= $(HANDOFF_RUN)
HANDOFF_THREADS ?= 1
HANDOFF_TOLERANCE_PS ?= 25
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# the levels whose views are written here; a level left out must have its
# views in the folder already
HANDOFF_LEVELS ?= cep_quad cep_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture mbist

# corners
# The cells are read from the flow's platform, as the flow and sign-off read
# them. The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
handoff_sram_corner_slow := slow_1p08V_125C
handoff_sram_corner_typ := typ_1p20V_25C
handoff_sram_corner_fast := fast_1p32V_m55C

# levels
HANDOFF_RESULTS_cep_quad ?= build/cep_quad/results/ihp-sg13g2/cep_quad/$(QUAD_VARIANT)
HANDOFF_RESULTS_cep_top ?= build/cep_top/results/ihp-sg13g2/cep_top/$(VARIANT)
HANDOFF_SIGNOFF_cep_quad ?= $(HANDOFF_SIGNOFF)/cep_quad
HANDOFF_SIGNOFF_cep_top ?= $(HANDOFF_SIGNOFF)/cep_top
handoff_results = $(HANDOFF_RESULTS_$(1))
handoff_sram_cep_quad := RM_IHPSG13_1P_512x32_c2_bm_bist
handoff_sram_cep_top := RM_IHPSG13_2P_512x32_c2_bm_bist
handoff_supply_cep_quad := TopMetal1
handoff_supply_cep_top := TopMetal2
handoff_taps_cep_quad :=
handoff_taps_cep_top := build/cep_top/power_sources.toml
handoff_partition_cep_quad :=
handoff_partition_cep_top = $(HANDOFF_LIB_DIR)/cep_quad_$(1).lib
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(handoff_corner_$(2)).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(handoff_sram_$(1))_$(handoff_sram_corner_$(2)).lib \
  $(call handoff_partition_$(1),$(2))
handoff_spef = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(handoff_corner_$(2)).spef

# the port paths that the model check compares, an input and an output of each level
HANDOFF_PORTS_cep_quad ?= pos_ready pos_valid
HANDOFF_PORTS_cep_top ?= host_valid host_ready

$(HANDOFF_SIGNOFF)/%.spef:
	@echo "handoff: $@ is missing; run that level's sign-off first"; exit 1

# router sessions
# $(1) level, $(2) script, $(3) log, $(4) the session's own settings
handoff_session = test -x "$(OPENROAD_EXE)" || { echo "handoff: no router in OPENROAD_EXE"; exit 1; }; \
  mkdir -p $(dir $(3)); \
  HANDOFF_DESIGN=$(1) HANDOFF_ODB=$(call handoff_results,$(1))/6_final.odb HANDOFF_DEF=$(call handoff_results,$(1))/6_final.def \
  $(4) $(OPENROAD_EXE) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/$(2).tcl > $(3) 2>&1 \
  || { tail -n 20 $(3); echo "handoff: $(2) session of $(1) stopped, log in $(3)"; exit 1; }

handoff_copy = mkdir -p $(@D) && cp $< $@.tmp && mv $@.tmp $@

# The models are written from the level's constraints less set_driving_cell,
# which would count the clock port's driver into every arc. No mode is named,
# so the test pins stay free as in the layout flow and each model holds the
# scan paths beside the functional ones. CEP_TIMING_MODEL leaves out the layout
# flow's maximum delay on scan_en, so that scan_en gets a setup arc from its
# paths alone and the chip can time its settling before a capture.
$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	echo 'set ::CEP_TIMING_MODEL 1' > $@.tmp
	grep -v set_driving_cell $< >> $@.tmp
	mv $@.tmp $@

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
  handoff-spares handoff-check handoff-manifest handoff-clean

# HANDOFF_MANIFEST_OPTIONS names the folders of a level that are not the
# default ones, and the levels whose views were copied from another hand-off
HANDOFF_MANIFEST_OPTIONS ?=

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-spares handoff-check
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
	  $(strip --run cep_quad=$(HANDOFF_RUN_QUAD) --run cep_top=$(HANDOFF_RUN_TOP) $(HANDOFF_MANIFEST_OPTIONS))

handoff-manifest:
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
	  $(strip --run cep_quad=$(HANDOFF_RUN_QUAD) --run cep_top=$(HANDOFF_RUN_TOP) $(HANDOFF_MANIFEST_OPTIONS))

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# GDS
# The top's GDS is the flow's merge with the partition's; the check holds it to
# the partition's own.
handoff-gds: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/gds/$(level).gds)

$(HANDOFF_DIR)/gds/cep_quad.gds: $(call handoff_results,cep_quad)/6_final.gds scripts/check_handoff_views.py
	@mkdir -p $(@D)
	cp $< $@.tmp
	$(HANDOFF_PYTHON) scripts/check_handoff_views.py gds $@.tmp cep_quad
	mv $@.tmp $@

$(HANDOFF_DIR)/gds/cep_top.gds: $(call handoff_results,cep_top)/6_final.gds $(HANDOFF_DIR)/gds/cep_quad.gds \
  scripts/check_handoff_views.py
	@mkdir -p $(@D)
	cp $< $@.tmp
	$(HANDOFF_PYTHON) scripts/check_handoff_views.py gds $@.tmp cep_top --partition $(HANDOFF_DIR)/gds/cep_quad.gds cep_quad 4
	mv $@.tmp $@

# LEF abstracts and timing models
# The top's supply pins are every TopMetal2 shape of its grid; the check holds
# the ten taps that the grid script wrote for IR analysis to lie on them.
handoff-lef: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/lef/$(level).lef)
handoff-lib: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_DIR)/$(level)_$(corner).lib))

define handoff_level
$(HANDOFF_DIR)/lef/$(1).lef: $(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.def \
  $(handoff_taps_$(1)) flow/handoff/abstract.tcl flow/handoff/database.tcl scripts/check_handoff_views.py
	@mkdir -p $$(@D)
	$(call handoff_session,$(1),abstract,$(HANDOFF_WORK)/logs/$(1)_abstract.log,HANDOFF_LIBS= HANDOFF_OUT=$$@.tmp)
	$(HANDOFF_PYTHON) scripts/check_handoff_views.py lef $$@.tmp --def $(call handoff_results,$(1))/6_final.def \
	  --supply-layer $(handoff_supply_$(1)) $(if $(handoff_taps_$(1)),--taps $(handoff_taps_$(1)))
	mv $$@.tmp $$@
endef

# One corner is loaded in each session, with sign-off's parasitics of that
# corner. The top's models read the partition's models of this folder.
define handoff_model
$(HANDOFF_LIB_DIR)/$(1)_$(2).lib: $(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.def \
  $(call handoff_spef,$(1),$(2)) $(HANDOFF_WORK)/sdc/$(1).sdc $(call handoff_libs,$(1),$(2)) \
  flow/handoff/model.tcl flow/handoff/database.tcl
	@mkdir -p $$(@D)
	$(call handoff_session,$(1),model,$(HANDOFF_WORK)/logs/$(1)_$(2)_model.log,\
	  HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))" HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(1).sdc HANDOFF_LIBRARY=$(1)_$(2) HANDOFF_OUT=$$@.tmp)
	mv $$@.tmp $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(level),$(corner)))))

# netlists, parasitics and constraints of the sign-off run
# The slow corner's parasitics are the maximum RC corner, the fast corner's the
# minimum. Each mode's constraints are written per corner, because the port
# budgets count from a register that is picked at each corner.
handoff-netlist: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/verilog/$(level).v $(HANDOFF_DIR)/verilog/$(level).pg.v)
handoff-spef: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/spef/$(level)_max.spef $(HANDOFF_DIR)/spef/$(level)_min.spef)
handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/sdc/$(level)_$(mode)_$(corner).sdc)))

define handoff_copies
$(HANDOFF_DIR)/verilog/$(1).pg.v: $(HANDOFF_SIGNOFF_$(1))/layout/final.pg.v
	$$(handoff_copy)

$(HANDOFF_DIR)/verilog/$(1).v: $(HANDOFF_SIGNOFF_$(1))/layout/final.v
	$$(handoff_copy)

$(HANDOFF_DIR)/spef/$(1)_max.spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(handoff_corner_slow).spef
	$$(handoff_copy)

$(HANDOFF_DIR)/spef/$(1)_min.spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(handoff_corner_fast).spef
	$$(handoff_copy)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

define handoff_constraints
$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(handoff_corner_$(3))/effective.sdc
	$$(handoff_copy)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# spare cells of the levels that have them, from the routed DEFs
# The table covers both levels whatever HANDOFF_LEVELS holds.
HANDOFF_SPARE_LEVELS := $(strip $(foreach level,cep_quad cep_top,$(if $(shell grep -s -l '^export SPARE_PITCH' flow/$(level)/$(if $(filter cep_quad,$(level)),$(QUAD_VARIANT),$(VARIANT)).mk),$(level))))
HANDOFF_SPARE_OPTIONS ?=

handoff-spares: $(if $(HANDOFF_SPARE_LEVELS),$(HANDOFF_DIR)/spares.tsv)

$(HANDOFF_DIR)/spares.tsv: $(foreach level,$(HANDOFF_SPARE_LEVELS),$(call handoff_results,$(level))/6_final.def) \
  scripts/spare_table.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/spare_table.py $(strip --out $@.tmp $(HANDOFF_SPARE_OPTIONS)) \
	  $(foreach level,$(HANDOFF_SPARE_LEVELS),$(level)=$(call handoff_results,$(level))/6_final.def)
	mv $@.tmp $@

# model check
# Each level's model is compared with its routed database on an input and an
# output path at the slow and fast corners. The database side also writes the
# wrapper that the model is timed in.
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/check

handoff_check_settings = HANDOFF_CORNER=$(handoff_corner_$(2)) HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(1).sdc HANDOFF_CLOCK=clk \
  HANDOFF_PORTS="$(HANDOFF_PORTS_$(1))" HANDOFF_WRAPPER=$(HANDOFF_CHECK_DIR)/$(1)_$(2)_wrapper.v

define handoff_paths
.PHONY: handoff-paths-$(1)-$(2)
handoff-paths-$(1)-$(2): $(HANDOFF_LIB_DIR)/$(1)_$(2).lib $(call handoff_libs,$(1),$(2)) $(HANDOFF_WORK)/sdc/$(1).sdc
	@rm -f $(HANDOFF_CHECK_DIR)/$(1)_$(2).database $(HANDOFF_CHECK_DIR)/$(1)_$(2).model
	$(call handoff_session,$(1),port_paths,$(HANDOFF_CHECK_DIR)/$(1)_$(2)_database.log,\
	  HANDOFF_SIDE=database $(call handoff_check_settings,$(1),$(2)) HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))" \
	  HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$(1)_$(2).database)
	$(call handoff_session,$(1),port_paths,$(HANDOFF_CHECK_DIR)/$(1)_$(2)_model.log,\
	  HANDOFF_SIDE=model $(call handoff_check_settings,$(1),$(2)) HANDOFF_MODEL=$(HANDOFF_LIB_DIR)/$(1)_$(2).lib \
	  HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$(1)_$(2).model)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_paths,$(level),$(corner)))))

handoff-check: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CHECK_CORNERS),handoff-paths-$(level)-$(corner)))
	$(HANDOFF_PYTHON) scripts/handoff_model_check.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) --report $(HANDOFF_LIB_DIR)/model_check.txt \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/$(level)_$(corner)))
