source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/2_floorplan.odb
read_constraints

# global placement
global_placement -timing_driven -density 0.62

# scan chains
# four chains cut from one serpentine over the slice, none ending on a
# synchronizer's first stage
stitch_scan_chains clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}} *meta*
global_connect
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
save_stage 3_1_global
write_verilog $build/3_1_global.v
check_placed_design $build

# repair and legalization
# every port meets a buffer first, so the top drives one known pin load
estimate_parasitics -placement
buffer_ports -inputs -outputs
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
