# pea_top, functional mode

# Clocks. A speed grade's own file sets grade_period (ps) before it sources
# this one; without it the period is that of 900 MHz.
if {![info exists ::grade_period]} {
    set ::grade_period 1111
}
create_clock -name core_clk -period $::grade_period -waveform [list 0 [expr {$::grade_period / 2.0}]] [get_ports core_clk]

# cfg_clk is core_clk divided by two in the chip's clock controller, with its
# rising edges aligned to core_clk's at the pins, so both clocks are timed as
# one domain and every path between them gets one core_clk period.
create_clock -name cfg_clk -period [expr {2 * $::grade_period}] -waveform [list 0 $::grade_period] [get_ports cfg_clk]

# Functional operation keeps scan shift and test mode off, so the clock gates
# follow their enables and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pea_top.common.sdc]

# Scan chains, idle in this mode, with the stream interfaces' budget. Chain
# 31 holds the top's cfg_clk flops, so its ports count from cfg_clk, and
# the other chains' from core_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$cfg -max 500 [get_ports {scan_in[31]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$cfg -max 500 [get_ports {scan_out[31]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[31]}]
