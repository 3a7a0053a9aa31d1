proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  foreach {pattern kind} {TAPCELL* tap SDF* flop DFF* flop ICG* clock_gate BUF* buffer HB* buffer INV* inverter TIE* tie FILL* fill DECAP* fill} {
    if {[string match $pattern $name]} { return $kind }
  }
  return logic
}

proc report_cell_kinds {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds {flop clock_gate logic buffer inverter tie tap macro}
  foreach kind $kinds { set count($kind) 0; set area($kind) 0.0 }
  set slvt 0
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "fill"} continue
    set master [$inst getMaster]
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set used 0.0
  set stream [open $file w]
  puts $stream [format "%-12s %8s %10s" kind cells area_um2]
  foreach kind $kinds {
    puts $stream [format "%-12s %8d %10.1f" $kind $count($kind) $area($kind)]
    set used [expr {$used + $area($kind)}]
    if {$kind ne "macro"} { incr cells $count($kind) }
  }
  puts $stream [format "%-12s %8d %10.1f" standard_cells $cells [expr {$used - $area(macro)}]]
  puts $stream [format "%-12s %10.1f" core_um2 $core_area]
  puts $stream [format "%-12s %10.1f" utilization_pct [expr {100.0 * $used / $core_area}]]
  puts $stream [format "%-12s %10.1f" slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  close $stream
  puts [exec cat $file]
}

proc path_depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_name [get_property $pin instance]]
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  expr {max(0, [llength $cells] - 2)}
}

# worst and total slack of every clock, then the worst paths by start, end
# and number of cells between the two registers
proc report_stage_timing {file {count 20}} {
  set stream [open $file w]
  puts $stream "mode $::env(SIGNOFF_MODE)"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set worst none
    set total 0.0
    foreach path_end [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts $stream [format "clock %-6s setup wns %s tns %.1f" $name $worst $total]
  }
  puts $stream [format "setup wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
  puts $stream [format "hold wns %.1f tns %.1f" [worst_slack -min] [total_negative_slack -min]]
  puts $stream ""
  puts $stream [format "%9s %5s  %-50s %s" slack depth start end]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $stream [format "%9.1f %5d  %-50s %s" \
      [get_property $path_end slack] [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $stream
  puts [exec cat $file]
}

# derated insertion delay at every register and macro clock pin, and the
# skew between registers that share a path, pessimism removed
proc report_clock_tree {file} {
  tee -file $file -quiet {report_clock_latency -digits 1}
  tee -file $file -append -quiet {report_clock_skew -setup -digits 1}
  tee -file $file -append -quiet {report_clock_skew -hold -digits 1}
  set stream [open $file a]
  puts $stream "\nmacro clock pins"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    puts $stream [format "%-40s late %7.1f early %7.1f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $stream
  puts [exec cat $file]
}
