set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/6_final.odb
# the last misses of the routed level: setup at SS and hold at FF, each with
# the margin that the grade aims at
set eco_setup_margin 5
set eco_hold_margin 3
# deck markers (V0.M1.AUX.3) in the top
set eco_markers {}
set top_layer M7
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
source $flow_dir/grade/eco.tcl
