# pea_cluster, constraints shared by both modes

# Uncertainty
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs and checks take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
# Timing views are written with timing_view set to 1, because the view would
# count a driving cell on the clock port into every one of its arcs.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. The
# outside gets about half the period (constraints document, "Cluster port
# budgets"): 550 ps at 900 MHz, unless a speed grade's file sets its own.
if {![info exists ::cluster_port_budget]} {
    set ::cluster_port_budget 550
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Spine tap: reset, slot item, load bus and ingress lanes
set tap_inputs [get_ports {rst_n sl_* ld_* ig_*}]
set_input_delay {*}$core -max $::cluster_port_budget $tap_inputs
set_input_delay {*}$core -min 0 $tap_inputs

# Spine tap: egress lanes and status
set tap_outputs [get_ports {eg_* st_*}]
set_output_delay {*}$core -max $::cluster_port_budget $tap_outputs
set_output_delay {*}$core -min 0 $tap_outputs

# Neighbour links and offload chain
# The neighbour's clock path is not shared with ours, so its word may change
# up to 50 ps before our mean clock arrival. The receiving side keeps that
# hold margin, so that the top needs no delay cells in the 8 um channel.
set neighbour_inputs [get_ports {lw_in_* le_in_* ol_in_*}]
set_input_delay {*}$core -max $::cluster_port_budget $neighbour_inputs
set_input_delay {*}$core -min -50 $neighbour_inputs

set neighbour_outputs [get_ports {lw_out_* le_out_* ol_out_*}]
set_output_delay {*}$core -max $::cluster_port_budget $neighbour_outputs
set_output_delay {*}$core -min 0 $neighbour_outputs
