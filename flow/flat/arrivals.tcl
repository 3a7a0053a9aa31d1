# mean clock arrival of the core clock's registers, by group, at one corner:
# the top's own registers by the column whose leaf clocks them, each slice's
# registers and the whole hierarchy
# each register counts at the midpoint of its early and late arrival, as
# the constraints' port budgets count it (the sign-off's at_mean_arrival);
# in the view session a slice's registers are its clock pin's arrival plus
# the tree that the slice's timing view gives at that pin's slew
source [file join [file dirname [info script]] load.tcl]
source [file join $repository flow lib clock.tcl]

set derate [setting FLAT_DERATE 0.05]
set table $output/arrivals.txt
puts "clock arrivals of rdh_top, [expr {$view_session ? {slices as views} : {flat}}], corner $corner"

# every register clock pin of clk, with the sign-off's own measure
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} { fail "no register of clk has a clock arrival" }
set corners [dict keys $means]
if {[llength $corners] != 1} { fail "measure: [llength $corners] corners loaded, not one" }
set reference [sta::time_sta_ui [dict get $means [lindex $corners 0]]]

# columns: each top register lies below the leaf buffer clock_leafN of its
# column; the clock network is walked forward from each leaf
set column_of [dict create]
for {set column 0} {$column < 4} {incr column} {
  set leaf [get_pins -quiet clock_leaf$column/Y]
  if {![llength $leaf]} { fail "no leaf buffer clock_leaf$column" }
  set frontier [list $leaf]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} continue
        dict set seen $load_name 1
        if {[dict exists $pins $load]} {
          dict set column_of $load_name $column
          continue
        }
        foreach out [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {[sta::is_clock $out]} { lappend next $out }
        }
      }
    }
    set frontier $next
  }
}

# groups
set groups [dict create]
set pin_time [dict create]
set count 0
dict for {pin corner_times} $pins {
  set time [sta::time_sta_ui [dict get $corner_times [lindex $corners 0]]]
  set pin_name [get_full_name $pin]
  if {$view_session && [regexp {^(u_slice\d)/clk$} $pin_name -> slice]} {
    # a slice's view has timing checks at its clock pin, so the pin counts
    # as one register in the mean, as at the top's sign-off
    dict set pin_time $slice $time
  } elseif {[regexp {^(u_slice\d)/} $pin_name -> slice]} {
    if {$view_session} { fail "register $pin_name inside a slice's view" }
    dict lappend groups $slice $time
  } elseif {[dict exists $column_of $pin_name]} {
    dict lappend groups column[dict get $column_of $pin_name] $time
    dict lappend groups top $time
  } else {
    fail "register $pin_name is neither in a slice nor below a column's leaf"
  }
  dict lappend groups measured $time
  incr count
}

# in the view session, each slice's registers stand where its view puts them
if {$view_session} {
  foreach slice $slices {
    if {![dict exists $pin_time $slice]} { fail "$slice/clk has no clock arrival in the view session" }
    set pin [get_pins $slice/clk]
    dict set predicted $slice [expr {[pin_arrival $pin] + [view_register_arrival $slice_view clk [pin_slew $pin] $derate]}]
  }
}

proc summary {values} {
  lassign [spread $values] low mean high
  format "%6d %8.1f %8.1f %8.1f" [llength $values] $mean $low $high
}

set stream [open $table w]
puts $stream "# group registers mean min max (ps), corner $corner, [expr {$view_session ? {view} : {flat}}]"
foreach group {column0 column1 column2 column3 top} {
  if {![dict exists $groups $group]} { fail "no register in group $group" }
  puts $stream [format "%-10s %s" $group [summary [dict get $groups $group]]]
}
foreach slice $slices {
  if {$view_session} {
    puts $stream [format "%-10s %6s %8.1f %8s %8s" $slice view [dict get $predicted $slice] - -]
  } else {
    if {![dict exists $groups $slice]} { fail "no register in $slice" }
    puts $stream [format "%-10s %s" $slice [summary [dict get $groups $slice]]]
  }
}
# the mean that the constraints' port budgets count from in this session
puts $stream [format "%-10s %6d %8.1f %8s %8s" reference $count $reference - -]
close $stream
puts [exec cat $table]
puts "CHECK PASS clock arrivals, corner $corner"
