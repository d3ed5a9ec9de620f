# ECO 1: FLAT WINDOWS TAKE BUCKET 0

ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_CONFIG  := signoff/mauchline_sr_eco1.toml
ECO1_PATCHES  = $(sort $(wildcard eco/1/*.patch))
ECO1_COPIED  := rtl tb model design.json

.PHONY: eco1-source eco1-bench eco1-inputs

# PATCHED SOURCES
# 1.0's sources are copied under build/ and patched there, and the cases are
# written again by the patched model. The bench runs from the project's
# root, so the copy's bench and design.json name the copy's files.
$(ECO1_BUILD)/src.sha256: eco1-inputs
	@mkdir -p $(ECO1_BUILD)
	@{ find $(ECO1_COPIED) tests/cases -type f; echo $(ECO1_PATCHES) eco/1/relocate.py | tr ' ' '\n'; } | LC_ALL=C sort | xargs sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO1_SRC)/design.json: $(ECO1_BUILD)/src.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py > gen_cases.log
	sed -i 's|"tests/cases/|"$(ECO1_SRC)/tests/cases/|' $(ECO1_SRC)/tb/*.sv
	$(PYTHON) eco/1/relocate.py $(ECO1_SRC)/design.json $(ECO1_SRC)

eco1-source: $(ECO1_SRC)/design.json

eco1-inputs: ;

# FUNCTION
eco1-bench: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_function -j $(NUM_CORES)

# SYNTHESIS
# 1.0's synthesis script and settings, on the patched RTL
ECO1_SYNTH_DIR  := $(ECO1_BUILD)/synth
ECO1_SYNTH_WORK := $(ECO1_SYNTH_DIR)/orfs
ECO1_NETLIST    := $(ECO1_SYNTH_DIR)/1_synth.v
ECO1_RTL         = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1_SYNTH_DIR)
	@{ sha256sum $(addprefix $(ECO1_SRC)/,$(ECO1_RTL)) flow/config.mk flow/synth.tcl constraints/mauchline_sr_func.sdc; \
	   echo '$(SYNTH_DONT_USE)'; $(FLOW_HOME)/../tools/install/yosys/bin/yosys -V; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

ECO1_SYNTH_MAKE = $(subst WORK_HOME=$(SYNTH_WORK),WORK_HOME=$(abspath $(ECO1_SYNTH_WORK)),$(SYNTH_MAKE)) \
                  VERILOG_FILES='$(abspath $(addprefix $(ECO1_SRC)/,$(ECO1_RTL)))'

$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	$(ECO1_SYNTH_MAKE) clean_synth
	$(ECO1_SYNTH_MAKE) synth
	cp $(ECO1_SYNTH_WORK)/results/asap7/mauchline_sr/base/1_2_yosys.v $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

# NETLIST PATCH
# The gates between 1.0's netlist and the resynthesised one, proved net by
# net, for the registers whose inputs the change reaches
ECO1_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_PATCH   := $(ECO1_SYNTH_DIR)/patch.json

$(ECO1_SYNTH_DIR)/patch.sha256: $(SYNTH_NETLIST) $(ECO1_NETLIST)
	@sha256sum $^ eco/1/netlist_patch.py > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO1_PATCH): $(ECO1_SYNTH_DIR)/patch.sha256
	rm -f $@
	$(PYTHON) eco/1/netlist_patch.py $(SYNTH_NETLIST) $(ECO1_NETLIST) --liberty '$(ECO1_LIBERTY)/*_SS_*.lib*' \
	  --liberty '$(ECO1_LIBERTY)/fakeram*.lib' --out $@ > $(ECO1_SYNTH_DIR)/patch.log
	cat $(ECO1_SYNTH_DIR)/patch.log | grep -v "^  unmatched"

# ECO ON 1.0'S FINAL DATABASE
# Each stage reads the previous one's files and is redone when the content
# of its inputs or scripts changes. The patch stage adds and places the new
# cells and removes the gates it leaves dead. The changed nets are routed in
# a scratch session with every other wire held, and their wires are spliced
# into the patched database. 1.0's finish stage then fills, writes the GDS
# and extracts.
ECO1_ROUTE_DIR := $(abspath $(ECO1_BUILD))/route
ECO1_FINAL_DIR := $(abspath $(ECO1_BUILD))/final
ECO1_THREADS   ?= 4
ECO1_SCRIPTS   := $(ROUTE_SCRIPTS)/settings.tcl $(ROUTE_SCRIPTS)/route_settings.tcl
ECO1_RUN        = cd $(SYNTH_ROOT) && PLACE_DIR=$(PLACE_DIR) CTS_DIR=$(ECO1_ROUTE_DIR) ROUTE_DIR=$(ECO1_ROUTE_DIR) \
                  FINAL_DIR=$(ECO1_FINAL_DIR) ECO1_DIR=$(ECO1_ROUTE_DIR) ECO1_THREADS=$(ECO1_THREADS) \
                  PYTHON_EXE=$(PYTHON_EXE) QT_QPA_PLATFORM=offscreen
ECO1_OPENROAD   = $(OPENROAD) -no_init -no_splash -threads $(ECO1_THREADS) -exit

eco1_patch_inputs   = $(finish_output) $(FINAL_DIR)/final.spef $(ECO1_PATCH) $(ROUTE_SDC) eco/1/patch.tcl
eco1_route_inputs   = $(ECO1_ROUTE_DIR)/patched.odb eco/1/route_scratch.tcl eco/1/route_splice.tcl
eco1_finish_inputs  = $(ECO1_ROUTE_DIR)/routed.odb $(ROUTE_SDC) $(ROUTE_SCRIPTS)/finish.tcl $(ROUTE_SCRIPTS)/stream_gds.py

# The finish stage writes 1.0's extraction beside its database.
$(FINAL_DIR)/final.spef: $(finish_output) ;

define eco1_stamp
$(ECO1_ROUTE_DIR)/$(1).sha256: eco1-inputs $$(eco1_$(1)_inputs)
	@mkdir -p $(ECO1_ROUTE_DIR) $(ECO1_FINAL_DIR)
	@sha256sum $$(eco1_$(1)_inputs) $(ECO1_SCRIPTS) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(foreach stage,patch route finish,$(eval $(call eco1_stamp,$(stage))))

$(ECO1_ROUTE_DIR)/patched.odb: $(ECO1_ROUTE_DIR)/patch.sha256
	rm -f $@
	$(ECO1_RUN) ECO1_START=$(finish_output) ECO1_START_SPEF=$(FINAL_DIR)/final.spef ECO1_PATCH=$(ECO1_PATCH) \
	  $(ECO1_OPENROAD) -log $(ECO1_ROUTE_DIR)/patch.log eco/1/patch.tcl

# A round routes in the scratch session, splices and checks. A router marker
# on a changed net becomes a keep-out of the next round (status 3).
$(ECO1_ROUTE_DIR)/routed.odb: $(ECO1_ROUTE_DIR)/route.sha256
	rm -f $@ $(ECO1_ROUTE_DIR)/keepouts.txt
	for round in 1 2 3; do \
	  $(ECO1_RUN) $(ECO1_OPENROAD) -log $(ECO1_ROUTE_DIR)/scratch_$$round.log eco/1/route_scratch.tcl || exit 1; \
	  $(ECO1_RUN) $(ECO1_OPENROAD) -log $(ECO1_ROUTE_DIR)/splice_$$round.log eco/1/route_splice.tcl; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit 1; fi; \
	done; \
	echo "eco1: router markers on changed nets after three rounds" >&2; \
	exit 1

$(ECO1_FINAL_DIR)/final.odb: $(ECO1_ROUTE_DIR)/finish.sha256
	rm -f $@
	$(ECO1_RUN) FINISH_START_DB=$(ECO1_ROUTE_DIR)/routed.odb $(ECO1_OPENROAD) -log $(ECO1_FINAL_DIR)/finish.log \
	  $(ROUTE_SCRIPTS)/finish.tcl

.PHONY: eco1-patch eco1-route eco1 eco1-final
eco1-patch: $(ECO1_ROUTE_DIR)/patched.odb
eco1-route: $(ECO1_ROUTE_DIR)/routed.odb
eco1: $(ECO1_FINAL_DIR)/final.odb

# The final database, the routed picture and the feed points, as for 1.0
eco1-final: $(ECO1_FINAL_DIR)/final.odb
	$(ECO1_RUN) $(OPENROAD) -no_init -no_splash -threads 4 -gui $(ROUTE_SCRIPTS)/route_image.tcl
	$(ECO1_RUN) $(ECO1_OPENROAD) -log $(ECO1_FINAL_DIR)/power_sources.log $(ROUTE_SCRIPTS)/power_sources.tcl

# OWN CHECKS OF 1.1
# 1.0's scripts, on the patched RTL, the resynthesised netlist or the ECO's
# final database. The scan shift runs on the final netlist of the views.
ECO1_CHECKS := $(abspath $(ECO1_BUILD))/checks
ECO1_FINAL  := $(ECO1_FINAL_DIR)/final.odb

.PHONY: eco1-scan-sim eco1-reset-sim eco1-utilization eco1-clock-final eco1-slvt-share eco1-kernel-latency \
        eco1-exceptions-check eco1-full-frame eco1-views-commit

eco1-scan-sim: eco1-views $(PLACE_DIR)/scan_stitch.odb
	cd $(SYNTH_ROOT) && scripts/scan_sim.py --netlist $(ECO1_VIEWS_DIR)/mauchline_sr.v \
	  --chains $(PLACE_DIR)/scan_stitch.chains --build $(ECO1_CHECKS)/scan_sim

eco1-reset-sim: $(ECO1_SRC)/design.json
	scripts/reset_sim.sh --rtl $(ECO1_SRC)/rtl --build $(ECO1_CHECKS)/reset_sim

eco1-utilization: $(PLACE_DIR)/detail_place.odb $(ECO1_FINAL)
	$(OWN_CHECK) UTILIZATION_FINAL=$(ECO1_FINAL) $(CHECK_RUN) scripts/utilization.tcl

eco1-clock-final: $(ECO1_FINAL)
	CLOCK_DB=$(ECO1_FINAL) CLOCK_SPEF=$(ECO1_FINAL_DIR)/final.spef $(MAKE) --no-print-directory clock-report

eco1-slvt-share: $(ECO1_FINAL)
	$(OWN_CHECK) SLVT_DESIGN=$(ECO1_FINAL) $(CHECK_RUN) scripts/slvt_share.tcl

eco1-kernel-latency: $(ECO1_NETLIST)
	$(OWN_CHECK) KERNEL_DESIGN=$(abspath $(ECO1_NETLIST)) $(CHECK_RUN) scripts/kernel_latency.tcl

eco1-exceptions-check: $(ECO1_NETLIST)
	$(OWN_CHECK) EXCEPTIONS_DESIGN=$(abspath $(ECO1_NETLIST)) $(CHECK_RUN) scripts/exceptions_check.tcl

eco1-full-frame: $(ECO1_SRC)/design.json
	scripts/full_frame.sh --rtl $(ECO1_SRC)/rtl --build $(ECO1_CHECKS)/full_frame

# 1.1's abstract and timing models, committed beside 1.0's
eco1-views-commit: eco1-views
	@mkdir -p views/1.1
	cp $(addprefix $(ECO1_VIEWS_DIR)/,mauchline_sr.lef mauchline_sr_ss.lib mauchline_sr_ff.lib) views/1.1/

# CROSS CHECKS
# Each bench mixes 1.0 and 1.1 and must fail. The check passes only when the
# flat run fails on exactly the pixels whose bucket the ECO changes, and every
# other failing run on output pixels alone, so a crash, a hang or a missing
# report is no pass.
ECO1_CROSS_RTL   := $(ECO1_BUILD)/cross_rtl
ECO1_CROSS_CASES := $(ECO1_BUILD)/cross_cases
ECO1_VERDICT      = $(PYTHON) eco/1/cross_verdict.py

.PHONY: eco1-cross-rtl eco1-cross-cases eco1-cross-bad

# 1.1's bench and cases on 1.0's RTL
eco1-cross-rtl: $(ECO1_SRC)/design.json
	rm -rf $(ECO1_CROSS_RTL)
	mkdir -p $(ECO1_CROSS_RTL)
	sed 's|"$(ECO1_SRC)/rtl/|"rtl/|' $(ECO1_SRC)/design.json > $(ECO1_CROSS_RTL)/design.json
	sed 's|^design = .*|design = "$(ECO1_CROSS_RTL)/design.json"|' $(ECO1_CONFIG) > $(ECO1_CROSS_RTL)/mauchline_sr_cross_rtl.toml
	! signoff run $(ECO1_CROSS_RTL)/mauchline_sr_cross_rtl.toml --only bench --out build/signoff/eco1_cross_rtl \
	  -j $(NUM_CORES) > $(ECO1_CROSS_RTL)/signoff.log 2>&1
	$(ECO1_VERDICT) build/signoff/eco1_cross_rtl $(ECO1_SRC)/tests/cases | tee $(ECO1_CROSS_RTL)/verdict.txt
	grep -q "^CROSS CHECK PASS" $(ECO1_CROSS_RTL)/verdict.txt

# 1.1's RTL against the expected outputs of 1.0's bucket rule, written by the
# patched generator into a folder of their own
eco1-cross-cases: $(ECO1_SRC)/design.json
	rm -rf $(ECO1_CROSS_CASES)
	mkdir -p $(ECO1_CROSS_CASES)/tb
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --rule 1.0 --out $(CURDIR)/$(ECO1_CROSS_CASES)/cases \
	  > $(CURDIR)/$(ECO1_CROSS_CASES)/gen_cases.log
	sed 's|"$(ECO1_SRC)/tests/cases/|"$(ECO1_CROSS_CASES)/cases/|' $(ECO1_SRC)/tb/tb_mauchline_sr.sv \
	  > $(ECO1_CROSS_CASES)/tb/tb_mauchline_sr.sv
	sed 's|"$(ECO1_SRC)/tb/|"$(ECO1_CROSS_CASES)/tb/|; s|"$(ECO1_SRC)/tests/cases"|"$(ECO1_CROSS_CASES)/cases"|' \
	  $(ECO1_SRC)/design.json > $(ECO1_CROSS_CASES)/design.json
	sed 's|^design = .*|design = "$(ECO1_CROSS_CASES)/design.json"|' $(ECO1_CONFIG) > $(ECO1_CROSS_CASES)/mauchline_sr_cross_cases.toml
	! signoff run $(ECO1_CROSS_CASES)/mauchline_sr_cross_cases.toml --only bench --out build/signoff/eco1_cross_cases \
	  -j $(NUM_CORES) > $(ECO1_CROSS_CASES)/signoff.log 2>&1
	$(ECO1_VERDICT) build/signoff/eco1_cross_cases $(ECO1_CROSS_CASES)/cases | tee $(ECO1_CROSS_CASES)/verdict.txt
	grep -q "^CROSS CHECK PASS" $(ECO1_CROSS_CASES)/verdict.txt

# The verdict must reject the ECO's own bench, which passes, and the first
# cross check's runs judged against a list that lacks one changed pixel.
eco1-cross-bad: eco1-bench eco1-cross-rtl
	! $(ECO1_VERDICT) build/signoff/eco1_function $(ECO1_SRC)/tests/cases > $(ECO1_BUILD)/cross_bad_pass.txt
	grep "^CROSS CHECK FAIL: the bench did not fail" $(ECO1_BUILD)/cross_bad_pass.txt
	grep -v "^//" $(ECO1_SRC)/tests/cases/flat_changed.hex | sed 1d > $(ECO1_BUILD)/cross_bad_changed.hex
	! $(ECO1_VERDICT) build/signoff/eco1_cross_rtl $(ECO1_SRC)/tests/cases --changed $(ECO1_BUILD)/cross_bad_changed.hex \
	  > $(ECO1_BUILD)/cross_bad_list.txt
	grep -E "^CROSS CHECK FAIL: test=flat: pixel [0-9]+ differs, but its bucket is the same" $(ECO1_BUILD)/cross_bad_list.txt

# STREAM PORT SLACK
# The table of the integration notes, read on the ECO's final database
.PHONY: eco1-port-slack
eco1-port-slack: $(ECO1_FINAL)
	$(OWN_CHECK) PORT_SLACK_DB=$(ECO1_FINAL) PORT_SLACK_SPEF=$(ECO1_FINAL_DIR)/final.spef $(CHECK_RUN) scripts/port_slack.tcl

# PICTURE OF THE PATCH
.PHONY: eco1-image
eco1-image: $(ECO1_FINAL)
	$(ECO1_RUN) $(OPENROAD) -no_init -no_splash -threads 4 -gui eco/1/patch_image.tcl
