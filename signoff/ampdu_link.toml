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

# PORT BUDGETS
# South ports take the top's budgets plus 30 ps of top wire. North ports run register to register
# across the edge, with 700 ps on the top's side.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mpdu*"
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "ba*"
input_ns = [0.0, 0.655]
output_ns = [0.0, 0.655]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.700]

[[timing.port]]
name = "asg_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "free_slots*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "seq_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "sb_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "rty_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "pull_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.030]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.030]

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[31]"]
reason = "bit 31 of a link state row is undefined and reads back as 0, while the port stays 32 bits wide like the APB data it carries"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode logic of its own; the port stands for the scan interface and the top drives it alike on every partition"
