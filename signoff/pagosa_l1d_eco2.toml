# ECO 2 in the 1.05 GHz block: the repaired RTL and bench (the patched copies
# that make eco2-src writes under build/eco2/src) built from synthesis with clk
# at 952 ps, on the released die, pins and supply grid. The layout folder and
# netlist are variables, so that the same limits and constraints can time
# another layout of the same RTL (-D layout=... -D synth=...).
include = "signoff/pagosa_l1d_eco1.limits.toml"
design = "build/eco2/design.json"
patience = 3

[vars]
layout = "build/eco2/block/layout"
synth = "build/eco2/block/synth/pagosa_l1d.v"

[files]
synth = "$synth"
def = "$layout/7_route.def"
gds = "$layout/8_final.gds"

# a drop-in for releases 1.0 to 1.2: the ports, pins, their order and the
# outline of the released floorplan, as its supply grid stage writes them
[frozen]
start = "build/layout/3_pdn.def"
keep = ["ports", "pins", "pin_order", "outline"]

[platform]
lef = [
  "build/kit/lef/asap7_tech_m7.lef",
  "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# scan ports in functional mode, every port in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# port environment of the interface specification
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Data macros: the bench's model, which counts enables by way for the mask run.
# The kit's one typical view serves every corner; the flow's copy carries no
# power of its own, since the limits add each macro's draw as power.macro_mw.
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/lib/fakeram_256x128.lib", typical = "build/kit/lib/fakeram_256x128.lib", fast = "build/kit/lib/fakeram_256x128.lib" }
model = ["build/eco2/src/tb/tb_inject_pkg.sv", "build/eco2/src/tb/models/fakeram_256x128_model.sv"]

# tag macros: the bench's model, which injects tag errors
[[macro]]
name = "fakeram7_256x34"
lib = { slow = "build/kit/lib/fakeram7_256x34.lib", typical = "build/kit/lib/fakeram7_256x34.lib", fast = "build/kit/lib/fakeram7_256x34.lib" }
model = ["build/eco2/src/tb/tb_inject_pkg.sv", "build/eco2/src/tb/models/fakeram7_256x34_model.sv"]

# scan ports and chains are added by the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# write-back line addresses, named apart by synthesis and the RTL reader
[[retimed]]
registers = ["u_writeback.line_q*"]
reason = "line_q is an unpacked array of [39:6] words. Synthesis names its bits by the declared index and the RTL reader counts from 0, so registers paired by name lie six bits apart. The equivalence run proves the netlist equal to the RTL without pairing registers by name."

# register port bits that the registers leave unread or constant
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and the byte address bits [1:0] are ignored (PAGOSA-L1D interface, section APB register port)"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
  "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "only WAY_ENABLE[3:0] stores write data, fields not listed ignore writes, and a write to ERR_LOG clears it with any data (PAGOSA-L1D interface, section Registers)"

[[allow]]
what = "constant_output"
names = ["apb_pslverr"]
reason = "the register port never signals an error, so pslverr is always 0 (PAGOSA-L1D interface, section APB register port)"

# scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the pclk flops sit at the head of one chain behind a lockup latch, which holds their data for the clk flop that follows (PAGOSA-L1D specification, section Scan and clock gating)"

# mask handshake, pclk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_mask_crossing.request_toggle_q", "u_mask_crossing.acknowledge_toggle_q"]
gated_by = ["u_link_reset.clk_idle", "u_link_reset.pclk_idle"]
reason = "the request and acknowledge toggles of the way-enable mask each pass a two-flop synchronizer, which the link reset holds while either side is idle (PAGOSA-L1D specification, section Clock-domain crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_mask_crossing.sent_mask_q"]
to = ["u_mask_crossing.request_mask"]
reason = "the mask stays stable in pclk from its request toggle until the acknowledge, and clk loads it only when the synchronized toggle differs from its own acknowledge (PAGOSA-L1D specification, section Clock-domain crossings)"

# error events, clk to pclk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_event_crossing.request_toggle_q", "u_event_crossing.acknowledge_toggle_q"]
gated_by = ["u_link_reset.clk_idle", "u_link_reset.pclk_idle"]
reason = "the request and acknowledge toggles of the error-event handshake each pass a two-flop synchronizer, which the link reset holds while either side is idle (PAGOSA-L1D specification, section Clock-domain crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_event_crossing.send_valid_q", "u_event_crossing.send_info_q", "u_event_crossing.send_missed_q"]
to = ["u_event_crossing.deliver_valid", "u_event_crossing.deliver_info", "u_event_crossing.deliver_missed"]
reason = "the held event and its missed count stay stable in clk from the request toggle until the acknowledge returns, and pclk loads them only when the synchronized toggle differs from its own acknowledge (PAGOSA-L1D specification, section Clock-domain crossings)"

# link reset, each side's release seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.u_clk_reset.second_q", "u_link_reset.u_pclk_reset.second_q"]
gated_by = ["u_link_reset.u_clk_reset.second_q", "u_link_reset.u_pclk_reset.second_q"]
reason = "a side leaves idle only once it has seen through a two-flop synchronizer that the other side's link reset has ended, so both handshakes are clear before either starts a transfer (PAGOSA-L1D interface, section Crossings after either reset)"

# resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer of their own domain, and their AND clears the link reset synchronizers of both domains (PAGOSA-L1D specification, section Clocks, resets and crossings)"

# resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test scan_mode bypasses the reset synchronizers, so the reset ports reach the logic directly and the tester drives them (PAGOSA-L1D specification, section Clocks, resets and crossings)"

# activity of the measured window of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# feed points on the M7 straps, 50 um apart from the die edges, as printed by
# make power-sources from the grid of the 276.075 x 220.860 um die
sources.VDD = [
  ["M7", 5.520, 2.151], ["M7", 5.520, 50.000], ["M7", 5.520, 100.000], ["M7", 5.520, 150.000], ["M7", 5.520, 200.000],
  ["M7", 48.144, 2.151], ["M7", 48.144, 50.000], ["M7", 48.144, 100.000], ["M7", 48.144, 150.000], ["M7", 48.144, 200.000],
  ["M7", 100.240, 2.151], ["M7", 100.240, 50.000], ["M7", 100.240, 100.000], ["M7", 100.240, 150.000], ["M7", 100.240, 200.000],
  ["M7", 152.336, 2.151], ["M7", 152.336, 50.000], ["M7", 152.336, 100.000], ["M7", 152.336, 150.000], ["M7", 152.336, 200.000],
  ["M7", 199.696, 2.151], ["M7", 199.696, 50.000], ["M7", 199.696, 100.000], ["M7", 199.696, 150.000], ["M7", 199.696, 200.000],
  ["M7", 251.792, 2.151], ["M7", 251.792, 50.000], ["M7", 251.792, 100.000], ["M7", 251.792, 150.000], ["M7", 251.792, 200.000],
]
sources.VSS = [
  ["M7", 3.152, 2.133], ["M7", 3.152, 50.000], ["M7", 3.152, 100.000], ["M7", 3.152, 150.000], ["M7", 3.152, 200.000],
  ["M7", 50.512, 2.133], ["M7", 50.512, 50.000], ["M7", 50.512, 100.000], ["M7", 50.512, 150.000], ["M7", 50.512, 200.000],
  ["M7", 97.872, 2.151], ["M7", 97.872, 50.000], ["M7", 97.872, 100.000], ["M7", 97.872, 150.000], ["M7", 97.872, 200.000],
  ["M7", 149.968, 2.133], ["M7", 149.968, 50.000], ["M7", 149.968, 100.000], ["M7", 149.968, 150.000], ["M7", 149.968, 200.000],
  ["M7", 202.064, 2.151], ["M7", 202.064, 50.000], ["M7", 202.064, 100.000], ["M7", 202.064, 150.000], ["M7", 202.064, 200.000],
  ["M7", 249.424, 2.133], ["M7", 249.424, 50.000], ["M7", 249.424, 100.000], ["M7", 249.424, 150.000], ["M7", 249.424, 200.000],
]
