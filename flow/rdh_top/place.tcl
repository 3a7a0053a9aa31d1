source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/2_floorplan.odb
read_constraints
set_upper_layer_rc

# global placement
# the merger draws the stitchers and the spine's traffic to the middle,
# where global route ran a track over on a few edges at a density of 0.6;
# the spine is only a fifth full, so the cells are spread further
global_placement -timing_driven -routability_driven -density 0.35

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
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
save_stage 3_place
write_verilog $build/3_place.v
report_cell_kinds $build/3_place.cells.rpt
