proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# a clock buffer at a point, fed by a net, driving a new net named after it
# a net that shares its driver's name breaks the parasitics' node names
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# repeaters along a horizontal line at most a span apart, the last one at
# the end point; returns the net that the last one drives
proc clock_run {name master input x_from x_to y span} {
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $span)))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x_from + ($x_to - $x_from) * $k / $count}]
    set net [clock_buffer ${name}_$k $master $net $x $y]
  }
  return $net
}

# earliest and latest clock tree path inside a hardened block, as its view
# gives them, interpolated at the input slew
proc view_clock_tree_delay {lib_file pin slew} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  set delays {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$start < 0 || $at < 0} { error "$lib_file gives no ${kind}_clock_tree_path at $pin" }
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]*)"\)} $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $slews] - 1}]
    set k 0
    while {$k < $last - 1 && [lindex $slews [expr {$k + 1}]] < $slew} { incr k }
    set x0 [lindex $slews $k]
    set x1 [lindex $slews [expr {$k + 1}]]
    set y0 [lindex $values $k]
    set y1 [lindex $values [expr {$k + 1}]]
    lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $delays
}

# mean of the early and late arrival at a block's registers past its clock
# pin, from the view at the pin's slew, with the constraints' on-chip
# variation on each side as the timing tool applies it to the block's arcs
proc view_register_arrival {lib_file pin slew derate} {
  lassign [view_clock_tree_delay $lib_file $pin $slew] early late
  expr {((1.0 - $derate) * $early + (1.0 + $derate) * $late) / 2.0}
}

proc pin_slew {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin slew_max_rise]}] }
  expr {$total / [llength $pins]}
}

proc pin_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [pin_arrival $pin]}] }
  expr {$total / [llength $pins]}
}

proc late_arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted { set total [expr {$total + $value}] }
  list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]
}
