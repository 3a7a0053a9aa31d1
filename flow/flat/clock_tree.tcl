source [file join [file dirname [info script]] load.tcl]

set insertion_limit [setting FLAT_INSERTION_LIMIT 600]
set slice_skew_limit [setting FLAT_SLICE_SKEW_LIMIT 80]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
if {![sta::crpr_enabled]} { fail "common path pessimism removal is off" }
puts "clock tree of rdh_top with eight routed slices, mode $mode, corner $corner"

# view prediction, read first so that a bad file stops the session early
# the top is balanced from the slice's timing view, so each slice's
# registers must land where the view puts them
set prediction_file [input_file FLAT_VIEW_PREDICTION]
set view_limit [setting FLAT_VIEW_ERROR_LIMIT 10]
set stream [open $prediction_file r]
set predicted [dict create]
while {[gets $stream line] >= 0} {
  if {![regexp {^(u_slice\d)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> slice pin slew registers]} {
    fail "view prediction: unparsed line '$line' in $prediction_file"
  }
  dict set predicted $slice $registers
}
close $stream

# clock sinks
# flops and sram clock pins; clock gates pass the clock on and are no sinks
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return $sinks
}

# late and early arrival of a clock edge at a pin, from the clock's edge
proc arrival {pin side {edge rise}} {
  if {[catch {get_property $pin arrival_${side}_$edge} time] || $time eq "" || abs($time) > 1e29} { return "" }
  return $time
}

# pessimism of the path up to a pin; the smaller of the two edges, so that
# an inverting stage never removes more than the edge that it carries
proc pessimism {pin} {
  set found {}
  foreach edge {rise fall} {
    set slow [arrival $pin max $edge]
    set fast [arrival $pin min $edge]
    if {$slow ne "" && $fast ne ""} { lappend found [expr {$slow - $fast}] }
  }
  if {![llength $found]} { return 0.0 }
  tcl::mathfunc::min {*}$found
}

# pin names of the clock path from the port to a sink, port first
proc clock_path {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set names {}
  set worst ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\^max $clock \\^" [$path tag]]} continue
    if {$worst eq "" || [$path arrival] > $worst} {
      set worst [$path arrival]
      set names [lreverse [lmap point [$path pins] { get_full_name $point }]]
    }
  }
  $paths finish
  return $names
}

# tree of the clock
# each sink's path is threaded into a tree of pins, and each pin keeps the
# pessimism of the shared path up to it, late minus early arrival; two sinks
# share the path up to their deepest common pin, whose pessimism is removed
proc build_tree {clock sinks} {
  global late early credit children depth
  foreach {name pin} $sinks {
    set late($name) [arrival $pin max]
    set early($name) [arrival $pin min]
    if {$late($name) eq "" || $early($name) eq ""} { fail "$clock: no clock arrival at $name" }
    set path [clock_path $pin $clock]
    if {[lindex $path end] ne $name} { fail "$clock: no clock path to $name" }
    set parent ""
    set level 0
    foreach node $path {
      if {$parent ne ""} { dict set children($parent) $node 1 }
      if {![info exists depth($node)]} {
        set depth($node) $level
        set point [get_pins -quiet $node]
        set credit($node) [expr {[llength $point] ? [pessimism $point] : 0.0}]
      }
      set parent $node
      incr level
    }
  }
}

# worst skew among a set of sinks, with the pessimism of the shared path
# removed; returns skew, late pin, early pin
proc worst_skew {names} {
  global late early credit children depth
  set wanted [dict create]
  foreach name $names { dict set wanted $name 1 }
  set nodes [lmap pair [lsort -integer -decreasing -index 0 [lmap {node level} [array get depth] { list $level $node }]] { lindex $pair 1 }]
  set best [list -1e30 "" ""]
  foreach node $nodes {
    if {![info exists children($node)]} {
      if {[dict exists $wanted $node]} {
        set summary($node) [list $late($node) $node $early($node) $node]
      }
      continue
    }
    set branches {}
    foreach child [dict keys $children($node)] {
      if {[info exists summary($child)]} { lappend branches $summary($child) }
    }
    if {![llength $branches]} continue
    set by_late [lsort -real -decreasing -index 0 $branches]
    set by_early [lsort -real -increasing -index 2 $branches]
    set summary($node) [list {*}[lrange [lindex $by_late 0] 0 1] {*}[lrange [lindex $by_early 0] 2 3]]
    if {[llength $branches] < 2} continue
    set late_first [lindex $by_late 0]
    set early_first [lindex $by_early 0]
    if {$late_first ne $early_first} {
      set pairs [list [list $late_first $early_first]]
    } else {
      set pairs [list [list $late_first [lindex $by_early 1]] [list [lindex $by_late 1] $early_first]]
    }
    foreach pair $pairs {
      lassign $pair slow fast
      set skew [expr {[lindex $slow 0] - [lindex $fast 2] - $credit($node)}]
      if {$skew > [lindex $best 0]} { set best [list $skew [lindex $slow 1] [lindex $fast 3]] }
    }
  }
  return $best
}

proc insertion {names} {
  global late early
  set slowest [lindex $names 0]
  set fastest [lindex $names 0]
  foreach name $names {
    if {$late($name) > $late($slowest)} { set slowest $name }
    if {$early($name) < $early($fastest)} { set fastest $name }
  }
  list $early($fastest) $fastest $late($slowest) $slowest
}

proc report_group {clock group names} {
  if {![llength $names]} {
    puts "FIGURE clock_${clock}_${group}_sinks 0"
    return {0 0}
  }
  lassign [insertion $names] minimum fastest maximum slowest
  lassign [worst_skew $names] skew skew_late skew_early
  puts [format "FIGURE clock_%s_%s_sinks %d" $clock $group [llength $names]]
  puts [format "FIGURE clock_%s_%s_insertion_min_ns %.4f" $clock $group [expr {$minimum / 1000.0}]]
  puts [format "FIGURE clock_%s_%s_insertion_max_ns %.4f" $clock $group [expr {$maximum / 1000.0}]]
  puts [format "FIGURE clock_%s_%s_skew_ns %.4f" $clock $group [expr {max(0.0, $skew) / 1000.0}]]
  puts "  earliest $fastest, latest $slowest"
  puts "  worst skew from $skew_late to $skew_early"
  list $maximum $skew
}

set faults {}

# core clock
set sinks [clock_sinks clk]
if {![dict size $sinks]} { fail "clk reaches no sink" }
build_tree clk $sinks
set everything [dict keys $sinks]
lassign [report_group clk all $everything] maximum skew
if {$maximum > $insertion_limit} { lappend faults [format "clk insertion %.1f ps, limit %s" $maximum $insertion_limit] }
if {$skew > $skew_limit} { lappend faults [format "clk skew across the hierarchy %.1f ps, limit %s" $skew $skew_limit] }
foreach slice $slices {
  set names [lsearch -all -inline -glob $everything $slice/*]
  if {![llength $names]} { fail "clk reaches no sink in $slice" }
  lassign [report_group clk $slice $names] maximum skew
  if {$skew > $slice_skew_limit} { lappend faults [format "clk skew in %s %.1f ps, limit %s" $slice $skew $slice_skew_limit] }
}
set names [lsearch -all -inline -glob $everything u_slice*]
report_group clk slices $names
set names [lsearch -all -inline -not -glob $everything u_slice*]
report_group clk top $names

# slice clock pins
# the first cell inside each slice, where the top's tree hands over
set pin_arrivals {}
foreach slice $slices {
  set loads [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input" -quiet]
  set loads [lsearch -all -inline -glob [lmap load $loads { get_full_name $load }] $slice/*/*]
  if {![llength $loads]} { fail "$slice/clk drives no cell inside the slice" }
  set time [arrival [get_pins [lindex $loads 0]] max]
  lappend pin_arrivals $time
  puts [format "  %s clock pin %s late %.1f ps" $slice [lindex $loads 0] $time]
}
set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
puts [format "FIGURE clock_clk_slice_pin_spread_ns %.4f" [expr {$spread / 1000.0}]]

# view prediction
set worst_error 0.0
foreach slice $slices {
  if {![dict exists $predicted $slice]} { fail "view prediction: no line for $slice" }
  set names [lsearch -all -inline -glob $everything $slice/*]
  set total 0.0
  foreach name $names { set total [expr {$total + ($late($name) + $early($name)) / 2.0}] }
  set measured [expr {$total / [llength $names]}]
  set error [expr {$measured - [dict get $predicted $slice]}]
  puts [format "  %s registers at %.1f ps, the view predicts %.1f ps, error %+.1f ps" \
    $slice $measured [dict get $predicted $slice] $error]
  if {abs($error) > abs($worst_error)} { set worst_error $error }
  if {abs($error) > $view_limit} {
    lappend faults [format "%s registers %.1f ps off the view's prediction, limit %s" $slice $error $view_limit]
  }
}
puts [format "FIGURE clock_clk_view_error_ns %.4f" [expr {$worst_error / 1000.0}]]

# fabric clock
# hclk enters on the west edge and serves the register file alone; it is
# reported for the record and held to no limit
array unset late
array unset early
array unset credit
array unset children
array unset depth
set sinks {}
if {[llength [get_clocks -quiet hclk]]} { set sinks [clock_sinks hclk] }
if {[dict size $sinks]} {
  build_tree hclk $sinks
  report_group hclk all [dict keys $sinks]
} else {
  lappend faults "hclk reaches no sink"
}

if {[llength $faults]} {
  foreach fault $faults { puts "CHECK FAIL $fault" }
  exit 1
}
puts "CHECK PASS clock insertion and skew, corner $corner"
