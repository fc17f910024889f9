GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

SYNTH_DIR := build/synth
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

QUAD_RTL ?= $(call design_files,cep_quad)
TOP_RTL ?= $(call design_files,cep_top)

.PHONY: synth synth-quad synth-top equiv-quad

synth: synth-quad synth-top

synth-quad: $(SYNTH_DIR)/cep_quad/cep_quad.v

synth-top: $(if $(GRADE),$(SYNTH_DIR)/cep_top_$(GRADE)/cep_top.v,$(SYNTH_DIR)/cep_top/cep_top.v)

# partition alone (in a speed grade too, at the specification's period)
$(SYNTH_DIR)/cep_quad/cep_quad.v: $(QUAD_RTL) designs/cep_quad.json constraints/cep_quad.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(QUAD_ENV) $(GATESYN) tools/synth.tcl cep_quad $(@D) $(QUAD_RTL) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log || true

# top, with the hardened partition as a black box
$(SYNTH_DIR)/cep_top/cep_top.v: $(TOP_RTL) designs/cep_top.json constraints/cep_top.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl cep_top $(@D) -blackbox cep_quad $(TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log || true

# top with the map error flag, from the patched copy (make eco-source)
ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

.PHONY: synth-eco
synth-eco: $(SYNTH_DIR)/cep_top_eco/cep_top.v

$(SYNTH_DIR)/cep_top_eco/cep_top.v: $(ECO_SOURCE)/patched designs/cep_top_eco.json constraints/cep_top.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl cep_top $(@D) -blackbox cep_quad $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log || true

# top of the speed grade g125, from the patched copy at the grade's period,
# which the environment gives (make synth-top VARIANT=g125)
.PHONY: synth-g125
synth-g125: $(SYNTH_DIR)/cep_top_g125/cep_top.v

$(SYNTH_DIR)/cep_top_g125/cep_top.v: $(ECO_SOURCE)/patched designs/cep_top_g125.json constraints/cep_top.sdc tools/synth.tcl
	test "$$CEP_CLK_PERIOD" = 8.00 || { echo "synth-g125: the grade's period is not set; run it with VARIANT=g125"; exit 1; }
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl cep_top $(@D) -blackbox cep_quad $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log || true

# equivalence of the partition's netlist with its RTL
# The checker refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
STDCELL_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MAP_SLOW_LIB := $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

equiv-quad: $(SYNTH_DIR)/cep_quad/cep_quad.v tools/eqcheck_quad.yaml
	set -e; \
	work=$$(readlink -f $(SYNTH_DIR)/cep_quad)/eqcheck; \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	$(GATESYN) ref --top cep_quad --threads 4 --lib $(STDCELL_SLOW_LIB) --lib $(MAP_SLOW_LIB) \
	  --findings $$work/in/findings.txt -o $$work/in/ref.v $(QUAD_RTL) > $$work/ref.log 2>&1 || (tail -n 30 $$work/ref.log; exit 1); \
	cp $(SYNTH_DIR)/cep_quad/cep_quad.v $$work/in/net.v; \
	cp -r $(SYNTH_DIR)/cep_quad/stages $$work/in/stages; \
	sed 's|@PDK_ROOT@|$(PDK_ROOT)|g' tools/eqcheck_quad.yaml > $$work/job.yaml; \
	cd $$work; \
	status=0; \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.log; \
	exit $$status

# top at each bank count, from a copy of cep_top.sv whose default is changed
BANK_COUNTS := 6 8 10 12
BANKS_DIR := $(SYNTH_DIR)/banks

.PHONY: synth-banks synth-counts

synth-banks: $(foreach n,$(BANK_COUNTS),$(BANKS_DIR)/$(n)/cep_top.v)

$(BANKS_DIR)/%/cep_top.v: $(TOP_RTL) constraints/cep_top.sdc tools/synth.tcl
	mkdir -p $(@D)/rtl
	sed 's/parameter int N_BANKS = [0-9]*,/parameter int N_BANKS = $*,/' rtl/cep_top.sv > $(@D)/rtl/cep_top.sv
	grep -q "N_BANKS = $*," $(@D)/rtl/cep_top.sv
	$(GATESYN) tools/synth.tcl cep_top $(@D) -blackbox cep_quad $(patsubst rtl/cep_top.sv,$(@D)/rtl/cep_top.sv,$(TOP_RTL)) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)

synth-counts: synth-quad synth-banks
	$(PYTHON) tools/cell_counts.py quad=$(SYNTH_DIR)/cep_quad/cells.txt \
	  $(foreach n,$(BANK_COUNTS),top$(n)=$(BANKS_DIR)/$(n)/cells.txt) | tee $(SYNTH_DIR)/counts.tsv

# top of the power-recovered variant lp, from the patched copy at the
# specification's period (make synth-top VARIANT=lp)
.PHONY: synth-lp
synth-lp: $(SYNTH_DIR)/cep_top_lp/cep_top.v

$(SYNTH_DIR)/cep_top_lp/cep_top.v: $(ECO_SOURCE)/patched designs/cep_top_lp.json constraints/cep_top.sdc tools/synth.tcl
	test -z "$$CEP_CLK_PERIOD" || { echo "synth-lp: CEP_CLK_PERIOD is set; run it with VARIANT=lp"; exit 1; }
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl cep_top $(@D) -blackbox cep_quad $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log || true
