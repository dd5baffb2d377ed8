# Release 1.1: the slice after the ECO of change request disabled-client-alarms
# (alarms of a disabled client read clear) on the routed release 1.0 slice.
# The design and the bench are the ECO's patched copy of the sources, and the
# layout is the ECO stage's (Makefile, section ECO releases). The netlist is
# the ECO's netlist of record: the release 1.0 synthesis that the routed
# slice was built from, with the patch that the ECO stage applies to the
# layout (flow/eco_netlist.py). The synthesis of the patched copy only gives
# the patch. The limits are the slice's.
include = "signoff/pmon_slice.limits.toml"
design = "designs/eco-1/pmon_slice.json"

[files]
synth = "build/eco-1/synth/pmon_slice/eco.v"
def = "build/eco-1/flow/pmon_slice/final.def"
gds = "build/eco-1/flow/pmon_slice/final.gds"

# The ECO starts from the routed release 1.0 slice, which the build lays out
# from the sources in rtl/.
[frozen]
start = "build/flow/pmon_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_074429_", "_074431_"]
reason = "the change request gives the three alarm flops a new data input. The ECO adds one AO21 for each (eco_cell0 to eco_cell2), in sites that fillers held, and removes the two gates that drove the data inputs of alarm bits 0 and 2 (_074429_, an OR2, and _074431_, a NAND2), since nothing else reads them. Bit 1's old gate also feeds other logic and stays"

# The change's own targets, derived from what it needs before the run (the
# plan, section Release 1.1 as an ECO): no start cell moved or resized; at
# most one new gate for each of the three alarm flops and the three old data
# gates removed; at most the 21 nets that those gates' pins touch routed
# again; and setup, hold and static drop no worse than release 1.0's as its
# record states them (+10.0 ps, +5.0 ps, 1.61%).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 21

[[goal]]
figure = "setup_slack_ns"
min = 0.00995

[[goal]]
figure = "hold_slack_ns"
min = 0.00495

[[goal]]
figure = "ir_drop_pct"
max = 1.615

[[mode]]
name = "func"
sdc = ["constraints/pmon_slice.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pmon_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]


# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches the four chains after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the pin is asserted asynchronously and reaches only the first stage of the two-stage reset synchronizer"


# Port budgets from the row 4 tap hop of the bus plan, derived in the slice
# constraints and revised once from flat timing. The top ties slice_id, and
# rst_core_n is bounded as an asynchronous input instead.
[[timing.port]]
name = ["tap_in*"]
input_ns = [0.060, 0.670]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ft_in*"]
input_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ft_out*"]
output_ns = [0.0, 0.202]
load_ff = 5.0

[[timing.port]]
name = ["reg_req_in*", "reg_rsp_in*"]
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["reg_req_out*", "reg_rsp_out*"]
output_ns = [0.0, 0.440]
load_ff = 5.0

[[timing.port]]
name = ["alarm_out*"]
output_ns = [0.0, 0.450]
load_ff = 5.0

[[timing.port]]
name = ["slice_id*", "scan_in*"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.600]
load_ff = 5.0

[[timing.port]]
name = ["clk_core", "rst_core_n", "scan_en", "scan_mode"]
driver = "BUFx2_ASAP7_75t_R"
