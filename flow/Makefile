include flow/config.mk

FLOW_BUILD ?= build/flow
export RESULTS_DIR = $(FLOW_BUILD)
export REPORTS_DIR = $(FLOW_BUILD)/reports
export LOG_DIR = $(FLOW_BUILD)/logs
export FLOW_DIR = flow
B = $(FLOW_BUILD)

SETUP = flow/setup.tcl flow/gate.tcl flow/config.mk tools/tools.mk
FLOORPLAN = flow/floorplan.tcl flow/derive_outline.tcl $(wildcard flow/outline.tcl) flow/macros.tcl flow/pins.tcl flow/pdn.tcl
LIBRARIES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_FILES) $(MACRO_LIBS)

.PHONY: freeze-outline unit-size check-gate-fails check-floorplan-fails inspect synth floorplan scan_swap global_place scan_stitch spares repair detail_place place \
    clock_tree tree_repair global_route detail_route hold_eco final gds views picture signoff check-floorplan FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
scan_swap: $(B)/3_scan_swap.odb
global_place: $(B)/4_global_place.odb
scan_stitch: $(B)/5_scan_stitch.odb
spares: $(B)/5_1_spares.odb
repair: $(B)/6_repair.odb
detail_place: $(B)/7_detail_place.odb
clock_tree: $(B)/8_clock_tree.odb
tree_repair: $(B)/9_tree_repair.odb
global_route: $(B)/10_global_route.odb
detail_route: $(B)/11_detail_route.odb
hold_eco: $(B)/11_1_hold_eco.odb
final: $(B)/12_final.odb
gds: $(B)/$(DESIGN_NAME).gds
place: $(REPORTS_DIR)/placed_summary.txt
	@cat $<

# A stage reruns when the sums of its inputs change, not their dates.
define refresh
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Runs one stage of the router, and keeps its database only if the stage passed and no constraint matched nothing.
UNMATCHED = '\[WARNING STA-[0-9]+\] .*(not found|does nothing)'
define stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "stage $(1)"
	@rm -f $@
	@env $(2) OUTPUT_DB=$@ $(PNR) $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { rm -f $@; tail -n 40 $(LOG_DIR)/$(1).log; echo "FLOW FAIL: stage $(1), log in $(LOG_DIR)/$(1).log"; exit 1; }
	@if grep -E $(UNMATCHED) $(LOG_DIR)/$(1).log; then \
	    rm -f $@; echo "FLOW FAIL: a constraint matches nothing in stage $(1)"; exit 1; fi
endef

# parasitics of a routed stage from its DEF, by the extraction that sign-off runs, in OpenROAD: the router's own
# extraction reads about 10% more capacitance on the same wires, which cost 5 ps of setup against sign-off
define extract
	@echo "extraction $(notdir $(1))"
	@env EXTRACT_DEF=$(1).def EXTRACT_SPEF=$(1).spef openroad -exit -no_init -no_splash $(FLOW_DIR)/extract.tcl \
	    > $(LOG_DIR)/extract_$(notdir $(1)).log 2>&1 \
	    || { rm -f $@; tail -n 20 $(LOG_DIR)/extract_$(notdir $(1)).log; echo "FLOW FAIL: extraction of $(1).def"; exit 1; }
endef

# timing reports on a saved stage, which is dropped if they fail
define timing
	@env $(2) $(PNR) $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { rm -f $@; tail -n 40 $(LOG_DIR)/$(1).log; echo "FLOW FAIL: $(1), log in $(LOG_DIR)/$(1).log"; exit 1; }
	@if grep -E $(UNMATCHED) $(LOG_DIR)/$(1).log; then \
	    rm -f $@; echo "FLOW FAIL: a constraint matches nothing in $(1)"; exit 1; fi
endef

$(B)/1_synth.inputs: FORCE
	$(call refresh,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(LIBRARIES),$(DONT_USE_CELLS) $(SEQUENTIAL_OTHER_VT) $(NUM_CORES))
$(B)/1_synth.v: $(B)/1_synth.inputs
	@mkdir -p $(LOG_DIR) $(B)/synth
	@echo "stage synth"
	@$(SYNTH_RUN) > $(LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -n 40 $(LOG_DIR)/1_synth.log; echo "FLOW FAIL: synthesis, log in $(LOG_DIR)/1_synth.log"; exit 1; }
	@cp $(B)/synth/synth.v $@

$(B)/2_floorplan.inputs: $(B)/1_synth.v FORCE
	$(call refresh,$(SETUP) $(FLOORPLAN) $(SDC_FILE) $(LIBRARIES),$(CORE_UTILIZATION) $(CORE_ASPECT_RATIO))
$(B)/2_floorplan.odb: $(B)/2_floorplan.inputs
	$(call stage,floorplan,INPUT_NETLIST=$(B)/1_synth.v)

$(B)/3_scan_swap.inputs: $(B)/2_floorplan.odb FORCE
	$(call refresh,$(SETUP) flow/scan_swap.tcl flow/scan.tcl $(SDC_FILE))
$(B)/3_scan_swap.odb: $(B)/3_scan_swap.inputs
	$(call stage,scan_swap,INPUT_DB=$(B)/2_floorplan.odb)

$(B)/4_global_place.inputs: $(B)/3_scan_swap.odb FORCE
	$(call refresh,$(SETUP) flow/global_place.tcl $(SDC_FILE),$(PLACE_DENSITY))
$(B)/4_global_place.odb: $(B)/4_global_place.inputs
	$(call stage,global_place,INPUT_DB=$(B)/3_scan_swap.odb)

$(B)/5_scan_stitch.inputs: $(B)/4_global_place.odb FORCE
	$(call refresh,$(SETUP) flow/scan_stitch.tcl flow/scan.tcl $(SDC_FILE))
$(B)/5_scan_stitch.odb: $(B)/5_scan_stitch.inputs
	$(call stage,scan_stitch,INPUT_DB=$(B)/4_global_place.odb)

# spare cells for metal-only changes, in groups over the rows, once the logic has its global placement
$(B)/5_1_spares.inputs: $(B)/5_scan_stitch.odb FORCE
	$(call refresh,$(SETUP) flow/spares.tcl $(SDC_FILE))
$(B)/5_1_spares.odb: $(B)/5_1_spares.inputs
	$(call stage,spares,INPUT_DB=$(B)/5_scan_stitch.odb)

$(B)/6_repair.inputs: $(B)/5_1_spares.odb FORCE
	$(call refresh,$(SETUP) flow/repair.tcl $(SDC_FILE))
$(B)/6_repair.odb: $(B)/6_repair.inputs
	$(call stage,repair,INPUT_DB=$(B)/5_1_spares.odb)

$(B)/7_detail_place.inputs: $(B)/6_repair.odb FORCE
	$(call refresh,$(SETUP) flow/detail_place.tcl flow/report.tcl $(SDC_FILE))
$(B)/7_detail_place.odb: $(B)/7_detail_place.inputs
	$(call stage,detail_place,INPUT_DB=$(B)/6_repair.odb)

# from the clock tree on, both corners and both modes are timed together
SCENES = FAST_LIB_FILES="$(FAST_LIB_FILES)"

$(B)/8_clock_tree.inputs: $(B)/7_detail_place.odb FORCE
	$(call refresh,$(SETUP) flow/clock_tree.tcl flow/scan.tcl flow/scan_reorder.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES),$(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(SRAM_SETUP_MARGIN) $(SRAM_GATE_CELL) $(SRAM_TAP_REACH) $(HOLD_MARGIN))
$(B)/8_clock_tree.odb: $(B)/8_clock_tree.inputs
	$(call stage,clock_tree,INPUT_DB=$(B)/7_detail_place.odb $(SCENES))

$(B)/9_tree_repair.inputs: $(B)/8_clock_tree.odb FORCE
	$(call refresh,$(SETUP) flow/tree_repair.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES),$(SETUP_MARGIN) $(HOLD_MARGIN))
$(B)/9_tree_repair.odb: $(B)/9_tree_repair.inputs
	$(call stage,tree_repair,INPUT_DB=$(B)/8_clock_tree.odb $(SCENES))

$(B)/10_global_route.inputs: $(B)/9_tree_repair.odb FORCE
	$(call refresh,$(SETUP) flow/global_route.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES),$(LAYER_ADJUSTMENTS) $(ROUTE_SETUP_MARGIN) $(HOLD_MARGIN))
$(B)/10_global_route.odb: $(B)/10_global_route.inputs
	$(call stage,global_route,INPUT_DB=$(B)/9_tree_repair.odb $(SCENES))

$(B)/11_detail_route.inputs: $(B)/10_global_route.odb FORCE
	$(call refresh,$(SETUP) flow/detail_route.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES))
$(B)/11_detail_route.odb: $(B)/11_detail_route.inputs
	$(call stage,detail_route,INPUT_DB=$(B)/10_global_route.odb $(SCENES))

$(B)/11_1_hold_eco.inputs: $(B)/11_detail_route.odb FORCE
	$(call refresh,$(SETUP) flow/extract.tcl flow/hold_eco.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES),$(HOLD_MARGIN))
$(B)/11_1_hold_eco.odb: $(B)/11_1_hold_eco.inputs
	$(call extract,$(B)/11_detail_route)
	$(call stage,hold_eco,INPUT_DB=$(B)/11_detail_route.odb SPEF=$(B)/11_detail_route.spef $(SCENES))

$(B)/12_final.inputs: $(B)/11_1_hold_eco.odb FORCE
	$(call refresh,$(SETUP) flow/final.tcl flow/extract.tcl flow/final_timing.tcl flow/gate_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES),$(FILL_CELLS))
$(B)/12_final.odb: $(B)/12_final.inputs
	$(call stage,final,INPUT_DB=$(B)/11_1_hold_eco.odb $(SCENES))
	$(call extract,$(B)/12_final)
	$(call timing,final_timing,INPUT_DB=$@ SPEF=$(B)/12_final.spef $(SCENES))

# the cells' drawn layouts merged under the routed DEF; the SRAMs have none and stay black boxes
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(B)/$(DESIGN_NAME).gds: $(B)/12_final.odb flow/gds.py
	@echo "stage gds"
	@klayout -zz -r flow/gds.py -rd design=$(DESIGN_NAME) -rd def=$(B)/12_final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd cells="$(CELL_GDS)" -rd empty='$(GDS_ALLOW_EMPTY)' > $(LOG_DIR)/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(LOG_DIR)/gds.log; echo "FLOW FAIL: gds, log in $(LOG_DIR)/gds.log"; exit 1; }

# hand-off views: layout, abstract, timing at each corner, netlist, parasitics, constraints and the accumulator report
VIEWS = $(B)/views
VIEW_WORK = $(B)/views_work
VIEW_NAMES = .gds .lef .v .spef _slow.lib _typical.lib _fast.lib
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_NAME),$(VIEW_NAMES)) $(addprefix $(VIEWS)/,$(notdir $(SDC_FILE) $(SHIFT_SDC_FILE))) \
    $(VIEWS)/accumulator_paths.txt $(VIEWS)/accumulator_paths_detail.txt $(VIEWS)/port_budgets.txt
VIEW_CHECKS = $(VIEW_WORK)/lef_readback.ok $(VIEW_WORK)/liberty_ports.ok $(VIEW_WORK)/view_timing.ok
SOURCE_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo -modified)
TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typical = $(TYPICAL_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)

.PHONY: lef-readback-fails liberty-ports-fails
views: $(VIEW_FILES) $(VIEW_CHECKS)
	@rm -f $(filter-out $(VIEW_FILES),$(wildcard $(VIEWS)/*))
	@ls -l $(VIEWS)

$(VIEWS)/$(DESIGN_NAME).gds: $(B)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	@cp $< $@
$(VIEWS)/$(DESIGN_NAME).v: $(B)/12_final.odb
	@mkdir -p $(@D)
	@cp $(B)/12_final.v $@
$(VIEWS)/$(DESIGN_NAME).spef: $(B)/12_final.odb
	@mkdir -p $(@D)
	@cp $(B)/12_final.spef $@

# the constraints as plain SDC, with the SDC helper's reference registers on the routed wires written out by name, and
# the block's own port slacks in the shift mode beside views/port_budgets.txt for the view timing check; the router
# writes them as the block's timer reads them, and OpenSTA then moves each port at which it reads more slack
VIEW_SDC_FILES = $(addprefix $(VIEWS)/,$(notdir $(SDC_FILE) $(SHIFT_SDC_FILE)))
$(VIEW_SDC_FILES) $(VIEW_WORK)/port_budgets_shift.txt &: $(B)/12_final.odb $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).spef \
    flow/view_sdc.tcl flow/view_sdc_sta.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	@mkdir -p $(VIEWS) $(VIEW_WORK)/router $(LOG_DIR)
	@rm -f $(VIEW_SDC_FILES)
	@echo "views sdc"
	@env INPUT_DB=$(B)/12_final.odb SPEF=$(B)/12_final.spef VIEW_DIR=$(VIEW_WORK)/router VIEW_WORK=$(VIEW_WORK) \
	    SHIFT_REPORT=$(VIEW_WORK)/port_budgets_shift.txt PORT_SLACKS=$(VIEW_WORK)/port_slacks.txt $(SCENES) $(PNR) flow/view_sdc.tcl \
	    > $(LOG_DIR)/view_sdc.log 2>&1 \
	    || { grep -v '^\[INFO' $(LOG_DIR)/view_sdc.log | tail -n 20; echo "FLOW FAIL: views sdc, log in $(LOG_DIR)/view_sdc.log"; exit 1; }
	@if grep -E $(UNMATCHED) $(LOG_DIR)/view_sdc.log; then echo "FLOW FAIL: a constraint matches nothing in the views sdc"; exit 1; fi
	@env DRAFT_DIR=$(VIEW_WORK)/router VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) PORT_SLACKS=$(VIEW_WORK)/port_slacks.txt \
	    VIEW_NETLIST=$(VIEWS)/$(DESIGN_NAME).v VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME).spef FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	    sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/view_sdc_sta.tcl > $(LOG_DIR)/view_sdc_sta.log 2>&1 \
	    || { rm -f $(addsuffix .new,$(VIEW_SDC_FILES)); grep '^VIEW' $(LOG_DIR)/view_sdc_sta.log | tail -n 20; \
	        echo "FLOW FAIL: views sdc in OpenSTA, log in $(LOG_DIR)/view_sdc_sta.log"; exit 1; }
	@grep -E '^([0-9]+ port slacks moved|moved views)' $(LOG_DIR)/view_sdc_sta.log

# the abstract, in a session of its own
$(VIEWS)/$(DESIGN_NAME).lef: $(B)/12_final.odb flow/views.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "views lef"
	@env INPUT_DB=$(B)/12_final.odb VIEW_LEF=$@ $(PNR) flow/views.tcl > $(LOG_DIR)/views_lef.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(LOG_DIR)/views_lef.log; echo "FLOW FAIL: views lef, log in $(LOG_DIR)/views_lef.log"; exit 1; }

# timing models of the func mode, each corner in a session of its own
$(VIEW_WORK)/timing_views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	@sed '/^set_driving_cell/d' $< > $@
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(B)/12_final.odb $(VIEW_WORK)/timing_views.sdc flow/views.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "views $*"
	@env INPUT_DB=$(B)/12_final.odb SPEF=$(B)/12_final.spef VIEW_SDC=$(VIEW_WORK)/timing_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	    VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_ARRIVALS=$(VIEW_WORK)/arrivals_$*.txt $(PNR) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(LOG_DIR)/views_$*.log; echo "FLOW FAIL: views at $*, log in $(LOG_DIR)/views_$*.log"; exit 1; }

# the accumulator report on the routed design with its parasitics
# worst slack of each port group, at SS and FF on the routed parasitics
$(VIEWS)/port_budgets.txt: $(B)/12_final.odb flow/port_budgets.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	@mkdir -p $(@D)
	@env INPUT_DB=$(B)/12_final.odb SPEF=$(B)/12_final.spef PORT_REPORT=$@ $(SCENES) $(PNR) flow/port_budgets.tcl \
	    > $(LOG_DIR)/port_budgets.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(LOG_DIR)/port_budgets.log; echo "FLOW FAIL: port budgets, log in $(LOG_DIR)/port_budgets.log"; exit 1; }

$(VIEWS)/accumulator_paths.txt: $(B)/12_final.odb checks/accumulator_paths.tcl $(SDC_FILE)
	@mkdir -p $(@D) $(VIEW_WORK)
	@echo "views accumulator report"
	@env LAYOUT=$(B)/12_final.odb SPEF=$(B)/12_final.spef LANES=$(LANES) ACCUMULATOR_BITS=$(ACCUMULATOR_BITS) \
	    REPORT=$(VIEW_WORK)/accumulator_paths.txt SOURCE_COMMIT=$(SOURCE_COMMIT) $(ACCUMULATOR_RUN) > $(VIEW_WORK)/accumulator_paths.log 2>&1 \
	    || { sed -n '/^accumulator feedback/,$$p' $(VIEW_WORK)/accumulator_paths.log; echo "FLOW FAIL: accumulator report"; exit 1; }
	@cp $(VIEW_WORK)/accumulator_paths_detail.txt $(VIEWS)/accumulator_paths_detail.txt
	@cp $(VIEW_WORK)/accumulator_paths.txt $@
$(VIEWS)/accumulator_paths_detail.txt: $(VIEWS)/accumulator_paths.txt

# the abstract read back against the layout and the routed DEF
PYTHON_EXE ?= python3
LEF_READBACK = $(PYTHON_EXE) checks/lef_readback.py --tech-lef $(TECH_LEF) --map $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --gds $(VIEWS)/$(DESIGN_NAME).gds --def $(B)/12_final.def --supply-layer M9
$(VIEW_WORK)/lef_readback.ok: $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).gds checks/lef_readback.py
	@mkdir -p $(@D)
	@$(LEF_READBACK) --lef $< > $(VIEW_WORK)/lef_readback.log 2>&1 || { cat $(VIEW_WORK)/lef_readback.log; rm -f $@; exit 1; }
	@tail -n 1 $(VIEW_WORK)/lef_readback.log | tee $@

# the same on a copy of the abstract with a moved and a missing pin, a pin and a supply on the wrong layer, a wrong
# size and a missing obstruction: it has to fail on each
lef-readback-fails: $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).gds
	@mkdir -p $(VIEW_WORK)
	@sed -f tests/cases/check_faults/lef_readback.sed $< > $(VIEW_WORK)/faulty.lef
	@if $(LEF_READBACK) --lef $(VIEW_WORK)/faulty.lef > $(VIEW_WORK)/lef_faulty.log 2>&1; then \
	    cat $(VIEW_WORK)/lef_faulty.log; echo "CHECK FAIL: the LEF read-back passed a faulty LEF"; exit 1; fi
	@for miss in 'outline: LEF 200x151.2' 'irq: in the DEF, not in the LEF' 'reg_ack: M[57] .* in the LEF, not in the DEF' \
	    's_axis_tvalid: M5 .* in the LEF, not in the DEF' 'VDD: supply on M8, not on M9' 'M3: no obstruction'; do \
	    grep -q "$$miss" $(VIEW_WORK)/lef_faulty.log || { cat $(VIEW_WORK)/lef_faulty.log; echo "CHECK FAIL: the LEF read-back missed: $$miss"; exit 1; }; done
	@echo "the LEF read-back fails as it should on $(VIEW_WORK)/faulty.lef:"
	@grep -v '^ok' $(VIEW_WORK)/lef_faulty.log | head -n 20

# the timing models' port arcs against the port budgets
LIBERTY_PORTS = python3 checks/liberty_ports.py --limits signoff/$(DESIGN_NAME).limits.toml --sdc $(SDC_FILE) \
    --routed $(VIEWS)/port_budgets.txt
$(VIEW_WORK)/liberty_ports.ok: $(foreach corner,slow typical fast,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) $(VIEWS)/port_budgets.txt \
    checks/liberty_ports.py
	@$(LIBERTY_PORTS) $(foreach corner,slow typical fast,--lib $(VIEWS)/$(DESIGN_NAME)_$(corner).lib --arrivals $(VIEW_WORK)/arrivals_$(corner).txt) \
	    > $(VIEW_WORK)/liberty_ports.log 2>&1 || { cat $(VIEW_WORK)/liberty_ports.log; rm -f $@; exit 1; }
	@cat $(VIEW_WORK)/liberty_ports.log
	@tail -n 1 $(VIEW_WORK)/liberty_ports.log > $@

# the same on a copy of the slow model with m_axis_tready's checks and irq's clock-to-output delays made 900 ps longer,
# which has to miss both budgets, and on one with m_axis_tready's setup checks 5 ps shorter, which has to read more
# optimistic than the routed design
liberty-ports-fails: $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/port_budgets.txt
	@sed -f tests/cases/check_faults/liberty_ports.sed $< > $(VIEW_WORK)/faulty_slow.lib
	@if $(LIBERTY_PORTS) --lib $(VIEW_WORK)/faulty_slow.lib --arrivals $(VIEW_WORK)/arrivals_slow.txt > $(VIEW_WORK)/liberty_faulty.log 2>&1; then \
	    cat $(VIEW_WORK)/liberty_faulty.log; echo "CHECK FAIL: the port check passed a faulty model"; exit 1; fi
	@for miss in 'm_axis_tready: -[0-9.]* ps over its budget' 'irq: -[0-9.]* ps over its budget'; do \
	    grep -q "$$miss" $(VIEW_WORK)/liberty_faulty.log || { cat $(VIEW_WORK)/liberty_faulty.log; echo "CHECK FAIL: the port check missed: $$miss"; exit 1; }; done
	@echo "the port check fails as it should on $(VIEW_WORK)/faulty_slow.lib:"
	@grep -E 'over its budget|FAIL' $(VIEW_WORK)/liberty_faulty.log
	@awk -f tests/cases/check_faults/liberty_optimism.awk $< > $(VIEW_WORK)/optimistic_slow.lib
	@if $(LIBERTY_PORTS) --lib $(VIEW_WORK)/optimistic_slow.lib --arrivals $(VIEW_WORK)/arrivals_slow.txt > $(VIEW_WORK)/liberty_optimistic.log 2>&1; then \
	    cat $(VIEW_WORK)/liberty_optimistic.log; echo "CHECK FAIL: the port check passed a model more optimistic than the routed design"; exit 1; fi
	@grep -q 'm_axis_\* in: setup margin .* more optimistic' $(VIEW_WORK)/liberty_optimistic.log \
	    || { cat $(VIEW_WORK)/liberty_optimistic.log; echo "CHECK FAIL: the port check missed: m_axis_tready's setup more optimistic"; exit 1; }
	@echo "the port check fails as it should on $(VIEW_WORK)/optimistic_slow.lib:"
	@grep -E '^m_axis_\* +in +setup|more optimistic|FAIL' $(VIEW_WORK)/liberty_optimistic.log

# the picture in doc/ comes from here: make picture, then copy it
picture: $(B)/layout.png
$(B)/layout.png: $(B)/12_final.odb flow/picture.tcl
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/12_final.def PICTURE=$@ \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/picture.log; echo "FLOW FAIL: picture, log in $(LOG_DIR)/picture.log"; exit 1; }

# sign-off from the sources: every stage and the hand-off views, the sign-off command, then the project's own checks
# on the routed design; all of it runs, and the target fails if any part failed
# SIGNOFF_ARGS passes --record or --release to the sign-off command
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
signoff: views $(REPORTS_DIR)/sram_paths.txt
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -D build=$(B) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks PLACED_STAGE=12_final EQUIV_STAGE=12_final \
	    ACCUMULATOR_LAYOUT=$(B)/12_final.odb ACCUMULATOR_SPEF=$(B)/12_final.spef || status=1; \
	exit $$status

# SRAM read and write paths, input hold and clock arrivals on the routed design, with the hold buffers by their ends;
# at most half of release 1.2's 1,866 hold buffers may end at SRAM inputs
SRAM_HOLD_LIMIT ?= 930
.PHONY: sram-report
sram-report: $(REPORTS_DIR)/sram_paths.txt
	@cat $<
$(REPORTS_DIR)/sram_paths.txt: $(B)/12_final.odb flow/sram_report.tcl flow/additions.py
	@env INPUT_DB=$(B)/12_final.odb SPEF=$(B)/12_final.spef OUT=$@.new $(SCENES) $(PNR) flow/sram_report.tcl \
	    > $(LOG_DIR)/sram_report.log 2>&1 \
	    || { rm -f $@.new; tail -n 20 $(LOG_DIR)/sram_report.log; echo "FLOW FAIL: sram report, log in $(LOG_DIR)/sram_report.log"; exit 1; }
	@python3 flow/additions.py $(B)/1_synth.v $(B)/12_final.v >> $@.new
	@mv $@.new $@
	@count=$$(awk '$$1 == "SRAM" && $$2 == "inputs" { gsub(",", "", $$3); print $$3 }' $@); \
	if [ -z "$$count" ] || [ "$$count" -gt $(SRAM_HOLD_LIMIT) ]; then \
	    echo "FLOW FAIL: hold buffers at SRAM inputs: '$$count', at most $(SRAM_HOLD_LIMIT)"; rm -f $@; exit 1; fi

# the workload's power by instance group, from the folder of a sign-off run that ran its power check
.PHONY: power-shares
power-shares:
	@test -n "$(SIGNOFF_OUT)" || { echo "FLOW FAIL: give SIGNOFF_OUT, the folder of a sign-off run"; exit 1; }
	@python3 runs/power_shares.py $(SIGNOFF_OUT)/power/instances.tsv

$(REPORTS_DIR)/placed_summary.txt: $(B)/7_detail_place.odb
	@{ echo "setup, functional mode at SS (ps)"; cat $(REPORTS_DIR)/placed_wns.txt; \
	   echo "area"; cat $(REPORTS_DIR)/placed_area.txt; \
	   echo "cells by Vt"; cat $(REPORTS_DIR)/placed_vt.txt; \
	   echo "global placement"; grep -h 'GPL-1019' $(LOG_DIR)/global_place.log; \
	   echo "trial global route"; grep -h -A 12 'GRT-0096' $(LOG_DIR)/detail_place.log | grep -E '^(Layer|Total)'; \
	   grep -h 'GRT-9038' $(LOG_DIR)/detail_place.log | tail -n 1; } > $@

# at RTL freeze the derived outline becomes a setting of the flow, which the floorplan takes from then on
freeze-outline: $(B)/2_floorplan.odb
	@{ echo "# frozen from $(B)/outline.tcl by make freeze-outline"; grep -v '^# generated' $(B)/outline.tcl; } > flow/outline.tcl
	@cat flow/outline.tcl

# the floorplan and scan targets, on the DEF of the stitched or the placed design
CHECK_STAGE ?= 5_1_spares
CHECK_OUTLINE = $(or $(wildcard flow/outline.tcl),$(B)/outline.tcl)
CHECK_RUN = env CHECK_OUTLINE=$(CHECK_OUTLINE) openroad -exit -no_init -no_splash flow/check_floorplan.tcl
check-floorplan: $(B)/$(CHECK_STAGE).odb
	@CHECK_DEF=$(B)/$(CHECK_STAGE).def $(CHECK_RUN) > $(LOG_DIR)/check_floorplan.log 2>&1 \
	    || { grep -v '^\[INFO' $(LOG_DIR)/check_floorplan.log | tail -n 45; exit 1; }
	@grep -E '^(chain|reset|FLOORPLAN)' $(LOG_DIR)/check_floorplan.log

# the same check on a copy with a turned macro, a pin on the wrong layer and a cut chain: it has to fail on each
check-floorplan-fails: $(B)/$(CHECK_STAGE).odb
	@sed -f tests/cases/floorplan_faults.sed $(B)/$(CHECK_STAGE).def > $(B)/faulty.def
	@if CHECK_DEF=$(B)/faulty.def $(CHECK_RUN) > $(LOG_DIR)/check_faulty.log 2>&1; then \
	    echo "FLOORPLAN CHECK passed a faulty DEF"; exit 1; fi
	@for miss in 'u_dict0.u_macro is R0, not MY' 's_axis_tdata\[0\] is on M5' 'chain 3 breaks after 0 flops'; do \
	    grep -q "$$miss" $(LOG_DIR)/check_faulty.log || { echo "FLOORPLAN CHECK missed: $$miss"; exit 1; }; done
	@echo "FLOORPLAN CHECK fails as it should on $(B)/faulty.def:"
	@grep -A4 'FLOORPLAN CHECK FAIL' $(LOG_DIR)/check_faulty.log

# an own script on a saved stage, for a look: make inspect STAGE=7_detail_place SCRIPT=look.tcl
inspect:
	env INPUT_DB=$(B)/$(STAGE).odb $(PNR) $(SCRIPT)

# the floorplan stage on copies of the scripts with one fault each, from tests/cases/gate_faults: each has to stop it
check-gate-fails: $(B)/1_synth.v
	@for fault in tests/cases/gate_faults/*.sed; do \
	    case=$(B)/gate_faults/$$(basename $$fault .sed); file=$$(sed -n 's/^# file: //p' $$fault); \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    rm -rf $$case; mkdir -p $$case; cp -r flow constraints $$case/; sed -i -f $$fault $$case/$$file; \
	    if env FLOW_DIR=$$case/flow SDC_FILE=$$case/constraints/$$(basename $(SDC_FILE)) RESULTS_DIR=$$case \
	        INPUT_NETLIST=$(B)/1_synth.v OUTPUT_DB=$$case/2_floorplan.odb $(PNR) $$case/flow/floorplan.tcl > $$case/floorplan.log 2>&1 \
	        && ! grep -qE $(UNMATCHED) $$case/floorplan.log; then \
	        echo "GATE passed a floorplan with a fault: $$fault"; exit 1; fi; \
	    if [ "$$expect" = "a constraint matches nothing" ]; then grep -qE $(UNMATCHED) $$case/floorplan.log; \
	    else grep -q "$$expect" $$case/floorplan.log; fi \
	        || { echo "GATE stopped $$fault, but not for '$$expect'"; exit 1; }; \
	    echo "GATE stops on $$(basename $$fault .sed): $$(grep -m1 -E "$$expect|STA-[0-9]+\\] .*(not found|does nothing)" $$case/floorplan.log)"; \
	done

# size of each unit against the specification's size table, from a synthesis that keeps the module borders
unit-size: $(REPORTS_DIR)/unit_size.rst
	@cat $<
$(REPORTS_DIR)/unit_size.rst: $(B)/1_synth.v tools/unit_size.tcl flow/unit_size.py doc/specification.rst
	@mkdir -p $(B)/unit_size $(REPORTS_DIR) $(LOG_DIR)
	@$(UNIT_SIZE_RUN) > $(LOG_DIR)/unit_size.log 2>&1 \
	    || { tail -n 40 $(LOG_DIR)/unit_size.log; echo "FLOW FAIL: unit size synthesis, log in $(LOG_DIR)/unit_size.log"; exit 1; }
	@python3 flow/unit_size.py $(B)/unit_size/unit_size.v doc/specification.rst $(B)/1_synth.v $(SLOW_LIB_FILES) $(MACRO_LIBS) > $@.new
	@mv $@.new $@
