#!/usr/bin/env bash
# Flat timing on bad inputs

set -u
out=${FLAT_OUT:-build/flat/bad}
slice_dir=${FLAT_SLICE_DIR:-build/flow/pmon_slice/views}
sdc=${FLAT_SDC:-constraints/pmon_top.sdc}
mkdir -p "$out"
: "${FLAT_TOOL:?name the timing command in FLAT_TOOL}"
status=0

# run_case NAME EXPECTED [VARIABLE=VALUE ...]
run_case() {
  local name=$1 expected=$2
  shift 2
  echo "flat-test: $name"
  if env FLAT_CORNER=SS FLAT_OUT="$out/$name" "$@" $FLAT_TOOL scripts/flat_timing.tcl > "$out/$name.log" 2>&1; then
    echo "flat-test: the check passed the $name case"
    status=1
    return
  fi
  if ! grep "^flat: FAIL" "$out/$name.log"; then
    echo "flat-test: the $name case stopped before the check judged it"
    tail -5 "$out/$name.log"
    status=1
  elif ! grep -q "^flat: FAIL $expected" "$out/$name.log"; then
    echo "flat-test: the $name case failed for another reason"
    status=1
  fi
}

# Shorten the core period to 800 ps
sed 's/set core_period 889$/set core_period 800/' "$sdc" > "$out/short_period.sdc"
if ! grep -q "set core_period 800" "$out/short_period.sdc"; then
  echo "flat-test: no core period found in $sdc"
  exit 1
fi
run_case short_period "negative slack" FLAT_SDC="$out/short_period.sdc"

# Leave out the slice SPEF
mkdir -p "$out/no_spef"
ln -sf "$(realpath "$slice_dir")"/pmon_slice.v "$out/no_spef/pmon_slice.v"
rm -f "$out/no_spef/pmon_slice_SS.spef"
run_case missing_spef "missing .*pmon_slice_SS.spef" FLAT_SLICE_DIR="$out/no_spef"

# Give every slice copy the top's SPEF
mkdir -p "$out/wrong_spef"
ln -sf "$(realpath "$slice_dir")"/pmon_slice.v "$out/wrong_spef/pmon_slice.v"
ln -sf "$(realpath "${FLAT_TOP_SPEF:-build/flat/pmon_top.spef}")" "$out/wrong_spef/pmon_slice_SS.spef"
run_case wrong_spef ".*pmon_slice_SS.spef does not fit" FLAT_SLICE_DIR="$out/wrong_spef"

# Cut the slice SPEF after half of its nets
mkdir -p "$out/cut_spef"
ln -sf "$(realpath "$slice_dir")"/pmon_slice.v "$out/cut_spef/pmon_slice.v"
awk '/^\*D_NET/ { nets++ } nets <= 30000' "$slice_dir/pmon_slice_SS.spef" > "$out/cut_spef/pmon_slice_SS.spef"
run_case cut_spef ".*pmon_slice_SS.spef annotates" FLAT_SLICE_DIR="$out/cut_spef"

# Hold the slices' clock to within 1 ps of the top's
run_case clock_offset "slice registers clocked" FLAT_CLOCK_OFFSET_LIMIT=1

if [ $status -eq 0 ]; then
  echo "flat-test: the check failed every bad input"
fi
exit $status
