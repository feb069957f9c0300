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
# with 0.75 ns of the 1.25 ns period outside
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
