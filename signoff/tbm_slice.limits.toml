# Igloo-TBM slice partition: limits from the specification

kind = "block"
kit = "asap7"

# planned size of one slice (27,000 at four blend lanes) doubled as a ceiling
cells = 54000

# the slice's share of the 2.4% of drop allowed at workload power
[limits]
ir_drop_pct = 0.6

# the slice routes M1 to M6 and its supply pins are its M6 straps; M7 and above are the top's
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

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
