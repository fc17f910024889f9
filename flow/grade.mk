# own checks of a variant with release 1.3's function (the speed grade g125
# and the power-recovered lp)
# The Makefile sets the speed grade's period and bounds (CEP_CLK_PERIOD,
# CEP_CROSSING_NS, CEP_RESET_NS); lp keeps the constraints' defaults.

GRADE_CHECKS := grade-links grade-periods grade-crossing-skew grade-xprop grade-columns grade-clock grade-checks
.PHONY: $(GRADE_CHECKS)

ifeq ($(GRADE),)
$(GRADE_CHECKS):
	@echo "$@: a check of the speed grade; run it as make $@ VARIANT=g125"; exit 1
else

# the constraints' periods and bounds, which only a speed grade changes
GRADE_CLK_PERIOD := $(or $(CEP_CLK_PERIOD),8.70)
GRADE_CROSSING_NS := $(or $(CEP_CROSSING_NS),8.0)
GRADE_RESET_NS := $(or $(CEP_RESET_NS),8.0)
GRADE_RO_PERIOD := 12.5
GRADE_SHIFT_PERIOD := 40
GRADE_SIGNOFF_cep_quad ?= $(QUAD_SIGNOFF_DIR)
GRADE_SIGNOFF_cep_top ?= $(TOP_SIGNOFF_DIR)

# periods and bounds of every mode's effective SDC
GRADE_PERIODS_DIR ?= $(GRADE_DIR)/periods
grade_periods_cep_quad = --clock clk=$(GRADE_CLK_PERIOD) --reset-port rst_n
grade_periods_cep_top = --clock clk=$(GRADE_CLK_PERIOD) --clock ro_clk=$(GRADE_RO_PERIOD) \
  --crossing $(GRADE_CROSSING_NS) --reset-port rst_n --reset-port ro_rst_n
grade_periods = $(PYTHON) scripts/check_periods.py $(GRADE_SIGNOFF_$(1)) $(grade_periods_$(1)) \
  --shift-period $(GRADE_SHIFT_PERIOD) --reset $(GRADE_RESET_NS) --summary $(GRADE_PERIODS_DIR)/$(1).txt

grade-periods:
	@status=0; \
	$(call grade_periods,cep_quad) || status=1; \
	$(call grade_periods,cep_top) || status=1; \
	exit $$status

# sign-off outputs for flat timing
# Flat timing finds each level under its name in FLAT_SIGNOFF_DIR. A level is
# linked only when every mode's constraints read the grade's period and bounds,
# so that the grade's flat timing can't take another variant's outputs; a level
# that fails loses its link.
grade_link = link=$(FLAT_SIGNOFF_DIR)/$(1); \
  if [ -e $$link ] && [ ! -L $$link ]; then \
    echo "grade-links: $$link is not a link"; status=1; \
  elif $(call grade_periods,$(1)); then \
    ln -sfn $(abspath $(GRADE_SIGNOFF_$(1))) $$link && echo "grade-links: $$link -> $(abspath $(GRADE_SIGNOFF_$(1)))" || status=1; \
  else \
    rm -f $$link; echo "grade-links: $(1) not linked"; status=1; \
  fi

grade-links:
	@mkdir -p $(FLAT_SIGNOFF_DIR); status=0; \
	$(call grade_link,cep_quad); \
	$(call grade_link,cep_top); \
	exit $$status

# launch skew of the crossings (design review, DR23)
# One session for each corner in func reads both levels' sign-off netlists and
# parasitics and the top's effective SDC, so it times the period and bounds
# that sign-off timed. Every register that launches a path from one clock to
# the other is reported by bus, with its clock arrival. The sessions run again
# on every call.
GRADE_SKEW_DIR ?= $(GRADE_DIR)/crossing_skew
GRADE_SKEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
GRADE_SKEW_POINTERS := u_fifo.write_gray u_fifo.read_gray
GRADE_SKEW_REPORTS := $(foreach corner,$(GRADE_SKEW_CORNERS),$(GRADE_SKEW_DIR)/func_$(corner).rpt)

.PHONY: grade-skew-rerun
grade-skew-rerun:

define grade_skew_session
$(GRADE_SKEW_DIR)/func_$(1).rpt: scripts/crossing_skew.tcl grade-skew-rerun
	@command -v $(FLAT_TIMER) > /dev/null || { echo "crossing skew: no timer $(FLAT_TIMER)"; exit 1; }
	@mkdir -p $$(@D); rm -f $$@
	SKEW_MODE=func SKEW_CORNER=$(1) SKEW_POINTERS="$(GRADE_SKEW_POINTERS)" \
	SKEW_PARTITIONS="$(FLAT_PARTITIONS)" SKEW_TOP=cep_top \
	SKEW_LIBS="$(call flat_libs,$(1))" \
	SKEW_NETLISTS="$(GRADE_SIGNOFF_cep_quad)/layout/final.v $(GRADE_SIGNOFF_cep_top)/layout/final.v" \
	SKEW_PARTITION_SPEF=$(GRADE_SIGNOFF_cep_quad)/parasitics/$(1).spef \
	SKEW_TOP_SPEF=$(GRADE_SIGNOFF_cep_top)/parasitics/$(1).spef \
	SKEW_SDC=$(GRADE_SIGNOFF_cep_top)/timing/func/$(1)/effective.sdc \
	timeout $(FLAT_TIMEOUT) $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit scripts/crossing_skew.tcl > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; echo "crossing skew: func $(1) stopped, log in $$@.log"; exit 1; }
	mv $$@.log $$@
endef
$(foreach corner,$(GRADE_SKEW_CORNERS),$(eval $(call grade_skew_session,$(corner))))

# summary
# Each report must show its end, the grade's periods, both directions and the
# FIFO's Gray pointers as buses of two or more registers. A bus fails when its
# spread of clock arrivals, its worst crossing path delay and the capture
# register's setup time add up to more than the launching clock's period,
# because two steps of a pointer could then be taken in one sample. Every bus
# is held to this, the FIFO's words too, although they are read only behind the
# pointer. A bound other than the grade's, a negative slack on it and a figure
# that is not a number fail as well.
grade-crossing-skew: $(GRADE_SKEW_REPORTS)
	@set -u; table=$(GRADE_SKEW_DIR)/summary.txt; status=0; \
	printf '%-16s %-30s %-7s %4s %-7s %7s %7s %7s %7s %7s %8s  %s\n' \
	  corner bus launch bits pointer spread delay setup total period slack result > $$table; \
	for report in $(GRADE_SKEW_REPORTS); do \
	  [ -s $$report ] || { echo "missing report $$report: FAIL" >> $$table; status=1; continue; }; \
	  awk -v report=$$report -v clk_period=$(GRADE_CLK_PERIOD) -v ro_period=$(GRADE_RO_PERIOD) \
	    -v bound=$(GRADE_CROSSING_NS) -v pointers="$(GRADE_SKEW_POINTERS)" ' \
	    function number(x) { return x ~ /^-?[0-9]+(\.[0-9]+)?$$/ } \
	    function near(x, y) { return number(x) && x - y < 0.0001 && y - x < 0.0001 } \
	    function row(bus, launch, bits, pointer, spread, delay, setup, total, period, slack, result) { \
	      printf "%-16s %-30s %-7s %4s %-7s %7s %7s %7s %7s %7s %8s  %s\n", corner, bus, launch, bits, pointer, \
	        spread, delay, setup, total, period, slack, result } \
	    /^skew: mode / { mode = $$3; corner = $$5 } \
	    /^skew: clock / { clock_period[$$3] = $$5 } \
	    /^skew: crossing / { crossing_paths[$$3 ">" $$4] = $$6; crossing_slack[$$3 ">" $$4] = $$10 } \
	    /^skew: group / { bus = $$3; buses[++count] = bus; for (i = 4; i < NF; i += 2) field[bus, $$i] = $$(i + 1) } \
	    /^skew: port / { ports[++port_count] = $$3 " (" $$5 " to " $$7 ", slack " $$9 ")" } \
	    /^skew: done$$/ { done = 1 } \
	    END { \
	      period["clk"] = clk_period; period["ro_clk"] = ro_period; problem = ""; \
	      if (!done) problem = "cut off before its end"; \
	      else if (mode != "func" || index(report, "/func_" corner ".rpt") == 0) problem = "mode " mode " corner " corner " in " report; \
	      else { \
	        for (clock in period) if (!near(clock_period[clock], period[clock])) \
	          problem = problem "; " clock " period " clock_period[clock] ", expected " period[clock]; \
	        for (direction in crossing_paths) seen++; \
	        if (seen != 2 || !("clk>ro_clk" in crossing_paths) || !("ro_clk>clk" in crossing_paths)) problem = problem "; a direction is missing"; \
	        for (direction in crossing_slack) if (!number(crossing_slack[direction])) problem = problem "; no worst slack " direction; \
	        split(pointers, pointer_list, " "); \
	        for (i in pointer_list) if (field[pointer_list[i], "pointer"] != 1 || field[pointer_list[i], "registers"] < 2) \
	          problem = problem "; pointer " pointer_list[i] " missing"; \
	      } \
	      bad = 0; \
	      if (problem != "") { sub(/^; /, "", problem); corner = (corner == "" ? "?" : corner); bad = 1; \
	        row("?", "?", "?", "?", "?", "?", "?", "?", "?", "?", "FAIL: " problem " (" report ")"); if (!done) exit 1 } \
	      for (i = 1; i <= count; i++) { \
	        bus = buses[i]; launch = field[bus, "launch"]; result = ""; \
	        spread = field[bus, "spread"]; delay = field[bus, "arrival"]; setup = field[bus, "setup"]; slack = field[bus, "slack"]; \
	        if (!(launch in period) || !number(spread) || !number(delay) || !number(setup) || !number(slack) || !number(field[bus, "bound"])) { \
	          result = "unparsed"; total = "?" } \
	        else { \
	          total = sprintf("%.4f", spread + delay + setup); \
	          if (!near(field[bus, "bound"], bound)) result = "bound " field[bus, "bound"] ", expected " bound; \
	          else if (slack < 0) result = "negative slack"; \
	          else if (spread + delay + setup > period[launch]) result = "over the period"; \
	        } \
	        if (result == "") result = "pass"; else { bad = 1; result = "FAIL: " result } \
	        row(bus, launch, field[bus, "registers"], field[bus, "pointer"] == 1 ? "yes" : "no", spread, delay, setup, total, \
	          period[launch], slack, result) } \
	      for (direction in crossing_paths) \
	        printf "%-16s crossing %s: %s paths, worst slack %s on the bound\n", corner, direction, crossing_paths[direction], crossing_slack[direction]; \
	      for (i = 1; i <= port_count; i++) printf "%-16s port %s, not a register, not judged\n", corner, ports[i]; \
	      exit bad }' $$report >> $$table || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "crossing skew: pass" >> $$table; else echo "crossing skew: FAIL" >> $$table; fi; \
	cat $$table; exit $$status

# reset check with the map error flag
# The flag is ordinary logic in the grade's top, so it is read by its register's
# name in the patched RTL, in the synthesized netlist (an escaped net name, which
# must end in a space) and in the final netlist (the register's output pin).
GRADE_XPROP_DIR = $(SIM_DIR)/xprop_flag
GRADE_SYNTH_NETLIST ?= build/synth/cep_top_$(GRADE)/cep_top.v
GRADE_FINAL_NETLIST ?= build/cep_top/results/ihp-sg13g2/cep_top/$(GRADE)/6_final.v
GRADE_QUAD_FINAL_NETLIST ?= build/cep_quad/results/ihp-sg13g2/cep_quad/$(QUAD_VARIANT)/6_final.v
GRADE_FLAG_REGISTER ?= u_host.map_error$$_DFFE_PN0P_
GRADE_XPROP_LOGS := rtl/cep_top_rtl synthesized/cep_top_gate final/cep_top_gate
GRADE_CHECK_FLAGS = --no-print-directory VARIANT=$(VARIANT)

# a sub-make's variable in single quotes, its own dollars doubled, for a
# define that holds a space, a backslash or a dollar
grade_word = '$(subst ','\'',$(subst $$,$$$$,$(1)))'

grade-xprop: eco-source
	rm -f $(foreach log,$(GRADE_XPROP_LOGS),$(GRADE_XPROP_DIR)/$(log)/sim.log)
	@status=0; \
	$(MAKE) $(GRADE_CHECK_FLAGS) xprop-top-rtl XPROP_DIR=$(GRADE_XPROP_DIR)/rtl XPROP_TOP_DESIGN=cep_top_$(GRADE) \
	  XPROP_DEFINES=$(call grade_word,-D XPROP_FLAG=u_host.map_error) || status=1; \
	$(MAKE) $(GRADE_CHECK_FLAGS) xprop-top-gate XPROP_DIR=$(GRADE_XPROP_DIR)/synthesized XPROP_TOP_NETLIST=$(GRADE_SYNTH_NETLIST) \
	  XPROP_DEFINES=$(call grade_word,-D XPROP_FLAG='\u_host.map_error ') || status=1; \
	if grep -qsF '\$(GRADE_FLAG_REGISTER) ' $(GRADE_FINAL_NETLIST); then \
	  $(MAKE) $(GRADE_CHECK_FLAGS) xprop-top-gate XPROP_DIR=$(GRADE_XPROP_DIR)/final \
	    XPROP_QUAD_NETLIST=$(GRADE_QUAD_FINAL_NETLIST) XPROP_TOP_NETLIST=$(GRADE_FINAL_NETLIST) \
	    XPROP_DEFINES=$(call grade_word,-D XPROP_FLAG='\$(GRADE_FLAG_REGISTER) .Q') || status=1; \
	else \
	  echo 'grade-xprop: no register \$(GRADE_FLAG_REGISTER) in $(GRADE_FINAL_NETLIST)'; status=1; \
	fi; \
	for log in $(GRADE_XPROP_LOGS); do \
	  if grep -qs "^map error flag 0 in" $(GRADE_XPROP_DIR)/$$log/sim.log; then \
	    echo "grade-xprop: flag line in $(GRADE_XPROP_DIR)/$$log/sim.log"; \
	  else \
	    echo "grade-xprop: no flag line in $(GRADE_XPROP_DIR)/$$log/sim.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# each bank's queues, read stage and box in its own column, on the routed top
# (design review, DR22)
GRADE_COLUMNS_DIR ?= $(GRADE_DIR)/columns
grade-columns:
	mkdir -p $(GRADE_COLUMNS_DIR)
	set -o pipefail; $(PYTHON) scripts/strip_density.py $(TOP_RESULTS)/6_final.def $(PDK_LEFS) $(QUAD_VIEWS)/cep_quad.lef \
	  $(STRIP_DENSITY_OPTIONS) | tee $(GRADE_COLUMNS_DIR)/6_final_strips.rpt

# skew of the top's clk registers at the slow corner, from the routed top's own
# clock report, against the grade's aim of at most GRADE_SKEW_AIM ns; a miss of
# the aim is printed, a missing or unparsed figure fails
GRADE_SKEW_AIM ?= 0.61
grade-clock:
	@set -o pipefail; report=$(TOP_REPORTS)/6_clock_trunk.rpt; \
	skew=$$(sed -n 's/^slow: .* clk registers, .* skew \([0-9.]*\) ns$$/\1/p' $$report); \
	[ -n "$$skew" ] || { echo "grade-clock: no slow skew in $$report"; exit 1; }; \
	grep "^slow: .* clk registers" $$report; \
	awk -v skew=$$skew -v aim=$(GRADE_SKEW_AIM) 'BEGIN { printf "grade-clock: skew %.3f ns at the slow corner, aim %.2f ns %s\n", \
	  skew, aim, skew <= aim ? "met" : "missed" }'

# the grade's own checks that read both levels' sign-off runs and the layout;
# flat timing, the grids, antennas, minimum area, the simulations and the
# hand-off run in stages of their own
# Only the speed grade has released masks to hold: release 1.2's partition and
# release 1.4's top. lp lays out both levels anew.
GRADE_LAYER_CHECKS := $(if $(SPEED_GRADE),layers-quad-release layers-top-release)
# lp's power and clock tables against the released levels (flow/power.mk)
GRADE_TABLE_CHECKS := $(if $(SPEED_GRADE),,$(if $(filter lp,$(VARIANT)),power-table clock-table-release))

grade-checks:
	@status=0; \
	$(MAKE) $(GRADE_CHECK_FLAGS) grade-periods || status=1; \
	$(MAKE) $(GRADE_CHECK_FLAGS) grade-crossing-skew || status=1; \
	$(MAKE) $(GRADE_CHECK_FLAGS) check-quad check-top || status=1; \
	$(MAKE) $(GRADE_CHECK_FLAGS) grade-columns || status=1; \
	$(MAKE) $(GRADE_CHECK_FLAGS) grade-clock || status=1; \
	for check in $(strip $(GRADE_LAYER_CHECKS) $(GRADE_TABLE_CHECKS)); do $(MAKE) $(GRADE_CHECK_FLAGS) $$check || status=1; done; \
	echo "grade-checks: exit $$status"; exit $$status

endif
