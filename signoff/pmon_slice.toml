include = "signoff/pmon_slice.limits.toml"
design = "designs/pmon_slice.json"

[files]
synth = "build/synth/pmon_slice/synth.v"
def = "build/flow/pmon_slice/final.def"
gds = "build/flow/pmon_slice/final.gds"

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
