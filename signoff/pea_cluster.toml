include = ["signoff/pea_cluster.limits.toml", "signoff/pea_cluster.common.toml"]
design = "designs/pea_cluster.json"

# Modes, timing and logic

[[mode]]
name = "func"
sdc = ["constraints/pea_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pea_cluster.shift.sdc"]

[files]
synth = "build/pea_cluster/synth.v"
def = "build/pea_cluster/final.def"
gds = "build/pea_cluster/final.gds"

# Functional port budgets of the cluster at 900 MHz (constraints document,
# "Cluster port budgets")
[[timing.port]]
name = ["rst_n", "sl_*", "ld_*", "ig_*"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["lw_in_*", "le_in_*", "ol_in_*"]
input_ns = [-0.05, 0.55]

[[timing.port]]
name = ["eg_*", "st_*", "lw_out_*", "le_out_*", "ol_out_*"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.05, 0.55]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.55]

# SRAM power for the static drop, as the specification estimates it
[power]
macro_mw.fakeram_256x64 = 2.4
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_256x32 = 1.2
