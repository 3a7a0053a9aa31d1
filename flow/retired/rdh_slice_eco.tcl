source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/6_final.odb
read_constraints 1
set_propagated_clock [all_clocks]
remove_fillers
global_route -start_incremental

# hold at the fast corner
# the routed slice missed hold by under 1 ps from scan_in[2] to the first
# flop of its chain, so that pin gets a buffer of its own
set changed {}
foreach pin_name {{u_slab.g_halo[0].high_row[234]$_DFF_P_/SI}} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  lappend changed [get_full_name $net]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin \
    -buffer_name eco_hold_[llength $changed] -net_name eco_hold_net
  lappend changed [get_full_name [get_nets -of_objects $pin]]
}

# deck marker
# the router's M1 access to the cell under the deck's V0.M1.AUX.3 marker
# left a V0 narrower than its M1; the cell is mirrored in its row, so that
# each of its nets gets new access
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set marker_x [expr {round(78.81 * $dbu)}]
set marker_y [expr {round(44.69 * $dbu)}]
set marked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $marker_x && $marker_x < [$box xMax] && [$box yMin] < $marker_y && $marker_y < [$box yMax]} {
    lappend marked $inst
  }
}
if {[llength $marked] != 1} { error "eco: [llength $marked] cells under the marker" }
set inst [lindex $marked 0]
$inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend changed [[$iterm getNet] getName] }
}
puts "eco: [$inst getName] mirrored, [llength $changed] nets rerouted"

detailed_placement
check_placement

# wires of every touched net are rebuilt
foreach name $changed {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} { error "eco: no net $name" }
  if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 \
  -output_drc $build/6_1_eco.drc.rpt -droute_time_limit 3000

# fill and views
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
save_stage 6_1_eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $build/6_1_eco.v
report_cell_kinds $build/6_1_eco.cells.rpt
