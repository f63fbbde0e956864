ECO_B = $(dir $(FLOW_BUILD))eco
ECO_SRC = $(ECO_B)/src
ECO_FLOW = $(ECO_B)/flow
ECO_DESIGN = $(ECO_B)/design.json

# release 1.4: the interrupt line test, a metal-only ECO on the release 1.3 layout
ECO_PATCH ?= eco/irq_test/irq_test.patch
ECO_STAGES = eco/irq_test

.PHONY: eco-netlist-proof eco-netlist-proof-fails eco-src eco-synth eco-delta eco-logic eco-proof eco-proof-fails eco-route eco-final eco-views eco-equiv eco-checks \
    eco-signoff eco signoff

# the ECO's synthesis is a second make of the base's rule with ECO_COPY set, which leaves these rules out
ifndef ECO_COPY

ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCH),)
$(error ECO FAIL: no ECO_PATCH given; name the ECO's patch, as in make ECO_PATCH=eco/NAME/NAME.patch eco-delta)
endif
ifeq ($(wildcard $(ECO_PATCH)),)
$(error ECO FAIL: ECO_PATCH $(ECO_PATCH) does not exist)
endif
endif

# patched copy of the sources, its design description with the copy's paths, and the base's planted faults
# rewritten to the copy's paths for the ECO's sign-off configuration
ECO_BASE_FILES = $(shell git ls-files rtl tb tests models design.json doc/interface.rst 2>/dev/null || find rtl tb tests models design.json doc/interface.rst -type f)
ECO_FAULTS = $(shell python3 -c 'import tomllib; print(" ".join(f["patch"] for f in tomllib.load(open("signoff/$(DESIGN_NAME).toml", "rb")).get("fault", []) if "patch" in f))')
$(ECO_B)/src.inputs: FORCE
	$(call refresh,$(ECO_PATCH) $(ECO_BASE_FILES) eco/design_paths.py)
$(ECO_DESIGN): $(ECO_B)/src.inputs
	@rm -rf $(ECO_SRC) $(ECO_B)/faults $(ECO_DESIGN) $(ECO_B)/delta/delta.tsv
	@mkdir -p $(ECO_SRC) $(ECO_B)/faults
	@tar cf - $(ECO_BASE_FILES) | tar xf - -C $(ECO_SRC)
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) \
	    || { rm -rf $(ECO_SRC); echo "ECO FAIL: $(ECO_PATCH) does not apply"; exit 1; }
	@python3 eco/design_paths.py $(ECO_SRC) $(ECO_SRC)/design.json > $@.new
	@for fault in $(ECO_FAULTS); do \
	    sed 's,^\(---\|+++\) \([ab]\)/,\1 \2/$(ECO_SRC)/,' $$fault > $(ECO_B)/faults/$$(basename $$fault); done
	@mv $@.new $@
	@echo "eco sources: $(ECO_PATCH) applied to $(ECO_SRC)"
eco-src: $(ECO_DESIGN)

# synthesis of the patched RTL, by the base's rule and settings
ECO_RTL_FILES = $(filter-out $(ECO_SRC)/models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory ECO_COPY=1 FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_FLOW)/1_synth.v
$(ECO_FLOW)/1_synth.v: eco-synth

# the logic that the ECO takes from the patched netlist, proved equal to it once applied to the base's netlist
ECO_DELTA_RUN = tools/eco_delta.sh
$(ECO_B)/delta.inputs: $(ECO_FLOW)/1_synth.v $(B)/1_synth.v FORCE
	$(call refresh,eco/delta.py $(ECO_DELTA_RUN))
$(ECO_B)/delta/delta.tsv: $(ECO_B)/delta.inputs
	@mkdir -p $(ECO_B)/logs
	@echo "eco delta"
	@rm -f $@
	@env EQUIV_THREADS=$(NUM_CORES) $(ECO_DELTA_RUN) $(ECO_B)/delta $(B)/1_synth.v $(ECO_FLOW)/1_synth.v eco/delta.py \
	    > $(ECO_B)/logs/delta.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(ECO_B)/logs/delta.log; echo "ECO FAIL: delta, log in $(ECO_B)/logs/delta.log"; exit 1; }
	@cat $(ECO_B)/delta/summary.txt
	@tail -n 1 $(ECO_B)/logs/delta.log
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

# the change of eco/irq_test/change.tsv on spare cells, the clock leaf and scan link of the new flop, and the
# netlist that the proof takes, with the flop under the patched register's name
ECO_LOGIC_ENV = ECO_CHANGE=$(ECO_STAGES)/change.tsv SCAN_CHAINS=$(B)/scan_chains.txt \
    ECO_SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt ECO_NETS=$(ECO_FLOW)/eco_nets.txt ECO_RECORD=$(ECO_FLOW)/reports/eco_logic.txt \
    ECO_PROOF_NETLIST=$(ECO_FLOW)/13_eco_logic_proof.v ECO_REGISTERS=$(ECO_FLOW)/eco_registers.txt
$(ECO_FLOW)/13_eco_logic.inputs: $(B)/12_final.odb FORCE
	$(call refresh,$(SETUP) flow/scan.tcl $(ECO_STAGES)/logic.tcl $(ECO_STAGES)/change.tsv $(B)/12_final.odb \
	    $(B)/12_final.spef $(B)/scan_chains.txt $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES))
$(ECO_FLOW)/13_eco_logic.odb: $(ECO_FLOW)/13_eco_logic.inputs
	$(call eco_stage,eco_logic,INPUT_DB=$(B)/12_final.odb SPEF=$(B)/12_final.spef $(ECO_LOGIC_ENV) $(SCENES),$(ECO_STAGES)/logic.tcl)
	@cat $(ECO_FLOW)/reports/eco_logic.txt
eco-logic: $(ECO_FLOW)/13_eco_logic.odb

# the base netlist with the change proved equal to the patched netlist before anything is routed
ECO_PROOF_RUN = env EQUIV_THREADS=$(NUM_CORES) tools/eco_proof.sh
$(ECO_B)/proof.inputs: $(ECO_FLOW)/13_eco_logic.odb $(ECO_FLOW)/1_synth.v FORCE
	$(call refresh,$(ECO_FLOW)/13_eco_logic_proof.v tools/eco_proof.sh)
$(ECO_B)/proof/proof.ok: $(ECO_B)/proof.inputs
	@mkdir -p $(ECO_B)/logs
	@echo "eco proof"
	@rm -f $@
	@$(ECO_PROOF_RUN) $(ECO_B)/proof $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/13_eco_logic_proof.v > $(ECO_B)/logs/proof.log 2>&1 \
	    || { cat $(ECO_B)/logs/proof.log; echo "ECO FAIL: the change is not proved, nothing is routed"; exit 1; }
	@cat $(ECO_B)/logs/proof.log
	@tail -n 1 $(ECO_B)/logs/proof.log > $@
eco-proof: $(ECO_B)/proof/proof.ok

# the same stage and proof on a copy of the change with the NOR2 of test_d made a NAND2: the proof has to fail
ECO_FAULT = tests/cases/eco/irq_test_wrong_gate.sed
ECO_FAULT_B = $(ECO_B)/fault
eco-proof-fails: $(B)/12_final.odb $(ECO_FLOW)/1_synth.v
	@mkdir -p $(ECO_FAULT_B)/reports $(ECO_FAULT_B)/logs
	@sed -f $(ECO_FAULT) $(ECO_STAGES)/change.tsv > $(ECO_FAULT_B)/change.tsv
	@if cmp -s $(ECO_STAGES)/change.tsv $(ECO_FAULT_B)/change.tsv; then echo "CHECK FAIL: $(ECO_FAULT) changed nothing"; exit 1; fi
	@env RESULTS_DIR=$(ECO_FAULT_B) REPORTS_DIR=$(ECO_FAULT_B)/reports LOG_DIR=$(ECO_FAULT_B)/logs INPUT_DB=$(B)/12_final.odb \
	    SPEF=$(B)/12_final.spef ECO_CHANGE=$(ECO_FAULT_B)/change.tsv SCAN_CHAINS=$(B)/scan_chains.txt \
	    ECO_SCAN_CHAINS=$(ECO_FAULT_B)/scan_chains.txt ECO_NETS=$(ECO_FAULT_B)/eco_nets.txt ECO_RECORD=$(ECO_FAULT_B)/eco_logic.txt \
	    ECO_PROOF_NETLIST=$(ECO_FAULT_B)/proof.v ECO_REGISTERS=$(ECO_FAULT_B)/eco_registers.txt OUTPUT_DB=$(ECO_FAULT_B)/13_eco_logic.odb $(SCENES) $(PNR) $(ECO_STAGES)/logic.tcl \
	    > $(ECO_FAULT_B)/logs/eco_logic.log 2>&1 || { tail -n 20 $(ECO_FAULT_B)/logs/eco_logic.log; echo "CHECK FAIL: no faulty change"; exit 1; }
	@if $(ECO_PROOF_RUN) $(ECO_FAULT_B)/proof $(ECO_FLOW)/1_synth.v $(ECO_FAULT_B)/proof.v > $(ECO_FAULT_B)/proof.log 2>&1; then \
	    cat $(ECO_FAULT_B)/proof.log; echo "CHECK FAIL: the proof passed a wrong gate"; exit 1; fi
	@grep -q 'PROOF FAIL: not equivalent' $(ECO_FAULT_B)/proof.log \
	    || { cat $(ECO_FAULT_B)/proof.log; echo "CHECK FAIL: the proof failed on the wrong gate for another reason"; exit 1; }
	@echo "the proof fails as it should with test_d on a NAND2:"
	@cat $(ECO_FAULT_B)/proof.log

# the touched nets routed again, once the change is proved, and the routed DEF held to the base's cells and supply
# layers above M7
ECO_HELD_LAYERS = V7 M8 V8 M9
$(ECO_FLOW)/14_eco_route.inputs: $(ECO_B)/proof/proof.ok FORCE
	$(call refresh,$(SETUP) $(ECO_STAGES)/route.tcl $(ECO_STAGES)/compare_def.py $(ECO_FLOW)/13_eco_logic.odb \
	    $(ECO_FLOW)/eco_nets.txt $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES),$(ECO_HELD_LAYERS))
$(ECO_FLOW)/14_eco_route.odb: $(ECO_FLOW)/14_eco_route.inputs
	$(call eco_stage,eco_route,INPUT_DB=$(ECO_FLOW)/13_eco_logic.odb ECO_NETS=$(ECO_FLOW)/eco_nets.txt $(SCENES),$(ECO_STAGES)/route.tcl)
	@python3 $(ECO_STAGES)/compare_def.py $(B)/12_final.def $(ECO_FLOW)/14_eco_route.def --touched $(ECO_FLOW)/eco_nets.txt \
	    --layers $(ECO_HELD_LAYERS) --list $(ECO_FLOW)/reports/eco_neighbours.txt > $(ECO_FLOW)/reports/eco_compare.txt \
	    || { cat $(ECO_FLOW)/reports/eco_compare.txt; rm -f $@; echo "ECO FAIL: the routed ECO changed the base's layers"; exit 1; }
	@grep -Ev '^  (added|removed|resized|moved):' $(ECO_FLOW)/reports/eco_compare.txt
eco-route: $(ECO_FLOW)/14_eco_route.odb

# the final names, parasitics and timing reports by the base's scripts; the fill stays as the base placed it
define eco_extract
	@echo "eco extraction $(notdir $(1))"
	@env EXTRACT_DEF=$(1).def EXTRACT_SPEF=$(1).spef openroad -exit -no_init -no_splash $(FLOW_DIR)/extract.tcl \
	    > $(ECO_FLOW)/logs/extract_$(notdir $(1)).log 2>&1 \
	    || { rm -f $@; tail -n 20 $(ECO_FLOW)/logs/extract_$(notdir $(1)).log; echo "ECO FAIL: extraction of $(1).def"; exit 1; }
endef
$(ECO_FLOW)/12_final.inputs: $(ECO_FLOW)/14_eco_route.odb FORCE
	$(call refresh,$(SETUP) $(ECO_STAGES)/final.tcl flow/extract.tcl flow/final_timing.tcl flow/gate_report.tcl $(SDC_FILE) \
	    $(SHIFT_SDC_FILE) $(FAST_LIB_FILES) $(ECO_FLOW)/eco_registers.txt)
$(ECO_FLOW)/12_final.odb: $(ECO_FLOW)/12_final.inputs
	$(call eco_stage,final,INPUT_DB=$(ECO_FLOW)/14_eco_route.odb ECO_REGISTERS=$(ECO_FLOW)/eco_registers.txt $(SCENES),$(ECO_STAGES)/final.tcl)
	$(call eco_extract,$(ECO_FLOW)/12_final)
	@env $(ECO_STAGE_ENV) INPUT_DB=$@ SPEF=$(ECO_FLOW)/12_final.spef $(SCENES) $(PNR) $(FLOW_DIR)/final_timing.tcl \
	    > $(ECO_FLOW)/logs/final_timing.log 2>&1 \
	    || { rm -f $@; tail -n 40 $(ECO_FLOW)/logs/final_timing.log; echo "ECO FAIL: final timing, log in $(ECO_FLOW)/logs/final_timing.log"; exit 1; }
	@if grep -E $(UNMATCHED) $(ECO_FLOW)/logs/final_timing.log; then \
	    rm -f $@; echo "ECO FAIL: a constraint matches nothing in the final timing"; exit 1; fi
eco-final: $(ECO_FLOW)/12_final.odb

# GDS, views and the project's own checks of the ECO layout, by the base's rules on the ECO's folder; the -o flags
# keep the base's rules from building that folder's stages from its netlist
ECO_MAKE = $(MAKE) --no-print-directory ECO_COPY=1 FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" \
    DESIGN_SOURCES="$(ECO_SOURCES)" CHECKS=$(ECO_B)/checks
ECO_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_BUILT = -o $(ECO_FLOW)/12_final.inputs -o $(ECO_FLOW)/1_synth.inputs
eco-views: $(ECO_FLOW)/12_final.odb
	@$(ECO_MAKE) $(ECO_BUILT) views
eco: eco-views

# the final netlist against the patched RTL, on the copy with the used spare flop under its register's name: under
# the spare's own name the register matching that synthesis guides found no relation (exit 2 after 167 s)
ECO_EQUIV = env RTL_FILES="$(ECO_RTL_FILES)" $(EQUIV_RUN) $(ECO_B)/checks/equiv/12_final $(ECO_FLOW)/12_final_equiv.v \
    $(ECO_FLOW)/synth/stages
eco-equiv: $(ECO_FLOW)/12_final.odb
	@$(ECO_EQUIV)

# the base's checks, but the spare check in its ECO mode, since used spares break the base's rule; -k runs them all
ECO_CHECKS = scan-shift reset-x reset-x-netlist slvt utilization accumulator-paths view-timing spare-distance-eco
eco-checks: $(ECO_FLOW)/12_final.odb
	@status=0; \
	$(ECO_EQUIV) || status=1; \
	$(ECO_MAKE) -k $(ECO_BUILT) $(ECO_CHECKS) PLACED_STAGE=12_final ACCUMULATOR_LAYOUT=$(ECO_FLOW)/12_final.odb \
	    ACCUMULATOR_SPEF=$(ECO_FLOW)/12_final.spef SPARE_ECO_DEF=$(ECO_FLOW)/12_final.def || status=1; \
	exit $$status

# the ECO's sign-off and own checks; all of it runs, and the target fails if any part failed
eco-signoff: eco-views
	@status=0; \
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# the base's sign-off, then the ECO's
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

endif

# the change of the layout stage applied to the base's synthesized netlist, on new cells in place of spares, and
# proved equal to the patched netlist; quick enough for CI, which builds no routed layout
ECO_NETLIST_B = $(ECO_B)/netlist
$(ECO_NETLIST_B)/candidate.v: $(B)/1_synth.v $(ECO_STAGES)/change.tsv $(ECO_STAGES)/apply_netlist.py
	@mkdir -p $(@D)
	@python3 $(ECO_STAGES)/apply_netlist.py --netlist $(B)/1_synth.v --change $(ECO_STAGES)/change.tsv --out $@.new
	@mv $@.new $@
eco-netlist-proof: $(ECO_NETLIST_B)/candidate.v $(ECO_FLOW)/1_synth.v
	@$(ECO_PROOF_RUN) $(ECO_NETLIST_B)/proof $(ECO_FLOW)/1_synth.v $< > $(ECO_NETLIST_B)/proof.log 2>&1 \
	    || { cat $(ECO_NETLIST_B)/proof.log; echo "ECO FAIL: the change is not proved on the synthesized netlist"; exit 1; }
	@grep -E '^(compare points|PROOF)' $(ECO_NETLIST_B)/proof.log

# the same with test_d on a NAND2: the proof has to fail
eco-netlist-proof-fails: $(B)/1_synth.v $(ECO_FLOW)/1_synth.v
	@mkdir -p $(ECO_NETLIST_B)/fault
	@sed -f $(ECO_FAULT) $(ECO_STAGES)/change.tsv > $(ECO_NETLIST_B)/fault/change.tsv
	@python3 $(ECO_STAGES)/apply_netlist.py --netlist $(B)/1_synth.v --change $(ECO_NETLIST_B)/fault/change.tsv \
	    --out $(ECO_NETLIST_B)/fault/candidate.v
	@if $(ECO_PROOF_RUN) $(ECO_NETLIST_B)/fault/proof $(ECO_FLOW)/1_synth.v $(ECO_NETLIST_B)/fault/candidate.v \
	    > $(ECO_NETLIST_B)/fault/proof.log 2>&1; then \
	    cat $(ECO_NETLIST_B)/fault/proof.log; echo "CHECK FAIL: the netlist proof passed a wrong gate"; exit 1; fi
	@grep -q 'PROOF FAIL: not equivalent' $(ECO_NETLIST_B)/fault/proof.log \
	    || { cat $(ECO_NETLIST_B)/fault/proof.log; echo "CHECK FAIL: the netlist proof failed on the wrong gate for another reason"; exit 1; }
	@echo "the netlist proof fails as it should with test_d on a NAND2: $$(grep '^PROOF' $(ECO_NETLIST_B)/fault/proof.log)"
