source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design

# outline
# two rows of four slices about a horizontal spine; the spine is 150 rows
# for about 700 horizontal signals on M2, M4 and M6, and the edges are 20
# rows, below the 14 um that a tapped row needs
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster rdh_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set channel 8.0
set spine 40.5
set edge 5.4
set die_width [expr {4 * $slice_width + 3 * $channel + 2 * $edge}]
set die_height [expr {2 * $slice_height + $spine + 2 * $edge}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# slices
# u_slice0 to u_slice3 from west to east below the spine with ports north,
# u_slice4 to u_slice7 above it mirrored so that their ports face south
set spine_bottom [expr {$edge + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
# the slice's pins stand on its own M5 tracks, 48 nm apart, so each slice
# origin goes on that pitch too, or the router finds no access to them
set pin_pitch 0.048
set column 0
foreach inst [instances_of rdh_slice] {
  set x [expr {$edge + ($column % 4) * ($slice_width + $channel)}]
  set x [expr {round($x / $pin_pitch) * $pin_pitch}]
  if {$column < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $edge] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  incr column
}

# rows and keep-outs
# cells stand in the spine alone: rows elsewhere are removed, and the
# channels and edge strips beside the slices, too narrow for a tapped row,
# are closed by placement blockages
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}
foreach row {lower upper} {
  set bottom [expr {$row eq "lower" ? 0 : $spine_top}]
  set top [expr {$row eq "lower" ? $spine_bottom : $die_height}]
  for {set gap 0} {$gap <= 4} {incr gap} {
    set left [expr {$gap == 0 ? 0 : $edge + $gap * $slice_width + ($gap - 1) * $channel}]
    set right [expr {$gap == 0 ? $edge : ($gap == 4 ? $die_width : $left + $channel)}]
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  }
}

# scan flops
# constraints are read after the swap so that exceptions land on the new pins
swap_scan_flops scan_en
read_constraints
set_upper_layer_rc

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# pins
# the clock enters at the southwest corner; the peak stream, AHB-Lite,
# resets and scan enter on the west edge level with the spine, and the
# detection stream leaves on the east edge level with it
# the clock pin takes the lowest M4 track clear of the corner
place_pin -pin_name clk -layer M4 -location [list 0.042 [expr {0.012 + 0.048 * 41}]] -pin_size {0.084 0.024}
set west {}
set east {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  if {[string match m_axis_* $name]} { lappend east $name } else { lappend west $name }
}
set span left:[expr {$spine_bottom + 1}]-[expr {$spine_top - 1}]
set_io_pin_constraint -pin_names $west -region $span
set_io_pin_constraint -pin_names $east -region right:[expr {$spine_bottom + 1}]-[expr {$spine_top - 1}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.128

source [file join [file dirname [info script]] pdn.tcl]

report_cell_kinds $::env(FLOW_BUILD)/2_floorplan.cells.rpt
save_stage 2_floorplan
