# Top level after placement: clock tree, routing, fill, GDS and the trunk
# check. Each target runs its own stages again on the database before it, so
# they are called in order (make cts-top global-route-top route-top final-top).

TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_QUAD_GDS ?= $(QUAD_VIEWS)/6_final.gds

.PHONY: cts-top global-route-top route-top final-top gds-top check-trunk-top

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

# The partitions' GDS is merged in, so this waits for the routed partition.
gds-top: $(TOP_QUAD_GDS)
	$(TOP_FLOW) do-gds

check-trunk-top:
	$(TOP_FLOW) 5_route.odb.def
	$(PYTHON) scripts/check_trunk.py $(TOP_RESULTS)/5_route.odb.def $(PDK_LEFS) $(QUAD_VIEWS)/cep_quad.lef
