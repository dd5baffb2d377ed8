#!/bin/bash
# Faulty copy of the RTL
# RTL_DIR names the RTL that the copy is made from (rtl by default).

set -eu
case_name=$1
copy=$2
rm -rf "$copy"
mkdir -p "$(dirname "$copy")"
cp -r "${RTL_DIR:-rtl}" "$copy"

case $case_name in
  # the top's alarm return registers lose their reset
  alarm)
    file=$copy/top/pmon_alarm_return.sv
    python3 - "$file" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = """    if (!rst_n) begin
      station <= '1;
      edge_alarm <= '1;
    end else begin
      station <= alarm_in;
      edge_alarm <= station;
    end
"""
new = """    station <= alarm_in;
    edge_alarm <= station;
"""
open(path, "w").write(text.replace(old, new))
PY
    ;;
  # the readout request's sequence bit loses its reset
  sequence)
    file=$copy/top/pmon_readout_handshake.sv
    sed -i "/^      req_seq <= 1'b0;$/d" "$file"
    ;;
  # the tap stations skip their column register: the tap reaches the slices a cycle early
  short_station)
    file=$copy/top/pmon_tap_station.sv
    sed -i 's/^\(    launch_word <= \){cross_word\[TICK_BIT\] & rst_n, cross_word\[TAP_BITS-1:0\] & keep_mask};$/\1{tick \& rst_n, edge_word \& keep_mask};/' "$file"
    ;;
  *)
    echo "cases: unknown case $case_name"
    exit 1 ;;
esac

if cmp -s "$file" "${RTL_DIR:-rtl}/${file#$copy/}"; then
  echo "cases: $file did not change"
  exit 1
fi
echo "cases: $case_name, changed $file"
