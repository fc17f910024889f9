# supply grid: power at the rated junction, drop and current density

EM_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
EM_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
EM_SCALE ?= 1.25
EM_BAR ?= 60

# A cut layer's limit is judged per cut and per square micron of cut, except in
# the base outline, which keeps release 1.1's grid and only reports the second.
EM_CUT_READING ?= $(if $(filter base,$(VARIANT)),cut,both)

# The file changes only with the reading, so a report of the other reading is
# never reused.
EM_READING ?= build/em/cut_reading
.PHONY: em-reading
$(EM_READING): em-reading
	@mkdir -p $(@D)
	@echo $(EM_CUT_READING) | cmp -s - $@ || echo $(EM_CUT_READING) > $@

# each level's sign-off folder and configuration
EM_SIGNOFF_cep_quad ?= build/signoff/cep_quad
EM_SIGNOFF_cep_top ?= build/signoff/cep_top
EM_CONFIG_cep_quad ?= signoff/cep_quad.toml
EM_CONFIG_cep_top ?= signoff/cep_top.toml

EM_LEFS_cep_quad := $(EM_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
EM_LEFS_cep_top := $(EM_SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(abspath build/cep_quad/results/ihp-sg13g2/cep_quad/$(QUAD_VARIANT)/cep_quad.lef)

# power at the rated junction
# Each cell's leakage is bounded at 125 C and 1.20 V from the kit's slow views,
# times the typical over slow process ratio of the kit's device models; internal
# and switching power stay those of the sign-off power run (typical corner).
HOT_DIR ?= build/hot
HOT_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HOT_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HOT_LIBS := $(HOT_CELL_LIB)/sg13g2_stdcell_slow_1p35V_125C.lib $(HOT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HOT_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(HOT_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
HOT_LEVELS := cep_quad cep_top

.PHONY: hot-power
hot-power: $(foreach level,$(HOT_LEVELS),$(HOT_DIR)/$(level)/instances.tsv)

$(foreach level,$(HOT_LEVELS),$(HOT_DIR)/$(level)/instances.tsv) &: \
    $(foreach level,$(HOT_LEVELS),$(EM_SIGNOFF_$(level))/power/instances.tsv) $(HOT_LIBS) scripts/hot_leakage.py
	mkdir -p $(HOT_DIR)
	set -o pipefail; $(PYTHON) scripts/hot_leakage.py --cells $(word 1,$(HOT_LIBS)) --cells-low $(word 2,$(HOT_LIBS)) \
	  $(foreach lib,$(wordlist 3,$(words $(HOT_LIBS)),$(HOT_LIBS)),--macro $(lib)) --spice $(HOT_DIR)/spice \
	  $(foreach level,$(HOT_LEVELS),--level $(level)=$(EM_SIGNOFF_$(level))/power/instances.tsv,$(HOT_DIR)/$(level)/instances.tsv) \
	  | tee $(HOT_DIR)/leakage.rpt.tmp
	mv $(HOT_DIR)/leakage.rpt.tmp $(HOT_DIR)/leakage.rpt

# SRAMs at their table energy, in lp alone
# Sign-off counts each bank at about half its access energy, because the
# wrapper drives MEN with REN or WEN from one net and sign-off weighs the SRAM
# view's when conditions as if the pins were independent (Power recovery,
# Trial P1). The grids of lp therefore read copies of the hot tables with
# every SRAM's internal power taken with its enables tied.
ifneq ($(filter lp,$(VARIANT)),)
SRAM_TABLE_LIBS := $(HOT_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(HOT_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: sram-table
sram-table: $(foreach level,$(HOT_LEVELS),$(HOT_DIR)/$(level)/instances_sram_table.tsv)

define sram_table
$(HOT_DIR)/$(1)/instances_sram_table.tsv: $(HOT_DIR)/$(1)/instances.tsv $(EM_SIGNOFF_$(1))/power/instances.tsv \
    $(EM_SIGNOFF_$(1))/activity/activity.tcl $(EM_SIGNOFF_$(1))/layout/final.v $(EM_SIGNOFF_$(1))/report.json \
    $(SRAM_TABLE_LIBS) scripts/sram_table_power.py scripts/power_map.py
	set -o pipefail; $$(PYTHON) scripts/sram_table_power.py --hot $$< --signoff $(EM_SIGNOFF_$(1)) \
	  $$(foreach lib,$$(SRAM_TABLE_LIBS),--liberty $$(lib)) --out $$@ | tee $(HOT_DIR)/$(1)/sram_table.rpt.tmp
	mv $(HOT_DIR)/$(1)/sram_table.rpt.tmp $(HOT_DIR)/$(1)/sram_table.rpt
endef
$(foreach level,$(HOT_LEVELS),$(eval $(call sram_table,$(level))))

EM_POWER ?= $(HOT_DIR)/%/instances_sram_table.tsv
endif

# The grid runs read these power tables, % standing for the level.
# EM_POWER=build/signoff/%/power/instances.tsv gives the typical corner's.
EM_POWER ?= $(HOT_DIR)/%/instances.tsv
em_power = $(subst %,$(1),$(EM_POWER))

# merged grid of both levels, fed only at the top's ten TopMetal2 taps
# The top's and the partition's DEF come from their sign-off runs, the instance
# powers from EM_POWER and the feed points from the top's sign-off
# configuration. The merged grid is solved twice, by the place-and-route tool's
# solver (router) and by OpenROAD's (openroad), whose meshes differ; each result
# is judged.
# Both solve at the peak workload's power. The grid is linear, so drop and
# current density are judged at MERGED_SCALE times those of the solution.
MERGED_DIR ?= build/merged
MERGED_SUPPLY := 1.2
MERGED_SCALE := $(EM_SCALE)
MERGED_LIMIT ?= 2
MERGED_THREADS := 1
MERGED_TIMEOUT ?= 1800
MERGED_SOLVERS := router openroad
MERGED_EXE_router = $(OPENROAD_EXE)
MERGED_EXE_openroad = $(shell command -v openroad)
MERGED_SRAM_LEFS := $(EM_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(EM_SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
MERGED_CELL_LEF := $(MERGED_DIR)/cells.lef
MERGED_LEF_LIST := $(EM_TECH_LEF) $(abspath $(MERGED_CELL_LEF)) $(MERGED_SRAM_LEFS)
# Every one of these layers needs a figure inside and outside the partitions.
# Metal2 and Metal3 carry no wire of either grid, only the via stacks.
MERGED_LAYERS := Metal1,Via1,Via2,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
MERGED_ACTIVITY := cep_top cep_quad
MERGED_MAP_SOLVER ?= openroad
MERGED_SOURCES_CONFIG ?= signoff/variant/cep_top.$(VARIANT).toml
merged_sources = $(shell $(PYTHON) -c 'import tomllib; c = tomllib.load(open("$(MERGED_SOURCES_CONFIG)", "rb")); \
  print(";".join(" ".join(str(v) for v in p) for p in c["power"]["sources"]["$(1)"]))')

.PHONY: merged-grid picture-drop
merged-grid: $(foreach solver,$(MERGED_SOLVERS),$(MERGED_DIR)/$(solver)/drop.rpt $(MERGED_DIR)/$(solver)/em.rpt) \
  $(MERGED_DIR)/handoff.rpt

$(MERGED_DIR)/merged.def: $(EM_SIGNOFF_cep_top)/layout/final.def $(EM_SIGNOFF_cep_quad)/layout/final.def \
    $(call em_power,cep_top) $(call em_power,cep_quad) scripts/merge_grid.py
	mkdir -p $(MERGED_DIR)
	set -o pipefail; $(PYTHON) scripts/merge_grid.py --top $(EM_SIGNOFF_cep_top)/layout/final.def \
	  --block cep_quad=$(EM_SIGNOFF_cep_quad)/layout/final.def \
	  --top-power $(call em_power,cep_top) \
	  --block-power cep_quad=$(call em_power,cep_quad) \
	  --out $@.tmp --map $(MERGED_DIR)/map.tsv --powers $(MERGED_DIR)/powers.tsv \
	  --regions $(MERGED_DIR)/regions.txt | tee $(MERGED_DIR)/merge.log
	mv $@.tmp $@

# the cells' supply pins as one contact each (see scripts/cell_contacts.py), for both solvers
$(MERGED_CELL_LEF): $(EM_CELL_LEF) scripts/cell_contacts.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_contacts.py $< $@.tmp
	mv $@.tmp $@

define merged_solver
$(MERGED_DIR)/$(1)/%.current.csv: $(MERGED_DIR)/merged.def $(MERGED_CELL_LEF) scripts/merged_ir.tcl
	test -x "$$(MERGED_EXE_$(1))" || { echo "merged grid: no solver for $(1)"; exit 1; }
	mkdir -p $$(@D)
	rm -f $$@ $(MERGED_DIR)/$(1)/$$*.voltage.csv
	cd $(MERGED_DIR)/$(1) && MERGED_LEFS="$$(MERGED_LEF_LIST)" MERGED_DEF=$$(abspath $$<) \
	  MERGED_POWERS=$$(abspath $(MERGED_DIR)/powers.tsv) MERGED_NET=$$* MERGED_VOLTS=$$(MERGED_SUPPLY) \
	  MERGED_SOURCES="$$(call merged_sources,$$*)" MERGED_OUT=$$* \
	  timeout $$(MERGED_TIMEOUT) $$(MERGED_EXE_$(1)) -no_splash -no_init -threads $$(MERGED_THREADS) -exit \
	  $$(abspath scripts/merged_ir.tcl) > $$*.log 2>&1 || { tail -5 $$*.log; exit 1; }
	grep -q '^merged_ir: finished' $(MERGED_DIR)/$(1)/$$*.log
	test -s $$@ && test -s $(MERGED_DIR)/$(1)/$$*.voltage.csv

$(MERGED_DIR)/$(1)/drop.rpt: $(MERGED_DIR)/$(1)/VDD.current.csv $(MERGED_DIR)/$(1)/VSS.current.csv scripts/merged_drop.py
	set -o pipefail; $$(PYTHON) scripts/merged_drop.py $(MERGED_DIR)/$(1) --map $(MERGED_DIR)/map.tsv \
	  --net VDD=$$(MERGED_SUPPLY) --net VSS=0 --supply $$(MERGED_SUPPLY) --scale $$(MERGED_SCALE) \
	  --limit $$(MERGED_LIMIT) --figures $(MERGED_DIR)/$(1)/drop.tsv.tmp | tee $$@.tmp
	mv $(MERGED_DIR)/$(1)/drop.tsv.tmp $(MERGED_DIR)/$(1)/drop.tsv
	mv $$@.tmp $$@

$(MERGED_DIR)/$(1)/em.rpt: $(MERGED_DIR)/$(1)/VDD.current.csv $(MERGED_DIR)/$(1)/VSS.current.csv scripts/em_check.py \
    $(EM_READING)
	set -o pipefail; $$(PYTHON) scripts/em_check.py $(MERGED_DIR)/$(1) --def $(MERGED_DIR)/merged.def \
	  --tech-lef $$(EM_TECH_LEF) $$(foreach lef,$$(filter-out $$(EM_TECH_LEF),$$(MERGED_LEF_LIST)),--macro-lef $$(lef)) \
	  --net VDD --net VSS --scale $$(MERGED_SCALE) --bar $$(EM_BAR) --cut-reading $$(EM_CUT_READING) \
	  $$$$(sed 's/^/--region /' $(MERGED_DIR)/regions.txt) --figures $(MERGED_DIR)/$(1)/em.tsv.tmp \
	  --vias $(MERGED_DIR)/$(1)/vias.tsv.tmp | tee $$@.tmp
	mv $(MERGED_DIR)/$(1)/em.tsv.tmp $(MERGED_DIR)/$(1)/em.tsv
	mv $(MERGED_DIR)/$(1)/vias.tsv.tmp $(MERGED_DIR)/$(1)/vias.tsv
	mv $$@.tmp $$@
endef
$(foreach solver,$(MERGED_SOLVERS),$(eval $(call merged_solver,$(solver))))

# hand-off figures at 1.25 times the peak workload, with the workload's run named
$(MERGED_DIR)/handoff.rpt: $(foreach solver,$(MERGED_SOLVERS),$(MERGED_DIR)/$(solver)/drop.rpt $(MERGED_DIR)/$(solver)/em.rpt) \
    $(foreach level,$(MERGED_ACTIVITY),$(EM_SIGNOFF_$(level))/activity/run.log) scripts/merged_handoff.py
	set -o pipefail; $(PYTHON) scripts/merged_handoff.py \
	  $(foreach solver,$(MERGED_SOLVERS),--solver $(solver)=$(MERGED_DIR)/$(solver)) \
	  --regions $(MERGED_DIR)/regions.txt --layers $(MERGED_LAYERS) \
	  --powers $(MERGED_DIR)/powers.tsv --map $(MERGED_DIR)/map.tsv \
	  $(foreach level,$(MERGED_ACTIVITY),--activity $(level)=$(EM_CONFIG_$(level)),$(EM_SIGNOFF_$(level))/activity/run.log) \
	  --scale $(MERGED_SCALE) --supply $(MERGED_SUPPLY) --drop-limit $(MERGED_LIMIT) --bar $(EM_BAR) \
	  --cut-reading $(EM_CUT_READING) | tee $@.tmp
	mv $@.tmp $@

# drop map of one solution beside the routed pictures
picture-drop: $(MERGED_DIR)/$(MERGED_MAP_SOLVER)/drop.rpt scripts/drop_map.py
	$${PYTHON_EXE:-python3} scripts/drop_map.py $(MERGED_DIR)/$(MERGED_MAP_SOLVER) --def $(MERGED_DIR)/merged.def \
	  $(foreach lef,$(MERGED_SRAM_LEFS),--macro-lef $(lef)) --regions $(MERGED_DIR)/regions.txt \
	  --net VDD=$(MERGED_SUPPLY) --net VSS=0 \
	  --tap "VDD=$(call merged_sources,VDD)" --tap "VSS=$(call merged_sources,VSS)" \
	  --scale $(MERGED_SCALE) --supply $(MERGED_SUPPLY) --limit $(MERGED_LIMIT) --solver $(MERGED_MAP_SOLVER) \
	  --out doc/images/merged_drop.png

# Each level's grid is solved alone, as sign-off's IR run feeds it: the
# partition over its TopMetal1 pins, the top at its ten taps with each partition
# drawing its own level's power at its pins. Sign-off's own solution joins a
# cell's supply terminal to every rail node under the cell, so the levels are
# solved again here with the one-contact cell LEF of the merged grid
# (scripts/cell_contacts.py), by both solvers of the merged grid, and each
# solution is judged. The drop is judged at the peak workload's power against
# the level's share in its sign-off limits.
EM_DIR ?= build/em
EM_LEVELS := cep_quad cep_top
EM_SOURCES_cep_quad = pins
EM_SOURCES_cep_top = $(call merged_sources,$(1))
EM_POWERS_cep_quad = --label cep_quad
EM_POWERS_cep_top = --block cep_quad=$(call em_power,cep_quad)
EM_POWER_FILES_cep_quad = $(call em_power,cep_quad)
EM_POWER_FILES_cep_top = $(call em_power,cep_top) $(call em_power,cep_quad)
em_share = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/$(1).limits.toml", "rb"))["limits"]["ir_drop_pct"])')

.PHONY: em em-quad em-top em-signoff-quad em-signoff-top
em: em-quad em-top

em-quad: $(foreach solver,$(MERGED_SOLVERS),$(EM_DIR)/cep_quad/$(solver)/em.rpt $(EM_DIR)/cep_quad/$(solver)/drop.rpt)

em-top: $(foreach solver,$(MERGED_SOLVERS),$(EM_DIR)/cep_top/$(solver)/em.rpt $(EM_DIR)/cep_top/$(solver)/drop.rpt)

define em_level
$(EM_DIR)/$(1)/powers.tsv: $$(EM_POWER_FILES_$(1)) scripts/level_powers.py scripts/merge_grid.py
	mkdir -p $$(@D)
	$$(PYTHON) scripts/level_powers.py --power $$(call em_power,$(1)) $$(EM_POWERS_$(1)) \
	  --powers $$@.tmp --map $(EM_DIR)/$(1)/map.tsv
	mv $$@.tmp $$@
endef
$(foreach level,$(EM_LEVELS),$(eval $(call em_level,$(level))))

define em_solver
$(EM_DIR)/$(1)/$(2)/%.current.csv: $(EM_DIR)/$(1)/powers.tsv $(EM_SIGNOFF_$(1))/layout/final.def $(MERGED_CELL_LEF) \
    scripts/merged_ir.tcl
	test -x "$$(MERGED_EXE_$(2))" || { echo "em: no solver for $(2)"; exit 1; }
	mkdir -p $$(@D)
	rm -f $$@ $(EM_DIR)/$(1)/$(2)/$$*.voltage.csv
	cd $(EM_DIR)/$(1)/$(2) && \
	  MERGED_LEFS="$$(EM_TECH_LEF) $$(abspath $$(MERGED_CELL_LEF)) $$(EM_LEFS_$(1))" \
	  MERGED_DEF=$$(abspath $(EM_SIGNOFF_$(1))/layout/final.def) MERGED_POWERS=$$(abspath $(EM_DIR)/$(1)/powers.tsv) \
	  MERGED_NET=$$* MERGED_VOLTS=$$(MERGED_SUPPLY) MERGED_SOURCES="$$(call EM_SOURCES_$(1),$$*)" MERGED_OUT=$$* \
	  timeout $$(MERGED_TIMEOUT) $$(MERGED_EXE_$(2)) -no_splash -no_init -threads $$(MERGED_THREADS) -exit \
	  $$(abspath scripts/merged_ir.tcl) > $$*.log 2>&1 || { tail -5 $$*.log; exit 1; }
	grep -q '^merged_ir: finished' $(EM_DIR)/$(1)/$(2)/$$*.log
	test -s $$@ && test -s $(EM_DIR)/$(1)/$(2)/$$*.voltage.csv

$(EM_DIR)/$(1)/$(2)/em.rpt: $(EM_DIR)/$(1)/$(2)/VDD.current.csv $(EM_DIR)/$(1)/$(2)/VSS.current.csv scripts/em_check.py \
    $(EM_READING)
	set -o pipefail; $$(PYTHON) scripts/em_check.py $(EM_DIR)/$(1)/$(2) --def $(EM_SIGNOFF_$(1))/layout/final.def \
	  --tech-lef $$(EM_TECH_LEF) --macro-lef $$(MERGED_CELL_LEF) $$(foreach lef,$$(EM_LEFS_$(1)),--macro-lef $$(lef)) \
	  --net VDD --net VSS --scale $$(EM_SCALE) --bar $$(EM_BAR) --cut-reading $$(EM_CUT_READING) \
	  --figures $(EM_DIR)/$(1)/$(2)/em.tsv.tmp --vias $(EM_DIR)/$(1)/$(2)/vias.tsv.tmp | tee $$@.tmp
	mv $(EM_DIR)/$(1)/$(2)/em.tsv.tmp $(EM_DIR)/$(1)/$(2)/em.tsv
	mv $(EM_DIR)/$(1)/$(2)/vias.tsv.tmp $(EM_DIR)/$(1)/$(2)/vias.tsv
	mv $$@.tmp $$@

$(EM_DIR)/$(1)/$(2)/drop.rpt: $(EM_DIR)/$(1)/$(2)/VDD.current.csv $(EM_DIR)/$(1)/$(2)/VSS.current.csv \
    signoff/$(1).limits.toml scripts/merged_drop.py
	set -o pipefail; $$(PYTHON) scripts/merged_drop.py $(EM_DIR)/$(1)/$(2) --map $(EM_DIR)/$(1)/map.tsv \
	  --net VDD=$$(MERGED_SUPPLY) --net VSS=0 --supply $$(MERGED_SUPPLY) --scale 1 \
	  --limit $$(call em_share,$(1)) | tee $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach level,$(EM_LEVELS),$(foreach solver,$(MERGED_SOLVERS),$(eval $(call em_solver,$(level),$(solver)))))

# the check on sign-off's own IR currents, whose mesh links each cell to every rail node under it
em_signoff = mkdir -p $(EM_DIR)/$(1)/signoff && \
  $(PYTHON) scripts/em_check.py $(EM_SIGNOFF_$(1))/ir \
    --def $(EM_SIGNOFF_$(1))/layout/final.def \
    --tech-lef $(EM_TECH_LEF) --macro-lef $(EM_CELL_LEF) \
    $(foreach lef,$(EM_LEFS_$(1)),--macro-lef $(lef)) \
    --net VDD --net VSS --scale $(EM_SCALE) --bar $(EM_BAR) --cut-reading $(EM_CUT_READING) \
  | tee $(EM_DIR)/$(1)/signoff/em.rpt

em-signoff-quad:
	set -o pipefail; $(call em_signoff,cep_quad)

em-signoff-top:
	set -o pipefail; $(call em_signoff,cep_top)
