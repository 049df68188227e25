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
sdc = ["constraints/igloo_tbm_shift.sdc"]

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

# The tester drives scan_in 2.5 ns after its test_clk edge, within 0.5 ns,
# against u_slice0's group clock.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 3.0]

# The last lockup latch opens on the falling edge of the top's group clock
# and its output settles within 1.0 ns of the next rising edge.
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.85]

# In shift the tester holds the functional inputs and ignores the outputs.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
