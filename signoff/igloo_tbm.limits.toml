# Igloo-TBM top level: limits from the specification

kind = "block"
kit = "asap7"

# planned size of the top's own logic (15,000) doubled as a ceiling
cells = 30000

# 3% at 1.25 times workload power is 2.4% at workload power; 1.8% of it is the top's
[limits]
ir_drop_pct = 1.8

# M7 is the top's last signal layer; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# longest bound on a crossing between ring_clk and core_clk, or on a reset pin
[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

# north quad ports; ready carries the same budget as the inputs
[[timing.port]]
name = "quad*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# west tile command port
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# south AXI4 master to the far-side L2
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# west control ring on ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports: drive and load only; test budgets are the specification's
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# fill while all four quad ports stream unblended quads to four different slices
[[goal]]
figure = "bench_samples_per_kcycle"
min = 15900

# blended fill is 16 samples a cycle with four blend lanes; two lanes halve it
[[goal]]
figure = "blended_fill_per_lane"
value = "bench_blended_samples_per_kcycle / bench_blend_lanes"
min = 3975

# resolve rate of one slice
[[goal]]
figure = "bench_resolve_pixels_per_kcycle"
min = 1980
