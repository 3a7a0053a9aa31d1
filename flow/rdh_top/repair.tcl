set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/4_cts.odb

# constraints behind the tree
# scan_en is left free and timed in this session, so that one hold repair
# also covers the shift paths between chained flops
set ::SCAN_EN_FREE 1
read_constraints 1
set_upper_layer_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en is held constant in each mode, so its own paths to the scan
# enables need no timing repair; its fanout is still buffered for slew
set_false_path -from [get_ports scan_en]

# setup, then hold
# setup is repaired 30 ps ahead, so that the routed top keeps the 40 ps
# that its ECO may not spend, after hold buffers on the port paths
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
save_stage 4_1_repair

estimate_parasitics -placement
report_cell_kinds $build/4_1_repair.cells.rpt
report_stage_timing $build/4_1_repair.free.timing.rpt
