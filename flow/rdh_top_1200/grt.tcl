source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/4_1_repair.odb
read_constraints 1
set_upper_layer_rc
set_propagated_clock [all_clocks]

# routing layers
# the slices close M1 to M6, so nets between columns cross them on M7 only;
# the spine's east-west traffic toward the merger overflowed M2, M4 and M6
# at the slice's adjustments, with raw tracks free, so the spine keeps more
set_routing_layers -signal M2-M7 -clock M4-M7
# the grade's spine holds about 2,000 more hold and repair buffers, and one
# M2 edge in it ran one track over at 0.25 with raw tracks free; an upper
# horizontal edge ran one over at 0.05, whose capacity no change on M2 moved,
# so M4 to M7 keep every track
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0.0

# global route
# the report is written only where edges overflow, so an old one goes first
file delete -force $build/5_1_grt.congestion.rpt
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/5_1_grt.congestion.rpt
save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage_timing $build/5_1_grt.func.timing.rpt
