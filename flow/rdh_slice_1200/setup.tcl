set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/grade/slvt.tcl

set design rdh_slice
set sram_masters {fakeram7_64x256 fakeram_256x64}
# the repair step loads the slow and fast corners, the views one corner each
if {![info exists corners]} { set corners slow }
read_kit {LVT RVT} $sram_masters $corners
# the grade's SLVT data cells, which synthesis placed
read_slvt_cells $corners
