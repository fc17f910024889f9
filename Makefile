# Glockner-CEP build and check targets

SHELL := /bin/bash
JOBS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3

# outline: compact (release 1.2) or base (release 1.1)
VARIANT ?= compact
export VARIANT

# Only compact is laid out from this RTL. base, g125 and lp are built at the
# commit that the README names for them.
ifneq ($(filter base g125 lp,$(VARIANT)),)
$(error VARIANT=$(VARIANT) is not built from this RTL; build it at commit 363badc, as the README says)
endif
VARIANT_FLAG = -D variant=$(VARIANT)

# speed grade g125 (specification, section Speed grade: 125 MHz): the compact
# design with release 1.3's function and the core clock at 8.00 ns. Its
# partition is compact's routed partition, signed off again at 8.00 ns; its top
# is synthesized from the patched RTL and laid out anew (flow variant g125).
# The grade's period and bounds reach the constraints through the environment,
# which no other variant passes on, so compact's and base's constraints read
# 8.70 ns and 8.0 ns as before.
# power-recovered variant lp (specification, section Power-recovered variant):
# release 1.3's function at the specification's clocks, with both levels laid
# out again (flow variant lp at each level).
# GRADE is any variant of release 1.3's function with outputs of its own
# (g125, lp); SPEED_GRADE is one whose period differs (g125).
GRADES := g125 lp
GRADE := $(filter $(GRADES),$(VARIANT))
SPEED_GRADE := $(filter g125,$(VARIANT))
ifneq ($(SPEED_GRADE),)
export CEP_CLK_PERIOD := 8.00
export CEP_CROSSING_NS := 7.0
export CEP_RESET_NS := 7.9
else
unexport CEP_CLK_PERIOD CEP_CROSSING_NS CEP_RESET_NS
endif
# The partition's layout is compact's in a speed grade, built as compact
# builds it; lp lays out its own.
QUAD_VARIANT := $(if $(SPEED_GRADE),compact,$(VARIANT))
# variants whose layouts recover power after the late repair (flow/power.mk)
RECOVER_VARIANTS := lp
QUAD_ENV := $(if $(SPEED_GRADE),env -u CEP_CLK_PERIOD -u CEP_CROSSING_NS -u CEP_RESET_NS)
export QUAD_VARIANT

# each level's sign-off configuration and output folder
QUAD_CONFIG := $(if $(GRADE),signoff/cep_quad-$(GRADE).toml,signoff/cep_quad.toml $(VARIANT_FLAG))
TOP_CONFIG := $(if $(GRADE),signoff/cep_top-$(GRADE).toml,signoff/cep_top.toml $(VARIANT_FLAG))
QUAD_SIGNOFF_DIR := build/signoff/cep_quad$(if $(GRADE),_$(GRADE))
TOP_SIGNOFF_DIR := build/signoff/cep_top$(if $(GRADE),_$(GRADE))

# A grade's own outputs stand in a folder of their own, beside compact's.
ifneq ($(GRADE),)
GRADE_DIR := build/$(GRADE)
TOP_NETLIST := build/synth/cep_top_$(GRADE)/cep_top.v
HANDOFF_DIR ?= $(GRADE_DIR)/handoff
HANDOFF_WORK ?= $(GRADE_DIR)/handoff_work
HANDOFF_SIGNOFF_cep_quad ?= $(QUAD_SIGNOFF_DIR)
HANDOFF_SIGNOFF_cep_top ?= $(TOP_SIGNOFF_DIR)
HANDOFF_MANIFEST_OPTIONS ?= --level-signoff cep_quad=$(QUAD_SIGNOFF_DIR) --level-signoff cep_top=$(TOP_SIGNOFF_DIR)
EM_SIGNOFF_cep_quad ?= $(QUAD_SIGNOFF_DIR)
EM_SIGNOFF_cep_top ?= $(TOP_SIGNOFF_DIR)
EM_CONFIG_cep_quad ?= signoff/cep_quad-$(GRADE).toml
EM_CONFIG_cep_top ?= signoff/cep_top-$(GRADE).toml
EM_READING ?= $(GRADE_DIR)/em/cut_reading
EM_DIR ?= $(GRADE_DIR)/em
HOT_DIR ?= $(GRADE_DIR)/hot
MERGED_DIR ?= $(GRADE_DIR)/merged
MERGED_SOURCES_CONFIG ?= signoff/cep_top-$(GRADE).toml
# flat timing finds each level's sign-off outputs under its level's name
FLAT_DIR ?= $(GRADE_DIR)/flat
FLAT_SIGNOFF_DIR ?= $(GRADE_DIR)/signoff
SIM_DIR ?= $(GRADE_DIR)/sim
XPROP_TOP_NETLIST ?= $(TOP_NETLIST)
XPROP_TOP_DESIGN ?= cep_top_$(GRADE)
MBIST_DIR ?= $(GRADE_DIR)/mbist
ANTENNA_DIR ?= $(GRADE_DIR)/antenna
MIN_AREA_DRC ?= $(TOP_SIGNOFF_DIR)/drc
LAYERS_DIR ?= $(GRADE_DIR)/layers
endif

# patched copy of the sources for release 1.3's change
ECO_SOURCE := build/eco/source

export FLOW_HOME PDK_ROOT

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/flat.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/em.mk
-include flow/handoff.mk
-include flow/layers.mk
-include flow/map_error.mk
-include flow/map_error_checks.mk
-include flow/grade.mk
-include flow/power.mk
-include flow/clock_table.mk
-include flow/sram_pins.mk
-include flow/scan_en.mk

.PHONY: test model-test rate bench-top bench-quad mutants ci

# test command of the README
test: model-test model-test-eco bench-quad bench-top bench-unrepaired bench-frame-start bench-frame-start-before bench-full-queue bench-full-queue-mutant \
  topmetal2-space-test

model-test:
	$(PYTHON) -m pytest -q model

rate:
	$(PYTHON) -m model.cep_rate

bench-quad: eco-source
	$(SIGNOFF) run $(QUAD_CONFIG) --only lock,design,bench,coverage -j $(JOBS) --out $(QUAD_SIGNOFF_DIR:build/signoff/cep_%=build/signoff/bench_%)

bench-top: eco-source
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,coverage -j $(JOBS) --out $(TOP_SIGNOFF_DIR:build/signoff/cep_%=build/signoff/bench_%)

# The kit's wide-line rule TM2.bR (TopMetal2 lines wider than 5.0 um keep
# 5.0 um from their neighbours over runs of more than 50.0 um), which the
# top's sign-off runs as its own deck: the deck on a small layout of line
# pairs that break and keep the rule, and the deck on the top's GDS alone.
DECK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TOPMETAL2_DECK := scripts/topmetal2_wide_space.drc
TOPMETAL2_GDS ?= build/cep_top/results/ihp-sg13g2/cep_top/$(VARIANT)/6_final.gds

.PHONY: topmetal2-space-test topmetal2-space
topmetal2-space-test:
	$(DECK_PYTHON) scripts/topmetal2_space_test.py test $(TOPMETAL2_DECK) build/decks/topmetal2_test

topmetal2-space:
	$(DECK_PYTHON) scripts/topmetal2_space_test.py run $(TOPMETAL2_DECK) $(TOPMETAL2_GDS) cep_top build/decks/topmetal2_top

# the south-east corner of the top: the TopMetal2 ring's two lines and the
# first strap pair, with the TopMetal1 ring and the TopVia2 arrays
.PHONY: picture-topmetal2
picture-topmetal2:
	$(DECK_PYTHON) scripts/picture_topmetal2.py $(TOPMETAL2_GDS) cep_top doc/images/cep_top_$(VARIANT)_topmetal2_corner.png \
	  2680 0 2763.36 75

mutants: mutants-quad mutants-top

# testbench and model of the design
# The locked testbench stays as it is: its patches in eco/ (the map error flag,
# then the tests of the memory test and reset repairs) are applied with the
# model's patch to a copy in the build folder, which every bench reads. A
# patch that does not apply exactly stops the build. The RTL holds the map
# error flag itself, so eco/rtl.patch is no longer applied.
ECO_PATCHES := eco/model.patch eco/tb.patch eco/tb_repair.patch eco/tb_full_queue.patch
ECO_INPUTS := $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)

# The model's case files are generated from the model, so they are copied and
# patched with it.
# $(1) folder, $(2) patches
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl tb model $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(2); do patch -d $(1) -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $(1)/patched
endef

.PHONY: eco-source eco-unpatched bench-eco model-test-eco
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(ECO_INPUTS)
	$(call eco_copy,$(ECO_SOURCE),$(ECO_PATCHES))

bench-eco: eco-source
	$(SIGNOFF) run signoff/cep_top-eco.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_eco

# the speed grade's top: lock, design description and bench at 8.00 ns
.PHONY: bench-g125
bench-g125: eco-source
	$(SIGNOFF) run signoff/cep_top-g125.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_g125

# lock of the power-recovered variant's configurations
.PHONY: lock-lp
lock-lp:
	$(SIGNOFF) run signoff/cep_quad-lp.toml --only lock --out build/signoff/lock_quad_lp
	$(SIGNOFF) run signoff/cep_top-lp.toml --only lock --out build/signoff/lock_top_lp

model-test-eco: eco-source
	$(PYTHON) -m pytest -q $(ECO_SOURCE)/model

# the change's testbench and model on the frozen RTL, where the map error
# cases must fail (make bench-eco-unpatched)
ECO_UNPATCHED := build/eco/unpatched
eco-unpatched: $(ECO_UNPATCHED)/patched

$(ECO_UNPATCHED)/patched: $(ECO_PATCHES) $(ECO_INPUTS)
	$(call eco_copy,$(ECO_UNPATCHED),$(filter-out eco/rtl.patch,$(ECO_PATCHES)))

# the RTL before the memory test and reset repairs, from the commit that
# folded release 1.3's flag into rtl/, with today's testbench and model, on
# which the repairs' tests must fail (make bench-unrepaired)
UNREPAIRED_COMMIT := 1e043ba
UNREPAIRED := build/eco/unrepaired
.PHONY: eco-unrepaired
eco-unrepaired: $(UNREPAIRED)/patched

$(UNREPAIRED)/patched: $(ECO_PATCHES) $(ECO_INPUTS)
	$(call eco_copy,$(UNREPAIRED),$(ECO_PATCHES))
	rm -rf $(UNREPAIRED)/rtl
	git archive $(UNREPAIRED_COMMIT) rtl designs/cep_top.json | tar -x -C $(UNREPAIRED)

# the RTL before the mend of readout reads against the memory test's writes,
# with today's testbench and model, where the collision watch must fire (make
# bench-frame-start-before)
BEFORE_MEND_COMMIT := b4b9b47
BEFORE_MEND := build/eco/before_mend
.PHONY: eco-before-mend
eco-before-mend: $(BEFORE_MEND)/patched

$(BEFORE_MEND)/patched: $(ECO_PATCHES) $(ECO_INPUTS)
	$(call eco_copy,$(BEFORE_MEND),$(ECO_PATCHES))
	rm -rf $@ $(BEFORE_MEND)/rtl
	git archive $(BEFORE_MEND_COMMIT) rtl designs/cep_top.json | tar -x -C $(BEFORE_MEND)
	touch $@

# today's RTL with one fault in the source's place stage, which keeps a dropped
# position in the stage while the source has no credit for the bank of its bin
# (tests/mutants/place_free.patch), with today's testbench and model, where the
# test drop_full_queue must fail (make bench-full-queue-mutant)
FULL_QUEUE_MUTANT := build/eco/full_queue_mutant
FULL_QUEUE_MUTATION := tests/mutants/place_free.patch
.PHONY: eco-full-queue-mutant
eco-full-queue-mutant: $(FULL_QUEUE_MUTANT)/patched

$(FULL_QUEUE_MUTANT)/patched: $(ECO_PATCHES) $(ECO_INPUTS) $(FULL_QUEUE_MUTATION)
	$(call eco_copy,$(FULL_QUEUE_MUTANT),$(ECO_PATCHES) $(FULL_QUEUE_MUTATION))

# early sign-off: the partition on its placed DEF, the top on its netlist
QUAD_PLACED_DEF := build/cep_quad/results/ihp-sg13g2/cep_quad/$(VARIANT)/3_place.odb.def

.PHONY: early-quad early-top
early-quad:
	$(SIGNOFF) run signoff/cep_quad.toml $(VARIANT_FLAG) --early $(QUAD_PLACED_DEF) -j $(JOBS) --out build/signoff/early_quad

early-top:
	$(SIGNOFF) run signoff/cep_top.toml $(VARIANT_FLAG) --early build/synth/cep_top/cep_top.v -j $(JOBS) --out build/signoff/early_top

# continuous integration, in three groups that .ci/run starts side by side
MUTANT_JOBS ?= 5

.PHONY: mutants-quad mutants-top ci-layout
mutants-quad: eco-source
	$(SIGNOFF) run signoff/cep_quad.toml $(VARIANT_FLAG) --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants_quad

mutants-top: eco-source
	$(SIGNOFF) run signoff/cep_top.toml $(VARIANT_FLAG) --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants_top

ci-layout:
	$(MAKE) synth-quad
	$(MAKE) place-quad
	$(MAKE) check-quad
	$(MAKE) equiv-quad
	$(MAKE) early-quad
	$(MAKE) synth-top
	$(MAKE) sram-pins-synth sram-pins-bad
	$(MAKE) early-top

# every level from a clean checkout to GDS, the whole sign-off of each level,
# then the project's own checks
# Runs that need each other's outputs wait for them; the rest go side by side
# (at most three at once). Every stage goes on after another stage fails, and
# build/signoff/stages.txt records each one's wall time and exit status. The
# top's layout and sign-off read the partition's hand-off models, which are
# written on the partition's sign-off parasitics, so the levels run in turn.
SIGNOFF_JOBS ?= 8
# Each level's sign-off records its figures in runs/signoff.csv. With
# SIGNOFF_RECORD empty it holds them to the committed ones instead.
SIGNOFF_RECORD ?= --record
SIGNOFF_STAGES := build/signoff/stages.txt
# A speed grade's own checks (flow/grade.mk) come after both sign-off runs.
GRADE_STAGES := $(if $(GRADE),stage-grade-checks)
ECO_SIGNOFF_JOBS ?= 6
# The layout flow's own makefile builds some files as side effects, so a stage
# runs it one job at a time.
STAGE_MAKE = $(MAKE) -j 1
stage_run = @mkdir -p build/signoff/stage; start=$$(date +%s); \
  ( $(2) ) > build/signoff/stage/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(SIGNOFF_STAGES); \
  tail -n 3 build/signoff/stage/$(1).log

.PHONY: signoff signoff-stages stage-scan-en stage-layout-quad stage-signoff-quad stage-models-quad stage-layout-top stage-signoff-top \
  stage-flat stage-grid stage-antenna stage-area stage-simulation stage-handoff

signoff:
	@mkdir -p build/signoff; rm -f $(SIGNOFF_STAGES); echo "start $$(date -u +%FT%TZ) $$(git rev-parse --short HEAD)" > $(SIGNOFF_STAGES)
	$(MAKE) --no-print-directory -j 3 signoff-stages
	@cat $(SIGNOFF_STAGES); ! grep -v "exit 0$$" $(SIGNOFF_STAGES) | grep -q " exit "

signoff-stages: $(GRADE_STAGES) stage-flat stage-grid stage-antenna stage-area stage-simulation stage-handoff stage-scan-en

stage-layout-quad:
	$(call stage_run,layout-quad,$(STAGE_MAKE) synth-quad && $(STAGE_MAKE) place-quad && $(STAGE_MAKE) views-quad)

# A grade's partition is tested in the patched top's bench, so the patched
# copy is made first.
stage-signoff-quad: stage-layout-quad
	$(call stage_run,signoff-quad,$(STAGE_MAKE) eco-source && $(SIGNOFF) run $(QUAD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(QUAD_SIGNOFF_DIR))

stage-models-quad: stage-signoff-quad
	$(call stage_run,models-quad,$(STAGE_MAKE) models-quad)

stage-layout-top: stage-models-quad
	$(call stage_run,layout-top,$(STAGE_MAKE) synth-top && $(STAGE_MAKE) place-top && \
	  $(STAGE_MAKE) cts-top global-route-top route-top final-top eco-top $(if $(filter $(RECOVER_VARIANTS),$(VARIANT)),recover-top) gds-top)

stage-signoff-top: stage-layout-top stage-signoff-quad
	$(call stage_run,signoff-top,$(SIGNOFF) run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF_DIR))

# A grade's flat timing reads its levels' sign-off outputs through links, and
# its partition is also timed alone under the crosstalk bound.
stage-flat: stage-signoff-quad stage-signoff-top
	$(call stage_run,flat-timing,$(if $(GRADE),$(STAGE_MAKE) grade-links && )$(STAGE_MAKE) flat-timing-clean flat-crosstalk-clean && \
	  $(MAKE) -j 4 -k flat-timing flat-crosstalk$(if $(GRADE), && $(MAKE) -j 4 flat-crosstalk FLAT_CROSSTALK_SCOPE=partition))

stage-grid: stage-signoff-quad stage-signoff-top
	$(call stage_run,grid,$(STAGE_MAKE) em-quad em-top merged-grid)

stage-antenna: stage-layout-top
	$(call stage_run,antenna-strict,$(STAGE_MAKE) antenna-strict)

stage-area: stage-signoff-top
	$(call stage_run,min-area-recheck,$(STAGE_MAKE) min-area-recheck)

stage-simulation: stage-layout-top
	$(call stage_run,simulation,$(STAGE_MAKE) scan-sim SCAN_STAGE=6_final SCAN_DIR=$(SIM_DIR)/scan_final && \
	  $(STAGE_MAKE) xprop xprop-placed && $(STAGE_MAKE) mbist-gate && $(STAGE_MAKE) sram-pins$(if $(GRADE), && $(STAGE_MAKE) grade-xprop))

stage-handoff: stage-signoff-quad stage-signoff-top
	$(call stage_run,handoff,$(MAKE) -j 4 handoff)

# scan_en in shift from its port to every scan-enable load, on sign-off's
# netlist and parasitics of the top
stage-scan-en: stage-signoff-top
	$(call stage_run,scan-en-timing,$(STAGE_MAKE) scan-en-timing)

# a speed grade's own checks: the periods and bounds of every mode as read,
# the FIFO pointers' launch skew, the placed floorplan, scan and spare cells,
# each bank's own column and the routed clock's skew
.PHONY: stage-grade-checks
stage-grade-checks: stage-signoff-quad stage-signoff-top
	$(call stage_run,grade-checks,$(STAGE_MAKE) grade-checks)

# release 1.3's metal-only change of release 1.2's routed top, its sign-off and
# its own checks. The compact layout is now built from the RTL that holds the
# change, so these stages are in no build or CI. They read the frozen RTL with
# eco/rtl.patch and run at the commit that the README names.

.PHONY: stage-eco-source stage-layout-eco stage-signoff-eco stage-eco-checks
stage-eco-source:
	$(call stage_run,eco-source,$(STAGE_MAKE) eco-source synth-eco)

stage-layout-eco: stage-layout-top
	$(call stage_run,layout-eco,$(STAGE_MAKE) map-error-top && $(STAGE_MAKE) map-error-timing)

stage-signoff-eco: stage-layout-eco stage-eco-source stage-signoff-quad
	$(call stage_run,signoff-eco,$(SIGNOFF) run signoff/cep_top-eco.toml -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/cep_top_eco)

stage-eco-checks: stage-signoff-eco stage-handoff
	$(call stage_run,eco-checks,$(STAGE_MAKE) eco-checks)
