#!/bin/bash
# Scan shift check of one level

set -u
level=$1
netlist=$2
out=$3
here=$(dirname "$0")
if [ -z "${SIMULATE:-}" ]; then
  echo "scan: FAIL no simulator command is set"
  exit 1
fi
if [ ! -s "$netlist" ]; then
  echo "scan: FAIL no netlist $netlist"
  exit 1
fi
mkdir -p "$out"

# Slices are boxes at the top, numbered as their slice_id
case $level in
  pmon_slice)
    boxes=""
    models="macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv" ;;
  pmon_top)
    boxes=u_slice_rx0,u_slice_rx1,u_slice_rx2,u_slice_rx3,u_slice_tx0,u_slice_tx1,u_slice_tx2,u_slice_tx3
    models="$here/pmon_slice.sv" ;;
  *)
    echo "scan: FAIL unknown level $level"
    exit 1 ;;
esac

echo "scan: $level, netlist $netlist"
python3 "$here/kit_cells.py" --output "$out/cells.v" "$netlist" || exit 1

# Trace the chains
python3 "$here/scan_chains.py" --netlist "$netlist" --top "$level" --models "$out/cells.v" $models \
  --boxes "$boxes" --plusargs "$out/plusargs.txt"
traced=$?

# Shift through every chain, also after a failed trace, to see what arrives
printf '%s\n' "$here/scan_check_pkg.sv" "$here/${level}_scan_tb.sv" $models "$out/cells.v" "$netlist" > "$out/files.f"
echo "scan: simulating, log in $out/simulation.log"
$SIMULATE $(cat "$out/plusargs.txt") > "$out/simulation.log" 2>&1
simulated=$?
grep -E "^scan:|ERROR|error:" "$out/simulation.log" | grep -v "^scan: cycle"
grep -q "^scan: 0 of [0-9]* chains fail" "$out/simulation.log" || simulated=1

if [ $traced -ne 0 ] || [ $simulated -ne 0 ]; then
  echo "scan: FAIL $level (trace exit $traced, simulation exit $simulated)"
  exit 1
fi
echo "scan: $level passes"
