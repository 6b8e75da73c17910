include = ["signoff/pea_cluster_1ghz.limits.toml", "signoff/pea_cluster.common.toml"]
design = "designs/pea_cluster_1ghz_b0.json"

# Modes, timing and logic

[[mode]]
name = "func"
sdc = ["constraints/pea_cluster_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pea_cluster_1ghz.shift.sdc"]

# The changed RTL synthesized with A0's settings, and the layout after the ECO
[files]
synth = "build/pea_cluster_1ghz_b0/synth.v"
def = "build/pea_cluster_1ghz_b0/final.def"
gds = "build/pea_cluster_1ghz_b0/final.gds"

# The ECO against A0's routed cluster of the grade
[frozen]
start = "build/pea_cluster_1ghz/final.def"
keep = ["ports", "outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["*write_allowed_s2*"]
reason = "each PE's write_allowed_s2 flop is a new sink of the clock leaf that drives its dm_we_s2"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 150

[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 150

# Functional port budgets of the cluster at 1 GHz (constraints document,
# "Cluster port budgets")
[[timing.port]]
name = ["rst_n", "sl_*", "ld_*", "ig_*"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["lw_in_*", "le_in_*", "ol_in_*"]
input_ns = [-0.05, 0.5]

[[timing.port]]
name = ["eg_*", "st_*", "lw_out_*", "le_out_*", "ol_out_*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.05, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# SRAM power for the static drop: the specification's estimates at 900 MHz,
# scaled with the clock to 1 GHz
[power]
macro_mw.fakeram_256x64 = 2.67
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.33
