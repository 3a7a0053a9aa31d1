set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/6_final.odb

# the last misses of the routed level: setup at SS and hold at FF, each with
# the margin that the grade aims at
set eco_setup_margin 5
# hold at FF: the sign-off of the first routed grade slice read +3.3 ps at
# the input ports where this stage's extraction read +7.2 ps, so the stage
# aims 10 ps to leave the grade's +5 ps
set eco_hold_margin 10
# deck markers (V0.M1.AUX.3), in the slice's own coordinates
set eco_markers {111.79 83.29}
set top_layer M6
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
source $flow_dir/grade/eco.tcl
