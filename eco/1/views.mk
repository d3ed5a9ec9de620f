# VIEWS
# Release 1.1's views are made by 1.0's rules and scripts from the ECO's final
# database, each corner's model in a session of its own, into folders of
# their own. 1.0's build and committed views are left as they are.
ECO1_VIEWS_DB   ?= $(ECO1_FINAL_DIR)/final.odb
ECO1_VIEWS_GDS  ?= $(ECO1_FINAL_DIR)/final.gds
ECO1_VIEWS_FLOW ?= $(abspath $(ECO1_BUILD))/flow
ECO1_VIEWS_DIR  ?= $(abspath $(ECO1_BUILD))/views
ECO1_VIEWS_MAKE  = $(MAKE) --no-print-directory -o $(abspath $(ECO1_VIEWS_DB)) FLOW_BUILD=$(ECO1_VIEWS_FLOW) VIEWS_DIR=$(ECO1_VIEWS_DIR) \
                   VIEWS_DB=$(abspath $(ECO1_VIEWS_DB)) VIEWS_GDS=$(abspath $(ECO1_VIEWS_GDS))

.PHONY: eco1-views eco1-views-check output-timing output-timing-bad

eco1-views: $(ECO1_VIEWS_DB)
	$(ECO1_VIEWS_MAKE) views output-timing

eco1-views-check: $(ECO1_VIEWS_DB)
	$(ECO1_VIEWS_MAKE) views-check

# OUTPUT TIMING
# write_timing_model gives each output one clock-to-output arc, from the
# latest path, and has no setting for the earliest. The earliest path at
# every output is measured beside it in each corner's own session, and the
# largest difference of each port goes into a table for the integration
# notes.
OUTPUT_TIMING_SCRIPTS := $(addprefix $(SYNTH_ROOT)/eco/1/,views_output_timing.tcl views_output_table.tcl)
OUTPUT_TIMING_TABLE   := $(VIEWS_WORK)/output_timing.rst

define output_timing_corner
output_timing_$(1)_inputs := $(VIEWS_DB) $(VIEWS_DIR)/mauchline_sr_$(1).spef $(VIEWS_SDC) $(SDC_PROCEDURES) \
                             $(VIEWS_SETTINGS) $(SYNTH_ROOT)/eco/1/views_output_timing.tcl
$$(eval $$(call views_stamp,output_timing_$(1),$$(output_timing_$(1)_inputs)))

$(VIEWS_WORK)/output_timing_$(1).txt: $(VIEWS_WORK)/output_timing_$(1).sha256
	rm -f $$@
	$(VIEWS_RUN) VIEWS_CORNER=$(1) VIEWS_OUTPUT_TIMING=$$@ $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/output_timing_$(1).log \
	  $(SYNTH_ROOT)/eco/1/views_output_timing.tcl
endef
$(foreach corner,ss ff,$(eval $(call output_timing_corner,$(corner))))

$(OUTPUT_TIMING_TABLE): $(VIEWS_WORK)/output_timing_ss.txt $(VIEWS_WORK)/output_timing_ff.txt $(OUTPUT_TIMING_SCRIPTS)
	rm -f $@
	tclsh $(SYNTH_ROOT)/eco/1/views_output_table.tcl $(filter %.txt,$^) $@

output-timing: $(OUTPUT_TIMING_TABLE)
	cat $<

# Must fail: an exception that cuts every path to out_valid leaves the port
# without figures, and the FF session must stop on it and write none.
OUTPUT_TIMING_BAD := $(FLOW_BUILD)/output_timing_bad

output-timing-bad: $(VIEWS_DB) $(VIEWS_DIR)/mauchline_sr_ff.spef $(VIEWS_SDC)
	rm -rf $(OUTPUT_TIMING_BAD)
	@mkdir -p $(OUTPUT_TIMING_BAD)
	cat $(VIEWS_SDC) $(VIEW_CASES)/untimed_out_valid.sdc > $(OUTPUT_TIMING_BAD)/model.sdc
	$(VIEWS_RUN) VIEWS_SDC=$(OUTPUT_TIMING_BAD)/model.sdc VIEWS_CORNER=ff VIEWS_OUTPUT_TIMING=$(OUTPUT_TIMING_BAD)/output_timing_ff.txt \
	  $(VIEWS_OPENROAD) $(SYNTH_ROOT)/eco/1/views_output_timing.tcl > $(OUTPUT_TIMING_BAD)/run.log 2>&1; test $$? -ne 0
	grep -E "^OUTPUT TIMING ff FAIL out_valid (rise|fall) has no clocked path" $(OUTPUT_TIMING_BAD)/run.log
	test $$(grep -c "^OUTPUT TIMING ff FAIL " $(OUTPUT_TIMING_BAD)/run.log) -eq 2
	test ! -e $(OUTPUT_TIMING_BAD)/output_timing_ff.txt
