CHECKS = build/checks

# the layouts checked; make signoff passes the routed ones
EQUIV_STAGE ?= 5_1_spares
PLACED_STAGE ?= 7_detail_place
ACCUMULATOR_LAYOUT ?= $(B)/$(PLACED_STAGE).odb
ACCUMULATOR_SPEF ?=

SLVT_LIMIT = 32
# a ceiling for the routed design, because a run on this kit at 65% of the free area lost 130 ps in legalization
UTILIZATION_LIMIT ?= 65

LANES := $(shell sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' rtl/doa_engine.sv)
DESIGN_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FAULTS = tests/cases/check_faults

.PHONY: checks checks-fail equiv equiv-fails scan-shift scan-shift-fails reset-x reset-x-fails reset-x-netlist \
    reset-x-netlist-fails slvt slvt-fails utilization utilization-fails accumulator-paths accumulator-paths-fails accumulator-logic \
    view-timing view-timing-fails spare-distance spare-distance-fails

checks: equiv scan-shift reset-x reset-x-netlist slvt utilization accumulator-paths view-timing spare-distance
checks-fail: equiv-fails scan-shift-fails reset-x-fails reset-x-netlist-fails slvt-fails utilization-fails \
    accumulator-paths-fails spare-distance-fails

# netlists of a stage's database, with and without the scan outputs; FAULT names a script that damages it first
$(CHECKS)/netlist/%.v: $(B)/%.odb checks/netlist.tcl
	@mkdir -p $(@D)
	@env INPUT_DB=$< NETLIST=$@ FUNCTIONAL_NETLIST=$(@D)/$*_functional.v $(PNR) checks/netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.log; echo "CHECK FAIL: no netlist from $<"; exit 1; }

# equivalence of the last netlist of the flow with the RTL
equiv: $(CHECKS)/netlist/$(EQUIV_STAGE).v
	@$(EQUIV_RUN) $(CHECKS)/equiv/$(EQUIV_STAGE) $(CHECKS)/netlist/$(EQUIV_STAGE)_functional.v $(EQUIV_HINTS)

equiv-fails: $(CHECKS)/netlist/$(EQUIV_STAGE).v
	@mkdir -p $(CHECKS)/equiv
	@sed -f $(FAULTS)/equiv_netlist.sed $(CHECKS)/netlist/$(EQUIV_STAGE)_functional.v > $(CHECKS)/netlist/faulty_functional.v
	@if cmp -s $(CHECKS)/netlist/$(EQUIV_STAGE)_functional.v $(CHECKS)/netlist/faulty_functional.v; then \
	    echo "CHECK FAIL: $(FAULTS)/equiv_netlist.sed changed nothing"; exit 1; fi
	@if $(EQUIV_RUN) $(CHECKS)/equiv/faulty $(CHECKS)/netlist/faulty_functional.v $(EQUIV_HINTS) > $(CHECKS)/equiv/faulty.log 2>&1; then \
	    cat $(CHECKS)/equiv/faulty.log; echo "CHECK FAIL: equivalence passed a faulty netlist"; exit 1; fi
	@grep -q 'EQUIV FAIL: not equivalent' $(CHECKS)/equiv/faulty.log \
	    || { cat $(CHECKS)/equiv/faulty.log; echo "CHECK FAIL: equivalence failed on the faulty netlist for another reason"; exit 1; }
	@echo "equivalence fails as it should with irq and reg_ack swapped:"
	@cat $(CHECKS)/equiv/faulty.log

# scan shift through every chain on the placed netlist, with cell models from the Liberty views; these leave out
# the clock gates, so each size of them gets a copy of checks/clock_gate.v
CELL_MODELS = $(CHECKS)/cells/cells.v $(CHECKS)/cells/macros.v $(CHECKS)/cells/clock_gates.v
$(CHECKS)/cells/cells.v: $(SLOW_LIB_FILES) $(MACRO_LIBS)
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(SLOW_LIB_FILES),read_liberty -ignore_miss_func $(lib);) \
	    write_verilog -noattr $@; design -reset; $(foreach lib,$(MACRO_LIBS),read_liberty -lib $(lib);) \
	    write_verilog -noattr -blackboxes $(@D)/macros.v" > /dev/null || { echo "CHECK FAIL: no cell models"; rm -f $@; exit 1; }
$(CHECKS)/cells/macros.v: $(CHECKS)/cells/cells.v
$(CHECKS)/cells/clock_gates.v: $(SLOW_LIB_FILES) checks/clock_gate.v
	@mkdir -p $(@D)
	@zcat -f $(SLOW_LIB_FILES) | sed -n 's/^ *cell *( *"*\(ICG[A-Za-z0-9_]*\)"* *).*/\1/p' | sort -u \
	    | while read cell; do sed "s/CLOCK_GATE/$$cell/" checks/clock_gate.v; done > $@
	@grep -q '^module ICG' $@ || { echo "CHECK FAIL: no clock gates in the Liberty views"; rm -f $@; exit 1; }

chain_lengths = $(shell awk '{ length_of[$$1]++ } END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, length_of[chain] }' $(1))

scan-shift: $(CHECKS)/netlist/$(PLACED_STAGE).v $(CELL_MODELS)
	@$(SIM_RUN) $(CHECKS)/scan/$(PLACED_STAGE).log "SCAN SHIFT PASS" scan_shift_tb $(CELL_MODELS) \
	    $(CHECKS)/netlist/$(PLACED_STAGE).v checks/scan_shift_tb.sv $(call chain_lengths,$(B)/scan_chains.txt)

scan-shift-fails: $(B)/$(PLACED_STAGE).odb $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	@env INPUT_DB=$< NETLIST=$(CHECKS)/scan/broken.v FUNCTIONAL_NETLIST=$(CHECKS)/scan/broken_functional.v \
	    FAULT=$(FAULTS)/scan_bypass.tcl SCAN_CHAINS=$(B)/scan_chains.txt $(PNR) checks/netlist.tcl > $(CHECKS)/scan/broken_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/scan/broken_netlist.log; echo "CHECK FAIL: no netlist with a broken chain"; exit 1; }
	@if $(SIM_RUN) $(CHECKS)/scan/broken.log "SCAN SHIFT PASS" scan_shift_tb $(CELL_MODELS) $(CHECKS)/scan/broken.v \
	    checks/scan_shift_tb.sv $(call chain_lengths,$(B)/scan_chains.txt) > $(CHECKS)/scan/broken.out; then \
	    cat $(CHECKS)/scan/broken.out; echo "CHECK FAIL: scan shift passed a broken chain"; exit 1; fi
	@grep -q '^chain 3: bit' $(CHECKS)/scan/broken.out && ! grep -q '^chain [0-24-7]: bit' $(CHECKS)/scan/broken.out \
	    || { cat $(CHECKS)/scan/broken.out; echo "CHECK FAIL: scan shift did not find chain 3 alone broken"; exit 1; }
	@echo "scan shift fails as it should with the 100th flop of chain 3 bypassed:"
	@grep '^chain' $(CHECKS)/scan/broken.out

# four states from x, on the RTL and on the synthesized netlist: outputs known after both resets, and every register
# of the interface at its reset value after both resets and after the core reset alone
reset-x:
	@$(SIM_RUN) $(CHECKS)/reset_x/rtl.log "RESET X PASS" reset_x_tb $(DESIGN_SOURCES) checks/reset_x_tb.sv +lanes=$(LANES)

RESET_FAULT_FILE = $(shell sed -n 's/^# file: //p' $(FAULTS)/reset_x.sed)
reset-x-fails:
	@mkdir -p $(CHECKS)/reset_x/fault
	@sed -f $(FAULTS)/reset_x.sed $(RESET_FAULT_FILE) > $(CHECKS)/reset_x/fault/$(notdir $(RESET_FAULT_FILE))
	@if cmp -s $(RESET_FAULT_FILE) $(CHECKS)/reset_x/fault/$(notdir $(RESET_FAULT_FILE)); then \
	    echo "CHECK FAIL: $(FAULTS)/reset_x.sed changed nothing"; exit 1; fi
	@if $(SIM_RUN) $(CHECKS)/reset_x/fault.log "RESET X PASS" reset_x_tb \
	    $(patsubst $(RESET_FAULT_FILE),$(CHECKS)/reset_x/fault/$(notdir $(RESET_FAULT_FILE)),$(DESIGN_SOURCES)) \
	    checks/reset_x_tb.sv +lanes=$(LANES) > $(CHECKS)/reset_x/fault.out; then \
	    cat $(CHECKS)/reset_x/fault.out; echo "CHECK FAIL: the reset check passed a register without reset"; exit 1; fi
	@grep -q '^reg_ack *unknown in [1-9]' $(CHECKS)/reset_x/fault.out \
	    || { cat $(CHECKS)/reset_x/fault.out; echo "CHECK FAIL: the reset check missed reg_ack"; exit 1; }
	@echo "the reset check fails as it should with reg_ack left without reset:"
	@grep 'unknown in' $(CHECKS)/reset_x/fault.out

# the netlist runs with the standard cells of the scan shift check, the kit's clock gate and the macro models of the
# RTL; on it, every flop that synthesis gives a reset value is also compared at the end of the reset
RESET_X_NETLIST ?= $(B)/1_synth.v
RESET_X_RECORD = $(B)/synth/synth_registers.tsv
RESET_X_MODELS = $(CHECKS)/cells/cells.v models/ICGx1_ASAP7_75t_L.v $(foreach macro,$(MACROS),models/$(macro).v)
RESET_X_REGISTERS = $(CHECKS)/reset_x/reset_x_registers.sv
RESET_X_SUMMARY = $(CHECKS)/reset_x/registers.txt
RESET_X_NETLIST_RUN = $(SIM_RUN) $(1) "RESET X PASS" reset_x_tb +define+RESET_X_REGISTERS $(RESET_X_MODELS) $(2) \
    checks/reset_x_tb.sv $(RESET_X_REGISTERS) +lanes=$(LANES)

$(RESET_X_RECORD): $(RESET_X_NETLIST)
$(RESET_X_SUMMARY): $(RESET_X_RECORD) $(RESET_X_NETLIST) $(RESET_X_MODELS) checks/reset_registers.py
	@mkdir -p $(@D)
	@python3 checks/reset_registers.py --record $(RESET_X_RECORD) --netlist $(RESET_X_NETLIST) \
	    $(addprefix --cells ,$(RESET_X_MODELS)) --resets '.*\.u_bypass' --output $(RESET_X_REGISTERS) > $@.new \
	    || { cat $@.new; rm -f $@.new; echo "CHECK FAIL: no list of the registers with a reset"; exit 1; }
	@mv $@.new $@

reset-x-netlist: $(RESET_X_SUMMARY)
	@cat $(RESET_X_SUMMARY)
	@$(call RESET_X_NETLIST_RUN,$(CHECKS)/reset_x/netlist.log,$(RESET_X_NETLIST))

# the fault closes two gates during the reset, one at a register of the interface and one inside the core
RESET_X_FAULT_GATES = u_reg_backend.u_pivot_floor_gate.u_icg u_core.u_covariance.u_step_gate.u_icg
reset-x-netlist-fails: $(RESET_X_SUMMARY)
	@python3 checks/gate_without_reset.py --netlist $(RESET_X_NETLIST) --reset u_rst_sync.u_bypass \
	    $(addprefix --gate ,$(RESET_X_FAULT_GATES)) --output $(CHECKS)/reset_x/netlist_fault.v \
	    || { echo "CHECK FAIL: no netlist with the reset taken out of a gate"; exit 1; }
	@if $(call RESET_X_NETLIST_RUN,$(CHECKS)/reset_x/netlist_fault.log,$(CHECKS)/reset_x/netlist_fault.v) \
	    > $(CHECKS)/reset_x/netlist_fault.out; then \
	    cat $(CHECKS)/reset_x/netlist_fault.out; echo "CHECK FAIL: the reset check passed gates without reset"; exit 1; fi
	@for miss in 'PIVOT_FLOOR reads 0000xxxx .* after both resets' 'PIVOT_FLOOR reads 0000beef .* after the core reset' \
	    'flop u_reg_backend.pivot_floor_q\[15:0\] behind u_reg_backend.u_pivot_floor_gate.u_icg: 16 of 16' \
	    'flop u_core.u_covariance.step_q\[12:0\] behind u_core.u_covariance.u_step_gate.u_icg: 13 of 13' \
	    'gate u_reg_backend.u_pivot_floor_gate.u_icg: enable 0' \
	    'gate u_core.u_covariance.u_step_gate.u_icg: enable 0'; do \
	    grep -q "^$$miss" $(CHECKS)/reset_x/netlist_fault.out \
	        || { cat $(CHECKS)/reset_x/netlist_fault.out; echo "CHECK FAIL: the reset check missed: $$miss"; exit 1; }; done
	@if grep -E '^(flop|gate) ' $(CHECKS)/reset_x/netlist_fault.out \
	    | grep -v $(foreach gate,$(RESET_X_FAULT_GATES),-e ' behind $(gate):' -e '^gate $(gate):'); then \
	    echo "CHECK FAIL: the reset check blames another gate"; exit 1; fi
	@echo "the reset check on the netlist fails as it should with the reset taken out of two gates' enables:"
	@grep -E '^(flop|gate|PIVOT_FLOOR) ' $(CHECKS)/reset_x/netlist_fault.out

# SLVT share and utilization of the placed design
slvt: $(B)/$(PLACED_STAGE).odb
	@tclsh checks/slvt_share.tcl $(B)/$(PLACED_STAGE).def $(SLVT_LIMIT) "$(MACROS)"

slvt-fails:
	@if tclsh checks/slvt_share.tcl $(FAULTS)/slvt.def $(SLVT_LIMIT) "$(MACROS)" > $(CHECKS)/slvt_fault.out; then \
	    cat $(CHECKS)/slvt_fault.out; echo "CHECK FAIL: the SLVT check passed a DEF with too many SLVT cells"; exit 1; fi
	@echo "the SLVT check fails as it should on $(FAULTS)/slvt.def:"
	@tail -n 1 $(CHECKS)/slvt_fault.out

UTILIZATION_RUN = openroad -exit -no_init -no_splash checks/utilization.tcl
utilization: $(B)/$(PLACED_STAGE).odb
	@env LAYOUT=$(B)/$(PLACED_STAGE).def UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) $(UTILIZATION_RUN) > $(CHECKS)/utilization.log 2>&1 \
	    || { grep -v '^\[INFO' $(CHECKS)/utilization.log; exit 1; }
	@sed -n '/^utilization of/,$$p' $(CHECKS)/utilization.log

utilization-fails:
	@mkdir -p $(CHECKS)
	@if env LAYOUT=$(FAULTS)/utilization.def UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) $(UTILIZATION_RUN) > $(CHECKS)/utilization_fault.log 2>&1; then \
	    cat $(CHECKS)/utilization_fault.log; echo "CHECK FAIL: the utilization check passed an overfull core"; exit 1; fi
	@grep -q 'UTILIZATION FAIL: standard cells and macros fill' $(CHECKS)/utilization_fault.log \
	    || { cat $(CHECKS)/utilization_fault.log; echo "CHECK FAIL: the utilization check failed for another reason"; exit 1; }
	@echo "the utilization check fails as it should on $(FAULTS)/utilization.def:"
	@grep 'UTILIZATION FAIL' $(CHECKS)/utilization_fault.log

# every accumulator feedback path at SS with OCV, each lane on its own, and the exceptions in force around them
ACCUMULATOR_RUN = $(PNR) checks/accumulator_paths.tcl
ACCUMULATOR_BITS = 48
accumulator-paths: $(ACCUMULATOR_LAYOUT)
	@mkdir -p $(CHECKS)
	@env LAYOUT=$(ACCUMULATOR_LAYOUT) SPEF=$(ACCUMULATOR_SPEF) LANES=$(LANES) ACCUMULATOR_BITS=$(ACCUMULATOR_BITS) \
	    REPORT=$(CHECKS)/accumulator_paths.txt $(ACCUMULATOR_RUN) \
	    > $(CHECKS)/accumulator_paths.log 2>&1 || { sed -n '/^accumulator feedback/,$$p' $(CHECKS)/accumulator_paths.log; exit 1; }
	@sed -n '/^accumulator feedback/,$$p' $(CHECKS)/accumulator_paths.log

accumulator-paths-fails: $(ACCUMULATOR_LAYOUT)
	@mkdir -p $(CHECKS)
	@cat $(SDC_FILE) $(FAULTS)/accumulator.sdc > $(CHECKS)/accumulator_fault.sdc
	@if env LAYOUT=$(ACCUMULATOR_LAYOUT) SDC_FILE=$(CHECKS)/accumulator_fault.sdc LANES=$$(($(LANES) + 1)) ACCUMULATOR_BITS=$(ACCUMULATOR_BITS) \
	    REPORT=$(CHECKS)/accumulator_fault.txt $(ACCUMULATOR_RUN) > $(CHECKS)/accumulator_fault.log 2>&1; then \
	    cat $(CHECKS)/accumulator_fault.txt; echo "CHECK FAIL: the accumulator report passed faulty constraints"; exit 1; fi
	@for miss in 'lane 0 acc_re_q: slack -' 'lane 1 acc_re_q: the path to .* is not a single-cycle' \
	    'lane 2 acc_im_q: 1 of $(ACCUMULATOR_BITS) bits have no feedback path' 'lane $(LANES) acc_re_q has 0 flops' \
	    'lane 1 acc_re_q: set_multicycle_path touches' 'lane 2 acc_im_q: set_false_path touches' \
	    'lane 0 acc_im_q: set_false_path touches .*term_im_sum_q'; do \
	    grep -q "$$miss" $(CHECKS)/accumulator_fault.log || { echo "CHECK FAIL: the accumulator report missed: $$miss"; exit 1; }; done
	@echo "the accumulator report fails as it should with faulty constraints and one lane too many:"
	@sed -n '/^lane register/,$$p' $(CHECKS)/accumulator_fault.log | grep -v '^ *$$' | grep -v 'is not a single-cycle' | head -n 30

# the accumulator add loop of the synthesized netlist with ideal clocks and no wires (runs/accumulator_report.txt)
accumulator-logic: $(B)/1_synth.v
	@mkdir -p $(CHECKS)
	@env NETLIST=$(B)/1_synth.v LANES=$(LANES) $(PNR) runs/accumulator_logic.tcl > $(CHECKS)/accumulator_logic.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/accumulator_logic.log; exit 1; }
	@grep -E '^(lane|accumulator logic|ACCUMULATOR LOGIC)' $(CHECKS)/accumulator_logic.log
	@grep -q '^accumulator logic: ' $(CHECKS)/accumulator_logic.log

# The views' constraints on the views' netlist and parasitics with the kit's Liberty alone, first in the router's
# timer, which wrote the block's port reports, then in OpenSTA, as an integrator reads them. Both have to read them
# cleanly, no port group may read more slack than with the block's own constraints (by more than 0.1 ps in the router
# and 1 ps in OpenSTA), and every port that those constraints time in the shift mode needs a path in both.
VIEW_TIMING_INPUTS = $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).spef $(VIEWS)/port_budgets.txt \
    $(VIEW_WORK)/port_budgets_shift.txt checks/view_timing.tcl
VIEW_TIMING_ENV = env VIEW_DIR=$(VIEWS) VIEW_NETLIST=$(VIEWS)/$(DESIGN_NAME).v VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME).spef \
    FAST_LIB_FILES="$(FAST_LIB_FILES)" FUNC_BLOCK_REPORT=$(VIEWS)/port_budgets.txt SHIFT_BLOCK_REPORT=$(VIEW_WORK)/port_budgets_shift.txt
view_timing_router = $(VIEW_TIMING_ENV) FUNC_SDC=$(1) SHIFT_SDC=$(2) $(PNR) -threads $(NUM_CORES) checks/view_timing.tcl
view_timing_opensta = $(VIEW_TIMING_ENV) FUNC_SDC=$(1) SHIFT_SDC=$(2) COMPARE=0 sta -no_init -no_splash -threads $(NUM_CORES) \
    -exit checks/view_timing.tcl

$(VIEW_WORK)/view_timing.ok: $(VIEW_SDC_FILES) $(VIEW_TIMING_INPUTS)
	@mkdir -p $(@D)
	@echo "views timing check"
	@rm -f $@
	@$(call view_timing_router,$(word 1,$(VIEW_SDC_FILES)),$(word 2,$(VIEW_SDC_FILES))) > $(VIEW_WORK)/view_timing_router.log 2>&1 \
	    || { grep -E '^(worst|mode|func|shift|VIEW)' $(VIEW_WORK)/view_timing_router.log; echo "CHECK FAIL: view timing in the router"; exit 1; }
	@$(call view_timing_opensta,$(word 1,$(VIEW_SDC_FILES)),$(word 2,$(VIEW_SDC_FILES))) > $(VIEW_WORK)/view_timing_opensta.log 2>&1 \
	    || { grep -E '^(worst|mode|func|shift|VIEW|differs)' $(VIEW_WORK)/view_timing_opensta.log; echo "CHECK FAIL: view timing in OpenSTA"; exit 1; }
	@{ tail -n 1 $(VIEW_WORK)/view_timing_router.log; tail -n 1 $(VIEW_WORK)/view_timing_opensta.log; } > $@

view-timing: $(VIEW_WORK)/view_timing.ok
	@sed -n '/^worst port slack/,$$p' $(VIEW_WORK)/view_timing_router.log
	@echo "in OpenSTA:"
	@sed -n '/^worst port slack/,$$p' $(VIEW_WORK)/view_timing_opensta.log | grep -v '^differs'

# the same on a copy of the func view that sources the sign-off command's SDC helper again: each timer has to refuse it for that
VIEW_FAULT = $(VIEW_WORK)/view_sdc_fault
view-timing-fails: $(VIEW_SDC_FILES) $(VIEW_TIMING_INPUTS)
	@mkdir -p $(VIEW_FAULT)
	@sed -f $(FAULTS)/view_sdc.sed $(word 1,$(VIEW_SDC_FILES)) > $(VIEW_FAULT)/$(notdir $(SDC_FILE))
	@if cmp -s $(word 1,$(VIEW_SDC_FILES)) $(VIEW_FAULT)/$(notdir $(SDC_FILE)); then \
	    echo "CHECK FAIL: $(FAULTS)/view_sdc.sed changed nothing"; exit 1; fi
	@for timer in router opensta; do \
	    if [ $$timer = router ]; then run='$(call view_timing_router,$(VIEW_FAULT)/$(notdir $(SDC_FILE)),$(word 2,$(VIEW_SDC_FILES)))'; \
	    else run='$(call view_timing_opensta,$(VIEW_FAULT)/$(notdir $(SDC_FILE)),$(word 2,$(VIEW_SDC_FILES)))'; fi; \
	    if eval "$$run" > $(VIEW_FAULT)/$$timer.log 2>&1; then \
	        grep '^VIEW' $(VIEW_FAULT)/$$timer.log; echo "CHECK FAIL: the view timing check in $$timer passed a view that sources the SDC helper"; exit 1; fi; \
	    grep -q '^VIEW TIMING FAIL: $(notdir $(SDC_FILE)) line [0-9]* reads /opt/signoff/sdc.tcl, a file outside the views' $(VIEW_FAULT)/$$timer.log \
	        || { grep -E '^VIEW|rror' $(VIEW_FAULT)/$$timer.log; echo "CHECK FAIL: the view timing check in $$timer failed for another reason"; exit 1; }; \
	    echo "the view timing check in $$timer fails as it should on $(VIEW_FAULT)/$(notdir $(SDC_FILE)):"; \
	    grep '^VIEW' $(VIEW_FAULT)/$$timer.log; \
	done

# spare cells of the placed design: every group complete, inputs on its own tie cells, outputs open, at least 1% of
# the placed standard cells, and every other standard cell within 25 um of a complete group
SPARE_RUN = python3 checks/spare_distance.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --max-distance 25 --min-share 1
spare-distance: $(B)/$(PLACED_STAGE).odb
	@mkdir -p $(CHECKS)
	@$(SPARE_RUN) --def $(B)/$(PLACED_STAGE).def > $(CHECKS)/spare_distance.log 2>&1 || { cat $(CHECKS)/spare_distance.log; exit 1; }
	@cat $(CHECKS)/spare_distance.log

# the same on a copy with group 16 taken out, the XOR of group 22 gone, an input of group 5 untied and an inverter of
# group 27 driving rst_n: it has to fail on each
spare-distance-fails: $(B)/$(PLACED_STAGE).odb
	@mkdir -p $(CHECKS)
	@sed -f $(FAULTS)/spare_distance.sed $(B)/$(PLACED_STAGE).def > $(CHECKS)/spare_faulty.def
	@if $(SPARE_RUN) --def $(CHECKS)/spare_faulty.def > $(CHECKS)/spare_faulty.log 2>&1; then \
	    cat $(CHECKS)/spare_faulty.log; echo "CHECK FAIL: the spare check passed a faulty DEF"; exit 1; fi
	@for miss in 'standard cells lie farther than 25 um' 'group 22 is incomplete: lacks XOR2x1' \
	    'spare input spare_5_nand2_0/A is unconnected' 'spare output spare_27_inv_0/Y drives'; do \
	    grep -q "$$miss" $(CHECKS)/spare_faulty.log || { cat $(CHECKS)/spare_faulty.log; echo "CHECK FAIL: the spare check missed: $$miss"; exit 1; }; done
	@echo "the spare check fails as it should on $(CHECKS)/spare_faulty.def:"
	@sed -n '/^SPARE DISTANCE FAIL/,$$p' $(CHECKS)/spare_faulty.log

# the layout of a metal-only change: every spare used is named with its nets, has left its ties and drives a net of
# its own, every other spare stands as built, and each master gets the farthest standard cell from an unused spare
# of it; the 25 um rule stays with the base
SPARE_ECO_DEF ?= $(dir $(FLOW_BUILD))eco/flow/12_final.def
SPARE_ECO_RUN = python3 checks/spare_distance.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --eco
.PHONY: spare-distance-eco spare-distance-eco-fails
spare-distance-eco:
	@mkdir -p $(CHECKS)
	@$(SPARE_ECO_RUN) --def $(SPARE_ECO_DEF) > $(CHECKS)/spare_eco.log 2>&1 || { cat $(CHECKS)/spare_eco.log; exit 1; }
	@cat $(CHECKS)/spare_eco.log

# On the release 1.3 final DEF, spare_eco_use.sed builds a small change from group 17, which the ECO mode has to pass
# and the base rule to refuse, and spare_eco_faults.sed then adds half-used spares that the ECO mode has to report.
# The names in both scripts are those of the 1.3 layout, so this runs on the final stage alone.
spare-distance-eco-fails: $(B)/12_final.odb
	@mkdir -p $(CHECKS)
	@sed -f $(FAULTS)/spare_eco_use.sed $(B)/12_final.def > $(CHECKS)/spare_eco_used.def
	@sed -f $(FAULTS)/spare_eco_faults.sed $(CHECKS)/spare_eco_used.def > $(CHECKS)/spare_eco_faulty.def
	@$(SPARE_ECO_RUN) --def $(CHECKS)/spare_eco_used.def > $(CHECKS)/spare_eco_used.log 2>&1 \
	    || { cat $(CHECKS)/spare_eco_used.log; echo "CHECK FAIL: the spare check refused the change of spare_eco_use.sed"; exit 1; }
	@for used in 'spares used: 3,' 'spare_17_nand2_0 NAND2x1.*Y eco_test_nand' 'spare_17_inv_0 INVx1.*Y eco_test_d' \
	    'spare_17_sdf_0 SDFHx1.*CLK clknet_leaf_258_clk.*SE net7719.*QN eco_test_chain'; do \
	    grep -q "$$used" $(CHECKS)/spare_eco_used.log || { cat $(CHECKS)/spare_eco_used.log; echo "CHECK FAIL: the spare check missed: $$used"; exit 1; }; done
	@if $(SPARE_RUN) --def $(CHECKS)/spare_eco_used.def > $(CHECKS)/spare_eco_base.log 2>&1; then \
	    cat $(CHECKS)/spare_eco_base.log; echo "CHECK FAIL: the base rule passed used spares"; exit 1; fi
	@if $(SPARE_ECO_RUN) --def $(CHECKS)/spare_eco_faulty.def > $(CHECKS)/spare_eco_faulty.log 2>&1; then \
	    cat $(CHECKS)/spare_eco_faulty.log; echo "CHECK FAIL: the spare check passed half-used spares"; exit 1; fi
	@for miss in 'used spare spare_20_nand3_0 has C still on the tie net spare_20_high' \
	    'used spare spare_17_sdf_1 has SE still on the tie net spare_17_low' 'used spare spare_21_inv_0 drives nothing from Y' \
	    'used spare output spare_21_inv_1/Y shares _063725_ with the driver _108199_/Y' \
	    'spare input spare_22_inv_0/A is tied by spare_21_tielo, outside its group' \
	    'used spare spare_23_sdf_0 has CLK still on the tie net spare_23_low'; do \
	    grep -q "$$miss" $(CHECKS)/spare_eco_faulty.log || { cat $(CHECKS)/spare_eco_faulty.log; echo "CHECK FAIL: the spare check missed: $$miss"; exit 1; }; done
	@echo "the spare check passes the change on $(CHECKS)/spare_eco_used.def, which the base rule refuses:"
	@sed -n '/^spares used/,/^farthest/p' $(CHECKS)/spare_eco_used.log | grep -v '^farthest'
	@grep '^SPARE DISTANCE' $(CHECKS)/spare_eco_used.log $(CHECKS)/spare_eco_base.log
	@echo "and fails as it should on $(CHECKS)/spare_eco_faulty.def:"
	@sed -n '/^SPARE DISTANCE FAIL/,$$p' $(CHECKS)/spare_eco_faulty.log
