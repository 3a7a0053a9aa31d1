source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/2_floorplan.odb
read_constraints
set_upper_layer_rc

# clock hubs
# the tap, the slice driver and the leaf of each column stand at the slice
# pins' x in the middle of the spine, where the merger's logic crowded
# them and the trunk's wide wires; logic keeps to a fifth of the sites there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom inf
set spine_top -inf
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin])}]
  set spine_top [expr {max($spine_top, [[$row getBBox] yMax])}]
}
set middle [expr {($spine_bottom + $spine_top) / 2}]
set hub_xs {}
foreach inst [instances_of rdh_slice] {
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[lsearch $hub_xs $x] < 0} { lappend hub_xs $x }
}
set half [expr {round(8.0 * $dbu)}]
set hubs {}
foreach x $hub_xs {
  set hub [odb::dbBlockage_create $block [expr {$x - $half}] [expr {$middle - $half}] \
    [expr {$x + $half}] [expr {$middle + $half}]]
  $hub setMaxDensity 20
  $hub setSoft
  lappend hubs $hub
}

# port registers
# At 0.833 ns each stream port's register sits between an input and an
# output budget that together exceed the period: m_axis_tready (550 ps) into
# the merger's port and skid registers and their beat out on m_axis_tdata
# (550 ps), s_axis_tvalid (450 ps) into the distributor's ready and credit
# registers and ready out on s_axis_tready (450 ps). Placed freely, the
# merger's port registers spread up to 180 um from the east edge and the
# credit registers up to 170 um from the west edge, and the wire both ways
# cost the paths their margin. Each group is held in a region of the spine
# beside its pins.
set die_width [[$block getDieArea] xMax]
proc port_region {name x_low x_high patterns} {
  global block spine_bottom spine_top
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $spine_bottom $x_high $spine_top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} { $group addInst $inst; incr count; break }
    }
  }
  puts "place: $count cells in region $name"
}
set span [expr {round(40.0 * $dbu)}]
port_region port_east [expr {$die_width - $span}] [expr {$die_width - round(1.08 * $dbu)}] \
  {u_merger.port_* u_merger.skid_*}
port_region port_west [expr {round(1.08 * $dbu)}] $span {u_ingress.ready* u_ingress.credit*}

# global placement
# the merger draws the stitchers and the spine's traffic to the middle,
# where global route ran a track over on a few edges at a density of 0.6;
# the spine is only a fifth full, so the cells are spread further
global_placement -timing_driven -routability_driven -density 0.35
# the hubs' blockages serve global placement alone; a DEF can't hold a
# blockage both soft and partial
foreach hub $hubs {
  odb::dbBlockage_destroy $hub
}

# scan chains
# two chains for the core clock's flops and one for the fabric clock's
stitch_scan_chains clk {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]}} *meta*
stitch_scan_chains hclk {{scan_in[34] scan_out[34]}} *meta*

# scan pin flops
# the scan pins stand on the west edge beside the other test and control
# pins, up to 600 um from the east slices, which no wire crosses within the
# 0.5 ns functional port budget; a flop beside each pin, on its chain's
# clock, leaves the long leg a whole cycle and adds one stage at each end of
# every chain
set chain_ends {}
foreach port [get_ports {scan_in* scan_out*}] {
  lappend chain_ends [get_full_name $port]
}
foreach port [lsort -dictionary $chain_ends] {
  add_scan_pin_flop $port scan_en SDFHx2_ASAP7_75t_R
}
puts "scan: [llength $chain_ends] scan pin flops"
global_connect
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.128
save_stage 3_1_global
write_verilog $build/3_1_global.v
check_placed_design $build

# repair and legalization
# every port meets a buffer first, so the chip's wiring drives one known pin
estimate_parasitics -placement
# the merger's port registers stand up to 35 um from the east pins, where
# the smallest buffer drove the 14 fF of wire and pin load with 115 ps of
# slew and missed m_axis_tdata by up to 9.8 ps (run grade-rtl-3)
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_R
repair_design
# SLVT data cells where setup repair needs them
allow_slvt 1
repair_timing -setup
allow_slvt 0
slvt_share
detailed_placement
check_placement
save_stage 3_place
write_verilog $build/3_place.v
report_cell_kinds $build/3_place.cells.rpt
