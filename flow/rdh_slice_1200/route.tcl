source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/5_1_grt.odb
read_constraints 1
set_propagated_clock [all_clocks]

# detailed route
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 \
  -output_drc $build/5_2_route.drc.rpt -droute_time_limit 3000
check_antennas -report_file $build/5_2_route.antenna.rpt
save_stage 5_2_route
