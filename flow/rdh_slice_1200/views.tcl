# one session a corner, since a view written with several corners loaded
# takes the slow corner's clock-to-output
set corners $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/$::env(FLOW_STAGE).odb
read_constraints 1
set_propagated_clock [all_clocks]
# parasitics of the routed slice
# the timing tool sees extracted parasitics only once they are read back, so
# without this the clock arc leaves out the tree's wires and the pin's wire
# to its root buffer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set code [dict get {slow SS typical TT fast FF} $corners]
write_spef $build/rdh_slice_$code.spef
read_spef $build/rdh_slice_$code.spef

# the top routes only M7 over the slice, so every layer the slice uses is
# closed in its abstract
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/rdh_slice.lef
}
write_timing_model -library_name rdh_slice_$code $build/rdh_slice_$code.lib
