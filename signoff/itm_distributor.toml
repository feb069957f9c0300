# Distributor partition
include = "signoff/itm_distributor.limits.toml"
design = "designs/itm_distributor.json"

[files]
synth = "build/itm_distributor/synth.v"
def = "build/itm_distributor/final.def"
gds = "build/itm_distributor/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itm_distributor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itm_distributor.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
