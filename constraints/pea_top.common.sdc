# pea_top, constraints shared by both modes

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The core_clk and cfg_clk pins may arrive up to 20 ps apart, either sign
# (integration notes, "Clocks"), so every path from one clock to the other,
# ports timed against the other clock among them, takes that skew on top of
# the uncertainty of paths within one clock, for setup and for hold.
set clock_pin_skew 20
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -setup [expr {35 + $clock_pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {10 + $clock_pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Timing views are written with timing_view set to 1, because the view would
# count a driving cell on a clock port into every one of its arcs.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# core_clk: ingress stream
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 500 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# core_clk: egress stream
set egress_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 500 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# cfg_clk: AXI4-Lite slave
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$cfg -max 1100 $register_inputs
set_input_delay {*}$cfg -min 0 $register_inputs
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$cfg -max 1100 $register_outputs
set_output_delay {*}$cfg -min 0 $register_outputs

# cfg_clk: interrupt
set_output_delay {*}$cfg -max 1100 [get_ports cfg_irq]
set_output_delay {*}$cfg -min 0 [get_ports cfg_irq]

# Resets. The bounds below count in functional core_clk periods in both
# modes: 1111 ps at 900 MHz, unless a speed grade's file sets its own.
if {![info exists ::grade_period]} {
    set ::grade_period 1111
}
set core_period $::grade_period
set cfg_period [expr {2 * $::grade_period}]

# The timer follows an assertion through the synchronizer's asynchronous clear
# only when these arcs are on, and the ready and valid gating below needs it.
set sta_preset_clear_arcs_enabled 1

# core_rst_n is asserted asynchronously and released through its synchronizer,
# so it has no input delay. Every path from the pin is bounded to one core_clk
# period instead, and its hold (removal) check is dropped, since the second
# synchronizer stage takes the release.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The synchronizers' outputs gate s_axis_tready and m_axis_tvalid, so both fall
# as soon as core_rst_n is asserted, with no clock. That path is bounded to
# one core_clk period from pin to pin. m_axis_tvalid's synchronizer sits at
# the east end, a spine's length from the reset pin. The 500 ps output budget
# counts inside the bound, which is therefore one period and 500 ps.
set_max_delay [expr {$core_period + 500}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]

# cfg_rst_n likewise, to one cfg_clk period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# The register side's cfg_clk synchronizer of core_rst_n gates awready and
# wready, so that no write is taken once the core reset is asserted, within
# one cfg_clk period and the 1100 ps output budget as well.
set_max_delay [expr {$cfg_period + 1100}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {s_axil_awready s_axil_wready}]

# The cfg_rst_n synchronizer gates awready, wready, arready, bvalid and
# rvalid in the same way, within one cfg_clk period from pin to pin, so with
# the 1100 ps output budget inside it the bound is one cfg_clk period and
# 1100 ps.
set_max_delay [expr {$cfg_period + 1100}] -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]
