source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl

set build $::env(FLOW_BUILD)
read_db $build/3_place.odb
read_constraints
set_upper_layer_rc

# clock cells and wires
# SLVT buffers build the trunk and the leaves; clock wires are estimated on
# M6 and M5, and the trunk nets get twice the width and spacing
unset_dont_use [get_lib_cells */BUFx*_SL]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M6 M5}
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL
# repeaters stand up to 160 um apart on the wide trunk, where half that
# span put the slice pins 34 ps later for the extra buffer delays
set repeater_span 160.0

# spine
# the rows stand in the spine alone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom inf
set spine_top -inf
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin] / double($dbu))}]
  set spine_top [expr {max($spine_top, [[$row getBBox] yMax] / double($dbu))}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
lassign [core_box] core_llx core_lly core_urx core_ury

# sinks of the core clock
# the slices' clock pins go to the taps; every other sink joins the leaf
# of the nearest column
set clock_net [port_net clk]
set slice_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} { error "clock: [[$iterm getInst] getName] drives clk" }
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend slice_pins $iterm } else { lappend sinks $iterm }
}
foreach iterm [concat $slice_pins $sinks] {
  $iterm disconnect
}

# columns
# the two slices of a column share the x of their clock pins
set columns [dict create]
foreach iterm $slice_pins {
  lassign [iterm_center $iterm] x y
  dict lappend columns [expr {round($x)}] $iterm
}
set tap_xs [lsort -real [dict keys $columns]]
if {[llength $tap_xs] != 4} { error "clock: slice clock pins stand in [llength $tap_xs] columns, not 4" }
set center_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs 3]) / 2.0}]
set west_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs 1]) / 2.0}]
set east_x [expr {([lindex $tap_xs 2] + [lindex $tap_xs 3]) / 2.0}]

# trunk
# clk enters at the southwest corner and runs north in the west margin to
# the entry buffer at the spine's west end, then east along the spine to its
# centre a little above the middle, clear of the H-tree's line; the margin
# has no rows, so the 150 um from the corner to the spine has no repeater
set trunk_y [expr {$spine_middle + 4.0}]
set entry [clock_buffer clock_entry $trunk_buffer $clock_net [expr {$core_llx + 1.0}] $trunk_y]
set center [clock_run clock_trunk $trunk_buffer $entry [expr {$core_llx + 1.0}] $center_x $trunk_y $repeater_span]

# h-tree
# equal runs from the centre to the middle of each half, and from there to
# the two column taps of that half; the half runs stand 8 um above the
# middle, since on the middle line they crossed the column hubs, where the
# wide trunk wire and the hub's clock nets overflowed global route
set branch_y [expr {$spine_middle + 8.0}]
set branch_net(west) [clock_run clock_west $trunk_buffer $center $center_x $west_x $branch_y $repeater_span]
set branch_net(east) [clock_run clock_east $trunk_buffer $center $center_x $east_x $branch_y $repeater_span]
set branch_x(west) $west_x
set branch_x(east) $east_x
set leaf_nets {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tap_xs $column]
  set half [expr {$column < 2 ? "west" : "east"}]
  set tap [clock_run clock_tap$column $tap_buffer $branch_net($half) $branch_x($half) $x $spine_middle $repeater_span]
  foreach iterm [dict get $columns [expr {round($x)}]] {
    $iterm connect $tap
  }
  set leaf($column) [clock_buffer clock_leaf$column $leaf_buffer $tap $x [expr {$spine_middle - 4.0}]]
  lappend leaf_nets $leaf($column)
}

proc nearest_column {x} {
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $::tap_xs $column]) < abs($x - [lindex $::tap_xs $nearest])} { set nearest $column }
  }
  return $nearest
}
foreach iterm $sinks {
  lassign [iterm_center $iterm] x y
  $iterm connect $leaf([nearest_column $x])
}

# the trunk is placed, fixed and routed wide
detailed_placement
set trunk_names {clock_entry clock_trunk_* clock_west_* clock_east_* clock_tap*}
foreach inst [get_cells $trunk_names] {
  [$block findInst [get_full_name $inst]] setPlacementStatus FIRM
}
foreach net [get_nets [concat clk [lmap name $trunk_names { string cat $name _net }]]] {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# leaves
# the gates' own trees come first, so that the leaves see the time behind
# each gate and balance gated registers against free ones; a gated net left
# out would get no tree
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set leaf_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $leaf_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40
clock_tree_synthesis -clk_nets [concat [lmap net $leaf_nets { $net getName }] hclk] -root_buf $leaf_buffer \
  -buf_list $leaf_buffers -sink_clustering_size 24 -sink_clustering_max_diameter 40

# balance the top's flops
# the columns' top flops are brought to the latest column's mean, and
# clock nets whose flops lie far ahead of it get delay buffers of their own
read_constraints 1
set_upper_layer_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_buffer BUFx2_ASAP7_75t_R
array set registers {0 {} 1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [clock_port $inst] ne "clk"} continue
  lassign [inst_center $inst] x y
  lappend registers([nearest_column [expr {$x / double($dbu)}]]) [get_pins [$inst getName]/CLK]
}
set latest 0.0
for {set column 0} {$column < 4} {incr column} {
  if {[llength $registers($column)]} { set latest [expr {max($latest, [mean_arrival $registers($column)])}] }
}
for {set column 0} {$column < 4} {incr column} {
  set leaf_input [[$block findInst clock_leaf$column] findITerm A]
  lassign [iterm_center $leaf_input] x y
  for {set count 0} {$count < 16 && [llength $registers($column)]} {incr count} {
    if {$latest - [mean_arrival $registers($column)] < 8.0} break
    set tap [$leaf_input getNet]
    $leaf_input disconnect
    $leaf_input connect [clock_buffer clock_delay${column}_$count $delay_buffer $tap $x $y]
    estimate_parasitics -placement
  }
  puts [format "clock: column %d top flops at %.1f ps against %.1f ps, %d delay buffers" \
    $column [mean_arrival $registers($column)] $latest $count]
}

set early_nets [dict create]
foreach column {0 1 2 3} {
  foreach pin $registers($column) {
    if {$latest - [pin_arrival $pin] < 30.0} continue
    dict lappend early_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set early_count 0
# a delay buffer drives every flop of its group, and BUFx2 broke the clock
# slew limit above about 16 of them, so larger groups take BUFx4
dict for {net_name pins} $early_nets {
  set early_buffer [expr {[llength $pins] > 8 ? "BUFx4_ASAP7_75t_R" : $delay_buffer}]
  for {set count 0} {$count < 16} {incr count} {
    if {$latest - [mean_arrival $pins] < 8.0} break
    set net_name [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    incr early_count
    insert_buffer -buffer_cell $early_buffer -net $net_name -load_pins $pins \
      -buffer_name clock_delay_early$early_count -net_name clock_delay_early${early_count}_net
    estimate_parasitics -placement
  }
  puts [format "clock: %d flops on %s at %.1f ps after %d delay buffers" [llength $pins] $net_name \
    [mean_arrival $pins] $count]
}

# balance the slices to the top
# each slice's flops should see the edge when the top's flops do, that is
# the slice's clock pin plus its own tree as the slice's view gives it at
# the slew of the pin; the slices hold nearly nine tenths of the registers,
# so their arrival sets the mean that flat timing counts the port budgets
# from, while the top's own sign-off counts them from the top's registers
# a column's two slice pins hang on a strong driver of their own, and a
# chain of at most two delay buffers ahead of it takes whichever delay puts
# the slices nearest the top, early or late: release 1.2 only added whole
# buffers while the slices came early, and judged that before the top's
# tree was legalised, which left the routed slices 15.5 ps after the top's
# registers at SS in flat timing (run flat-arrivals-12)
# the balance is judged after legalisation with the placement estimate at
# the constraints' clock wire figure; against the routed wires, that
# estimate put the slices 2.0 ps (release 1.2's database) and 2.5 ps (run
# balance-1) too early against the top, by the slice's view, while a
# global-route estimate of release 1.2's database was 9.6 ps off
set slice_view $slice_build/rdh_slice_SS.lib
set derate 0.05
# flat timing puts a slice's registers 0.8 ps before the view's prediction
# (the view's error at SS, run flat-arrivals-14 on the mended slice), and
# routing moves them 2.0 ps later against the top than the estimate, so the
# estimate aims the view 1.2 ps before the top's mean for the routed flat
# registers to meet it
set slice_view_offset -1.2
set all_registers [concat $registers(0) $registers(1) $registers(2) $registers(3)]
# delay chains: SLVT buffers of falling strength, then the smallest buffer
# in SLVT, LVT and RVT, alone and in pairs; the single buffers step the
# delay by 1 to 7 ps
set delay_chains {
  {}
  {BUFx6f_ASAP7_75t_SL} {BUFx4f_ASAP7_75t_SL} {BUFx3_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_SL} {BUFx2_ASAP7_75t_R} {BUFx2_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R} {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}

proc slice_chain_build {column cells tap x y} {
  set driver_input [[[ord::get_db_block] findInst clock_slice$column] findITerm A]
  $driver_input disconnect
  set input $tap
  set count 0
  foreach cell $cells {
    set input [clock_buffer clock_delay_slice${column}_$count $cell $input $x $y]
    incr count
  }
  $driver_input connect $input
}

proc slice_chain_remove {column tap} {
  set block [ord::get_db_block]
  set driver_input [[$block findInst clock_slice$column] findITerm A]
  $driver_input disconnect
  for {set count 0} {[set inst [$block findInst clock_delay_slice${column}_$count]] ne "NULL"} {incr count} {
    set net [$block findNet clock_delay_slice${column}_${count}_net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $driver_input connect $tap
}

# the slice drivers, then the top's tree and the drivers legalised
for {set column 0} {$column < 4} {incr column} {
  set iterms [dict get $columns [expr {round([lindex $tap_xs $column])}]]
  set slice_pins_of($column) [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/clk }]
  set slice_tap($column) [[lindex $iterms 0] getNet]
  set tap_driver [$block findInst [string map {_net {}} [$slice_tap($column) getName]]]
  lassign [inst_center $tap_driver] x y
  set chain_x($column) [expr {$x / double($dbu)}]
  # the driver stands 5 um north of the tap, clear of the leaf's hub
  set chain_y($column) [expr {$y / double($dbu) + 5.0}]
  foreach iterm $iterms { $iterm disconnect }
  set slice_net [clock_buffer clock_slice$column $tap_buffer $slice_tap($column) $chain_x($column) $chain_y($column)]
  foreach iterm $iterms { $iterm connect $slice_net }
}
detailed_placement
estimate_parasitics -placement
set top_mean [mean_arrival $all_registers]

proc slice_error {column} {
  global slice_pins_of slice_view derate top_mean slice_view_offset
  set pins $slice_pins_of($column)
  set tree [view_register_arrival $slice_view clk [pin_slew $pins] $derate]
  expr {[mean_arrival $pins] + $tree - $top_mean - $slice_view_offset}
}

for {set column 0} {$column < 4} {incr column} {
  set best {}
  set best_error inf
  foreach chain $delay_chains {
    slice_chain_build $column $chain $slice_tap($column) $chain_x($column) $chain_y($column)
    estimate_parasitics -placement
    set error [slice_error $column]
    puts [format "clock: column %d chain {%s} leaves the slices %.1f ps off the aim" $column [join $chain " "] $error]
    if {abs($error) < abs($best_error)} {
      set best $chain
      set best_error $error
    }
    slice_chain_remove $column $slice_tap($column)
  }
  slice_chain_build $column $best $slice_tap($column) $chain_x($column) $chain_y($column)
  set chain_of($column) $best
}
detailed_placement
estimate_parasitics -placement
set top_mean [mean_arrival $all_registers]
for {set column 0} {$column < 4} {incr column} {
  set pins $slice_pins_of($column)
  set slew($column) [pin_slew $pins]
  set slice_tree($column) [view_register_arrival $slice_view clk $slew($column) $derate]
  puts [format "clock: column %d slice pins at %.1f ps (slew %.1f), slice flops at %.1f ps against %.1f ps and %.1f ps of offset, delay chain {%s}" \
    $column [mean_arrival $pins] $slew($column) [expr {[mean_arrival $pins] + $slice_tree($column)}] $top_mean \
    $slice_view_offset [join $chain_of($column) " "]]
}
set_dont_use [get_lib_cells */*_SL]
detailed_placement
check_placement

# later repairs leave the trunk and the delay buffers as they are
set_dont_touch [get_cells [concat $trunk_names clock_slice* clock_delay*]]
set_dont_touch [get_nets [concat clk [lmap name $trunk_names { string cat $name _net }] clock_slice* clock_delay*]]
save_stage 4_cts

# insertion delay and skew
estimate_parasitics -placement
report_clock_tree $build/4_cts.clock.rpt
set all_slice_pins [get_pins -of_objects [get_cells -filter "ref_name == rdh_slice" *] -filter "name == clk"]
set all_registers {}
set stream [open $build/4_cts.clock.rpt a]
puts $stream "\nclock structure, late arrival from the clk pin with derates (ps)"
lassign [spread [late_arrivals $all_slice_pins]] first mean last
puts $stream [format "slice clock pins          %6.1f to %6.1f, spread %5.1f" $first $last [expr {$last - $first}]]
for {set column 0} {$column < 4} {incr column} {
  lassign [view_clock_tree_delay $slice_view clk $slew($column)] early late
  puts $stream [format "column %d slice tree       %6.1f to %6.1f by the view at %.1f ps slew, %6.1f as balanced" \
    $column $early $late $slew($column) $slice_tree($column)]
}
for {set column 0} {$column < 4} {incr column} {
  if {![llength $registers($column)]} continue
  lassign [spread [late_arrivals $registers($column)]] low mean high
  puts $stream [format "column %d top flops        %6.1f to %6.1f, mean %6.1f, %5d flops" $column $low $high $mean [llength $registers($column)]]
  set all_registers [concat $all_registers $registers($column)]
}
lassign [spread [late_arrivals $all_registers]] low mean high
puts $stream [format "top flops                 %6.1f to %6.1f, spread %5.1f" $low $high [expr {$high - $low}]]
close $stream
report_cell_kinds $build/4_cts.cells.rpt
report_stage_timing $build/4_cts.func.timing.rpt
