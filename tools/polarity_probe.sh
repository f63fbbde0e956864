#!/bin/bash
# register polarity: does synthesis store a complement, and does eqcheck pair a register with its complement?
# usage: tools/polarity_probe.sh FOLDER   (prints one line per probe; exit 1 if a probe gives an unexpected answer)
set -uo pipefail
[ $# -eq 1 ] || { echo "usage: tools/polarity_probe.sh FOLDER"; exit 1; }
: "${SLOW_LIB_FILES:?}"
mkdir -p "$1"
work=$(realpath "$1")
cases=$(realpath tests/cases/polarity)
unexpected=0

# the two pipes: stage s2 holds the value, or its complement
libs=$(printf '%s ' $SLOW_LIB_FILES)
quoted=$(for lib in $SLOW_LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done)
for variant in true complement; do
    cat > "$work/synth_$variant.tcl" <<TCL
read_liberty $libs
read_rtl -top pipe $cases/pipe_$variant.sv
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize -words $work/words_$variant.v
write_netlist -no_copies $work/netlist_$variant.v
report_cell_usage > $work/cells_$variant.txt
TCL
    (cd "$work" && TMPDIR=/tmp gatesyn synth_$variant.tcl > synth_$variant.log 2>&1) \
        || { echo "probe: synthesis of pipe_$variant failed"; exit 1; }
    echo "probe: pipe_$variant has $(grep -c 'INVx' "$work/netlist_$variant.v") inverters"
done

# the true pipe's words as golden, each netlist paired register by register
rm -rf "$work/eq" && mkdir -p "$work/eq/in"
cp "$work/words_true.v" "$work/eq/in/golden.v"
cp "$work/netlist_true.v" "$work/eq/in/netlist_true.v"
cp "$work/netlist_complement.v" "$work/eq/in/netlist_complement.v"
probe() {
    local variant=$1 polarity=$2 expect=$3 status=0
    cat > "$work/eq/job_${variant}_$polarity.yaml" <<YAML
input_paths: ['in/golden.v', 'in/netlist_$variant.v']
verilog_design1_top: 'pipe'
verilog_design2_top: 'pipe'
liberty_files: [${quoted%, }]
registers: paired
coarse_cells: words
golden_x: free
controls: plain
clock: ['clk']
polarity: $polarity
budget_wall_s: 120
log_file: 'log_${variant}_$polarity.log'
YAML
    (cd "$work/eq" && eqcheck --config job_${variant}_$polarity.yaml > out_${variant}_$polarity.txt 2>&1) || status=$?
    echo "probe: netlist_$variant against pipe_true, polarity $polarity: exit $status (expected $expect)"
    [ "$status" -eq "$expect" ] || unexpected=1
}
probe true same 0
probe complement same 1
probe complement either 0
exit $unexpected
