include = ["signoff/pea_top_1ghz.limits.toml", "signoff/pea_top.common.toml"]
design = "designs/pea_top_1ghz.json"

# Modes, timing and logic

# cfg_clk is core_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/pea_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pea_top_1ghz.shift.sdc"]

[files]
synth = "build/pea_top_1ghz/synth.v"
def = "build/pea_top_1ghz/final.def"
gds = "build/pea_top_1ghz/final.gds"

# The hardened cluster of the grade, from its own build and its own sign-off run
[[macro]]
name = "pea_cluster"
lef = "build/pea_cluster_1ghz/pea_cluster.lef"
gds = "build/pea_cluster_1ghz/final.gds"
lib = { slow = "build/pea_cluster_1ghz/pea_cluster_slow.lib", typical = "build/pea_cluster_1ghz/pea_cluster_typical.lib", fast = "build/pea_cluster_1ghz/pea_cluster_fast.lib" }
report = "build/signoff_1ghz/pea_cluster/report.json"
