include = "signoff/pea_top.limits.toml"
design = "designs/pea_top.json"

# Modes, timing and logic

# cfg_clk is core_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/pea_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pea_top.shift.sdc"]

[files]
synth = "build/pea_top/synth.v"
def = "build/pea_top/final.def"
gds = "build/pea_top/final.gds"

# Budgets that the specification leaves to the design (constraints document)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axil_*", "cfg_irq"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through pea_reset_sync, whose two stages are the only registers they reach"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan shift leaves the reset synchronizers as they are, since they are no scan flops and scan_mode does not bypass them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop of the top for its scan twin and stitches chains 20 to 31 by location, so the synthesized netlist has neither"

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

# The hardened cluster, from the cluster's own build
[[macro]]
name = "pea_cluster"
lef = "build/pea_cluster/pea_cluster.lef"
gds = "build/pea_cluster/final.gds"
lib = { slow = "build/pea_cluster/pea_cluster_slow.lib", typical = "build/pea_cluster/pea_cluster_typical.lib", fast = "build/pea_cluster/pea_cluster_fast.lib" }

# Byte-address bits of AXI4-Lite
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is ignored, as the interface document states"
