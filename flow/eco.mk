# POST-ROUTE STAGE
# Slew, setup (Vt swaps only) and hold are repaired on the extracted routed
# database, and only the nets that the repair changed are routed again (see
# flow/scripts/eco_route.tcl for the methods and the fallback). No database
# is saved while a routing violation remains or any corner's slack is worse
# than before.
eco_inputs  = $(ROUTE_DIR)/detail_route.odb $(ROUTE_SDC) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
              $(addprefix $(ROUTE_SCRIPTS)/,hold_repair.tcl eco_extract.tcl eco_route.tcl eco_scratch.tcl)
eco_output  = $(ROUTE_DIR)/eco.odb
eco_threads = 8

.PHONY: eco

eco: $(eco_output)

$(eval $(call route_stage,eco))
