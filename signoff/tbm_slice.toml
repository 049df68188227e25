# The power and IR settings differ between the functional and the shift run,
# and come from a file for each: -D power=shift for the shift run.
include = ["signoff/tbm_slice.limits.toml", "signoff/tbm_slice.power_$power.toml"]
design = "designs/tbm_slice.json"

[vars]
power = "func"

[files]
synth = "build/flow/tbm_slice/results/asap7/tbm_slice/base/1_2_yosys.v"
odb = "build/flow/tbm_slice/results/asap7/tbm_slice/base/6_final.odb"
gds = "build/flow/tbm_slice/results/asap7/tbm_slice/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends in a DLLx1 lockup latch, open while the slice's clock is low, so the next group captures on its own later edge"

[[mode]]
name = "func"
sdc = ["constraints/tbm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbm_slice_shift.sdc"]

# Scan segments pass between staggered groups, counted from the mean arrival of the slice's shift
# clock. scan_in comes from the previous group's lockup latch, which opens at that group's falling
# edge one shift step before ours: the slice's shift constraints give it 0.4 ns early and 2.5 ns
# late. scan_out goes to the next group's first flop a step after our next rising edge: 0 to 0.5 ns.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.4, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# A top flop registers every slice port next to its pin; the functional
# constraints derive these budgets.
[[timing.port]]
name = "*"
input_ns = [0.025, 0.15]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
