source [file join [file dirname [info script]] load.tcl]
source [file join $repository flow lib clock.tcl]
if {!$view_session} { fail "the view session needs FLAT_SLICE_AS_VIEW=1" }

# the constraints' on-chip variation, which the analyzer puts on the view's arcs
set derate [setting FLAT_DERATE 0.05]

# each slice's registers as the top sees them through the slice's view: the
# arrival at its clock pin and the view's tree at that pin's slew
set stream [open $output/view_prediction.txt w]
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set arrival [pin_arrival $pin]
  set slew [pin_slew $pin]
  lassign [view_clock_tree_delay $slice_view clk $slew] early late
  set tree [view_register_arrival $slice_view clk $slew $derate]
  puts $stream [format "%s %.2f %.2f %.2f" $slice $arrival $slew [expr {$arrival + $tree}]]
  puts [format "  %s pin %.1f ps, slew %.1f ps, view tree %.1f to %.1f ps, registers %.1f ps" \
    $slice $arrival $slew $early $late [expr {$arrival + $tree}]]
}
close $stream
puts "CHECK PASS view prediction, corner $corner"
