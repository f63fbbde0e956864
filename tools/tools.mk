# synthesis: gatesyn; place and route: laypnr, which takes OpenROAD's commands
export OPENROAD_EXE = laypnr
PNR = $(OPENROAD_EXE) -exit

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = env SYNTH_RESULTS=$(B)/synth SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
    SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
    SYNTH_DONT_USE="$(DONT_USE_CELLS) $(SEQUENTIAL_OTHER_VT)" TMPDIR=/tmp \
    gatesyn $(SYNTH_SCRIPT)

# the same synthesis with each module's cells named by their instance path, for the size of each unit
UNIT_SIZE_RUN = $(subst $(SYNTH_SCRIPT),tools/unit_size.tcl,$(subst SYNTH_RESULTS=$(B)/synth,SYNTH_RESULTS=$(B)/unit_size,$(SYNTH_RUN)))

# register polarity under the register policy of the flow, and the equivalence checker's pairing of a complement
.PHONY: polarity-probe
polarity-probe:
	tools/polarity_probe.sh $(B)/polarity

# each module that release 1.1 changed against its source at release 1.0, and once against a faulty candidate
.PHONY: module-equiv module-equiv-fails
module-equiv:
	tools/module_equiv.sh --threads $(NUM_CORES) $(B)/module_equiv

module-equiv-fails:
	@mkdir -p $(B)
	@if tools/module_equiv.sh --threads $(NUM_CORES) --only result_stream --patch tests/cases/module_faults/inverted_enable.patch \
	    $(B)/module_equiv_fault > $(B)/module_equiv_fault.log 2>&1; then \
	    cat $(B)/module_equiv_fault.log; echo "CHECK FAIL: module equivalence passed a faulty candidate"; exit 1; fi
	@grep -q '^result_stream  *NOT EQUIVALENT' $(B)/module_equiv_fault.log \
	    || { cat $(B)/module_equiv_fault.log; echo "CHECK FAIL: module equivalence failed on the faulty candidate for another reason"; exit 1; }
	@echo "module equivalence fails as it should with the enable of u_tag_gate inverted:"
	@cat $(B)/module_equiv_fault.log
