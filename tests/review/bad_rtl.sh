#!/bin/bash
# Faulty RTL copies for the review cases
# RTL_DIR names the RTL that the copy is made from (rtl by default).

set -eu
case_name=$1
copy=$2
rm -rf "$copy"
mkdir -p "$(dirname "$copy")"
cp -r "${RTL_DIR:-rtl}" "$copy"

case $case_name in
  # the deskew holds 16 blocks a lane at 100G (and 32 at 40G)
  depth16)
    file=$copy/slice/pmon_deskew.sv
    sed -i -e 's/^\(  localparam int DESKEW_DEPTH_100G = \)18;/\116;/' \
           -e 's/^\(  localparam int DESKEW_DEPTH_40G = \)36;/\132;/' "$file"
    ;;
  # the readout master keeps the answer of a request abandoned by a fabric reset
  keep_answer)
    file=$copy/top/pmon_readout_master.sv
    sed -i "s/^\(        discard <= \)1'b1;$/\11'b0;/" "$file"
    ;;
  # the AHB data phase flag is cleared by the fabric reset
  phase_reset)
    file=$copy/top/pmon_ahb_slave.sv
    python3 - "$file" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = """    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
    end
"""
new = """    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
    end
"""
open(path, "w").write(text.replace(old, new))
PY
    ;;
  # the alarm flop of release 1.0: no mask for a disabled client
  no_mask)
    file=$copy/slice/pmon_slice.sv
    python3 - "$file" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = """    else if (!enable) begin
      alarm_out <= 3'b000;
    end
"""
assert old in text
open(path, "w").write(text.replace(old, ""))
PY
    ;;
  # the mask one cycle late: the alarm flop takes ENABLE through a register of its own
  late_mask)
    file=$copy/slice/pmon_slice.sv
    python3 - "$file" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_out <= 3'b111;
    end
    else if (!enable) begin
"""
new = """  logic enable_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_late <= 1'b1;
    end
    else begin
      enable_late <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_out <= 3'b111;
    end
    else if (!enable_late) begin
"""
assert old in text
open(path, "w").write(text.replace(old, new))
PY
    ;;
  # the decoder drops the block of slot 1 in one cycle of every 64
  drop_blocks)
    file=$copy/slice/pmon_decoder.sv
    python3 - "$file" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = """  // Register the slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
"""
new = """  logic [5:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 6'd1;
    end
  end

  // Register the slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
"""
assert old in text
text = text.replace(old, new)
old = """      out_valid <= in_valid;
"""
new = """      out_valid <= in_valid & {drop_count != 6'd63, 1'b1};
"""
assert old in text
open(path, "w").write(text.replace(old, new))
PY
    ;;
  *)
    echo "review: unknown case $case_name"
    exit 1 ;;
esac

if cmp -s "$file" "${RTL_DIR:-rtl}/${file#$copy/}"; then
  echo "review: $file did not change"
  exit 1
fi
echo "review: $case_name copy in $copy"
diff "${RTL_DIR:-rtl}/${file#$copy/}" "$file" || true
