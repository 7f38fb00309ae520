include = "signoff/ampdu_link.limits.toml"
design = "designs/ampdu_link.json"

[files]
synth = "build/synth/ampdu_link/synth.v"
def = "build/flow/ampdu_link/results/asap7/ampdu_link/base/6_final.def"
gds = "build/flow/ampdu_link/results/asap7/ampdu_link/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ampdu_link.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ampdu_link_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops after the floorplan and stitches the chains after global placement"
