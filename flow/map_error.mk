# Release 1.3: the map error flag as a metal-only change of the compact top.
# The change is a stage of its own (flow variant compact_eco), which starts
# from a copy of the compact top's final database and never writes into the
# compact folders. The partition stays release 1.2's.

ECO_VARIANT := compact_eco
ECO_START := build/cep_top/results/ihp-sg13g2/cep_top/compact
ECO_RESULTS := build/cep_top/results/ihp-sg13g2/cep_top/$(ECO_VARIANT)
ECO_REPORTS := build/cep_top/reports/ihp-sg13g2/cep_top/$(ECO_VARIANT)
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/cep_top/config.mk FLOW_VARIANT=$(ECO_VARIANT) WORK_HOME=$(PROJECT)/build/cep_top \
  -o $(PROJECT)/$(ECO_RESULTS)/1_2_yosys.v -o $(PROJECT)/$(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: map-error-top map-error-timing

# the change, then the final report, DEF and merged GDS of the changed top
map-error-top:
	test -e $(ECO_START)/6_final.odb || { echo "map-error-top: build the compact top first (make VARIANT=compact ... gds-top)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) build/cep_top/logs/ihp-sg13g2/cep_top/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/cep_top/map_error_eco.tcl RUN_LOG_NAME_STEM=7_map_error
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds

# the change's paths in every mode at the slow and fast corners, on the start
# database (before) and on the changed one (after)
MAP_ERROR_MODES := func shift capture mbist
map-error-timing:
	for mode in $(MAP_ERROR_MODES); do \
	  (echo "set ::SIGNOFF_MODE $$mode"; cat $(TOP_SDC)) > $(ECO_RESULTS)/7_$$mode.sdc || exit 1; \
	  for state in before:6_eco_start.odb after:6_final.odb; do \
	    $(ECO_FLOW) run MAP_ERROR_MODE=$$mode MAP_ERROR_LABEL=$${state%%:*} MAP_ERROR_DB=$${state##*:} \
	      RUN_SCRIPT=$(PROJECT)/flow/cep_top/map_error_timing.tcl RUN_LOG_NAME_STEM=7_map_error_timing_$${state%%:*}_$$mode || exit 1; \
	  done; \
	done
	cat $(ECO_REPORTS)/7_map_error_timing_*.rpt

# picture of the change, with the changed nets and the used spare modules
.PHONY: picture-map-error
picture-map-error:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PDK_LEFS) $(QUAD_VIEWS)/cep_quad.lef" PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	  PICTURE_SPARES=$(ECO_RESULTS)/map_error_spares.txt PICTURE_NETS=$(ECO_RESULTS)/map_error_nets.txt \
	  PICTURE_PNG=doc/images/cep_top_eco_change.png openroad -gui -exit -no_init -no_splash $(PROJECT)/flow/picture_eco.tcl

# spare cells of the changed top, with the used ones listed, on the tiles of
# the compact top's placement (the fill cut the routed rows into pieces)
.PHONY: map-error-spares
map-error-spares:
	$(PYTHON) scripts/check_floorplan.py cep_top --spares $(ECO_RESULTS)/6_final.def $(ECO_START)/3_place.odb.def \
	  --used $(ECO_RESULTS)/map_error_spares.txt
