# pea_cluster, functional mode

# Clock. A speed grade's own file sets grade_period (ps) and the port budget
# before it sources this one; without it the period is that of 900 MHz.
if {![info exists ::grade_period]} {
    set ::grade_period 1111
}
create_clock -name core_clk -period $::grade_period -waveform [list 0 [expr {$::grade_period / 2.0}]] [get_ports core_clk]

# Functional operation keeps scan shift and test mode off, so the root clock
# gate follows the hold bit and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pea_cluster.common.sdc]

# Scan chains, idle in this mode, across the same channels as the links
set_input_delay {*}$core -max $::cluster_port_budget [get_ports scan_in*]
set_input_delay {*}$core -min -50 [get_ports scan_in*]
set_output_delay {*}$core -max $::cluster_port_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
