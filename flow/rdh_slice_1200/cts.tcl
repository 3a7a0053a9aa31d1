source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/3_place.odb
read_constraints

# trial clock tree
# SLVT buffers, which take 20 ps off the LVT tree's insertion, on M4 to M6
# with the clock's wire estimate on M5
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
unset_dont_use [get_lib_cells */BUFx*_SL]
set_routing_layers -signal M2-M6 -clock M4-M6
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_size 32 -sink_clustering_max_diameter 60
set_dont_use [get_lib_cells */*_SL]
detailed_placement
check_placement
save_stage 4_cts

# insertion delay and skew
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build/4_cts.clock.rpt
report_cell_kinds $build/4_cts.cells.rpt
report_stage_timing $build/4_cts.func.timing.rpt
