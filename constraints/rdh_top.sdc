proc rdh_setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set mode [rdh_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}

# core and fabric clocks
# CORE_PERIOD is the functional period of clk in ps: 1000 for release 1.1,
# 833 for the 1.2 GHz grade; the port budgets below stay in absolute time
set core_period [rdh_setting CORE_PERIOD 1000]
if {$core_period ni {1000 833}} {
    error "CORE_PERIOD must be 1000 or 833, not $core_period"
}
if {$mode eq "func"} {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
set scan_free [rdh_setting SCAN_EN_FREE 0]
if {!$scan_free && $mode eq "func"} {
    # scan_en is 0 in functional operation, so the scan inputs of the flops and clock gates are idle
    set_case_analysis 0 [get_ports scan_en]
} elseif {!$scan_free} {
    # scan_en is 1 throughout shift, so the functional inputs of the flops are idle
    set_case_analysis 1 [get_ports scan_en]
}

# port drive and load
if {![rdh_setting SKIP_DRIVERS 0]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# peak stream
set inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set outputs [get_ports s_axis_tready]
set budget [expr {$mode eq "func" ? 450 : 3000}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# detection stream
set inputs [get_ports m_axis_tready]
set outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set budget [expr {$mode eq "func" ? 550 : 3000}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# ahb-lite slave
set inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set budget [expr {$mode eq "func" ? 1100 : 3000}]
set_input_delay {*}$fabric -max $budget $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max $budget $outputs
set_output_delay {*}$fabric -min 0 $outputs

# scan chains, 0 to 33 on clk and 34 on hclk
set budget [expr {$mode eq "func" ? 500 : 3000}]
set inputs {}
set outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports $inputs]
set_input_delay {*}$core -min 0 [get_ports $inputs]
set_output_delay {*}$core -max $budget [get_ports $outputs]
set_output_delay {*}$core -min 0 [get_ports $outputs]
set_input_delay {*}$fabric -max $budget [get_ports {scan_in[34]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$fabric -max $budget [get_ports {scan_out[34]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[34]}]
# the flow's repair leaves scan_en free and timed, so that one hold repair covers the shift paths too;
# its paths into hclk flops then count as crossings
if {$scan_free} {
    set_input_delay {*}$core -max $budget [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# reset inputs
set budget [expr {$mode eq "func" ? 500 : 3000}]
# rst_n is bounded by the crossing limit below, so its delay counts from the
# clock edge at the pin and not from the mean arrival at the registers;
# hresetn also holds ahb_hreadyout high, a timed hclk path, so its budget
# counts from the mean arrival like the other fabric ports
set_input_delay -clock clk -max $budget [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max $budget [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
if {$mode eq "shift"} {
    # the tester holds both resets inactive while the chains shift
    set_case_analysis 1 [get_ports {rst_n hresetn}]
}
# rst_n and hresetn are asserted asynchronously and reach registers only at the first stage of their own
# rdh_sync, so those paths are bounded by the crossing limit and have no hold check; the path from hresetn
# that holds ahb_hreadyout high stays timed on hclk
# the bound is one core period, at most the 1.0 ns crossing limit: a reset edge that reaches the first
# stage within one cycle of clk is taken by the next edge or the one after, as for any synchroniser input
set crossing_bound [expr {min(1000, $core_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {rst_n hresetn}] -to [all_registers -data_pins]

# clk and hclk crossings
# every crossing between the two clocks is a four-phase handshake through rdh_sync, or data held stable
# while its request is synchronised, so the paths are bounded by the crossing limit and have no hold check;
# the bound is one core period, at most the 1.0 ns limit, so that held data settles before the
# synchronised request, which takes at least one full clk period, can enable its capture
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
