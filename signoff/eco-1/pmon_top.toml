# Release 1.1: the routed release 1.0 top, kept as it is and timed on the
# views of the ECO slice of change request disabled-client-alarms, with that
# slice merged into its GDS (Makefile, section ECO releases). The change
# touches no top RTL, so the top's netlist is release 1.0's synthesis. The
# layout does not change, so there is no [frozen] table here: make
# check-top-kept checks that the DEF is release 1.0's. The limits are the
# top's.
include = "signoff/pmon_top.limits.toml"
design = "designs/eco-1/pmon_top.json"

[vars]
slice_out = "build/eco-1/flow/pmon_slice"
slice_views = "build/eco-1/flow/pmon_slice/views"

[files]
synth = "build/synth/pmon_top/synth.v"
def = "build/eco-1/flow/pmon_top/final.def"
gds = "build/eco-1/flow/pmon_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmon_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pmon_top.sdc"]

# hardened slices and the memories inside them
[[macro]]
name = "pmon_slice"
lef = "$slice_views/pmon_slice.lef"
gds = "$slice_out/final.gds"
lib = { slow = "$slice_views/pmon_slice_SS.lib", typical = "$slice_views/pmon_slice_TT.lib", fast = "$slice_views/pmon_slice_FF.lib" }
report = "build/signoff/eco-1/pmon_slice/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]


# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches the top's four chains after placement"

# AHB inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave ignores the burst type and protection, and takes a SEQ transfer as a NONSEQ one, so only htrans[1] is read (specification, section Top registers and AHB)"

# resets
# Each slice synchronizes rst_core_n itself with its own two-stage
# synchronizer, which the slice's own crossings check judges.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice_*.rst_core_n"]
modes = ["func"]
reason = "the reset pin of each hardened slice, which synchronizes it inside and whose crossings check covers that synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "both pins are asserted asynchronously and reach only two-stage synchronizers: each domain's reset synchronizer and the other domain's level synchronizer"


# readout handshake and alarm summary
[[crossing]]
scheme = "synchroniser"
from = ["u_readout_handshake.req_level", "u_readout_master.ack_level", "u_alarm_return_*.edge_alarm"]
reason = "request and acknowledge levels of the readout handshake, and the alarm levels that the fabric side reads"

[[crossing]]
scheme = "qualified"
from = ["u_readout_handshake.req_seq", "u_readout_handshake.req_op", "u_readout_handshake.req_slice", "u_readout_handshake.req_addr", "u_readout_handshake.req_wdata", "u_readout_master.ack_seq", "u_readout_master.ack_error", "u_readout_master.ack_data", "u_readout_master.ack_interval"]
reason = "request and answer fields stay still while their level is raised, and the other side takes them only after it has synchronized that level"

# The specification's port budgets bind the functional mode. Shift mode keeps
# the same figures. The scan ports take the slice's 300 ps in shift mode and
# a nominal 30 ps in functional mode, where the chains carry no data.
[[timing.port]]
name = ["tap_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["pm_tick"]
modes = ["scan_shift"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ahb_*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["alarm_*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.355]
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.030]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.030]
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.300]
load_ff = 5.0

[[timing.port]]
name = ["clk_core", "clk_fab", "rst_core_n", "rst_fab_n", "scan_en", "scan_mode"]
driver = "BUFx2_ASAP7_75t_R"
