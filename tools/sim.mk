# four-state simulation: poppy
POPPY ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800
SIM_ROUTER ?= $(or $(OPENROAD_EXE),$(shell command -v laypnr))

# kit models, read in place
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MAP_SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
BANK_SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
KIT_MODELS := $(CELL_MODELS) $(MAP_SRAM_MODELS) $(BANK_SRAM_MODELS)

# Specify blocks are off, so cells and SRAM models switch in zero time.
# Registers and SRAM contents start at X.
SIM_RUN = timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --threads $(SIM_THREADS)

# A speed grade's clk period reaches the reset and memory test benches as a
# plusarg. A value from the environment alone is not passed on, because the
# Makefile passes the period to no other variant.
sim_empty :=
SIM_PERIOD_PLUSARG = $(if $(and $(CEP_CLK_PERIOD),$(filter-out environment,$(origin CEP_CLK_PERIOD))),$(sim_empty) +period_ns=$(CEP_CLK_PERIOD))

sim_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: scan-sim scan-sim-quad scan-sim-top xprop xprop-quad-rtl xprop-top-rtl xprop-quad-gate xprop-top-gate

# scan flush of the placed netlists
SCAN_STAGE ?= 3_place
SCAN_DIR ?= $(SIM_DIR)/scan
SCAN_QUAD_DB ?= build/cep_quad/results/ihp-sg13g2/cep_quad/$(QUAD_VARIANT)/$(SCAN_STAGE).odb
SCAN_QUAD_LOG ?= build/cep_quad/logs/ihp-sg13g2/cep_quad/$(QUAD_VARIANT)/3_1_place_gp_skip_io.log
SCAN_TOP_DB ?= build/cep_top/results/ihp-sg13g2/cep_top/$(VARIANT)/$(SCAN_STAGE).odb
SCAN_TOP_LOG ?= build/cep_top/logs/ihp-sg13g2/cep_top/$(VARIANT)/3_1_place_gp_skip_io.log
SCAN_TRACE_OPTIONS ?=

scan-sim: scan-sim-quad scan-sim-top

# The database and its stitching log are copied first, because the layout of
# a level can be rebuilt while the netlist is written.
$(SCAN_DIR)/cep_quad/cep_quad.v: $(SCAN_QUAD_DB) $(SCAN_QUAD_LOG) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	cp $(SCAN_QUAD_DB) $(@D)/placed.odb
	cp $(SCAN_QUAD_LOG) $(@D)/stitch.log
	PLACED_DB=$(@D)/placed.odb NETLIST=$@.tmp $(SIM_ROUTER) -exit tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -n 20 $(@D)/netlist.log; exit 1)
	mv $@.tmp $@

$(SCAN_DIR)/cep_top/cep_top.v: $(SCAN_TOP_DB) $(SCAN_TOP_LOG) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	cp $(SCAN_TOP_DB) $(@D)/placed.odb
	cp $(SCAN_TOP_LOG) $(@D)/stitch.log
	PLACED_DB=$(@D)/placed.odb NETLIST=$@.tmp $(SIM_ROUTER) -exit tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -n 20 $(@D)/netlist.log; exit 1)
	mv $@.tmp $@

# Both the trace and the flush run, so that a fault shows in each, and either
# one fails the target.
scan-sim-quad: $(SCAN_DIR)/cep_quad/cep_quad.v tests/scan/trace_chains.py tests/scan/scan_tb.sv
	@set -u; dir=$(SCAN_DIR)/cep_quad; status=0; \
	$(PYTHON) tests/scan/trace_chains.py --top cep_quad \
	  --netlist $$dir/cep_quad.v --models $(KIT_MODELS) --stitch-log $$dir/stitch.log \
	  --lengths $$dir/chains.txt --report $$dir/trace.txt || status=1; \
	$(SIM_RUN) --top scan_tb $(KIT_MODELS) $$dir/cep_quad.v tests/scan/scan_tb.sv \
	  +chains=$$dir/chains.txt > $$dir/sim.log 2>&1 || status=1; \
	grep -q "^scan flush passed" $$dir/sim.log || status=1; \
	sed -n '/shift cycles/,$$p' $$dir/sim.log; \
	echo "scan-sim-quad: exit $$status, log in $$dir"; exit $$status

scan-sim-top: $(SCAN_DIR)/cep_top/cep_top.v $(SCAN_DIR)/cep_quad/cep_quad.v tests/scan/trace_chains.py tests/scan/scan_tb.sv
	@set -u; dir=$(SCAN_DIR)/cep_top; status=0; \
	$(PYTHON) tests/scan/trace_chains.py --top cep_top --partition-chains 16 --clock 28=ro_clk \
	  --netlist $$dir/cep_top.v --netlist $(SCAN_DIR)/cep_quad/cep_quad.v --models $(KIT_MODELS) \
	  --stitch-log $$dir/stitch.log --partition-stitch-log $(SCAN_DIR)/cep_quad/stitch.log \
	  $(strip --lengths $$dir/chains.txt --report $$dir/trace.txt $(SCAN_TRACE_OPTIONS)) || status=1; \
	$(SIM_RUN) --top scan_tb -D SCAN_TOP $(KIT_MODELS) $(SCAN_DIR)/cep_quad/cep_quad.v $$dir/cep_top.v \
	  tests/scan/scan_tb.sv +chains=$$dir/chains.txt > $$dir/sim.log 2>&1 || status=1; \
	grep -q "^scan flush passed" $$dir/sim.log || status=1; \
	sed -n '/shift cycles/,$$p' $$dir/sim.log; \
	echo "scan-sim-top: exit $$status, log in $$dir"; exit $$status

# reset and idle from X, on RTL and on the synthesized netlists
XPROP_DIR ?= $(SIM_DIR)/xprop
XPROP_QUAD_NETLIST ?= build/synth/cep_quad/cep_quad.v
XPROP_TOP_NETLIST ?= build/synth/cep_top/cep_top.v
XPROP_TOP_DESIGN ?= cep_top
XPROP_DEFINES ?=

xprop: xprop-quad-rtl xprop-top-rtl xprop-quad-gate xprop-top-gate

# $(1) run name, $(2) defines, $(3) design files
define xprop_run
	@set -u; dir=$(XPROP_DIR)/$(1); status=0; mkdir -p $$dir; \
	$(SIM_RUN) --top xprop_tb $(2) $(KIT_MODELS) $(3) tests/xprop/xprop_tb.sv$(SIM_PERIOD_PLUSARG) > $$dir/sim.log 2>&1 || status=1; \
	grep -q "^no unknown control output" $$dir/sim.log || status=1; \
	sed -n '/resets released/,$$p' $$dir/sim.log; \
	echo "xprop $(1): exit $$status, log in $$dir"; exit $$status
endef

xprop-quad-rtl: $(call sim_design_files,cep_quad) tests/xprop/xprop_tb.sv
	$(call xprop_run,cep_quad_rtl,,$(call sim_design_files,cep_quad))

xprop-top-rtl: $(call sim_design_files,$(XPROP_TOP_DESIGN)) tests/xprop/xprop_tb.sv
	$(call xprop_run,cep_top_rtl,$(strip -D XPROP_TOP $(XPROP_DEFINES)),$(call sim_design_files,$(XPROP_TOP_DESIGN)))

xprop-quad-gate: $(XPROP_QUAD_NETLIST) tests/xprop/xprop_tb.sv
	$(call xprop_run,cep_quad_gate,,$(XPROP_QUAD_NETLIST))

xprop-top-gate: $(XPROP_QUAD_NETLIST) $(XPROP_TOP_NETLIST) tests/xprop/xprop_tb.sv
	$(call xprop_run,cep_top_gate,$(strip -D XPROP_TOP $(XPROP_DEFINES)),$(XPROP_QUAD_NETLIST) $(XPROP_TOP_NETLIST))

# the placed netlists, where scan_out comes from the last flop of each chain
.PHONY: xprop-placed xprop-quad-placed xprop-top-placed

xprop-placed: xprop-quad-placed xprop-top-placed

xprop-quad-placed: $(SCAN_DIR)/cep_quad/cep_quad.v tests/xprop/xprop_tb.sv
	$(call xprop_run,cep_quad_placed,,$(SCAN_DIR)/cep_quad/cep_quad.v)

xprop-top-placed: $(SCAN_DIR)/cep_quad/cep_quad.v $(SCAN_DIR)/cep_top/cep_top.v tests/xprop/xprop_tb.sv
	$(call xprop_run,cep_top_placed,-D XPROP_TOP,$(SCAN_DIR)/cep_quad/cep_quad.v $(SCAN_DIR)/cep_top/cep_top.v)

# memory test on the final netlists of both levels: one clean run, then one run
# for each fault in MBIST_FAULTS (SRAM:bit:value, a read data bit of that SRAM
# stuck at value), each of which must raise exactly that SRAM's fail bit
MBIST_DIR ?= build/mbist
MBIST_THREADS ?= 2
MBIST_QUAD_NETLIST ?= build/cep_quad/results/ihp-sg13g2/cep_quad/$(QUAD_VARIANT)/6_final.v
MBIST_TOP_NETLIST ?= build/cep_top/results/ihp-sg13g2/cep_top/$(VARIANT)/6_final.v
MBIST_FAULTS ?= 0:0:1 1:9:0 2:17:1 3:31:0 4:4:1 5:13:0 6:22:1 7:30:0 8:7:1 9:16:0 10:25:1 11:2:0
MBIST_ARGS ?=
MBIST_BENCH := tests/mbist/mbist_probe.sv tests/mbist/mbist_tb.sv
MBIST_NETLISTS := $(MBIST_DIR)/netlist/cep_quad.v $(MBIST_DIR)/netlist/cep_top.v
MBIST_RUN = timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --threads $(MBIST_THREADS) --build-threads $(MBIST_THREADS) --top mbist_tb

.PHONY: mbist-gate mbist-gate-clean mbist-gate-fault mbist-netlists mbist-rtl

mbist-gate: mbist-gate-clean mbist-gate-fault

# The netlists are copied on every call, so that a run never reads a stale
# copy when the variables point back to an older netlist.
mbist-netlists:
	@mkdir -p $(MBIST_DIR)/netlist
	@cp $(MBIST_QUAD_NETLIST) $(MBIST_DIR)/netlist/cep_quad.v
	@cp $(MBIST_TOP_NETLIST) $(MBIST_DIR)/netlist/cep_top.v
	@echo "netlists: $(MBIST_QUAD_NETLIST) $(MBIST_TOP_NETLIST)"
	@sha256sum $(MBIST_NETLISTS)

# $(1) run folder, $(2) design files, $(3) defines and plusargs
define mbist_run
	mkdir -p $(1); \
	start=$$(date +%s); \
	if $(MBIST_RUN) $(KIT_MODELS) $(2) $(MBIST_BENCH) $(3) $(MBIST_ARGS)$(SIM_PERIOD_PLUSARG) > $(1)/sim.log 2>&1 \
	  && grep -q "^bench passed" $(1)/sim.log; then \
	  grep -E "^(fault|FIGURE|bench passed)" $(1)/sim.log; \
	else \
	  status=1; echo "$(1): failed"; \
	  grep -E "^(fault|FIGURE|ERROR|FATAL)" $(1)/sim.log || tail -n 8 $(1)/sim.log; \
	fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s wall"
endef

mbist-gate-clean: mbist-netlists $(MBIST_BENCH)
	@set -u; status=0; \
	$(call mbist_run,$(MBIST_DIR)/clean,$(MBIST_NETLISTS),); \
	sed -n '/^map 0:/,/^bank 7:/p' $(MBIST_DIR)/clean/sim.log; \
	echo "mbist-gate-clean: exit $$status"; exit $$status

mbist-gate-fault: mbist-netlists $(MBIST_BENCH)
	@set -u; status=0; \
	test -n "$(strip $(MBIST_FAULTS))" || { echo "no fault listed"; status=1; }; \
	for fault in $(MBIST_FAULTS); do \
	  sram=$${fault%%:*}; rest=$${fault#*:}; bit=$${rest%%:*}; value=$${rest#*:}; \
	  $(call mbist_run,$(MBIST_DIR)/fault_$$sram,$(MBIST_NETLISTS),+fault_sram=$$sram +fault_bit=$$bit +fault_value=$$value); \
	done; \
	echo "mbist-gate-fault: exit $$status"; exit $$status

# the same bench on the RTL, for reference
mbist-rtl: $(call sim_design_files,cep_top) $(MBIST_BENCH)
	@set -u; status=0; \
	$(call mbist_run,$(MBIST_DIR)/rtl,$(call sim_design_files,cep_top),-D MBIST_RTL); \
	echo "mbist-rtl: exit $$status"; exit $$status

# The change's testbench on the frozen RTL, from the copy that make
# eco-unpatched patches without the RTL change. The map error cases must fail
# there on T2 alone, so the target passes only when the run fails and every
# ERROR line is a T2 that expected bit 30 and saw it clear, the rest equal.
# ECO_BENCH_RTL=build/eco/source runs the same bench on the changed RTL.
ECO_BENCH_DIR ?= $(SIM_DIR)/eco_unpatched
ECO_BENCH_RTL ?= $(ECO_UNPATCHED)
ECO_BENCH_FILES = $(subst $(ECO_SOURCE)/,$(ECO_BENCH_RTL)/,$(call sim_design_files,cep_top_eco))

.PHONY: bench-eco-unpatched
bench-eco-unpatched: eco-unpatched
	@set -u; dir=$(ECO_BENCH_DIR); status=0; mkdir -p $$dir; \
	$(SIM_RUN) --top cep_tb $(KIT_MODELS) $(ECO_BENCH_FILES) $(ECO_UNPATCHED)/tb/cep_tb.sv \
	  +test=map_error > $$dir/sim.log 2>&1; \
	grep -E "^(map error case|ERROR|BENCH)" $$dir/sim.log || tail -n 8 $$dir/sim.log; \
	flag_misses=$$(grep -cE "^ERROR .*T2: expected 4([0-9a-f]{7}), seen 0\1$$" $$dir/sim.log); \
	other_errors=$$(grep -E "^ERROR" $$dir/sim.log | grep -cvE "T2: expected 4([0-9a-f]{7}), seen 0\1$$"); \
	grep -q "^BENCH FAIL" $$dir/sim.log || status=1; \
	test $$flag_misses -gt 0 -a $$other_errors -eq 0 || status=1; \
	echo "bench-eco-unpatched: $$flag_misses T2 without bit 30, $$other_errors other errors, exit $$status, log in $$dir"; \
	exit $$status

# The tests of the memory test and reset repairs on the RTL before them, from
# the copy that make eco-unrepaired builds. Each must fail there with an ERROR
# line, so the target passes only when all three runs fail.
UNREPAIRED_TESTS := mbist_reset_held mbist_readout_pause mbist_reset_streams
UNREPAIRED_DIR ?= $(SIM_DIR)/unrepaired

.PHONY: bench-unrepaired
bench-unrepaired: eco-unrepaired
	@set -u; dir=$(UNREPAIRED_DIR); status=0; mkdir -p $$dir; \
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(UNREPAIRED)/designs/cep_top.json $(UNREPAIRED)); \
	for test in $(UNREPAIRED_TESTS); do \
	  $(SIM_RUN) --top cep_tb $(KIT_MODELS) $$files $(UNREPAIRED)/tb/cep_tb.sv +test=$$test > $$dir/$$test.log 2>&1; \
	  if grep -q "^BENCH FAIL" $$dir/$$test.log && grep -q "^ERROR" $$dir/$$test.log; then \
	    echo "$$test: fails before the repairs: $$(grep -m 1 "^ERROR" $$dir/$$test.log)"; \
	  else \
	    echo "$$test: did not fail before the repairs"; status=1; \
	  fi; \
	done; \
	echo "bench-unrepaired: exit $$status, logs in $$dir"; exit $$status

# The memory test started in the first cycles of a READOUT, with the collision
# watch bound into every bank SRAM. On the current RTL the bench must pass with
# every bank SRAM watched, memory-test writes seen and no collision. On the RTL
# before the mend (make eco-before-mend) the run must show collisions.
FRAME_START_DIR ?= $(SIM_DIR)/frame_start
FRAME_START_SRAMS := 8
FRAME_START_WATCH := tb/sram_collision.sv

# $(1) log name, $(2) source copy, $(3) its design description
define frame_start_run
	mkdir -p $(FRAME_START_DIR); \
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(3) $(2)); \
	start=$$(date +%s); \
	$(SIM_RUN) --top cep_tb $(KIT_MODELS) $$files $(2)/tb/cep_tb.sv $(FRAME_START_WATCH) \
	  +test=mbist_frame_start$(SIM_PERIOD_PLUSARG) > $(FRAME_START_DIR)/$(1).log 2>&1; \
	sim_status=$$?; \
	log=$(FRAME_START_DIR)/$(1).log; \
	grep -E "^(memory test in the first|sram collision watch|BENCH)" $$log || tail -n 8 $$log; \
	watch=$$(grep -E "^sram collision watch: [0-9]+ SRAMs watched, [0-9]+ memory-test writes, [0-9]+ port-A reads with the test holding port B, [0-9]+ collisions$$" $$log); \
	srams=$$(echo "$$watch" | sed -nE 's/^sram collision watch: ([0-9]+) SRAMs.*/\1/p'); \
	writes=$$(echo "$$watch" | sed -nE 's/.* ([0-9]+) memory-test writes.*/\1/p'); \
	collisions=$$(echo "$$watch" | sed -nE 's/.* ([0-9]+) collisions$$/\1/p'); \
	collision_lines=$$(grep -c "^ERROR collision " $$log); \
	other_errors=$$(grep "^ERROR" $$log | grep -vc "^ERROR collision "); \
	echo "$(1): simulator exit $$sim_status, $${srams:-no} SRAMs watched, $${writes:-no} memory-test writes, $${collisions:-no} collisions, $$collision_lines collision lines, $$other_errors other errors, $$(( $$(date +%s) - start )) s wall"
endef

.PHONY: bench-frame-start bench-frame-start-before
bench-frame-start: eco-source
	@set -u; status=0; \
	$(call frame_start_run,current,$(ECO_SOURCE),designs/cep_top.json); \
	test $$sim_status -eq 0 || status=1; \
	grep -q "^BENCH PASS" $$log || status=1; \
	test "$${srams:-0}" -eq $(FRAME_START_SRAMS) -a "$${writes:-0}" -gt 0 || status=1; \
	test -n "$$collisions" && test "$$collisions" -eq 0 -a $$collision_lines -eq 0 -a $$other_errors -eq 0 || status=1; \
	echo "bench-frame-start: exit $$status, log in $$log"; exit $$status

# Before the mend the bench itself can pass, because the SRAM model returns the
# old word where a read meets a write. The target passes only when the watch
# saw every bank SRAM and the run printed collisions.
bench-frame-start-before: eco-before-mend
	@set -u; status=0; \
	$(call frame_start_run,before_mend,$(BEFORE_MEND),$(BEFORE_MEND)/designs/cep_top.json); \
	test "$${srams:-0}" -eq $(FRAME_START_SRAMS) -a "$${writes:-0}" -gt 0 || status=1; \
	test "$${collisions:-0}" -gt 0 -a $$collision_lines -gt 0 || status=1; \
	echo "bench-frame-start-before: exit $$status, log in $$log"; exit $$status

# Positions dropped behind a full queue (test drop_full_queue). On today's RTL
# the bench must pass; on the RTL with the place-stage fault (make
# eco-full-queue-mutant) it must fail, with every ERROR line a T1 or T0 + T1
# line of the frame's trailer.
FULL_QUEUE_DIR ?= $(SIM_DIR)/full_queue

# $(1) log name, $(2) source copy
define full_queue_run
	mkdir -p $(FULL_QUEUE_DIR); \
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	  designs/cep_top.json $(2)); \
	$(SIM_RUN) --top cep_tb $(KIT_MODELS) $$files $(2)/tb/cep_tb.sv \
	  +test=drop_full_queue$(SIM_PERIOD_PLUSARG) > $(FULL_QUEUE_DIR)/$(1).log 2>&1; \
	sim_status=$$?; \
	log=$(FULL_QUEUE_DIR)/$(1).log; \
	grep -E "^(positions on a full queue|frame:|ERROR|BENCH)" $$log || tail -n 8 $$log; \
	trailer_errors=$$(grep -cE "^ERROR .*: (T1 dropped|T0 \+ T1 is)" $$log); \
	other_errors=$$(grep "^ERROR" $$log | grep -cvE "^ERROR .*: (T1 dropped|T0 \+ T1 is)"); \
	echo "$(1): simulator exit $$sim_status, $$trailer_errors T1 errors, $$other_errors other errors"
endef

.PHONY: bench-full-queue bench-full-queue-mutant
bench-full-queue: eco-source
	@set -u; status=0; \
	$(call full_queue_run,current,$(ECO_SOURCE)); \
	test $$sim_status -eq 0 || status=1; \
	grep -q "^BENCH PASS" $$log || status=1; \
	grep -q "^positions on a full queue: " $$log || status=1; \
	test $$trailer_errors -eq 0 -a $$other_errors -eq 0 || status=1; \
	echo "bench-full-queue: exit $$status, log in $$log"; exit $$status

bench-full-queue-mutant: eco-full-queue-mutant
	@set -u; status=0; \
	$(call full_queue_run,mutant,$(FULL_QUEUE_MUTANT)); \
	grep -q "^BENCH FAIL" $$log || status=1; \
	grep -q "^positions on a full queue: " $$log || status=1; \
	test $$trailer_errors -gt 0 -a $$other_errors -eq 0 || status=1; \
	echo "bench-full-queue-mutant: exit $$status, log in $$log"; exit $$status
