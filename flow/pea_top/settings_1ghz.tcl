# Top layout settings of the 1 GHz grade, over those of settings.tcl

# The M7 straps over the clusters' pin pairs follow the cluster's M5 straps,
# which the grade moves 0.288 um west
set cluster_m7_strap_offset 0.736
