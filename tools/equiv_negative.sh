#!/usr/bin/env bash
# Equivalence on a netlist with one gate changed, which must fail

set -uo pipefail

level=$1
netlist=$2
shift 2
folder=${EQUIV_DIR:-build/equiv_negative}
started=$SECONDS

fail() {
    echo "equiv negative $level: FAIL after $((SECONDS - started)) s, $*"
    exit 1
}

# Plant the fault in a copy, one folder below the proof's own, because the checker refuses links
# FAULT=port (the default) turns the buffer of an output port into an inverter, which every state
# shows at that port (tools/equiv_fault.py). FAULT=gate turns the first AND2x2 of the netlist into
# an OR2x2, a fault deep in the logic whose difference the proof must trace to a port.
fault=${FAULT:-port}
[[ -f $netlist ]] || fail "no netlist $netlist"
mkdir -p "$folder/broken"
broken=$folder/broken/$level.v
case $fault in
    port)
        python3 tools/equiv_fault.py "$(readlink -f "$netlist")" "$broken" > "$folder/broken/change.txt" \
            || fail "netlist copy failed" ;;
    gate)
        awk '!done && /^ *AND2x2_ASAP7_75t_R / { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); print "changed:", $0 > "/dev/stderr"; done = 1 } { print }' \
            "$(readlink -f "$netlist")" > "$broken" 2> "$folder/broken/change.txt" || fail "netlist copy failed" ;;
    *) fail "unknown FAULT=$fault" ;;
esac
grep -q "^changed:" "$folder/broken/change.txt" || fail "no fault planted in $netlist"
echo "equiv negative $level ($fault): $(cat "$folder/broken/change.txt") in $broken"

# Run the proof and keep its verdict
EQUIV_DIR=$folder tools/equiv.sh "$level" "$broken" "$@" | tee "$folder/equiv.out"
status=${PIPESTATUS[0]}

# Only a found difference passes, not an undecided or failed run
(( status != 0 )) || fail "the proof passed on the changed netlist"
grep -q "FAIL .* not equivalent (exit 1)" "$folder/equiv.out" || fail "the proof did not find the difference"
echo "equiv negative $level ($fault): PASS in $((SECONDS - started)) s, the changed gate is found"
