proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  $iterm getNet
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  $bterm getNet
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# every rising-edge flop becomes the scan flop of the same drive and
# threshold voltage; the kit has none with an asynchronous reset, so
# synthesis bars those and a leftover one stops the run
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASR* $master] || [string match DFFL* $master]} {
      error "no scan twin for [$inst getName] ($master)"
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [net_of $inst $pin]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# trace a flop's clock back through buffers and clock gates to its port
proc clock_port {inst} {
  set net [net_of $inst CLK]
  if {$net eq "NULL"} { set net [net_of $inst clk] }
  if {$net eq "NULL"} { return "" }
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[[$driver getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [net_of $driver $input]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order flops along a serpentine over bands of the given height, so that a
# chain cut from the order covers one compact region
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# cut a domain's flops into chains and stitch each from scan_in to scan_out;
# a chain that would end on the first stage of a synchronizer ends earlier,
# with those flops moved to the chain's start
proc stitch_scan_chains {clock chains first_stage_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [clock_port $inst] eq $clock} { lappend flops $inst }
  }
  set order [serpentine $flops [expr {20 * $dbu}]]
  set count [llength $chains]
  set total [llength $order]
  if {$total < $count} { error "scan: $total flops on $clock for $count chains" }
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $chains $k] scan_in scan_out
    set chain [lrange $order [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    for {set turn 0} {$turn < [llength $chain] && [string match $first_stage_pattern [[lindex $chain end] getName]]} {incr turn} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    if {[string match $first_stage_pattern [[lindex $chain end] getName]]} {
      error "scan: every flop of chain $k is a synchronizer's first stage"
    }
    set previous [port_net $scan_in]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [net_of $inst QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_[$inst getName]]
        [$inst findITerm QN] connect $previous
      }
    }
    set out [port_net $scan_out]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { error "scan: $scan_out also feeds [[$iterm getInst] getName]" }
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set driver [odb::dbInst_create $block $buffer scan_out_buffer_${clock}_$k]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out
    lassign [inst_center [lindex $chain end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend lengths [llength $chain]
  }
  puts "scan: $clock chains of [join $lengths {, }] flops"
  return $lengths
}

# the chain's clock behind a scan pin: through the buffers that placement
# may have put between the pin and the flop or hardened block that the
# chain starts or ends at
proc chain_clock {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_scan_flop $inst]} { return [clock_port $inst] }
    set forward [$iterm isInputSignal]
    set net [net_of $inst [expr {$forward ? "Y" : "A"}]]
    if {$net eq "NULL"} { return "" }
    set next ""
    foreach other [$net getITerms] {
      if {$forward ? [$other isInputSignal] : [$other isOutputSignal]} { set next $other }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# a scan flop beside a scan pin, on its chain's clock, which takes the pin's
# side of the chain one stage further; its data and scan inputs share the
# one net, so that it is the same register in every mode
proc add_scan_pin_flop {port enable_port master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set outer [$bterm getNet]
  set name [string map {[ _ ] {}} $port]
  set inner [odb::dbNet_create $block ${name}_stage]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_flop]
  if {[$bterm getIoType] eq "INPUT"} {
    set moved {}
    foreach iterm [$outer getITerms] { lappend moved $iterm }
    foreach iterm $moved { $iterm disconnect; $iterm connect $inner }
    set clock [chain_clock [lindex $moved 0]]
    foreach pin {D SI} { [$flop findITerm $pin] connect $outer }
    [$flop findITerm QN] connect $inner
  } else {
    foreach iterm [$outer getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    $driver disconnect
    $driver connect $inner
    set clock [chain_clock $driver]
    foreach pin {D SI} { [$flop findITerm $pin] connect $inner }
    [$flop findITerm QN] connect $outer
  }
  if {$clock eq ""} { error "scan: no clock behind $port" }
  [$flop findITerm CLK] connect [port_net $clock]
  [$flop findITerm SE] connect [port_net $enable_port]

  lassign [core_box] core_llx core_lly core_urx core_ury
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_llx + 1.0), $core_urx - 2.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_lly + 1.0), $core_ury - 1.0)}]
  $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $flop setPlacementStatus PLACED
  return $clock
}
