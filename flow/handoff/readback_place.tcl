# the top's abstract and slow view, placed as the one instance of an empty
# chip, as chip integration will first read them
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF_DIR)
set out $::env(HANDOFF_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/rdh_top.lef
read_liberty $views/rdh_top_SS.lib

set chip $out/rdh_chip.v
set file [open $chip w]
puts $file "module rdh_chip ();\n  rdh_top u_top ();\nendmodule"
close $file
read_verilog $chip
link_design rdh_chip

# chip outline with 20 um round the block
set block [ord::get_db_block]
set master [[ord::get_db] findMaster rdh_top]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]] -site asap7sc7p5t

set inst [$block findInst u_top]
$inst setOrigin [expr {20 * $dbu}] [expr {20 * $dbu}]
$inst setOrient R0
$inst setPlacementStatus FIRM
check_placement -verbose

# the abstract and the timing view have the same signal pins
set model [get_lib_cells -of_objects [get_cells u_top]]
set timed [lmap pin [get_lib_pins -of_objects $model] { get_name $pin }]
set drawn {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend drawn [$term getName] }
}
set missing [lmap name $drawn { if {$name in $timed} continue; set name }]
set extra [lmap name $timed { if {$name in $drawn} continue; set name }]
set signals [llength $drawn]
set supplies [expr {[llength [$master getMTerms]] - $signals}]

write_def $out/rdh_chip.def
puts "FIGURE readback_place_size_um [format %.3f $width] [format %.3f $height]"
puts "FIGURE readback_place_signal_pins $signals"
puts "FIGURE readback_place_supply_pins $supplies"
puts "FIGURE readback_place_pins_without_timing [llength $missing]"
puts "FIGURE readback_place_timing_pins_not_drawn [llength $extra]"
puts "FIGURE readback_place_model [get_name [get_property $model library]]/[get_name $model]"
if {[llength $missing] || [llength $extra] || $signals == 0} {
  puts "CHECK FAIL pins of one view only: [lrange [concat $missing $extra] 0 9]"
  exit 1
}
puts "CHECK PASS read-back placement"
