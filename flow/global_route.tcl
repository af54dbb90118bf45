source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/cts.odb

# Mirroring runs here, on the database as read, and not at the end of the
# tree stage. There, after the repairs, it mirrored 14,123 cells with 8 CPUs
# visible and 14,124 with 15 from the same inputs, while on a database read
# from disk it gave one result with 1, 3, 8 and 15 (runs/r15).
optimize_mirroring
check_placement -verbose
read_corners
set ::clock_tree_built 1
read_sdc constraints/mcv_flow.sdc
set_flow_rc
set_clock_rc
set_flow_dont_use
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Global route stops on any overflow, so that detailed routing never starts
# on a congested placement.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair margins come from the correlation of these estimates, with the
# layer RC of flow/layer_rc.tcl, against the extraction of a routed database
# (runs/r08): the estimate was optimistic by up to 35 ps of setup slack (95th
# percentile) and 13 ps of hold slack, and routed slew reached 1.37 times
# the estimate on the worst pins. Hold buffers and legalisation can undo
# earlier repairs, so repair runs in rounds, each ending on legal cells and
# rerouted nets, until a round leaves nothing within the margins.
set setup_margin 35
set hold_margin 15
set slew_margin 27
set log [open $reports/route_global_repair.txt w]
for {set round 1} {$round <= 4} {incr round} {
  repair_design -slew_margin $slew_margin -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  repair_design -slew_margin $slew_margin -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing

  set setup [expr {[worst_slack slow max] * 1e12}]
  set hold [expr {[worst_slack fast min] * 1e12}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts $log [format "round %d: setup worst %.1f ps (slow), hold worst %.1f ps (fast), slew and capacitance violations %d" \
    $round $setup $hold $electrical]
  flush $log
  if {$setup >= $setup_margin - 5.0 && $hold >= $hold_margin - 5.0 && $electrical == 0} {
    break
  }
}
close $log
report_figures route_global
write_db $build/route_global.odb
