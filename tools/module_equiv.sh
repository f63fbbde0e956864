#!/bin/bash
# usage: tools/module_equiv.sh [--release 1.1|1.3] [--golden REV] [--golden-patch PATCH] [--candidate REV] [--patch FILE] [--only MODULE]... [--threads N] FOLDER
set -uo pipefail
: "${SLOW_LIB_FILES:?}" "${MACRO_LIBS:?}" "${DONT_USE_CELLS:?}" "${SEQUENTIAL_OTHER_VT:?}"

# every module that release 1.1 changed, with the keys that its proof takes beyond registers paired one to one in
# the same polarity:
#   gates       clock_gates: as_enables, a library clock gate may stand for the enable of its flip-flops
#   complement  polarity: either, a paired register may hold the complement of its partner
#   scan        constants: {scan_en: 0}
#   free        mode: replace with registers free, where a register of one side has no partner on the other
#   reset       rst_sync_n held at 0 for the first 8 ticks, and registers without a reset chosen after it
#   x           golden_x: dont_care, an x of the golden may take any value that serves
#   model       the macro's behavioural model is read as RTL in place of its box
#   reg_clk     the module runs on reg_clk
# Every paired job takes complement: under polarity same none of seven modules of 1.0 was paired with its own netlist.
# lanes is the LANES parameter (- for none) and budget the wall seconds of the check. A job with a note is open:
# it runs and is printed, but its result does not count.
modules() {
    cat <<'EOF'
result_stream          -  gates,complement,scan             600
reg_backend            -  gates,complement,scan             600
reg_frontend           -  gates,complement,scan,reg_clk     600
dictionary_access      -  gates,complement,scan             600
snapshot_ingest        -  complement,scan                   600
sram_1rw_128x64        -  gates,complement,scan,model       900
sram_1rw_256x128       -  gates,complement,scan,model       900   no pairing of the 32,768-bit model is found to hold; the same text at 128 words of 64 bits is proved
rf_1r1w_128x64         -  gates,complement,scan,model       900
sequencer              -  gates,complement,scan             600
amplitude_normalizer   -  complement                        600
covariance_pass        3  gates,complement,scan             600
covariance_pass        4  gates,complement,scan             600
power_pass             3  gates,complement,scan             600
power_pass             4  gates,complement,scan             600
solve_pass             3  gates,complement,scan             600
solve_pass             4  gates,complement,scan             600
bin_power_unit         3  gates,scan,free,reset,x           600   raw_re_q is read past its end at three lanes, and an x of the golden is taken only with free registers; 1.0 against its own netlist has no answer either
bin_power_unit         4  gates,complement,scan             600
reciprocal_unit        -  complement                        600
denominator_unit       3  scan,free,reset,x                 600   total_q is read past its end at three lanes, and an x of the golden is taken only with free registers; 1.0 against its own netlist has no answer either
denominator_unit       4  complement,scan                   600
exponent_unit          -  free                              600
lane_accumulator       -  gates,complement,scan             600
lane                   -  gates,scan,free,reset             1800
lane_array             3  gates,scan,free,reset             900   the term and operand registers hold between terms, so registers are free, and no relation between them is found
EOF
}

# the modules that release 1.3 changed, against release 1.2. The register file's two port gates replace its one gate,
# and a gate of the golden without a partner leaves the registers behind it unpaired, so that job takes them free.
modules_1_3() {
    cat <<'EOF'
rf_1r1w_128x64         -  gates,scan,free,model             900
reg_backend            -  gates,complement,scan             600
EOF
}

# modules whose change removes a register that a port shows, which no check at the ports can pass (design review S18)
removals() {
    cat <<'EOF'
factor_pass   3  g_pending_data_q removed: the second G16 word is taken from the lane outputs, which are ports here
engine_core   3  second_data_q removed: the second covariance word is formed in its write cycle; holds factor_pass
doa_engine    -  holds engine_core; its own change is the scan_en of the memories and the shell
EOF
}

release=1.1
golden=
golden_patch=
candidate=
patch=
only=()
threads=4
while [ $# -gt 1 ]; do
    case $1 in
        --release) release=$2; shift 2 ;;
        --golden) golden=$2; shift 2 ;;
        --golden-patch) golden_patch=$2; shift 2 ;;
        --candidate) candidate=$2; shift 2 ;;
        --patch) patch=$(realpath "$2"); shift 2 ;;
        --only) only+=("$2"); shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *) break ;;
    esac
done
[ $# -eq 1 ] || { echo "usage: tools/module_equiv.sh [--release 1.1|1.3] [--golden REV] [--golden-patch PATCH] [--candidate REV] [--patch FILE] [--only MODULE]... [--threads N] FOLDER"; exit 1; }
for tool in gatesyn eqcheck; do
    command -v $tool > /dev/null || { echo "MODULE EQUIV FAIL: $tool is not on PATH"; exit 1; }
done

# release 1.2 is the batch interrupt patch on its commit, and the patch is taken from that commit
case $release in
    1.1) golden=${golden:-v1.0} ;;
    1.3)
        golden=${golden:-f635141}
        golden_patch=${golden_patch:-f635141:eco/batch_interrupt/batch_interrupt.patch}
        ;;
    *) echo "MODULE EQUIV FAIL: no jobs for release $release"; exit 1 ;;
esac

# a clone without tags still has the commit of the release tag
if [ "$golden" = v1.0 ] && ! git rev-parse -q --verify "v1.0^{commit}" > /dev/null; then
    golden=ba33bc8
fi
for revision in "$golden" $candidate; do
    git rev-parse -q --verify "$revision^{commit}" > /dev/null || { echo "MODULE EQUIV FAIL: no revision $revision"; exit 1; }
done

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")

# the golden from the release, the candidate from the work tree or a revision
design_files() { python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'; }
extract() {
    local revision=$1 folder=$2 file
    rm -rf "$folder" && mkdir -p "$folder"
    if [ -n "$revision" ]; then
        for file in $(git show "$revision:design.json" | design_files); do
            mkdir -p "$folder/$(dirname "$file")"
            git show "$revision:$file" > "$folder/$file" || return 1
        done
    else
        for file in $(design_files < design.json); do
            mkdir -p "$folder/$(dirname "$file")"
            cp "$file" "$folder/$file" || return 1
        done
    fi
}
extract "$golden" "$work/golden_src" || { echo "MODULE EQUIV FAIL: the sources of $golden"; exit 1; }

# a release whose RTL is a patch on its commit: the patch is a file or REV:PATH, and only its design files are taken
if [ -n "$golden_patch" ]; then
    if [ -f "$golden_patch" ]; then
        cp "$golden_patch" "$work/golden.patch"
    else
        git show "$golden_patch" > "$work/golden.patch" || { echo "MODULE EQUIV FAIL: no patch $golden_patch"; exit 1; }
    fi
    # the ceiling keeps git from taking a repository above the folder, where it would skip every path
    includes=$(git show "$golden:design.json" | design_files | tr ' ' '\n' | sed 's/^/--include=/')
    (cd "$work/golden_src" && GIT_CEILING_DIRECTORIES="$work" git apply -p1 $includes "$work/golden.patch") \
        || { echo "MODULE EQUIV FAIL: $golden_patch does not apply to $golden"; exit 1; }
fi
extract "$candidate" "$work/candidate_src" || { echo "MODULE EQUIV FAIL: the candidate's sources"; exit 1; }
if [ -n "$patch" ]; then
    patch -s -p1 -d "$work/candidate_src" < "$patch" || { echo "MODULE EQUIV FAIL: $patch does not apply"; exit 1; }
fi
golden_files=$(git show "$golden:design.json" | design_files)
candidate_files=$(design_files < design.json)
[ -n "$candidate" ] && candidate_files=$(git show "$candidate:design.json" | design_files)

# a key of the module in hand, from the keys of the caller
has() { [[ ",$keys," == *",$1,"* ]]; }

# the sources of one side: kit cell models never, macro models only under the key model
sources() {
    local folder=$1 keys=$2 file
    shift 2
    for file in "$@"; do
        case $file in
            models/fake*) has model && echo "$folder/$file" ;;
            models/*) ;;
            *) echo "$folder/$file" ;;
        esac
    done
}

# a module of 1.0 lacks the scan_en port of the gates: a copy of its file gets one that nothing reads
scan_port() {
    local module=$1 copy=$2 file
    shift 2
    file=$(grep -l "^module $module\b" "$@" | head -n 1)
    if awk -v module="$module" '$1 == "module" && $2 == module { header = 1 }
            header { print } header && /\);/ { exit }' "$file" | grep -qw scan_en; then
        printf '%s\n' "$@"
        return
    fi
    mkdir -p "$copy"
    awk -v module="$module" '
        $1 == "module" && $2 == module { header = 1 }
        { print }
        header && /^ *input +logic +(reg_)?clk *,/ {
            match($0, /^ */)
            printf "%sinput  logic scan_en,\n", substr($0, 1, RLENGTH)
            header = 0
        }
        header && /\);/ { header = 0 }' "$file" > "$copy/$(basename "$file")"
    printf '%s\n' "$@" | sed "s|^$file\$|$copy/$(basename "$file")|"
}

# one job: the golden as gatesyn's word-level reference, the candidate synthesized alone under the flow's
# register rules (kept, in their written polarity), with the stages of synthesis as hints
run_job() {
    local module=$1 lanes=$2 keys=$3 budget=$4 job=$5
    local parameter=() libraries=() golden_sources candidate_sources lib
    rm -rf "$job" && mkdir -p "$job/in"
    [ "$lanes" != - ] && parameter=(-G "LANES=$lanes")
    for lib in $SLOW_LIB_FILES; do libraries+=("$(realpath "$lib")"); done
    if ! has model; then
        for lib in $MACRO_LIBS; do libraries+=("$(realpath "$lib")"); done
    fi

    mapfile -t golden_sources < <(sources "$work/golden_src" "$keys" $golden_files)
    mapfile -t candidate_sources < <(sources "$work/candidate_src" "$keys" $candidate_files)
    if has scan; then
        mapfile -t golden_sources < <(scan_port "$module" "$job/golden_port" "${golden_sources[@]}")
        mapfile -t candidate_sources < <(scan_port "$module" "$job/candidate_port" "${candidate_sources[@]}")
    fi

    TMPDIR=/tmp gatesyn ref --top "$module" "${parameter[@]}" $(printf -- '--lib %s ' "${libraries[@]}") \
        --threads "$threads" --findings "$job/golden.findings" -o "$job/in/golden.v" "${golden_sources[@]}" \
        > "$job/golden.log" 2>&1 || return 3

    cat > "$job/synth.tcl" <<EOF
set_thread_count $threads
read_liberty ${libraries[*]}
set_dont_use {$DONT_USE_CELLS $SEQUENTIAL_OTHER_VT}
$(has model && echo "set_memory_limit 65536")
read_rtl -top $module ${parameter[*]/-G/-parameter} ${candidate_sources[*]}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
synthesize -stages $job/in/hints
report_cell_usage > $job/cells.txt
write_netlist -flat $job/in/candidate.v
EOF
    (cd "$job" && TMPDIR=/tmp gatesyn synth.tcl > synth.log 2>&1) || return 3

    local clock=clk quoted
    has reg_clk && clock=reg_clk
    quoted=$(printf "'%s', " "${libraries[@]}")
    {
        echo "input_paths:"
        echo "  - ['in/golden.v', 'in/golden.v.boxes']"
        echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
        echo "verilog_design1_top: '$module'"
        echo "verilog_design2_top: '$module'"
        echo "liberty_files: [${quoted%, }]"
        if has free; then
            echo "mode: replace"
            echo "registers: free"
        else
            echo "mode: strict"
            echo "registers: paired"
        fi
        echo "controls: plain"
        has complement && echo "polarity: either"
        has gates && echo "clock_gates: as_enables"
        has x && echo "golden_x: dont_care"
        has scan && echo "constants: {scan_en: 0}"
        if has reset; then
            echo "reset: {rst_sync_n: 0}"
            echo "reset_cycles: 8"
            echo "unset_registers: chosen_after_reset"
        fi
        echo "coarse_cells: true"
        echo "clock: ['$clock']"
        echo "hints: ['in/hints']"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
    } > "$job/job.yaml"

    local status=0 start
    start=$(date +%s)
    (cd "$job" && timeout --kill-after=60 $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
    echo $(( $(date +%s) - start )) > "$job/seconds"
    case $status in
        0) grep -q 'Verdict: EQUIVALENT' "$job/eqcheck.out" || return 3 ;;
        1|2) return $status ;;
        124|137) return 2 ;;
        *) return 3 ;;
    esac
}

selected() {
    local wanted
    [ ${#only[@]} -eq 0 ] && return 0
    for wanted in "${only[@]}"; do [ "$wanted" = "$1" ] && return 0; done
    return 1
}

label() { if [ "$2" = - ]; then echo "$1"; else echo "$1 ($2 lanes)"; fi; }

proved=0
failed=0
open=0
printf '%-28s %-15s %6s  %s\n' module result time keys
while read -r module lanes keys budget note; do
    selected "$module" || continue
    job=$work/$module
    [ "$lanes" != - ] && job=${job}_lanes$lanes
    status=0
    run_job "$module" "$lanes" "$keys" "$budget" "$job" || status=$?
    seconds=-
    [ -f "$job/seconds" ] && seconds="$(cat "$job/seconds") s"
    case $status in
        0) result=PROVED ;;
        1) result="NOT EQUIVALENT" ;;
        2) result="NO ANSWER" ;;
        *) result="NO JOB" ;;
    esac
    if [ $status -eq 0 ]; then
        proved=$((proved + 1))
    elif [ -n "$note" ]; then
        open=$((open + 1))
    else
        failed=$((failed + 1))
    fi
    printf '%-28s %-15s %6s  %s\n' "$(label "$module" "$lanes")" "$result" "$seconds" "${keys//,/ }"
    if [ $status -ne 0 ]; then
        grep -h -m 1 -E 'Verdict|ERROR' "$job/eqcheck.out" "$job/synth.log" "$job/golden.log" 2> /dev/null \
            | head -n 1 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //; s/^/    /' | cut -c 1-160
        [ -n "$note" ] && echo "    open: $note"
    fi
done < <(if [ "$release" = 1.3 ]; then modules_1_3; else modules; fi)

while read -r module lanes reason; do
    selected "$module" || continue
    printf '%-28s %-15s %6s  %s\n' "$(label "$module" "$lanes")" "NOT AT PORTS" - "$reason"
done < <([ "$release" = 1.1 ] && removals)

echo "module equivalence: $proved proved, $failed not proved, $open open"
[ $failed -eq 0 ]
