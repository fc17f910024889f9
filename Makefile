# Glockner-CEP build and check targets

SHELL := /bin/bash
JOBS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3

export FLOW_HOME PDK_ROOT

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/flat.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/em.mk
-include flow/handoff.mk

.PHONY: test model-test rate bench-top bench-quad mutants ci

# test command of the README
test: model-test bench-quad bench-top

model-test:
	$(PYTHON) -m pytest -q model

rate:
	$(PYTHON) -m model.cep_rate

bench-quad:
	$(SIGNOFF) run signoff/cep_quad.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/bench_quad

bench-top:
	$(SIGNOFF) run signoff/cep_top.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/bench_top

mutants: mutants-quad mutants-top

# early sign-off: the partition on its placed DEF, the top on its netlist
QUAD_PLACED_DEF := build/cep_quad/results/ihp-sg13g2/cep_quad/base/3_place.odb.def

.PHONY: early-quad early-top
early-quad:
	$(SIGNOFF) run signoff/cep_quad.toml --early $(QUAD_PLACED_DEF) -j $(JOBS) --out build/signoff/early_quad

early-top:
	$(SIGNOFF) run signoff/cep_top.toml --early build/synth/cep_top/cep_top.v -j $(JOBS) --out build/signoff/early_top

# continuous integration, in three groups that .ci/run starts side by side
MUTANT_JOBS ?= 5

.PHONY: mutants-quad mutants-top ci-layout
mutants-quad:
	$(SIGNOFF) run signoff/cep_quad.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants_quad

mutants-top:
	$(SIGNOFF) run signoff/cep_top.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants_top

ci-layout:
	$(MAKE) synth-quad
	$(MAKE) place-quad
	$(MAKE) check-quad
	$(MAKE) equiv-quad
	$(MAKE) early-quad
	$(MAKE) synth-top
	$(MAKE) early-top

# every level from a clean checkout to GDS, the whole sign-off of each level,
# then the project's own checks
SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff:
	$(MAKE) synth-quad
	$(MAKE) place-quad
	$(MAKE) cts-quad route-quad final-quad views-quad
	$(SIGNOFF) run signoff/cep_quad.toml -j $(SIGNOFF_JOBS) --out build/signoff/cep_quad
	$(MAKE) synth-top
	$(MAKE) place-top
	$(MAKE) cts-top global-route-top route-top final-top gds-top
	$(SIGNOFF) run signoff/cep_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/cep_top
	$(MAKE) flat-timing
	$(MAKE) em-quad em-top merged-grid
	$(MAKE) antenna-strict min-area-recheck
	$(MAKE) scan-sim xprop xprop-placed
