#!/usr/bin/env bash
# Flat timing on bad inputs
# Each case runs one session at SS and must fail with its own message. Up to
# FLAT_JOBS cases run at once; their results are told in order at the end.

set -u
out=${FLAT_OUT:-build/flat/bad}
slice_dir=${FLAT_SLICE_DIR:-build/flow/pmon_slice/views}
sdc=${FLAT_SDC:-constraints/pmon_top.sdc}
slice_sdc=${FLAT_SLICE_SDC:-constraints/pmon_slice.sdc}
jobs=${FLAT_JOBS:-2}
mkdir -p "$out"
: "${FLAT_TOOL:?name the timing command in FLAT_TOOL}"
: "${FLAT_REFERENCE_FILE:?name the functional mode's reference register file in FLAT_REFERENCE_FILE}"
: "${FLAT_SHIFT_REFERENCE_FILE:?name the shift mode's reference register file in FLAT_SHIFT_REFERENCE_FILE}"
cases=()

# run_case NAME EXPECTED [VARIABLE=VALUE ...]
# Starts the case in the background; its verdict goes to NAME.result, and
# NAME.status holds 0 if the check failed the input for the expected reason.
run_case() {
  local name=$1
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  cases+=("$name")
  rm -f "$out/$name.result" "$out/$name.status"
  judge_case "$@" &
}

judge_case() {
  local name=$1 expected=$2
  shift 2
  {
    echo "flat-test: $name"
    if env FLAT_CORNER=SS FLAT_OUT="$out/$name" "$@" $FLAT_TOOL scripts/flat_timing.tcl > "$out/$name.log" 2>&1; then
      echo "flat-test: the check passed the $name case"
      echo 1 > "$out/$name.status"
    elif ! grep "^flat: FAIL" "$out/$name.log"; then
      echo "flat-test: the $name case stopped before the check judged it"
      tail -5 "$out/$name.log"
      echo 1 > "$out/$name.status"
    elif ! grep -q "^flat: FAIL $expected" "$out/$name.log"; then
      echo "flat-test: the $name case failed for another reason, not '$expected'"
      echo 1 > "$out/$name.status"
    else
      echo 0 > "$out/$name.status"
    fi
  } > "$out/$name.result" 2>&1
}

# Shorten the core period to 800 ps
sed 's/set core_period 889$/set core_period 800/' "$sdc" > "$out/short_period.sdc"
if ! grep -q "set core_period 800" "$out/short_period.sdc"; then
  echo "flat-test: no core period found in $sdc"
  exit 1
fi
run_case short_period "negative slack at SS in func mode" FLAT_SDC="$out/short_period.sdc" \
  FLAT_REFERENCE_FILE="$FLAT_REFERENCE_FILE"

# Leave out the slice SPEF
mkdir -p "$out/no_spef"
ln -sf "$(realpath "$slice_dir")"/pmon_slice.v "$out/no_spef/pmon_slice.v"
rm -f "$out/no_spef/pmon_slice_SS.spef"
run_case missing_spef "missing .*pmon_slice_SS.spef" FLAT_SLICE_DIR="$out/no_spef" \
  FLAT_REFERENCE_FILE="$FLAT_REFERENCE_FILE"

# Give every slice copy the top's SPEF
mkdir -p "$out/wrong_spef"
ln -sf "$(realpath "$slice_dir")"/pmon_slice.v "$out/wrong_spef/pmon_slice.v"
ln -sf "$(realpath "${FLAT_TOP_SPEF:-build/flat/pmon_top.spef}")" "$out/wrong_spef/pmon_slice_SS.spef"
run_case wrong_spef ".*pmon_slice_SS.spef does not fit" FLAT_SLICE_DIR="$out/wrong_spef" \
  FLAT_REFERENCE_FILE="$FLAT_REFERENCE_FILE"

# Cut the slice SPEF after half of its nets
mkdir -p "$out/cut_spef"
ln -sf "$(realpath "$slice_dir")"/pmon_slice.v "$out/cut_spef/pmon_slice.v"
awk '/^\*D_NET/ { nets++ } nets <= 30000' "$slice_dir/pmon_slice_SS.spef" > "$out/cut_spef/pmon_slice_SS.spef"
run_case cut_spef ".*pmon_slice_SS.spef annotates" FLAT_SLICE_DIR="$out/cut_spef" \
  FLAT_REFERENCE_FILE="$FLAT_REFERENCE_FILE"

# Hold the slices' clock to within 1 ps of the top's
run_case clock_offset "slice registers clocked" FLAT_CLOCK_OFFSET_LIMIT=1 \
  FLAT_REFERENCE_FILE="$FLAT_REFERENCE_FILE"

# Give a lower slice 60 ps from ft_in to ft_out, where the lanes take about
# 100: the slice level overruns its share. The top's share is opened wide,
# so that the failure is the slice's alone.
run_case slice_share "u_slice_[rt]x[0-2] overruns its share" FLAT_SLICE_SHARE=60 FLAT_TOP_SHARE=1000 \
  FLAT_REFERENCE_FILE="$FLAT_REFERENCE_FILE"

# Shorten the shift clock to 400 ps in scan_shift mode only: the shift mode's
# core period is the one set to 10000 in the branch that is not func.
sed 's/^\( *\)set core_period 10000$/\1set core_period 400/' "$sdc" > "$out/short_shift.sdc"
if ! grep -q "^ *set core_period 400$" "$out/short_shift.sdc"; then
  echo "flat-test: no shift mode core period found in $sdc"
  exit 1
fi
run_case short_shift "negative slack at SS in scan_shift mode" FLAT_MODE=scan_shift \
  FLAT_SDC="$out/short_shift.sdc" FLAT_REFERENCE_FILE="$FLAT_SHIFT_REFERENCE_FILE"

# Give slice constraints without their port budgets
grep -v '^ *set_budget ' "$slice_sdc" > "$out/no_budgets.sdc"
if grep -q '^ *set_budget ' "$out/no_budgets.sdc" || cmp -s "$slice_sdc" "$out/no_budgets.sdc"; then
  echo "flat-test: no set_budget lines removed from $slice_sdc"
  exit 1
fi
run_case no_budgets "cannot parse the slice port budgets" FLAT_SLICE_SDC="$out/no_budgets.sdc" \
  FLAT_REFERENCE_FILE="$FLAT_REFERENCE_FILE"

wait
status=0
for name in "${cases[@]}"; do
  cat "$out/$name.result"
  if [ "$(cat "$out/$name.status" 2>/dev/null)" != 0 ]; then
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "flat-test: the check failed every bad input (${#cases[@]} cases)"
fi
exit $status
