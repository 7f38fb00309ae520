include = "signoff/ampdu_top.limits.toml"
design = "designs/ampdu_top.json"

# The partition's views; an early run can point them at a placed partition with -D.
[vars]
link_views = "build/flow/ampdu_link/results/asap7/ampdu_link/base"

[files]
synth = "build/synth/ampdu_top/synth.v"
def = "build/flow/ampdu_top/results/asap7/ampdu_top/base/6_final.def"
gds = "build/flow/ampdu_top/results/asap7/ampdu_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ampdu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ampdu_top_shift.sdc"]

# PORTS BEYOND THE LOCKED BUDGETS
# Drivers and loads of every port, the scan ports, the interrupt, and the functional ports in shift.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "qm_desc_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "mpdu*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ba*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "ampdu_link"
lef = "$link_views/ampdu_link.lef"
gds = "$link_views/6_final.gds"
lib = { slow = "$link_views/ampdu_link_slow.lib", typical = "$link_views/ampdu_link_typical.lib", fast = "$link_views/ampdu_link_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, and each enters a two-stage synchronizer in clk and another in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_toggle", "u_apb_regs.core_reset", "u_apb_regs.event_seen", "u_core_regs.ack_toggle", "u_core_regs.event_toggle", "u_reset_hold.core_busy"]
modes = ["func"]
reason = "APB handshake toggles, interrupt events and their echoes, and the core reset status, each one bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_write", "u_apb_regs.req_wdata", "u_apb_regs.req_sess_start", "u_apb_regs.req_sess_size", "u_apb_regs.req_sess_links", "u_core_regs.ack_rdata", "u_core_regs.ack_error"]
modes = ["func"]
reason = "APB request and answer words, held from their toggle until the other side has taken them"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "u_apb_regs.req_toggle", "u_apb_regs.core_reset", "u_apb_regs.event_seen", "u_core_regs.ack_toggle", "u_core_regs.event_toggle", "u_reset_hold.core_busy", "u_apb_regs.req_addr", "u_apb_regs.req_write", "u_apb_regs.req_wdata", "u_apb_regs.req_sess_start", "u_apb_regs.req_sess_size", "u_apb_regs.req_sess_links", "u_core_regs.ack_rdata", "u_core_regs.ack_error"]
modes = ["shift"]
reason = "in shift every flop loads its scan input through the scan mux and no chain mixes clk and pclk, so no functional value crosses"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops after the floorplan and stitches the chains after global placement"
