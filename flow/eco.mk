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

# The stamp as for every route stage. The stage runs the incremental route
# first. A round that it ends with FLW-612 is kept as eco_incremental.log,
# and the stage runs again in a fresh session with the full reroute.
$(ROUTE_DIR)/eco.sha256: route-inputs $(eco_inputs)
	@mkdir -p $(ROUTE_DIR)
	@sha256sum $(eco_inputs) $(ROUTE_SCRIPTS)/settings.tcl $(ROUTE_SCRIPTS)/route_settings.tcl \
	  $(ROUTE_SCRIPTS)/clock_balance.tcl $(ROUTE_SCRIPTS)/eco.tcl > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(eco_output): $(ROUTE_DIR)/eco.sha256
	rm -f $(ROUTE_DIR)/eco_incremental.log
	export ECO_METHOD=incremental; $(ROUTE_RUN) -threads $(eco_threads) -exit -log $(ROUTE_DIR)/eco.log \
	  $(ROUTE_SCRIPTS)/eco.tcl && exit 0; \
	grep -q 'FLW-0612' $(ROUTE_DIR)/eco.log || exit 1; \
	cp $(ROUTE_DIR)/eco.log $(ROUTE_DIR)/eco_incremental.log; \
	export ECO_METHOD=full; $(ROUTE_RUN) -threads $(eco_threads) -exit -log $(ROUTE_DIR)/eco.log $(ROUTE_SCRIPTS)/eco.tcl
