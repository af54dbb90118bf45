source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/cts.odb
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

# Repair on global-route wires, each move rerouted at once. Detailed routing
# and extraction cost the worst setup path 34 ps and hold 11 ps in r05, so
# repair aims 25 ps above zero for setup and 20 ps for hold.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_figures route_global
write_db $build/route_global.odb
