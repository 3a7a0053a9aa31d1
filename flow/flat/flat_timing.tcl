source [file join [file dirname [info script]] load.tcl]

set label "${mode}_[string tolower $corner]"
puts "flat timing of rdh_top with eight routed slices, mode $mode, corner $corner"

# constrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_messages [sta::redirect_string_end]
set stream [open $output/$label.check_setup.rpt w]
puts $stream $setup_messages
close $stream
# in shift the test enables of the scan flops and clock gates are constant,
# so their only paths are false and they are set apart from the others
set loose 0
set enables 0
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: (.*)} $line -> message] && ![regexp {unconstrained endpoints} $message]} {
    fail "endpoints: $message (see $label.check_setup.rpt)"
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {$mode eq "shift" && [string match */SE $name]} { incr enables } else { incr loose }
}
puts "FIGURE flat_${label}_scan_enable_endpoints $enables"
puts "FIGURE flat_${label}_unconstrained_endpoints $loose"
if {$loose} { fail "endpoints: $loose unconstrained endpoints (see $label.check_setup.rpt)" }
if {![sta::crpr_enabled]} { fail "common path pessimism removal is off" }

# slack
set faults {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "FIGURE flat_%s_%s_wns_ns %.4f" $label $check [expr {$worst / 1000.0}]]
  puts [format "FIGURE flat_%s_%s_tns_ns %.4f" $label $check [expr {$total / 1000.0}]]
  if {$worst < 0} { lappend faults [format "%s slack %.1f ps" $check $worst] }
}

# slice boundary
# every slice port is registered inside the slice, so paths through the
# ports show the margin left by the slice's port budget
foreach {side ports} {in in_* out out_*} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through [get_pins u_slice*/$ports] -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    if {$slack eq "INF"} { fail "no timed path through the slices' $ports ports" }
    puts [format "FIGURE flat_%s_slice_%s_%s_wns_ns %.4f" $label $side $check [expr {$slack / 1000.0}]]
  }
}

# worst paths
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $output/$label.$check.rpt
  report_checks -path_delay $delay -group_path_count 20 -format end > $output/$label.$check.end.rpt
  puts "worst $check endpoints"
  report_checks -path_delay $delay -group_path_count 5 -format end
  puts "worst $check path"
  report_checks -path_delay $delay -format full_clock_expanded -digits 1
}

# verdict
if {[llength $faults]} {
  foreach fault $faults { puts "CHECK FAIL $fault" }
  exit 1
}
puts "CHECK PASS flat timing $label"
