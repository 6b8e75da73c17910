# core_clk at 1 GHz and cfg_clk at 500 MHz; every other limit as at 900 MHz

kind = "block"
kit = "asap7"
cells = 52000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at 53% utilization: 4,283.7 um2 of memories plus 2,709 um2 of
# standard cells and taps at 53%
[[goal]]
figure = "die_area_um2"
max = 9400
