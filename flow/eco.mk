# ECO

# No database is saved while a routing violation remains or any corner's
# slack is worse than before.
eco_inputs  = $(ROUTE_DIR)/detail_route.odb $(ROUTE_SDC) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
eco_output  = $(ROUTE_DIR)/eco.odb
eco_threads = 8

.PHONY: eco

eco: $(eco_output)

$(eval $(call route_stage,eco))
