proc fail {message} {
  puts "CHECK FAIL $message"
  exit 1
}

proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "setting $name is not given" }
  return $default
}

proc input_file {name {default {}}} {
  set path [setting $name $default]
  if {![file isfile $path] || ![file readable $path]} { fail "$name: no readable file $path" }
  return $path
}

# the parasitics must name the design that they annotate
proc spef_design {path} {
  set stream [open $path r]
  set design ""
  for {set line 0} {$line < 20 && [gets $stream text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} break
  }
  close $stream
  return $design
}

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform [file join [setting FLOW_HOME] platforms asap7]
set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER SS]
if {$mode ni {func shift}} { fail "SIGNOFF_MODE must be func or shift, not $mode" }
# TT serves only the arrival measurement, since sign-off also times the
# typical corner
if {$corner ni {SS FF TT}} { fail "FLAT_CORNER must be SS, FF or TT, not $corner" }
set output [setting FLAT_OUT]
file mkdir $output

# the view session reads the slice as its timing view, as the top's own
# flow and sign-off do, to give the arrival that the view predicts
set view_session [expr {[setting FLAT_SLICE_AS_VIEW 0] == 1}]
set top_netlist [input_file FLAT_TOP_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
if {$view_session} {
  set slice_view [input_file FLAT_SLICE_VIEW]
} else {
  set slice_netlist [input_file FLAT_SLICE_NETLIST]
  set slice_spef [input_file FLAT_SLICE_SPEF]
}
set sdc [input_file FLAT_SDC $repository/constraints/rdh_top.sdc]

# cell views of the corner
# the srams ship a typical view only, which stands in at every corner
set libraries {}
# SLVT data cells serve the 1.2 GHz grade
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
lappend libraries fakeram7_64x256.lib fakeram_256x64.lib
# the kit's views hold timing groups on a few output pins, which are skipped
suppress_msg 1212
foreach library $libraries {
  set path $platform/lib/NLDM/$library
  if {![file isfile $path]} { fail "no liberty file $path" }
  read_liberty $path
}

# netlists
# the slice is read as its routed netlist, never as its timing view, so
# every slice instance must resolve to that module
if {$view_session} {
  read_liberty $slice_view
  set netlists [list $top_netlist]
} else {
  set netlists [list $slice_netlist $top_netlist]
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} { fail "netlist $netlist: $message" }
}
# physical cells without a timing view, such as taps, may stay unlinked
sta::redirect_string_begin
set linked [link_design rdh_top]
set link_messages [sta::redirect_string_end]
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  if {![regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $module]} { fail "link: module $module not found" }
}
if {!$linked} { fail "link: rdh_top does not link" }
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_slice$index]
  if {![llength $cell]} { fail "link: instance u_slice$index is missing from $top_netlist" }
  set hierarchical [expr {[get_property $cell is_hierarchical] ? 1 : 0}]
  if {[get_property $cell ref_name] ne "rdh_slice" || $hierarchical == $view_session} {
    fail "link: u_slice$index is not linked to the rdh_slice [expr {$view_session ? {view} : {netlist}}]"
  }
  lappend slices u_slice$index
}
set extra [get_cells -quiet -filter "ref_name == rdh_slice" *]
if {[llength $extra] != 8} { fail "link: [llength $extra] instances of rdh_slice, not 8" }

# parasitics
set spefs [list $top_spef rdh_top]
if {!$view_session} { lappend spefs $slice_spef rdh_slice }
foreach {path design} $spefs {
  set found [spef_design $path]
  if {$found ne $design} { fail "parasitics: $path is of design '$found', not $design" }
}
# a name in the parasitics that the netlist lacks means that they were
# extracted from another netlist
sta::redirect_string_begin
set status [catch {
  read_spef $top_spef
  if {!$view_session} {
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }
} message]
set spef_messages [sta::redirect_string_end]
if {$status} { fail "parasitics: $message" }
set unmatched [regexp -all -line {not found} $spef_messages]
puts "FIGURE flat_parasitic_names_unmatched $unmatched"
if {$unmatched} {
  set stream [open $output/parasitics.log w]
  puts $stream $spef_messages
  close $stream
  fail "parasitics: $unmatched names are not in the netlist (see parasitics.log)"
}

# unannotated drivers
# a driver without a load, such as an unused sram output or adder carry,
# gets no wire from extraction and times nothing, so only loaded drivers
# count against the allowance
set allowance [setting FLAT_UNANNOTATED_ALLOWED 10]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "parasitics: no annotation summary" }
set stream [open $output/annotation.rpt w]
puts $stream $annotation
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { set net [get_nets -quiet -of_objects $pin] } else { set net [get_nets -quiet $name] }
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { lappend loads port }
  }
  if {[llength $loads]} { lappend loaded $name } else { incr unloaded }
}
puts $stream "[llength $loaded] of them drive a load:"
puts $stream [join $loaded \n]
close $stream
puts "FIGURE flat_unannotated_drivers_unloaded $unloaded"
puts "FIGURE flat_unannotated_drivers [llength $loaded]"
if {[llength $loaded] > $allowance} {
  fail "parasitics: [llength $loaded] loaded drivers are not annotated, allowance $allowance (see annotation.rpt)"
}

# constraints of the mode, on the built tree
# the top's constraints hold no sram derate, because the srams sit in the
# slices; the slice's constraints give them twice the cell derate
set ::clock_tree_built 1
if {$mode eq "shift"} {
  # the analyzer passes no edge through a clock gate whose test enable is
  # held at 1, which would leave most registers unclocked; scan_en is timed
  # instead, so shift also checks the functional paths at its own period
  set ::SCAN_EN_FREE 1
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set constraint_messages [sta::redirect_string_end]
puts -nonewline $constraint_messages
if {$status} { fail "constraints: $message" }
foreach line [split $constraint_messages \n] {
  if {[regexp -nocase {not found|does nothing|error} $line]} { fail "constraints: $line" }
}
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  # scan_en is held at 1 throughout shift, so no path starts at it; it is
  # left free above only so that the clock gates pass the clock
  set_false_path -from [get_ports scan_en]
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
