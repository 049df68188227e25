# The slice's views: -D views=rtl where no abstract has been built yet (early
# runs on the synthesized netlist in CI), else the abstract of the built slice.
# Power and IR settings come from a file for each mode: -D power=shift for the
# shift run. -D layout=FOLDER judges the layout of another work folder of the
# flow (its results folder), as for a trial beside the build.
include = ["signoff/igloo_tbm.limits.toml", "signoff/igloo_tbm.views_$views.toml", "signoff/igloo_tbm.power_$power.toml"]
design = "designs/igloo_tbm.json"

[vars]
views = "abstract"
power = "func"
layout = "build/flow/igloo_tbm/results/asap7/igloo_tbm/base"

[files]
synth = "$layout/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/igloo_tbm_func.sdc", "constraints/igloo_tbm_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/igloo_tbm_shift.sdc", "constraints/igloo_tbm_shift_strobe.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the chain stitch after global placement ends each of the top's 12 scan segments in a DLLx1 lockup latch that drives scan_out and is open while the top's shift clock is low"

[[allow]]
what = "constant_output"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
  "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_araddr[0]", "axi_araddr[1]",
  "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]",
  "axi_araddr[7]"
]
reason = "tile addresses are 1 KiB aligned and every burst moves the next 256 bytes of its tile, so bits [7:0] of AWADDR and ARADDR are always 0 (Igloo-TBM interface, sections Memory layout and AXI4 master)"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_arlen"]
reason = "every burst has 16 beats, so AWLEN and ARLEN are tied to 15 (Igloo-TBM interface, section AXI4 master)"

[[allow]]
what = "unread_input"
names = [
  "quad*_data[255]", "quad*_data[256]", "quad*_data[257]", "quad*_data[258]", "quad*_data[259]",
  "quad*_data[260]", "quad*_data[261]", "quad*_data[262]", "quad*_data[263]", "quad*_data[264]",
  "quad*_data[265]", "quad*_data[266]", "quad*_data[267]", "quad*_data[268]", "quad*_data[269]",
  "quad*_data[270]", "quad*_data[271]", "quad*_data[272]", "quad*_data[273]", "quad*_data[274]",
  "quad*_data[275]", "quad*_data[276]", "quad*_data[277]", "quad*_data[278]", "quad*_data[279]"
]
reason = "quad bits [279:255] are reserved and ignored, and the top passes only bits [254:0] to the ingress buffers (Igloo-TBM interface, section Quad encoding)"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]",
  "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]",
  "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]",
  "cmd_data[63]"
]
reason = "a tile command ignores bits [7:5] and every bit that its opcode does not name, and no opcode names a bit above 47 (Igloo-TBM interface, section Tile commands)"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the master logs SLVERR and DECERR alike and makes no exclusive access, so EXOKAY never arrives and only bit 1 of BRESP and RRESP is read (Igloo-TBM interface, section AXI4 master)"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_stage1", "u_core_reset.rst_async_n"]
reason = "the pin clears the two release flops of u_core_reset without a clock and drives nothing else, and they release two core_clk edges after it rises"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stage1", "u_ring_reset.rst_async_n"]
reason = "the pin clears the two release flops of u_ring_reset without a clock and drives nothing else, and they release two ring_clk edges after it rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.ring_request", "u_core_regs.core_acknowledge"]
reason = "four-phase handshake between the ring head and the core registers through a tbm_sync_2ff on each side, in which a request rises only after the last acknowledge has fallen"

# Synthesis merges core_logic_rst_n and the four slice reset copies into one flop, slice_rst_n[0].
[[crossing]]
scheme = "synchroniser"
from = ["slice_rst_n[0]"]
reason = "the core logic reset reaches the ring head only as core_running, through a tbm_sync_2ff, and the ring head answers core register accesses with an error while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.ring_address", "u_ring_head.ring_write"]
to = ["u_core_regs.address", "u_core_regs.write"]
reason = "the ring head loads the address and write flag at the edge where its request rises and holds them until the handshake ends, and the core registers take them once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_read_data"]
to = ["u_ring_head.answer"]
reason = "the core registers load the read data at the edge where the acknowledge rises and hold it until the next request, and the ring head takes it only after the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice0.scan_in"]
reason = "scan_in reaches only the SI pins of the first flops of u_slice0's segments, and scan_en is held at 0 in func, so every scan flop takes its D pin and scan_in is never captured"

# No entry for a ring flop ahead of a lockup latch: in runs top_grid, top_shifthold and
# top_slewchains segment 4 ended on a ring flop (u_ring_head.write_data[5], write_data[1]), whose
# latch is on the core clock, while in runs top_wenable and top_shallow every top segment ended on a
# core flop, and an entry that matches nothing fails. The scan reorder now keeps flops off the
# latches' clock away from a segment's end (flow/common/scan_reorder.tcl), so a build whose segment
# ends on a ring flop again shows here as an unlisted crossing.

# The scan ports' budgets as the specification gives them (sections Scan and Top ports), counted
# from the test_clk pin, as the shift constraints count them. The command counts a budget in this file
# from the mean clock arrival at the port registers, and for these two ports it takes the top's group
# clock shift_core (8.68 ns after the test_clk edge at SS); an against key here fails the lock check.
# So sdc reads both ports wrongly, and the miss stands under pending as a fault of the command.
#
# The tester drives scan_in 2.5 ns after the test_clk edge at the pin, within 0.5 ns.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 3.0]

# The tester strobes scan_out 12.03 ns after the test_clk edge at the pin that shifted the bit. The
# shift strobe constraints give that as an output delay of 5.0 - 12.03 = -7.03 ns for both bounds.
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-7.03, -7.03]

# In shift the tester holds the functional inputs and ignores the outputs.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
