include = ["signoff/pea_top.limits.toml", "signoff/pea_top.common.toml"]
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

# The hardened cluster, from the cluster's own build
[[macro]]
name = "pea_cluster"
lef = "build/pea_cluster/pea_cluster.lef"
gds = "build/pea_cluster/final.gds"
lib = { slow = "build/pea_cluster/pea_cluster_slow.lib", typical = "build/pea_cluster/pea_cluster_typical.lib", fast = "build/pea_cluster/pea_cluster_fast.lib" }
