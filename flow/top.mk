# Top level after placement: clock tree, routing, fill, GDS and the trunk
# check. Each target runs its own stages again on the database before it, so
# they are called in order (make cts-top global-route-top route-top final-top).

TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_REPORTS := build/cep_top/reports/ihp-sg13g2/cep_top/$(VARIANT)
TOP_QUAD_GDS ?= $(QUAD_VIEWS)/6_final.gds

# placement density of the bands and strips, and each bank's registers in
# its own column
# A grade's own-column test also holds the read stage and the boxes' cells.
STRIP_READ_STAGE := $(shell sed -n 's/^export BANK_READ_STAGE = //p' flow/cep_top/$(VARIANT).mk 2>/dev/null)
STRIP_DENSITY_OPTIONS ?= $(if $(STRIP_READ_STAGE),--read-stage $(STRIP_READ_STAGE) --held-min 1.0)
PLACE_REPORT_top = set -o pipefail; $(PYTHON) scripts/strip_density.py $(TOP_PLACED).def $(PDK_LEFS) $(QUAD_VIEWS)/cep_quad.lef \
  $(STRIP_DENSITY_OPTIONS) | tee $(TOP_REPORTS)/3_strips.rpt

.PHONY: cts-top global-route-top route-top final-top eco-top gds-top check-trunk-top

$(TOP_PLACED):
	$(MAKE) --no-print-directory place-top

cts-top: $(TOP_PLACED)
	$(TOP_FLOW) do-cts

global-route-top:
	$(TOP_FLOW) do-5_1_grt

route-top:
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FLOW) 5_route.odb.def
	$(PYTHON) scripts/check_trunk.py $(TOP_RESULTS)/5_route.odb.def $(PDK_LEFS) $(QUAD_VIEWS)/cep_quad.lef

final-top:
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/cep_top/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_trunk

# late repair on the routed database, then the final report again if it
# changed anything
eco-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	grep -q "nothing to repair" $(TOP_REPORTS)/7_eco.rpt || { \
	  $(TOP_FLOW) do-6_report && \
	  $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/cep_top/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_trunk; }

# The partitions' GDS is merged in, so this waits for the routed partition.
gds-top: $(TOP_QUAD_GDS)
	$(TOP_FLOW) do-gds

check-trunk-top:
	$(TOP_FLOW) 5_route.odb.def
	$(PYTHON) scripts/check_trunk.py $(TOP_RESULTS)/5_route.odb.def $(PDK_LEFS) $(QUAD_VIEWS)/cep_quad.lef

# Antenna rules on the merged GDS, layer by layer
# Sign-off's antenna check reads the top's LEF views, so it sees neither side
# of a net that crosses a partition's edge. The kit's antenna deck sees both in
# the merged GDS, but takes a net as protected on every layer once a diode or
# driver joins it through any layer, a higher one included. This target
# derives, in the build folder, a copy of the kit's deck in which a diode
# protects a gate only on the layers whose metal, counted upwards, already
# joins it, and every other ratio is held to the limit without a diode; it runs
# the copy on the top's merged GDS and fails on any marker, on a missing
# report, or if a deck edit found nothing to change.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR ?= build/antenna
ANTENNA_GDS ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_TOP ?= cep_top
ANTENNA_TIMEOUT ?= 5400

.PHONY: antenna-strict
antenna-strict:
	mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(ANTENNA_DIR)/strict.drc
	for edit in "has_diode', 0)" '"d" => diode' 'area(d) > 0.16 ? 0 : area' "script_dir = '/"; do \
	  grep -qF "$$edit" $(ANTENNA_DIR)/strict.drc || { echo "antenna-strict: the deck edit '$$edit' found nothing"; exit 1; }; done
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb) > $(ANTENNA_DIR)/$(ANTENNA_TOP).log 2>&1
	$(PYTHON) -c 'import sys, xml.etree.ElementTree as et; r = et.parse(sys.argv[1]).getroot(); \
	  n = len(r.findall("./items/item")); c = len(r.findall("./categories/category")); \
	  print(f"antenna-strict: {n} markers in {c} rules"); sys.exit(0 if n == 0 and c > 0 else 1)' $(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb

# Minimum-area markers of the top's sign-off drc, measured in the merged GDS
# Sign-off checks the top with each partition as a black box, which keeps part
# of the partition's metal near its edge and none of its vias; a wire there
# that ends in a via stack can then stand alone under the minimum area. This
# measures the metal under each such marker in the top's merged GDS, where the
# partition's via pads join it, and fails if any stands there too.
MIN_AREA_RULES ?= M3.d:30/0,30/2:0.144
MIN_AREA_GDS ?= $(TOP_RESULTS)/6_final.gds
MIN_AREA_DRC ?= build/signoff/cep_top/drc
.PHONY: min-area-recheck
min-area-recheck:
	set -e; for rule in $(MIN_AREA_RULES); do \
	  IFS=: read name layers minimum <<< "$$rule"; \
	  $${PYTHON_EXE:-python3} scripts/min_area_recheck.py --gds $(MIN_AREA_GDS) --top cep_top \
	    --rule $$name --layers $$layers --min $$minimum $(MIN_AREA_DRC)/*.lyrdb; done
