include = "signoff/boaster_fmc.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/boaster_fmc"

[files]
synth = "$build/synth/boaster_fmc.v"
def = "$build/final/boaster_fmc.def"
gds = "$build/final/boaster_fmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
