# Release 1.3: the project's own checks on the changed top. Each target runs
# the check of release 1.2 on the changed layout, with release 1.2's partition,
# and writes under build/eco only.

ECO_CHECKS_DIR := build/eco
ECO_SIGNOFF ?= build/signoff/cep_top_eco
ECO_SIGNOFF_DRC ?= $(ECO_SIGNOFF)/drc
ECO_QUAD_RESULTS := build/cep_quad/results/ihp-sg13g2/cep_quad/compact
ECO_START_LOGS := build/cep_top/logs/ihp-sg13g2/cep_top/compact
ECO_FLAG_FLOP := spare_top_c02_r07_flop_1
ECO_CHECK_FLAGS := --no-print-directory VARIANT=compact

.PHONY: eco-checks eco-scan-sim eco-xprop eco-mbist eco-flat eco-grid eco-antenna eco-min-area eco-handoff \
  eco-spares eco-layers

eco-checks: eco-spares eco-layers eco-scan-sim eco-xprop eco-mbist eco-flat eco-grid eco-antenna eco-min-area eco-handoff

# spare check of the changed top's DEF, with the used spares listed
eco-spares:
	mkdir -p $(ECO_CHECKS_DIR)/spares
	set -o pipefail; $(MAKE) $(ECO_CHECK_FLAGS) map-error-spares | tee $(ECO_CHECKS_DIR)/spares/check.rpt

# layer by layer: the rebuilt start equals release 1.2's masks, the change
# differs from it on metal and via layers only, and the rebuilt change equals
# release 1.3's masks
eco-layers:
	mkdir -p $(ECO_CHECKS_DIR)/layers
	set -o pipefail; $(MAKE) $(ECO_CHECK_FLAGS) layers-release | tee $(ECO_CHECKS_DIR)/layers/release.rpt
	set -o pipefail; $(MAKE) $(ECO_CHECK_FLAGS) layers-eco | tee $(ECO_CHECKS_DIR)/layers/eco.rpt
	set -o pipefail; $(MAKE) $(ECO_CHECK_FLAGS) layers-release-eco | tee $(ECO_CHECKS_DIR)/layers/release_eco.rpt

# scan flush of every chain
# The change keeps release 1.2's chains, so the trace holds them to release
# 1.2's stitching logs. The flag flop must still be on exactly one chain.
ECO_SCAN_DIR := $(ECO_CHECKS_DIR)/scan

eco-scan-sim:
	$(MAKE) $(ECO_CHECK_FLAGS) scan-sim-top SCAN_DIR=$(ECO_SCAN_DIR) SCAN_STAGE=6_final \
	  SCAN_TOP_DB=$(ECO_RESULTS)/6_final.odb SCAN_TOP_LOG=$(ECO_START_LOGS)/3_1_place_gp_skip_io.log \
	  SCAN_TRACE_OPTIONS="--flop $(ECO_FLAG_FLOP)"
	grep "^flop $(ECO_FLAG_FLOP): chain" $(ECO_SCAN_DIR)/cep_top/trace.txt

# reset check on the patched RTL, its synthesized netlist and the changed
# final netlist, with the flag register read by name
# The synthesized netlist is flat, so the register's net has an escaped name,
# which must end in a space.
ECO_XPROP_DIR := $(ECO_CHECKS_DIR)/xprop

eco-xprop: eco-source
	rm -f $(ECO_XPROP_DIR)/*/cep_top_*/sim.log
	$(MAKE) $(ECO_CHECK_FLAGS) xprop-top-rtl XPROP_DIR=$(ECO_XPROP_DIR)/rtl XPROP_TOP_DESIGN=cep_top_eco \
	  XPROP_DEFINES="-D XPROP_FLAG=u_host.map_error"
	$(MAKE) $(ECO_CHECK_FLAGS) xprop-top-gate XPROP_DIR=$(ECO_XPROP_DIR)/synthesized XPROP_TOP_NETLIST=build/synth/cep_top_eco/cep_top.v \
	  XPROP_DEFINES="-D XPROP_FLAG='\u_host.map_error '"
	$(MAKE) $(ECO_CHECK_FLAGS) xprop-top-gate XPROP_DIR=$(ECO_XPROP_DIR)/final \
	  XPROP_QUAD_NETLIST=$(ECO_QUAD_RESULTS)/6_final.v XPROP_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  XPROP_DEFINES="-D XPROP_FLAG=$(ECO_FLAG_FLOP).Q"
	test $$(grep -l "^map error flag 0 in" $(ECO_XPROP_DIR)/*/cep_top_*/sim.log | wc -l) -eq 3

# memory test with the injected faults
eco-mbist:
	$(MAKE) $(ECO_CHECK_FLAGS) mbist-gate MBIST_DIR=$(ECO_CHECKS_DIR)/mbist MBIST_TOP_NETLIST=$(ECO_RESULTS)/6_final.v

# flat timing and its crosstalk bound
# Flat timing takes each level's sign-off outputs from a folder named after
# the level, so the changed top's sign-off folder is linked in there beside the
# partition's.
ECO_FLAT_DIR := $(ECO_CHECKS_DIR)/flat

eco-flat:
	mkdir -p $(ECO_FLAT_DIR)/signoff
	ln -sfn $(abspath build/signoff/cep_quad) $(ECO_FLAT_DIR)/signoff/cep_quad
	ln -sfn $(abspath $(ECO_SIGNOFF)) $(ECO_FLAT_DIR)/signoff/cep_top
	$(MAKE) $(ECO_CHECK_FLAGS) flat-timing-clean flat-crosstalk-clean FLAT_DIR=$(ECO_FLAT_DIR)
	$(MAKE) $(ECO_CHECK_FLAGS) -k flat-timing flat-crosstalk FLAT_DIR=$(ECO_FLAT_DIR) FLAT_SIGNOFF_DIR=$(ECO_FLAT_DIR)/signoff

# power at the rated junction, the top's own grid and the merged grid
eco-grid:
	$(MAKE) $(ECO_CHECK_FLAGS) em-top merged-grid EM_DIR=$(ECO_CHECKS_DIR)/em MERGED_DIR=$(ECO_CHECKS_DIR)/merged \
	  HOT_DIR=$(ECO_CHECKS_DIR)/hot EM_READING=$(ECO_CHECKS_DIR)/em/cut_reading \
	  EM_SIGNOFF_cep_top=$(ECO_SIGNOFF) EM_CONFIG_cep_top=signoff/cep_top-eco.toml \
	  MERGED_SOURCES_CONFIG=signoff/cep_top-eco.toml

# antenna rules, layer by layer, on the merged GDS
eco-antenna:
	$(MAKE) $(ECO_CHECK_FLAGS) antenna-strict ANTENNA_DIR=$(ECO_CHECKS_DIR)/antenna ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds

# minimum-area markers of the change's sign-off drc, in the merged GDS
eco-min-area:
	mkdir -p $(ECO_CHECKS_DIR)/min_area
	set -o pipefail; $(MAKE) $(ECO_CHECK_FLAGS) min-area-recheck MIN_AREA_GDS=$(ECO_RESULTS)/6_final.gds MIN_AREA_DRC=$(ECO_SIGNOFF_DRC) \
	  | tee $(ECO_CHECKS_DIR)/min_area/recheck.rpt

# hand-off views
# The partition's views are copied from release 1.2's hand-off, whose manifest
# gives their rows; only the top's are written again.
ECO_HANDOFF_DIR := $(ECO_CHECKS_DIR)/handoff
ECO_PARTITION_VIEWS := gds/cep_quad.gds lef/cep_quad.lef $(foreach corner,slow typ fast,lib/cep_quad_$(corner).lib) \
  verilog/cep_quad.v verilog/cep_quad.pg.v spef/cep_quad_max.spef spef/cep_quad_min.spef \
  $(foreach mode,func shift capture mbist,$(foreach corner,slow typ fast,sdc/cep_quad_$(mode)_$(corner).sdc))
ECO_SPARE_TABLE_OPTIONS := --used $(ECO_RESULTS)/map_error_spares.txt

eco-handoff:
	rm -rf $(ECO_HANDOFF_DIR) $(ECO_CHECKS_DIR)/handoff_work
	for view in $(ECO_PARTITION_VIEWS); do \
	  mkdir -p $(ECO_HANDOFF_DIR)/$$(dirname $$view) && cp build/handoff/$$view $(ECO_HANDOFF_DIR)/$$view || exit 1; \
	done
	$(MAKE) $(ECO_CHECK_FLAGS) handoff HANDOFF_LEVELS=cep_top HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_CHECKS_DIR)/handoff_work \
	  HANDOFF_RESULTS_cep_top=$(ECO_RESULTS) HANDOFF_SIGNOFF_cep_top=$(ECO_SIGNOFF) \
	  HANDOFF_SPARE_OPTIONS="$(ECO_SPARE_TABLE_OPTIONS)" \
	  HANDOFF_MANIFEST_OPTIONS="--results cep_top=$(ECO_RESULTS) --level-signoff cep_top=$(ECO_SIGNOFF) --copied cep_quad=build/handoff"
