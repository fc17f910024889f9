# layer table and layer comparison of the top's merged GDS

LAYERS_DIR := build/layers
LAYERS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
LAYERS_THREADS ?= 4
LAYERS_GDS ?= build/cep_top/results/ihp-sg13g2/cep_top/$(VARIANT)/6_final.gds
LAYERS_TABLE := $(LAYERS_DIR)/cep_top_$(VARIANT).tsv
LAYERS_RELEASE := runs/release_1.2_layers.tsv

.PHONY: layers-top layers-release layers-eco layers-release-eco layers-quad layers-quad-release layers-top-release

layers-top: $(LAYERS_TABLE)

$(LAYERS_TABLE): $(LAYERS_GDS) scripts/gds_layers.py
	@mkdir -p $(@D)
	$(LAYERS_PYTHON) scripts/gds_layers.py checksum $(LAYERS_GDS) cep_top --threads $(LAYERS_THREADS) > $@.tmp
	mv $@.tmp $@

# A rebuild of release 1.2 must give its committed table exactly, metal
# layers included.
layers-release: $(LAYERS_TABLE)
	$(LAYERS_PYTHON) scripts/gds_layers.py compare --identical $(LAYERS_RELEASE) $(LAYERS_TABLE) cep_top

# release 1.3's change against release 1.2, which may differ on metal and via
# layers only
LAYERS_BEFORE ?= build/cep_top/results/ihp-sg13g2/cep_top/compact/6_final.gds
LAYERS_AFTER ?= build/cep_top/results/ihp-sg13g2/cep_top/compact_eco/6_final.gds

layers-eco:
	@mkdir -p $(LAYERS_DIR)
	set -o pipefail; $(LAYERS_PYTHON) scripts/gds_layers.py compare $(LAYERS_BEFORE) $(LAYERS_AFTER) cep_top \
	  --threads $(LAYERS_THREADS) | tee $(LAYERS_DIR)/eco_compare.txt

# A rebuild of release 1.3's change must give its committed table exactly.
LAYERS_RELEASE_ECO := runs/release_1.3_layers.tsv
LAYERS_ECO_TABLE := $(LAYERS_DIR)/cep_top_compact_eco.tsv

$(LAYERS_ECO_TABLE): $(LAYERS_AFTER) scripts/gds_layers.py
	@mkdir -p $(@D)
	$(LAYERS_PYTHON) scripts/gds_layers.py checksum $(LAYERS_AFTER) cep_top --threads $(LAYERS_THREADS) > $@.tmp
	mv $@.tmp $@

layers-release-eco: $(LAYERS_ECO_TABLE)
	$(LAYERS_PYTHON) scripts/gds_layers.py compare --identical $(LAYERS_RELEASE_ECO) $(LAYERS_ECO_TABLE) cep_top

# A rebuild of the speed grade's top must give release 1.4's table exactly.
LAYERS_RELEASE_GRADE := runs/release_1.4_layers.tsv

ifeq ($(VARIANT),g125)
layers-top-release: $(LAYERS_TABLE)
	$(LAYERS_PYTHON) scripts/gds_layers.py compare --identical $(LAYERS_RELEASE_GRADE) $(LAYERS_TABLE) cep_top
else
layers-top-release:
	@echo "layers-top-release: $(LAYERS_RELEASE_GRADE) is the table of g125's top; run it as make layers-top-release VARIANT=g125"; exit 1
endif

# The partition's own GDS against release 1.2's partition: a kept partition
# (the speed grade's) keeps its masks.
LAYERS_QUAD_GDS ?= build/cep_quad/results/ihp-sg13g2/cep_quad/$(QUAD_VARIANT)/6_final.gds
LAYERS_QUAD_TABLE := $(LAYERS_DIR)/cep_quad_$(QUAD_VARIANT).tsv
LAYERS_QUAD_RELEASE := runs/release_1.2_cep_quad_layers.tsv

layers-quad: $(LAYERS_QUAD_TABLE)

$(LAYERS_QUAD_TABLE): $(LAYERS_QUAD_GDS) scripts/gds_layers.py
	@mkdir -p $(@D)
	$(LAYERS_PYTHON) scripts/gds_layers.py checksum $(LAYERS_QUAD_GDS) cep_quad --threads $(LAYERS_THREADS) > $@.tmp
	mv $@.tmp $@

layers-quad-release: $(LAYERS_QUAD_TABLE)
	$(LAYERS_PYTHON) scripts/gds_layers.py compare --identical $(LAYERS_QUAD_RELEASE) $(LAYERS_QUAD_TABLE) cep_quad
