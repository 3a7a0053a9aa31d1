set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/grade/slvt.tcl

set design rdh_top
# the repair step loads the slow and fast corners, the others the slow one
if {![info exists corners]} { set corners slow }
read_kit {LVT RVT} {} $corners
# the grade's SLVT data cells, which synthesis placed
read_slvt_cells $corners

# hardened slice: abstract and the timing view of each corner
set slice_build $::env(SLICE_BUILD)
read_lef $slice_build/rdh_slice.lef
foreach corner $corners {
  set view $slice_build/rdh_slice_[dict get {slow SS typical TT fast FF} $corner].lib
  if {[llength $corners] > 1} { read_liberty -corner $corner $view } else { read_liberty $view }
}

# the platform gives M8 and M9 no resistance, which the grid's drop
# analysis needs; the figures are those of the extraction rules
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
