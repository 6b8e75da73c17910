# pea_cluster: the part of the configuration that both speed grades and
# both revisions share, included by each of their configurations

# Drivers and loads of every port, and the budgets of scan shift, which runs
# at 100 MHz in every grade (constraints document, "Cluster port budgets")
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.05, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location, so the synthesized netlist has neither"

# Memory models for the testbench
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where chain 2 enters and leaves the free-running flops, whose clock arrives apart from the gated branch's"
