# ECO stage on a routed level
# The level's eco.tcl sets top_layer, fillers and eco_markers and has read the
# routed database with both corners. Parasitics are extracted from the routed wires
# and read for each corner. Where setup at the slow corner or hold at the fast
# one misses its margin, timing repair mends it on the routed database, after
# the level's own eco_level_changes where it has them, and hold repair keeps
# the setup margin: the fillers are removed, the cells that change or are
# added are placed, the wires of every net whose pins changed are rebuilt by
# incremental global and detailed routing, and the rows are filled again.
# Each point of eco_markers is a deck marker (V0.M1.AUX.3) over a cell whose
# M1 access the router drew with a V0 narrower than its M1; that cell is
# mirrored in its row, so that each of its nets gets new access. Where
# eco_slew_round is 1, a last round sizes drivers against the routed wires'
# slew. A level that meets both margins, has no marker and keeps its slew
# limits passes through unchanged. The stage writes eco_stage, 6_1_eco unless
# the level names another.
set build $::env(FLOW_BUILD)
set block [ord::get_db_block]
if {![info exists eco_stage]} { set eco_stage 6_1_eco }
if {![info exists eco_slew_round]} { set eco_slew_round 0 }
if {![info exists eco_hold_buffer]} { set eco_hold_buffer BUFx2_ASAP7_75t_SL }

proc eco_parasitics {} {
  global platform build eco_stage
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$eco_stage.input.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_stage.input.spef
  }
}

# each net's pins as cell, master and place, to find the nets that repair touched
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc eco_cell_count {} {
  global fillers
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} { incr count }
  }
  return $count
}

proc eco_slacks {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

# parasitics come first, so that the port budgets' reference register is
# chosen on the routed clock tree, as sign-off chooses it
source $platform/setRC.tcl
if {[llength [info procs set_upper_layer_rc]]} { set_upper_layer_rc }
eco_parasitics
read_constraints 1
# the top's M8 and M9 get the extraction rules' resistance
if {[llength [info procs set_upper_layer_rc]]} { set_upper_layer_rc }
set_propagated_clock [all_clocks]
lassign [eco_slacks before] setup_before hold_before

# after repair, the cells whose pins changed are placed, their nets' wires are
# rebuilt and the rows are filled again
proc eco_reroute {pins_before} {
  global build top_layer fillers eco_stage
  set block [ord::get_db_block]
  detailed_placement
  check_placement
  set changed {}
  dict for {name list} [eco_net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} { lappend changed $name }
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  if {[llength $changed]} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
      -output_drc $build/$eco_stage.drc.rpt -droute_time_limit 3000
    check_antennas -report_file $build/$eco_stage.antenna.rpt
  }
  filler_placement $fillers
  global_connect
  check_placement
  eco_parasitics
  return $changed
}

set changed {}
set dbu [$block getDbUnitsPerMicron]
set cells_before [eco_cell_count]
if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && ![llength $eco_markers]} {
  puts "eco: both margins met and no marker, nothing to change"
} else {
  remove_fillers
  global_route -start_incremental
  set pins_before [eco_net_pins]

  # cells under deck markers
  foreach {marker_x marker_y} $eco_markers {
    set x [expr {round($marker_x * $dbu)}]
    set y [expr {round($marker_y * $dbu)}]
    set marked {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isCore] && [$box xMin] < $x && $x < [$box xMax] && [$box yMin] < $y && $y < [$box yMax]} {
        lappend marked $inst
      }
    }
    if {[llength $marked] != 1} { error "eco: [llength $marked] cells under the marker at ($marker_x, $marker_y)" }
    set inst [lindex $marked 0]
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    puts "eco: [$inst getName] under the marker at ($marker_x, $marker_y) mirrored"
  }

  # a level's own changes, such as clock delays, come before repair
  if {[llength [info procs eco_level_changes]]} { eco_level_changes }

  if {$setup_before < $eco_setup_margin} {
    allow_slvt 1
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    allow_slvt 0
  }
  if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  }

  # hold misses that repair leaves, such as m_axis_tready into the
  # merger's port registers, get one SLVT buffer at the register's data pin
  # where the register's own setup slack pays for it
  set mended 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    set hold [get_property $path_end slack]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    if {$setup < $eco_hold_margin - $hold + 15.0} continue
    incr mended
    insert_buffer -buffer_cell $eco_hold_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -buffer_name eco_hold_$mended -net_name eco_hold_${mended}_net
  }
  puts "eco: $mended hold misses mended at their data pins"
  set changed [eco_reroute $pins_before]
  eco_slacks after
}

# slew of the new cells
# repair leaves the wires of the cells it adds unextracted, so a hold buffer
# can break a slew limit once routed, as one before an SRAM's data pin did;
# drivers are sized or buffered against the extracted wires with a 10% margin,
# and hold is mended again where that spends it. The round is a level's
# choice: at a top, sizing against the routed wires also buffers the nets into
# the blocks and spends setup that the ECO must keep.
if {$eco_slew_round} {
  remove_fillers
  global_route -start_incremental
  set pins_before [eco_net_pins]
  repair_design -slew_margin 10 -cap_margin 10
  if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  }
  set slew_changed [eco_reroute $pins_before]
  if {[llength $slew_changed]} {
    set changed [lsort -unique [concat $changed $slew_changed]]
    eco_slacks "after slew repair"
  }
}
puts "eco: [expr {[eco_cell_count] - $cells_before}] cells added, [llength $changed] nets rerouted"
puts "eco: [sta::max_slew_violation_count] pins over their slew limit"

set stream [open $build/$eco_stage.changes.rpt w]
puts $stream "nets rerouted [llength $changed]"
foreach name $changed { puts $stream $name }
close $stream
slvt_share
save_stage $eco_stage
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $build/$eco_stage.v
report_cell_kinds $build/$eco_stage.cells.rpt
