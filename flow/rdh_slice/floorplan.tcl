source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design

# scan flops
swap_scan_flops scan_en

# outline
# the sized outline holds the scan netlist's cells, grown by the 4.4% that
# the last placement measured from the scan netlist to its repaired state
# with taps, and the SRAMs, at the 52% utilization of a routed slice; the die
# adds four rows and twenty sites of inset on every side so that the north
# pins clear the row ends
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set sram_area [expr {$sram_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set growth 1.044
set inset_x 1.08
set inset_y 1.08
set sized [expr {0.1 * ceil(10 * (sqrt(($growth * $cell_area + $sram_area) / 0.52) + 2 * $inset_x))}]
puts [format "outline: %.0f um2 of cells and %.0f um2 of SRAM give a %.1f um square" $cell_area $sram_area $sized]
# the outline stays frozen at 142.2 um square, which the slice macro's place
# at the top and the die-area goal hold
set side 142.2
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $inset_x $inset_y [expr {$side - $inset_x}] [expr {$side - $inset_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# memories
# slab banks mirrored so that their pins face east into the decoder,
# list banks unmirrored so that theirs face west into the matcher; abutted
# banks left M4 spacing errors at the pins beside the seam, so two rows
# separate them
stack_macros fakeram7_64x256 west MY 0.54
stack_macros fakeram_256x64 east R0 0.54

# pins on tracks
# on the core's edge the SRAM pins fall half an M4 pitch off the tracks,
# where the router finds no access to them, so each stack moves up to the
# next track
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridY] m4_origin m4_next
set m4_pitch [expr {$m4_next - $m4_origin}]
foreach inst [concat [instances_of fakeram7_64x256] [instances_of fakeram_256x64]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set shift [expr {($m4_pitch - ($center - $m4_origin) % $m4_pitch) % $m4_pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
}

# constraints
# read after the swap so that exceptions land on the new pins
read_constraints

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# pins
# every port faces the spine on the north edge: inputs over the west half
# above the ingress, outputs over the east half above the egress, and the
# clock at the middle
lassign [core_box] core_llx core_lly core_urx core_ury
set middle [expr {$side / 2}]
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $name } else { lappend outputs $name }
}
# the clock pin sits on the M5 track nearest the middle, as deep as the others
set clock_x [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$side - 0.042}]] -pin_size {0.024 0.084}
set_io_pin_constraint -pin_names $inputs -region top:[expr {$core_llx + 2}]-[expr {$middle - 1}]
set_io_pin_constraint -pin_names $outputs -region top:[expr {$middle + 1}]-[expr {$core_urx - 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

source [file join [file dirname [info script]] pdn.tcl]

report_cell_kinds $::env(FLOW_BUILD)/2_floorplan.cells.rpt
save_stage 2_floorplan
