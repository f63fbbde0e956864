# release 1.2: the batch interrupt, an ECO on the routed database of release 1.1

ECO_NAME = batch_interrupt
ECO_DIR = eco/$(ECO_NAME)
ECO_B = build/eco
ECO_SRC = $(ECO_B)/src
ECO_FLOW = $(ECO_B)/flow
ECO_PATCH = $(ECO_DIR)/$(ECO_NAME).patch
ECO_BASE_FILES = $(shell git ls-files rtl tb tests models design.json 2>/dev/null || find rtl tb tests models design.json -type f)
ECO_DESIGN_SOURCES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_RTL_FILES = $(filter-out $(ECO_SRC)/models/%,$(ECO_DESIGN_SOURCES))
# the base's planted faults, with their paths in the patched copy
ECO_FAULTS = tests/faults/lane_bank_parity.patch tests/faults/last_round_bin.patch tests/unit/solve_bin128.patch

# the base's rules, run on the ECO's folder and sources; the ECO's own stages are made only from the base's make
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" \
    DESIGN_SOURCES="$(ECO_DESIGN_SOURCES)" CHECKS=$(ECO_B)/checks
ECO_BUILT = -o $(ECO_FLOW)/12_final.inputs -o $(ECO_FLOW)/1_synth.inputs

.PHONY: eco eco-src eco-synth eco-delta eco-route eco-repair eco-final eco-views eco-checks eco-checks-fail eco-signoff \
    signoff

ifeq ($(FLOW_BUILD),build/flow)

# patched copy of the sources, and its design description with the copy's paths
$(ECO_B)/src.inputs: FORCE
	$(call refresh,$(ECO_PATCH) $(ECO_BASE_FILES))
$(ECO_SRC)/design.json: $(ECO_B)/src.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_BASE_FILES) | tar xf - -C $(ECO_SRC)
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH) || { rm -rf $(ECO_SRC); echo "ECO FAIL: $(ECO_PATCH) does not apply"; exit 1; }
	@python3 $(ECO_DIR)/design_paths.py $(ECO_SRC) design.json > $(ECO_B)/design.json.new
	@mv $(ECO_B)/design.json.new $(ECO_B)/design.json
	@mkdir -p $(ECO_B)/faults
	@for fault in $(ECO_FAULTS); do \
	    sed 's,^\(---\|+++\) \([ab]\)/,\1 \2/$(ECO_SRC)/,' $$fault > $(ECO_B)/faults/$$(basename $$fault); done
eco-src: $(ECO_SRC)/design.json

# synthesis of the patched RTL, by the base's rule and settings
eco-synth: $(ECO_SRC)/design.json
	@$(ECO_MAKE) $(ECO_FLOW)/1_synth.v
$(ECO_FLOW)/1_synth.v: eco-synth

# the logic the ECO takes from the patched netlist, proved equal to it once applied to the base's netlist
ECO_DELTA_RUN = tools/eco_delta.sh
$(ECO_B)/delta.inputs: $(ECO_FLOW)/1_synth.v $(B)/1_synth.v FORCE
	$(call refresh,$(ECO_FLOW)/1_synth.v $(B)/1_synth.v $(ECO_DIR)/delta.py $(ECO_DELTA_RUN))
$(ECO_B)/delta/delta.tsv: $(ECO_B)/delta.inputs
	@mkdir -p $(ECO_B)/logs
	@echo "eco delta"
	@$(ECO_DELTA_RUN) $(ECO_B)/delta $(B)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_DIR)/delta.py > $(ECO_B)/logs/delta.log 2>&1 \
	    || { tail -n 20 $(ECO_B)/logs/delta.log; echo "ECO FAIL: delta, log in $(ECO_B)/logs/delta.log"; exit 1; }
	@tail -n 3 $(ECO_B)/logs/delta.log
eco-delta: $(ECO_B)/delta/delta.tsv

# stages on the routed database of the base; the last carries the base's final names, so that the views and the
# checks take it alike
ECO_STAGE_ENV = RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports LOG_DIR=$(ECO_FLOW)/logs
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "eco stage $(1)"
	@rm -f $@
	@env $(ECO_STAGE_ENV) $(2) OUTPUT_DB=$@ $(PNR) $(3) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	    || { rm -f $@; tail -n 40 $(ECO_FLOW)/logs/$(1).log; echo "ECO FAIL: stage $(1), log in $(ECO_FLOW)/logs/$(1).log"; exit 1; }
	@if grep -E $(UNMATCHED) $(ECO_FLOW)/logs/$(1).log; then \
	    rm -f $@; echo "ECO FAIL: a constraint matches nothing in stage $(1)"; exit 1; fi
endef
define eco_extract
	@echo "eco extraction $(notdir $(1))"
	@env EXTRACT_DEF=$(1).def EXTRACT_SPEF=$(1).spef openroad -exit -no_init -no_splash $(FLOW_DIR)/extract.tcl \
	    > $(ECO_FLOW)/logs/extract_$(notdir $(1)).log 2>&1 \
	    || { rm -f $@; tail -n 20 $(ECO_FLOW)/logs/extract_$(notdir $(1)).log; echo "ECO FAIL: extraction of $(1).def"; exit 1; }
endef

# the changed logic in, placed, clocked, stitched and routed incrementally
$(ECO_FLOW)/13_eco_route.inputs: $(ECO_B)/delta/delta.tsv $(B)/12_final.odb FORCE
	$(call refresh,$(SETUP) flow/scan.tcl $(ECO_DIR)/logic.tcl $(ECO_B)/delta/delta.tsv $(B)/12_final.odb $(B)/scan_chains.txt \
	    $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES))
$(ECO_FLOW)/13_eco_route.odb: $(ECO_FLOW)/13_eco_route.inputs
	$(call eco_stage,eco_route,INPUT_DB=$(B)/12_final.odb ECO_DELTA=$(ECO_B)/delta/delta.tsv SCAN_CHAINS=$(B)/scan_chains.txt \
	    ECO_SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt ECO_REMOVED=$(ECO_FLOW)/removed.txt ECO_NETS=$(ECO_FLOW)/rerouted_nets.txt \
	    ECO_PLACED_DB=$(ECO_FLOW)/13_eco_placed.odb $(SCENES),$(ECO_DIR)/logic.tcl)
eco-route: $(ECO_FLOW)/13_eco_route.odb

# setup and hold repaired on the extracted routes, new cells only in the gaps; the hold margin lies below the base's
# own worst hold in the same view (5.3 ps, shift mode at FF), so that repair adds nothing to paths the ECO left alone
ECO_HOLD_MARGIN = 5
$(ECO_FLOW)/14_eco_repair.inputs: $(ECO_FLOW)/13_eco_route.odb FORCE
	$(call refresh,$(SETUP) flow/extract.tcl $(ECO_DIR)/repair.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES), \
	    $(ECO_HOLD_MARGIN) $(ROUTE_SETUP_MARGIN))
$(ECO_FLOW)/14_eco_repair.odb: $(ECO_FLOW)/14_eco_repair.inputs
	$(call eco_extract,$(ECO_FLOW)/13_eco_route)
	$(call eco_stage,eco_repair,INPUT_DB=$(ECO_FLOW)/13_eco_route.odb SPEF=$(ECO_FLOW)/13_eco_route.spef \
	    ECO_NETS=$(ECO_FLOW)/repaired_nets.txt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(SCENES),$(ECO_DIR)/repair.tcl)
eco-repair: $(ECO_FLOW)/14_eco_repair.odb

# fill, and the timing reports on the final parasitics, by the base's scripts
$(ECO_FLOW)/12_final.inputs: $(ECO_FLOW)/14_eco_repair.odb FORCE
	$(call refresh,$(SETUP) flow/final.tcl flow/extract.tcl flow/final_timing.tcl flow/gate_report.tcl $(SDC_FILE) \
	    $(SHIFT_SDC_FILE) $(FAST_LIB_FILES),$(FILL_CELLS))
$(ECO_FLOW)/12_final.odb: $(ECO_FLOW)/12_final.inputs
	$(call eco_stage,final,INPUT_DB=$(ECO_FLOW)/14_eco_repair.odb $(SCENES),$(FLOW_DIR)/final.tcl)
	$(call eco_extract,$(ECO_FLOW)/12_final)
	@env $(ECO_STAGE_ENV) INPUT_DB=$@ SPEF=$(ECO_FLOW)/12_final.spef $(SCENES) $(PNR) $(FLOW_DIR)/final_timing.tcl \
	    > $(ECO_FLOW)/logs/final_timing.log 2>&1 \
	    || { rm -f $@; tail -n 40 $(ECO_FLOW)/logs/final_timing.log; echo "ECO FAIL: final timing, log in $(ECO_FLOW)/logs/final_timing.log"; exit 1; }
eco-final: $(ECO_FLOW)/12_final.odb

# GDS, views and the project's own checks of the ECO layout, by the base's rules
eco-views: $(ECO_FLOW)/12_final.odb
	@$(ECO_MAKE) $(ECO_BUILT) views
eco: eco-views

eco-checks: $(ECO_FLOW)/12_final.odb
	@$(ECO_MAKE) $(ECO_BUILT) checks PLACED_STAGE=12_final EQUIV_STAGE=12_final \
	    ACCUMULATOR_LAYOUT=$(ECO_FLOW)/12_final.odb ACCUMULATOR_SPEF=$(ECO_FLOW)/12_final.spef

eco-checks-fail: $(ECO_FLOW)/12_final.odb
	@$(ECO_MAKE) $(ECO_BUILT) checks-fail PLACED_STAGE=12_final EQUIV_STAGE=12_final \
	    ACCUMULATOR_LAYOUT=$(ECO_FLOW)/12_final.odb ACCUMULATOR_SPEF=$(ECO_FLOW)/12_final.spef

# the ECO's sign-off and own checks; all of it runs, and the target fails if any part failed
eco-signoff: eco-views
	@status=0; \
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# release 1.2: the base's sign-off, then the ECO's
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

endif
