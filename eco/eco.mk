ECO_B = $(dir $(FLOW_BUILD))eco
ECO_SRC = $(ECO_B)/src
ECO_FLOW = $(ECO_B)/flow
ECO_DESIGN = $(ECO_B)/design.json

.PHONY: eco-src eco-synth eco-delta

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
ECO_BASE_FILES = $(shell git ls-files rtl tb tests models design.json 2>/dev/null || find rtl tb tests models design.json -type f)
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

endif
