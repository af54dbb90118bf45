# Timing ECO on the routed database, on parasitics extracted from it
# (flow/extract.tcl), then fill. Setup is repaired at SS and hold at FF.
# Cells that the repair leaves alone are locked while the new and resized
# ones are legalised, and the block is routed again from its guides.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/route.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/mcv_flow.sdc
set_flow_rc
set_clock_rc
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The database may already hold fill (a routed database of an earlier flow)
remove_fillers

report_figures eco_before
set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]
set log [open $reports/eco.txt w]
puts $log [format "before: setup worst %.1f ps (slow), hold worst %.1f ps (fast)" \
  [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# wires of a signal net, gone so that the router routes it again
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Register clock pins over 50 ps of slew at SS get a buffer of their own at
# their centroid, since sign-off allows 60 ps at TT and estimated wires gave
# routed leaf nets up to 40 ps more than placement showed (r05).
set slow_clocks {}
set clock_buffer_sites {}
foreach entry [register_clock_slews] {
  lassign $entry slew name pin
  if {$slew > 50.0} {
    dict lappend slow_clocks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net pins} $slow_clocks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [centre [sta::sta_to_db_pin $pin]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  dict set clock_buffer_sites $net [list $x $y]
  puts $log [format "clock net %s: %d register clock pins over 50 ps, buffered at (%.1f, %.1f)" $net [llength $pins] $x $y]
}
set clock_edits [dict size $slow_clocks]

# slew and capacitance over Liberty's limits also call for the ECO
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $log "slew and capacitance violations before: $electrical"
if {$setup_before < 0 || $hold_before < 0 || $electrical > 0 || $clock_edits > 0} {
  set unchanged {}
  foreach inst [$block getInsts] {
    dict set unchanged [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
  global_route -start_incremental
  dict for {net pins} $slow_clocks {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [dict get $clock_buffer_sites $net] \
      -buffer_name clock_slew_buffer -net_name clock_slew_net
  }
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5

  # only new and resized cells move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # On a routed database the router works out pin access around the old
  # wires, and in tests on r05 it lost the access points of pins on nets that
  # the ECO never touched (DRT-1231), again after their wires were cleared.
  # So every signal net loses its wires and is routed again from the
  # global-route guides, as in the route stage.
  set cleared 0
  foreach net [$block getNets] {
    incr cleared [destroy_wire $net]
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $unchanged $name] || [dict get $unchanged $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr changed
    }
  }
  puts $log "new, resized or moved cells: $changed, nets routed again: $cleared"
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {[check_antennas -report_file $reports/eco_antennas.txt]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/eco_antennas.txt]} {
      error "antenna violations remain after the ECO"
    }
  }
  set markers [regexp -all -line {^\s*violation type} [read [set drc [open $reports/eco_drc.rpt]]]]
  close $drc
  puts $log "router violations after the ECO: $markers"
} else {
  puts $log "no ECO: both corners meet timing"
}
close $log

# Fill every row around the taps, with no decap whose metal could meet a
# wire. Rows beside SLVT cells need fill of their own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/eco.odb
