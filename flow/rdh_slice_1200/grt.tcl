source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/4_1_repair.odb
read_constraints 1
set_propagated_clock [all_clocks]

# routing layers
# M1 carries the cell pins and rails only; the slab banks' data pins fan
# out north and south along their east edge and the seam between the two
# banks, which needs the vertical M3 tracks there, so M3 keeps the most
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M6 0.15

# global route
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/5_1_grt.congestion.rpt
save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage_timing $build/5_1_grt.func.timing.rpt
