# pea_cluster, functional mode

# Clock
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]

# Functional operation keeps scan shift and test mode off, so the root clock
# gate follows the hold bit and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pea_cluster.common.sdc]

# Scan chains, idle in this mode, across the same channels as the links
set_input_delay {*}$core -max 550 [get_ports scan_in*]
set_input_delay {*}$core -min -50 [get_ports scan_in*]
set_output_delay {*}$core -max 550 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
