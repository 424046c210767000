#!/bin/bash
# Own checks on planted faults
set -uo pipefail
cd "$(dirname "$0")/.."

# Each check runs on a copy with one fault from tests/cases/ and must fail on it. A copy that
# cannot be made, a check that cannot build, or a check that passes fails this script.
check=${1:?give model or partition}
folder=${NEGATIVE_DIR:-build/checks/negative}/$check
started=$SECONDS

fail() {
  echo "negative $check: FAIL after $((SECONDS - started)) s, $*"
  exit 1
}

# Copy a source and plant the fault of a patch into the copy
plant() {
  local source=$1
  local patch=$2
  rm -rf "$folder"
  mkdir -p "$folder/$(dirname "$source")"
  cp "$source" "$folder/$source" || fail "no copy of $source"
  patch -p1 -d "$folder" --batch --forward --quiet < "$patch" > "$folder/patch.log" 2>&1 \
    || fail "$patch does not apply to $source, see $folder/patch.log"
  cmp -s "$source" "$folder/$source" && fail "$patch changed nothing"
  echo "negative $check: planted $patch in $folder/$source"
}

case $check in
  model)
    # Ties between requests go to the last input from the pointer instead of the first
    plant model/sched_model_pkg.sv tests/cases/model_tie_fault.patch
    MODEL_SOURCE=$folder/model/sched_model_pkg.sv MODEL_CHECK_DIR=$folder \
      tests/run_model_check.sh verilator > "$folder/check.log" 2>&1
    status=$?
    verdict="model check: FAIL"
    ;;
  partition)
    # dec_nonzero reads W >= 4 instead of W >= 2
    plant rtl/merge_engine.sv tests/cases/merge_engine_dec_nonzero_fault.patch
    MERGE_ENGINE_SOURCE=$folder/rtl/merge_engine.sv MERGE_ENGINE_TB_DIR=$folder \
      tests/run_merge_engine_test.sh verilator base > "$folder/check.log" 2>&1
    status=$?
    verdict="merge engine test: FAIL"
    ;;
  *)
    fail "unknown check $check"
    ;;
esac

# Accept only the check's own verdict on its cases, not a failed build or a missing input
last=$(tail -1 "$folder/check.log")
grep -E "^(FAIL|model_check:|merge_engine_tb:)" "$folder/check.log" | grep -iE "fail" | head -4 | sed "s/^/negative $check:   /"
[ $status -ne 0 ] || fail "the check passed on the planted fault, see $folder/check.log"
[ "$last" = "$verdict" ] || fail "the check did not run to its verdict ($last), see $folder/check.log"
echo "negative $check: PASS in $((SECONDS - started)) s, the check failed on the planted fault"
