# pea_cluster at the 1 GHz speed grade, functional mode for writing timing views,
# with no driving cells
set ::timing_view 1
source [file join [file dirname [info script]] pea_cluster_1ghz.func.sdc]
