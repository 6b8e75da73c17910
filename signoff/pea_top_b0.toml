include = ["signoff/pea_top.limits.toml", "signoff/pea_top.common.toml"]
design = "designs/pea_top_b0.json"

# Modes, timing and logic

# cfg_clk is core_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/pea_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pea_top.shift.sdc"]

# B0 changes the cluster alone: the top keeps A0's netlist and layout (its
# DEF is a copy of A0's), and its GDS holds the B0 cluster under every
# cluster instance
[files]
synth = "build/pea_top/synth.v"
def = "build/pea_top_b0/final.def"
gds = "build/pea_top_b0/final.gds"

# No frozen table and no goals on cells added or moved: B0's top is A0's
# layout, and the sign-off command refuses a frozen start that is the final
# layout (a copy of it too). B0's cluster run holds the change
# to its frozen rules and goals.

# The hardened B0 cluster, from its ECO build and its own sign-off run
[[macro]]
name = "pea_cluster"
lef = "build/pea_cluster_b0/pea_cluster.lef"
gds = "build/pea_cluster_b0/final.gds"
lib = { slow = "build/pea_cluster_b0/pea_cluster_slow.lib", typical = "build/pea_cluster_b0/pea_cluster_typical.lib", fast = "build/pea_cluster_b0/pea_cluster_fast.lib" }
report = "build/signoff/pea_cluster_b0/report.json"
