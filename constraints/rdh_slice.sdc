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

# core clock
# CORE_PERIOD is the functional period in ps: 1000 for release 1.1, 833 for
# the 1.2 GHz grade; every figure below that depends on it is derived here
set core_period [rdh_setting CORE_PERIOD 1000]
# the slice's port budget: the share of the period that the top takes on
# each side of a slice port (the plan, section Timing budgets)
set slice_budgets [dict create 1000 550 833 500]
if {![dict exists $slice_budgets $core_period]} {
    error "CORE_PERIOD must be one of [dict keys $slice_budgets], not $core_period"
}
if {$mode eq "func"} {
    create_clock -name clk -period $core_period [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram macros have only a typical liberty view, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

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
set names {rst_n in_* scan_in*}
# the flow's repair leaves scan_en free and timed, so that one hold repair covers the shift paths too
if {$scan_free} {
    lappend names scan_en
}
set inputs [get_ports $names]
set outputs [get_ports {out_* scan_out*}]
if {![rdh_setting SKIP_DRIVERS 0]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $outputs

# top interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "func" ? [dict get $slice_budgets $core_period] : 3000}]
# hold counts from the mean clock arrival with no delay from the top, so the top's clock-to-output is
# the margin for skew between the two levels
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
