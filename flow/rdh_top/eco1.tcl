set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $::env(ECO_START)
read_constraints 1
set_upper_layer_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changes [open $build/6_final.changes.rpt w]

# every flop of the netlist has a QN output only, so the logic below takes
# each register's complement
proc register_complement {register} {
  set pins [get_pins -of_objects [get_cells $register] -filter "direction==output"]
  if {[llength $pins] != 1 || [get_property $pins lib_pin_name] ne "QN"} {
    error "eco: $register has no single QN output"
  }
  return [get_full_name [get_nets -of_objects $pins]]
}

proc driver_of {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { error "eco: $pin_name has no single driver" }
  return $driver
}

proc note {kind name reason} {
  puts $::changes [format "%-8s %-28s %s" $kind $name $reason]
}

proc add_cell {name master reason connections} {
  global new_cells
  make_instance $name $master
  foreach {pin net} $connections {
    if {[get_nets -quiet $net] eq ""} { make_net $net }
    connect_pin $net $name/$pin
  }
  lappend new_cells $name
  note added "$name ($master)" $reason
}

# a new cell is placed at the centre of the placed cells that drive its
# inputs and that its output drives
proc place_cell {name} {
  global block
  set connections {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  set x 0
  set y 0
  set count 0
  foreach {pin net} $connections {
    set db_net [$block findNet $net]
    set input [expr {[[[$block findInst $name] findITerm $pin] getIoType] eq "INPUT"}]
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] eq $name || ![$inst isPlaced]} { continue }
      if {$input != [expr {[$iterm getIoType] eq "OUTPUT"}]} { continue }
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { error "eco: $name joins no placed cell" }
  set inst [$block findInst $name]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# routing as the top was routed
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0.05
remove_fillers
global_route -start_incremental
set new_cells {}
set removed_cells {}
set touched_nets {}
set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

# trailer bit 67
# the beat's bit 67 is magnitude bit 3 of a detection, and on a trailer it
# becomes the OR of the frame's order sum (judge_data[10:0]) and overflow sum
# (judge_data[31:21]), so the complement of that OR is an AND of the QN
# outputs. The flops lie along 250 um of the spine, so each first-level gate
# takes up to five bits that lie within 30 um of each other.
set and_of_width {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R 5 AND5x1_ASAP7_75t_R}
set error_bits {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 21 22 23 24 25 26 27 28 29 30 31} {
  set register "u_merger.judge_data\[$bit\]\$_DFF_P_"
  set x [lindex [[$block findInst $register] getLocation] 0]
  lappend error_bits [list $x [register_complement $register] $bit]
}
set clusters {}
set cluster {}
foreach member [lsort -integer -index 0 $error_bits] {
  if {[llength $cluster] == 5 || ([llength $cluster] > 0 && [lindex $member 0] - [lindex $cluster 0 0] > 30 * $dbu)} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $member
}
lappend clusters $cluster
set groups {}
foreach members $clusters {
  if {[llength $members] == 1} {
    lappend groups [lindex $members 0 1]
    continue
  }
  set group eco1_no_error_[llength $groups]
  set master [dict get $and_of_width [llength $members]]
  set connections {}
  set bits {}
  foreach pin {A B C D E} member $members {
    if {$member ne ""} {
      lappend connections $pin [lindex $member 1]
      lappend bits [lindex $member 2]
    }
  }
  add_cell $group $master "no list error in judge_data bits [join $bits {, }]" [concat $connections Y ${group}_net]
  lappend groups ${group}_net
}
# more than five groups take a further level of ANDs over neighbouring groups
set level 0
while {[llength $groups] > 5} {
  set chunks [expr {([llength $groups] + 4) / 5}]
  set size [expr {([llength $groups] + $chunks - 1) / $chunks}]
  set merged {}
  for {set first 0} {$first < [llength $groups]} {incr first $size} {
    set members [lrange $groups $first [expr {$first + $size - 1}]]
    if {[llength $members] == 1} {
      lappend merged [lindex $members 0]
      continue
    }
    set name eco1_no_error_${level}_[llength $merged]
    set connections {}
    foreach pin {A B C D E} net $members {
      if {$net ne ""} { lappend connections $pin $net }
    }
    add_cell $name [dict get $and_of_width [llength $members]] "no list error in [join $members {, }]" \
      [concat $connections Y ${name}_net]
    lappend merged ${name}_net
  }
  set groups $merged
  incr level
}
set connections {}
foreach pin {A B C D E} net $groups {
  if {$net ne ""} { lappend connections $pin $net }
}
add_cell eco1_no_error [dict get $and_of_width [llength $groups]] "no order or overflow error in the frame" \
  [concat $connections Y eco1_no_error_net]

# the bit as the queue entries take it: one NOR2 of the trailer flag and the
# magnitude bit's complement, which the new select replaces
set trailer_complement [register_complement {u_merger.judge_trailer$_DFF_P_}]
set magnitude_complement [register_complement {u_merger.judge_data[42]$_DFF_P_}]
set old_driver [driver_of {u_merger.gen_queue_entry[0].data[67]$_DFF_P_/D}]
set old_cell [get_cells -of_objects $old_driver]
set old_net [get_full_name [get_nets -of_objects $old_driver]]
set old_inputs [get_pins -of_objects $old_cell -filter "direction==input"]
set trailer_net ""
foreach pin $old_inputs {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net ne $magnitude_complement} { set trailer_net $net }
}
if {[llength $old_inputs] != 2 || $trailer_net eq ""} {
  error "eco: [get_full_name $old_cell] is not the NOR2 of bit 67"
}

add_cell eco1_trailer INVx1_ASAP7_75t_R "judge_trailer, from its QN" [list A $trailer_complement Y eco1_trailer_net]
add_cell eco1_bit67_n AO22x1_ASAP7_75t_R "complement of bit 67: trailer ? no list error : magnitude bit 3 complement" \
  [list A1 eco1_trailer_net A2 eco1_no_error_net B1 $trailer_complement B2 $magnitude_complement Y eco1_bit67_n_net]
add_cell eco1_bit67 INVx2_ASAP7_75t_R "bit 67 of the beat, for the queue entries" [list A eco1_bit67_n_net Y eco1_bit67_net]
foreach pin [get_pins -of_objects [get_nets $old_net] -filter "direction==input"] {
  set pin_name [get_full_name $pin]
  disconnect_pin $old_net $pin_name
  connect_pin eco1_bit67_net $pin_name
  note rewired $pin_name "takes the revised bit 67"
}
note removed "[get_full_name $old_cell] ([get_property $old_cell ref_name])" "old bit 67 of the queue entries, replaced by eco1_bit67"
lappend removed_cells [get_full_name $old_cell]
delete_instance $old_cell
delete_net $old_net

# the stage's input select folds bit 67 into one OR group of a cell,
# (select | trailer | magnitude bit 3 complement), which is the select or the
# bit's complement; both pins take the revised complement
set folded {}
foreach pin [get_pins -of_objects [get_nets $magnitude_complement] -filter "direction==input"] {
  set cell [get_cells -of_objects $pin]
  foreach other [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_full_name [get_nets -of_objects $other]] eq $trailer_net} { lappend folded [list $pin $other] }
  }
}
if {[llength $folded] != 1} { error "eco: [llength $folded] cells fold bit 67 into the input select" }
foreach pin [lindex $folded 0] {
  if {[string index [get_property $pin lib_pin_name] 0] ne "B"} {
    error "eco: [get_full_name $pin] is not in the cell's middle OR group"
  }
  set pin_name [get_full_name $pin]
  set net [get_full_name [get_nets -of_objects $pin]]
  disconnect_pin $net $pin_name
  connect_pin eco1_bit67_n_net $pin_name
  lappend touched_nets $net
  note rewired $pin_name "takes the revised complement of bit 67"
}

# ID revision 2
# a read of ID (address 0, pending and not a write) now gives bit 1 and no
# longer bit 0
set address_complements {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  lappend address_complements [register_complement "u_regfile.pending_address\[$bit\]\$_DFFE_PP_"]
}
add_cell eco1_id_low AND5x1_ASAP7_75t_R "pending_address\[4:0\] is 0" \
  [list A [lindex $address_complements 0] B [lindex $address_complements 1] C [lindex $address_complements 2] \
    D [lindex $address_complements 3] E [lindex $address_complements 4] Y eco1_id_low_net]
add_cell eco1_id_high AND5x1_ASAP7_75t_R "pending_address\[9:5\] is 0" \
  [list A [lindex $address_complements 5] B [lindex $address_complements 6] C [lindex $address_complements 7] \
    D [lindex $address_complements 8] E [lindex $address_complements 9] Y eco1_id_high_net]
add_cell eco1_pending INVx1_ASAP7_75t_R "pending, from its QN" \
  [list A [register_complement {u_regfile.pending$_DFFE_PP_}] Y eco1_pending_net]
add_cell eco1_id_read AND4x1_ASAP7_75t_R "a read of ID is pending" \
  [list A eco1_id_low_net B eco1_id_high_net C eco1_pending_net D [register_complement {u_regfile.pending_write$_DFFE_PP_}] Y eco1_id_read_net]
add_cell eco1_id_read_n INVx1_ASAP7_75t_R "no read of ID is pending" [list A eco1_id_read_net Y eco1_id_read_n_net]

# each bit enters its port buffer through the new gate
foreach {bit master reason} {
  1 OR2x2_ASAP7_75t_R "ahb_hrdata\[1\] is 1 on a read of ID"
  0 AND2x2_ASAP7_75t_R "ahb_hrdata\[0\] is 0 on a read of ID"
} {
  set port_driver [get_pins -of_objects [get_nets -of_objects [get_ports ahb_hrdata\[$bit\]]] -filter "direction==output"]
  set buffer [get_cells -of_objects $port_driver]
  set buffer_input [get_pins -of_objects $buffer -filter "direction==input"]
  set data_net [get_full_name [get_nets -of_objects $buffer_input]]
  set buffer_pin [get_full_name $buffer_input]
  disconnect_pin $data_net $buffer_pin
  lappend touched_nets $data_net
  set name eco1_hrdata$bit
  set select [expr {$bit == 1 ? "eco1_id_read_net" : "eco1_id_read_n_net"}]
  add_cell $name $master $reason [list A $data_net B $select Y ${name}_net]
  connect_pin ${name}_net $buffer_pin
  note rewired $buffer_pin "port buffer of ahb_hrdata\[$bit\] takes $name"
}

# first places, each beside what it joins, in an order that puts every cell
# after the cells it is placed by
foreach name [concat [lsearch -all -inline $new_cells eco1_no_error_*] {
  eco1_trailer eco1_bit67 eco1_bit67_n eco1_no_error
  eco1_id_low eco1_id_high eco1_pending eco1_id_read eco1_id_read_n eco1_hrdata1 eco1_hrdata0
}] {
  place_cell $name
}
foreach name $new_cells {
  if {![[$block findInst $name] isPlaced]} { error "eco: $name has no place" }
}

# legal places
# the start cells are locked around each legalization, so only new cells
# move, into free sites
proc legalize_new_cells {} {
  global block start_cells
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new_cells

# repair of the new logic
# the new gates drive wires along the spine; start cells and start nets are
# held, so repair buffers and sizes the new logic alone; the routed spine
# puts those wires on the lower metals, whose paths extraction read 82 ps
# slower than this estimate (setup +75.2 ps placed, -6.9 ps routed), so
# repair aims 100 ps past the margin, with a slew margin to match
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 30
repair_timing -setup -setup_margin 140
foreach object $held {
  $object setDoNotTouch 0
}
legalize_new_cells
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} { continue }
  lappend repaired $name
  if {[lsearch -exact $new_cells $name] < 0} {
    note added "$name ([[$inst getMaster] getName])" "repair of the new logic"
  }
}
foreach name $new_cells {
  if {[lsearch -exact $repaired $name] < 0} { note removed $name "new cell that repair replaced" }
}
set new_cells $repaired
foreach name $new_cells {
  set inst [$block findInst $name]
  note placed "$name ([[$inst getMaster] getName])" "at [format {%.3f %.3f} [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]] um"
}

# worst setup (slow corner) and hold (fast corner) through each new cell
proc note_timing {stage} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name $::new_cells {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0] slack]
    note timing $name "$stage: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  return [list $worst_setup $worst_hold]
}
note_timing placed

# wires of every net whose pins changed are rebuilt
set rerouted {}
foreach name $touched_nets {
  if {[$block findNet $name] ne "NULL" && [lsearch -exact $rerouted $name] < 0} { lappend rerouted $name }
}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted [$net getName]] < 0} {
      lappend rerouted [$net getName]
    }
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  note net $name "pins changed"
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/6_final.drc.rpt -droute_time_limit 3000
check_antennas -report_file $build/6_final.antenna.rpt

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# extracted timing of the new logic
# the paths through new cells must keep the top's margins of 40 ps for setup
# and 5 ps for hold; repair above is the only change made for them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
lassign [note_timing routed] worst_setup worst_hold
if {$worst_setup < 40.0 || $worst_hold < 5.0} {
  error "eco: a path through the new cells misses its margin (setup $worst_setup ps, hold $worst_hold ps)"
}
puts $changes "[llength $new_cells] cells added, [llength $removed_cells] removed, [llength $rerouted] nets with new pins"
close $changes

save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $build/6_final.v
report_cell_kinds $build/6_final.cells.rpt
