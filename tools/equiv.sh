#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL

set -euo pipefail

level=$1
netlist=$2
sdc=$3
shift 3
words=("$@")

threads=${THREADS:-4}
wall=${WALL_SECONDS:-300}
folder=${EQUIV_DIR:-build/equiv}/$level
started=$SECONDS

say() {
    echo "equiv $level: $*"
}
fail() {
    echo "equiv $level: FAIL after $((SECONDS - started)) s, $*"
    exit 1
}

[[ -n ${CLOCKS:-} ]] || fail "no clocks given"
[[ -f $netlist ]] || fail "no netlist $netlist"
netlist_file=$(readlink -f "$netlist")

# Sort the words of the level's synthesis
# REFERENCE_RTL, when set, gives the reference its own list of sources.
sources=()
reference_options=()
macro_libraries=()
for word in "${words[@]}"; do
    case $word in
        blackbox=*) reference_options+=(--blackbox "${word#*=}") ;;
        macro_lib=*) macro_libraries+=("${word#*=}") ;;
        parameter=*) reference_options+=(-G "${word#*=}") ;;
        *=*) fail "unknown setting $word" ;;
        *) sources+=("$word") ;;
    esac
done
if [[ -n ${REFERENCE_RTL+set} ]]; then
    read -r -a reference_sources <<< "$REFERENCE_RTL"
    (( ${#reference_sources[@]} > 0 )) || fail "REFERENCE_RTL is empty"
else
    reference_sources=("${sources[@]}")
fi

# Find the slow-corner cells as synthesis reads them, macros last
# The proof refuses links, so every library is given by its real path.
library_folder=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        matches=("$library_folder"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)
        libraries+=("${matches[0]}")
    done
    libraries+=("$library_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("${macro_libraries[@]}")
for index in "${!libraries[@]}"; do
    libraries[index]=$(readlink -e "${libraries[index]}") || fail "missing library ${libraries[index]}"
done

# Start a fresh folder
# The checker refuses inputs in its own folder, so it runs in check/ and reads from check/inputs/.
rm -rf "$folder"
mkdir -p "$folder/synth" "$folder/check/inputs"
work=$(readlink -f "$folder/check")
inputs=$work/inputs

# Synthesize again with stages, which guide the proof
say "synthesis with stages"
gatesyn tools/equiv_synth.tcl top="$level" sdc="$sdc" out="$folder/synth" threads="$threads" \
    stages="$inputs/stages" "${words[@]}" > "$folder/synth/synth.log" 2>&1 \
    || fail "synthesis failed, see $folder/synth/synth.log"
if cmp -s "$folder/synth/synth.v" "build/$level/synth.v"; then
    say "synthesis repeats build/$level/synth.v"
else
    say "synthesis differs from build/$level/synth.v, so the stages fit the netlist less well"
fi

# Write the reference without the scan outputs
say "reference from ${#reference_sources[@]} RTL files"
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$level" "${library_options[@]}" "${reference_options[@]}" --remove-port scan_out \
    -o "$inputs/reference.v" --findings "$folder/findings.txt" "${reference_sources[@]}" \
    > "$folder/reference.log" 2>&1 || fail "reference not written, see $folder/reference.log"
findings=$(awk '$1 !~ /^(wire|memory|module|file|box|warning)$/ {print $1}' "$folder/findings.txt" | sort | uniq -c | xargs)
say "reference findings: ${findings:-none beyond names}"

# Copy the netlist without physical cells and scan outputs
say "netlist $netlist -> $netlist_file"
copied=$(python3 tools/equiv_netlist.py "$netlist_file" "$inputs/netlist.v" scan_out) || fail "netlist copy failed"
say "$copied"

# Write the job
quoted() {
    local list=""
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "[$list]"
}
held=""
for pair in ${HELD_INPUTS:-}; do
    held+="${held:+, }${pair%%=*}: ${pair#*=}"
done
read -r -a clocks <<< "$CLOCKS"
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: $level"
    echo "verilog_design2_top: $level"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    [[ -n $held ]] && echo "constants: {$held}"
    # Turn the control rule off with several clocks, as the checker requires
    # Glitches and crossings then go unchecked here and are left to sign-off.
    (( ${#clocks[@]} > 1 )) && echo "control_rule: off"
    echo "hints: ['inputs/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "budget_rss_gb: 12"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "trace_vcd: difference.vcd"
} > "$work/job.yaml"

# Prove, with a guard past the job's own wall budget
say "proof with clocks ${clocks[*]}, held ${HELD_INPUTS:-nothing}, $threads threads, at most $wall s"
status=0
(cd "$work" && timeout $((wall + 120)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -h 'Verdict:' "$work/eqcheck.out" | sed "s/^.*Verdict:/equiv $level: eqcheck verdict:/" || true

# Only exit 0 is a proof
case $status in
    0) echo "equiv $level: PASS in $((SECONDS - started)) s, $netlist equals the RTL" ;;
    1) fail "not equivalent (exit 1), see $folder/check/eqcheck.log and difference.vcd" ;;
    2) fail "no answer (exit 2), which a real fault can also give, see $folder/check/eqcheck.log" ;;
    124) fail "no verdict within $((wall + 120)) s" ;;
    *) fail "the check could not run (exit $status), see $folder/check/eqcheck.out" ;;
esac
