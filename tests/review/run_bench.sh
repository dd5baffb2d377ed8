#!/bin/bash
# Run one bench and judge its verdict

set -u
expected_failure=""
if [ "${1:-}" = "--expect-failure" ]; then
  expected_failure=$2
  shift 2
fi
name=$1
log=$2
if [ -z "${SIMULATE:-}" ]; then
  echo "bench: FAIL $name, no simulator command is set"
  exit 1
fi
mkdir -p "$(dirname "$log")"
echo "bench: $name running, log in $log"
start=$(date +%s)
$SIMULATE > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A bench passes with exit code 0, a pass verdict of its own and no failure line.
verdict=$(grep -E '^(BENCH )?PASS\b|^[a-z ]+: PASSED$' "$log" | tail -1)
failures=$(grep -E 'FAIL|MISMATCH|^ERROR|^FATAL|^%Error' "$log")
passed=1
if [ $status -ne 0 ] || [ -z "$verdict" ] || [ -n "$failures" ]; then
  passed=0
fi

# A run with a planted fault passes only when the bench fails on the expected line.
if [ -n "$expected_failure" ]; then
  if [ $passed -eq 1 ]; then
    echo "bench: FAIL $name passed with a planted fault (${seconds} s), log in $log"
    exit 1
  fi
  if ! grep -E -- "$expected_failure" "$log" | head -3 | grep .; then
    if [ -n "$failures" ]; then
      echo "$failures" | head -5
    fi
    echo "bench: FAIL $name failed, but without a line matching '$expected_failure', log in $log"
    exit 1
  fi
  echo "bench: $name fails as expected in ${seconds} s"
  exit 0
fi

if [ $passed -eq 0 ]; then
  if [ -n "$failures" ]; then
    echo "$failures" | head -8
  fi
  if [ -z "$verdict" ]; then
    echo "bench: $name printed no pass verdict"
  fi
  echo "bench: FAIL $name (exit $status, ${seconds} s), log in $log"
  exit 1
fi
echo "bench: $name passes in ${seconds} s: $verdict"
