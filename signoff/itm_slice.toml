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

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
