#!/bin/bash
# Unknown-value check of one bench

set -u
bench=$1
files=$2
log=$3
if [ -z "${SIMULATE:-}" ]; then
  echo "xprop: FAIL no simulator command is set"
  exit 1
fi

echo "xprop: $bench, files in $files"
while read -r file; do
  if [ ! -s "$file" ]; then
    echo "xprop: FAIL missing $file"
    exit 1
  fi
done < "$files"

$SIMULATE > "$log" 2>&1
status=$?
grep -E "^xprop:|ERROR|error:" "$log"

# A run that stops early is a failure too
grep -q "^xprop: .*[^0-9]0 unknown" "$log" || status=1
if [ $status -ne 0 ]; then
  echo "xprop: FAIL $bench, log in $log"
  exit 1
fi
echo "xprop: $bench passes"
