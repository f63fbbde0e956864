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
