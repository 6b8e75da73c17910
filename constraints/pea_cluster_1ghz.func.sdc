# pea_cluster at the 1 GHz speed grade, functional mode
# The 900 MHz constraints with the grade's core_clk period and the cluster's
# port budget of half that period (constraints document, "Cluster port
# budgets")
set ::grade_period 1000
set ::cluster_port_budget 500
source [file join [file dirname [info script]] pea_cluster.func.sdc]
