proc constraint_faults {} {
  set faults {}
  foreach line [split $::constraint_messages \n] {
    if {[regexp {not found|does nothing} $line]} { lappend faults "constraint: $line" }
  }
  return $faults
}

proc endpoint_faults {file} {
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
  set stream [open $file w]
  puts $stream $text
  close $stream
  set faults {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)} $line -> message]} { lappend faults "timing: $message (see [file tail $file])" }
  }
  return $faults
}

proc macro_faults {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro: $name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        lappend faults "macro: $name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# before legalization the cells stand off the rails, so only the grid and
# its macros are checked for being joined
proc supply_faults {file placed} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    set stage [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$stage -error_file $file.$net} message]} {
      lappend faults "supply: $net grid is not connected ($message)"
    }
  }
  return $faults
}

# the CI flow stops on any of these after global placement
proc check_placed_design {report_dir {placed 0}} {
  set faults [concat \
    [constraint_faults] \
    [endpoint_faults $report_dir/unconstrained.rpt] \
    [macro_faults] \
    [supply_faults $report_dir/supply.rpt $placed]]
  set stream [open $report_dir/checks.rpt w]
  foreach fault $faults { puts $stream $fault }
  puts $stream "[llength $faults] faults"
  close $stream
  foreach fault $faults { puts "CHECK FAILED $fault" }
  if {[llength $faults]} { exit 1 }
  puts "checks: constraints, endpoints, macros and supplies pass"
}
