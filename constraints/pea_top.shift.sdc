# pea_top, scan shift

# Clocks from the tester, both at 100 MHz and in phase
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]

# Shift holds every clock gate open and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pea_top.common.sdc]

# Scan chains
# The chip brings scan from its test pads across the die, so each side gets
# 4 ns of the 10 ns shift period and the top keeps 2 ns for its own wires.
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
