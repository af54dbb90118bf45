source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/route_global.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/mcv_flow.sdc
set_flow_rc
set_clock_rc

set_thread_count $::env(ROUTE_THREADS)
proc route_details {} {
  detailed_route -output_drc $::reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
}
route_details

# ASAP7 states no antenna rules and has no diode cell, so repair can only
# lift wires to a higher layer
if {[check_antennas -report_file $reports/route_antennas.txt]} {
  repair_antennas -jumper_only
  route_details
  if {[check_antennas -report_file $reports/route_antennas.txt]} {
    error "antenna violations remain after repair"
  }
}
set markers [regexp -all -line {^\s*violation type} [read [set drc [open $reports/route_drc.rpt]]]]
close $drc
set figures [open $reports/route_figures.txt w]
puts $figures "router violations $markers"
close $figures

# fill comes after the timing ECO
write_db $build/route.odb
