# pea_cluster, scan shift

# Clock from the tester
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]

# Shift holds the root clock gate open and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pea_cluster.common.sdc]

# Scan chains
# A chain enters from the west neighbour's last flop and leaves to the east
# neighbour, so each side gets half the shift period, and the inputs allow the
# same early change as the link inputs.
set_input_delay {*}$core -max 5000 [get_ports scan_in*]
set_input_delay {*}$core -min -50 [get_ports scan_in*]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
