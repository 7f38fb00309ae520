# The bump model, source points on the M9 straps under each pad, comes from the floorplan.
include = ["signoff/ampdu_top.limits.toml", "signoff/ampdu_top_bumps.toml"]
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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops after the floorplan and stitches the chains after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["qm_desc_data[7]", "qm_desc_data[22]", "qm_desc_data[23]", "qm_desc_data[24]", "qm_desc_data[25]", "qm_desc_data[26]", "qm_desc_data[27]", "qm_desc_data[28]", "qm_desc_data[29]", "qm_desc_data[30]", "qm_desc_data[31]", "qm_desc_data[54]", "qm_desc_data[55]", "qm_desc_data[56]", "qm_desc_data[57]", "qm_desc_data[58]", "qm_desc_data[59]", "qm_desc_data[60]", "qm_desc_data[61]", "qm_desc_data[62]", "qm_desc_data[63]", "qm_desc_data[64]", "qm_desc_data[65]", "qm_desc_data[66]", "qm_desc_data[67]", "qm_desc_data[68]", "qm_desc_data[69]", "qm_desc_data[70]", "qm_desc_data[71]", "qm_desc_data[72]", "qm_desc_data[73]", "qm_desc_data[74]", "qm_desc_data[75]", "qm_desc_data[76]", "qm_desc_data[77]", "qm_desc_data[78]", "qm_desc_data[79]", "qm_desc_data[80]", "qm_desc_data[81]", "qm_desc_data[82]", "qm_desc_data[83]", "qm_desc_data[84]", "qm_desc_data[85]", "qm_desc_data[86]", "qm_desc_data[87]", "qm_desc_data[88]", "qm_desc_data[89]", "qm_desc_data[90]", "qm_desc_data[91]", "qm_desc_data[92]", "qm_desc_data[93]", "qm_desc_data[94]", "qm_desc_data[95]", "qm_desc_data[96]", "qm_desc_data[97]", "qm_desc_data[98]", "qm_desc_data[99]", "qm_desc_data[100]", "qm_desc_data[101]", "qm_desc_data[102]", "qm_desc_data[103]", "qm_desc_data[104]", "qm_desc_data[105]", "qm_desc_data[106]", "qm_desc_data[107]", "qm_desc_data[108]", "qm_desc_data[109]", "qm_desc_data[110]", "qm_desc_data[111]", "qm_desc_data[112]", "qm_desc_data[113]", "qm_desc_data[114]", "qm_desc_data[115]", "qm_desc_data[116]", "qm_desc_data[117]", "qm_desc_data[118]", "qm_desc_data[119]", "qm_desc_data[120]", "qm_desc_data[121]", "qm_desc_data[122]", "qm_desc_data[123]", "qm_desc_data[124]", "qm_desc_data[125]", "qm_desc_data[126]", "qm_desc_data[127]"]
reason = "reserved bits of the queue manager's descriptor, which the specification ignores"

[[allow]]
what = "unread_input"
names = ["apb_pstrb"]
reason = "every register write is whole, so the byte strobes are ignored as the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave answers in the cycle after the setup phase, which is the access phase for any master that follows the APB protocol, so penable adds no information"

# RELEASE 1.2 AGAINST RELEASE 1.1
# The crossbar change of release 1.2 was tried as a functional ECO of release 1.1's routed top and left
# setup 429 ps or more short (runs/eco_block_ack.rst), so the top was laid out again from its frozen
# floorplan scripts. Ports, pin shapes, pin order and outline must be those of the released layout. The
# placement is new and is not compared.
[frozen]
start = "build/release_1_1/src/build/flow/ampdu_top/results/asap7/ampdu_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
