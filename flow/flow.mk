# Layout targets. Every stage leaves its database under build/<level>/, so a
# rerun starts from the first stage whose inputs changed.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
PROJECT := $(abspath .)
export PROJECT NUM_CORES

QUAD_NETLIST ?= build/synth/cep_quad/cep_quad.v
QUAD_SDC ?= constraints/cep_quad.sdc
TOP_NETLIST ?= build/synth/cep_top/cep_top.v
TOP_SDC ?= constraints/cep_top.sdc
N_BANKS ?= 8
export QUAD_NETLIST QUAD_SDC TOP_NETLIST TOP_SDC N_BANKS

# pictures carry the variant in their names, except those of base
picture_name = doc/images/$(1)$(if $(filter base,$(VARIANT)),,_$(VARIANT))_$(2).png

PDK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# The netlist and SDC come from synthesis and the constraints, so the flow's
# own synthesis steps are taken as done (-o) and never run.
# A level's layout variant is $(1)_VARIANT, and $(1)_ENV runs its flow (a
# grade's partition is compact's, laid out without the grade's settings).
QUAD_VARIANT ?= $(VARIANT)
TOP_VARIANT ?= $(VARIANT)
define level
$(1)_WORK := $(PROJECT)/build/$(2)
$(1)_RESULTS := $(PROJECT)/build/$(2)/results/ihp-sg13g2/$(2)/$$($(1)_VARIANT)
$(1)_FLOW = $$($(1)_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(2)/config.mk FLOW_VARIANT=$$($(1)_VARIANT) WORK_HOME=$$($(1)_WORK) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# A new netlist or SDC whose content differs throws away every later stage,
# because the flow is told to take its synthesis results as old.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST)
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { rm -f $$(@D)/1_synth.* $$(@D)/[2-6]_*; cp $$< $$@; }

$$($(1)_RESULTS)/1_2_yosys.sdc: $$($(1)_SDC)
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { rm -f $$(@D)/1_synth.* $$(@D)/[2-6]_*; cp $$< $$@; }

.PHONY: floorplan-$(3) gpl-$(3) place-$(3) report-$(3) grt-$(3) check-$(3) picture-$(3) congestion-$(3)

floorplan-$(3): $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) floorplan

gpl-$(3): $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) 3_3_place_gp

place-$(3): $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) place
	$$($(1)_FLOW) 3_place.odb.def
	$$(MAKE) --no-print-directory report-$(3)

report-$(3):
	cp $$($(1)_RESULTS)/3_place.sdc $$($(1)_RESULTS)/3_layout.sdc
	(echo 'set ::SIGNOFF_MODE func'; cat $$($(1)_SDC)) > $$($(1)_RESULTS)/3_func.sdc
	for mode in layout func; do \
	  $$($(1)_FLOW) run REPORT_MODE=$$$$mode RUN_SCRIPT=$(PROJECT)/flow/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report_$$$$mode || exit 1; \
	done
	$$(PLACE_REPORT_$(3))

grt-$(3): place-$(3)
	$$($(1)_FLOW) 5_1_grt

check-$(3):
	$$(PYTHON) scripts/check_floorplan.py $(2) $$($(1)_RESULTS)/3_place.odb.def

picture-$(3):
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$$(PDK_LEFS) $(4)" PICTURE_LAYER=$(5) \
	  PICTURE_DEF=$$($(1)_RESULTS)/3_place.odb.def PICTURE_PNG=$$(call picture_name,$(2),placed) \
	  openroad -exit -no_init -no_splash $(PROJECT)/flow/picture.tcl

# Metal5 congestion of the open global router on the placed DEF
congestion-$(3):
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$$(PDK_LEFS) $(4)" PICTURE_LAYER=Metal5 \
	  FLOW_DIR=$(PROJECT)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  PICTURE_DEF=$$($(1)_RESULTS)/3_place.odb.def PICTURE_PNG=$$(call picture_name,$(2),congestion) \
	  openroad -gui -exit -no_init -no_splash $(PROJECT)/flow/picture_congestion.tcl
endef

$(eval $(call level,QUAD,cep_quad,quad,,TopMetal1))
QUAD_VIEWS := $(QUAD_RESULTS)
$(eval $(call level,TOP,cep_top,top,$(QUAD_VIEWS)/cep_quad.lef,TopMetal2))

# Stages of the partition after placement. A stage whose scripts or settings
# differ in content from those it was last run with is redone, and so is every
# stage after it. The sums of its inputs stand beside its database.
QUAD_CTS_INPUTS := $(QUAD_SDC) flow/common.mk flow/cep_quad/config.mk flow/cep_quad/$(QUAD_VARIANT).mk \
  flow/cep_quad/detach_sram_clock.tcl flow/cep_quad/sram_clock.tcl
QUAD_ROUTE_INPUTS := flow/global_route.tcl flow/routing_layers.tcl

# $(1) results folder, $(2) the stage's database, $(3) its inputs, $(4) the
# files of that stage and the later ones
define restart
	@sums=$$(sha256sum $(3) | sha256sum | cut -c1-64); stamp=$(1)/$(2).inputs; \
	if [ -e $(1)/$(2) ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sums" ]; then \
	  echo "inputs of $(2) changed: redoing from it"; rm -f $(addprefix $(1)/,$(4)); \
	fi; \
	mkdir -p $(1); echo $$sums > $$stamp
endef

.PHONY: cts-quad route-quad final-quad eco-quad views-quad signoff-quad

cts-quad: $(QUAD_RESULTS)/1_2_yosys.v $(QUAD_RESULTS)/1_2_yosys.sdc
	$(call restart,$(QUAD_RESULTS),4_1_cts.odb,$(QUAD_CTS_INPUTS),4_* 5_* 6_* route.guide)
	$(QUAD_FLOW) cts

route-quad: cts-quad
	$(call restart,$(QUAD_RESULTS),5_1_grt.odb,$(QUAD_ROUTE_INPUTS),5_* 6_* route.guide)
	$(QUAD_FLOW) route

final-quad: route-quad
	$(QUAD_FLOW) finish

# late repair on the routed database, then the final report again if it
# changed anything
QUAD_REPORTS := build/cep_quad/reports/ihp-sg13g2/cep_quad/$(QUAD_VARIANT)
eco-quad: final-quad
	$(QUAD_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	grep -q "nothing to repair" $(QUAD_REPORTS)/7_eco.rpt || { $(QUAD_FLOW) do-6_report && $(QUAD_FLOW) do-gds; }

# The partition's views for the top, one corner a session, from the routed
# partition once it exists and else from its placement. The SDC loses its
# set_driving_cell lines, which would count the port driver into every arc.
QUAD_ABSTRACT_STAGE ?= $(if $(wildcard $(QUAD_RESULTS)/6_final.odb),6_final,3_place)

.PHONY: abstract-quad
abstract-quad:
	mkdir -p $(QUAD_VIEWS)
	grep -v set_driving_cell $(QUAD_SDC) > $(QUAD_RESULTS)/3_views.sdc
	for corner in slow fast typ; do \
	  $(QUAD_FLOW) run CORNERS=$$corner ABSTRACT_DIR=$(QUAD_VIEWS) ABSTRACT_STAGE=$(QUAD_ABSTRACT_STAGE) \
	    RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl RUN_LOG_NAME_STEM=$(QUAD_ABSTRACT_STAGE)_abstract_$$corner || exit 1; \
	done

# The power-recovered variant recovers power after the late repair.
views-quad: $(if $(filter $(RECOVER_VARIANTS),$(QUAD_VARIANT)),recover-quad,eco-quad)
	$(MAKE) --no-print-directory abstract-quad QUAD_ABSTRACT_STAGE=6_final

signoff-quad: views-quad
	$(SIGNOFF) run $(QUAD_CONFIG) -j $(NUM_CORES) --out $(QUAD_SIGNOFF_DIR)

# The top times the partition by its hand-off models, which are written on the
# partition's sign-off parasitics, so the partition is signed off first.
HANDOFF_DIR ?= build/handoff
HANDOFF_LIB_DIR ?= $(HANDOFF_DIR)/lib
export QUAD_MODELS = $(PROJECT)/$(HANDOFF_LIB_DIR)
QUAD_MODEL_LIBS := $(foreach corner,slow typ fast,$(HANDOFF_LIB_DIR)/cep_quad_$(corner).lib)

.PHONY: models-quad
models-quad: $(QUAD_MODEL_LIBS)

floorplan-top place-top: $(QUAD_VIEWS)/cep_quad.lef $(QUAD_MODEL_LIBS)

$(QUAD_VIEWS)/cep_quad.lef:
	$(MAKE) --no-print-directory place-quad
	$(MAKE) --no-print-directory abstract-quad

# pictures of the routed levels, from the layout flow's final DEFs
.PHONY: picture-routed picture-routed-quad
# A grade's partition is compact's, whose picture stands already.
picture-routed: $(if $(SPEED_GRADE),,picture-routed-quad)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PDK_LEFS) $(QUAD_VIEWS)/cep_quad.lef" PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	  PICTURE_PNG=$(call picture_name,cep_top,routed) openroad -exit -no_init -no_splash $(PROJECT)/flow/picture_routed.tcl

picture-routed-quad:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PDK_LEFS)" PICTURE_DEF=$(QUAD_RESULTS)/6_final.def \
	  PICTURE_PNG=$(call picture_name,cep_quad,routed) openroad -exit -no_init -no_splash $(PROJECT)/flow/picture_routed.tcl
