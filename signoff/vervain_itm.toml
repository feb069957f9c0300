# Top level with the five hardened partitions
# The drop analysis feeds each rail at the M9 straps under its bumps (make bump-sources)
include = ["signoff/vervain_itm.limits.toml", "signoff/vervain_itm.bumps.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/vervain_itm/synth.v"
def = "build/vervain_itm/final.def"
gds = "build/vervain_itm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vervain_itm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vervain_itm.shift.sdc"]


# line*_ready leaves with the line side's own budget
[[timing.port]]
name = "line*"
modes = ["func"]
output_ns = [0.0, 0.56]

# The shift mode keeps the functional port delays
[[timing.port]]
name = "line*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "plane*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In functional mode the scan ports carry nothing (scan_en holds every scan input away
# from its register), so they keep only 0.1 ns outside there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan and test ports get the partitions' 0.75 ns outside; every port gets the same driver and load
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

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "itm_slice"
lef = "build/itm_slice/itm_slice.lef"
gds = "build/itm_slice/final.gds"
lib = { slow = "build/itm_slice/itm_slice_SS.lib", typical = "build/itm_slice/itm_slice_TT.lib", fast = "build/itm_slice/itm_slice_FF.lib" }

[[macro]]
name = "itm_distributor"
lef = "build/itm_distributor/itm_distributor.lef"
gds = "build/itm_distributor/final.gds"
lib = { slow = "build/itm_distributor/itm_distributor_SS.lib", typical = "build/itm_distributor/itm_distributor_TT.lib", fast = "build/itm_distributor/itm_distributor_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's own scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI protection attributes are ignored, as the interface lists them: the register port treats every access alike"

# The committed hand-off views (make views) equal the ones this run's layout gives
[[rebuilt]]
committed = "views/vervain_itm/vervain_itm.lef"
built = "build/vervain_itm/vervain_itm.lef"

[[rebuilt]]
committed = "views/vervain_itm/vervain_itm_*.lib"
built = "build/vervain_itm/vervain_itm_*.lib"
