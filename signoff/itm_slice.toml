# Port slice partition
include = "signoff/itm_slice.limits.toml"
design = "designs/itm_slice.json"

[files]
synth = "build/itm_slice/synth.v"
def = "build/itm_slice/final.def"
gds = "build/itm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itm_slice.shift.sdc"]


# Port budgets of the partition: every port is a register through at most a buffer,
# with 0.75 ns of the 1.25 ns period outside. The minimums follow the launching side,
# as the specification's timing budgets derive them.
[[timing.port]]
name = "in_valid"
input_ns = [-0.035, 0.75]

[[timing.port]]
name = "in_first"
input_ns = [-0.035, 0.75]

[[timing.port]]
name = "in_data*"
input_ns = [-0.035, 0.75]

[[timing.port]]
name = "backlog*"
input_ns = [-0.005, 0.75]

[[timing.port]]
name = "frame_go"
input_ns = [0.005, 0.75]

[[timing.port]]
name = "frame_start"
input_ns = [0.010, 0.75]

[[timing.port]]
name = "cell_data*"
output_ns = [-0.037, 0.75]

[[timing.port]]
name = "cell_first"
output_ns = [-0.047, 0.75]

[[timing.port]]
name = "cell_valid"
output_ns = [-0.022, 0.75]

[[timing.port]]
name = "reg_req"
input_ns = [-0.010, 0.75]

[[timing.port]]
name = "reg_write"
input_ns = [-0.010, 0.75]

[[timing.port]]
name = "reg_addr*"
input_ns = [-0.010, 0.75]

[[timing.port]]
name = "reg_wdata*"
input_ns = [-0.010, 0.75]

[[timing.port]]
name = "reg_ack"
output_ns = [-0.025, 0.75]

[[timing.port]]
name = "reg_rdata*"
output_ns = [-0.015, 0.75]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.030, 0.75]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# The slice is tested where it stands, in the top's bench, which also holds the distributor's SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata"]
reason = "registers are 32-bit words, so the two low address bits are not decoded; the writable registers hold at most 7 bits (QUEUE_INDEX), and a write to a counter clears it whatever its data"

# The committed hand-off views (make views) equal the ones this run's layout gives
[[rebuilt]]
committed = "views/itm_slice/itm_slice.lef"
built = "build/itm_slice/itm_slice.lef"

[[rebuilt]]
committed = "views/itm_slice/itm_slice_*.lib"
built = "build/itm_slice/itm_slice_*.lib"
