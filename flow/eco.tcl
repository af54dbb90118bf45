# One round of the timing ECO on a routed database, on parasitics extracted
# from it (flow/extract.tcl). Setup is repaired at SS and hold at FF. Cells
# that the repair leaves alone are locked while the new and resized ones are
# legalised, and the nets whose pins changed lose their wires, for
# flow/eco_route.tcl. A round with nothing to repair, or one that did not
# improve on the round before, writes a stop file instead.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set round $::env(ECO_ROUND)
set previous eco_[expr {$round - 1}]
read_db $build/$previous.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/mcv_flow.sdc
set_flow_rc
set_clock_rc
foreach corner {slow fast} {
  read_spef -corner $corner $build/$previous.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

report_figures eco_${round}_before
utl::redirectFileBegin $reports/eco_${round}_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
set setup [expr {[worst_slack slow max] * 1e12}]
set hold [expr {[worst_slack fast min] * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# A leaf net whose register clock pins reach over 50 ps of slew at SS is
# split, since sign-off allows 60 ps at TT: a buffer at the centroid takes
# its other registers, and port registers stay on the leaf driver, whose
# load falls. Sign-off also counts the registers that drive clock gate
# enables at the ports. A buffer ahead of four such registers put them
# outside the port window at SS in r07.
set at_ports {}
foreach register [port_registers] {
  dict set at_ports $register/CLK 1
}
foreach pin [get_fanin -to [get_pins -hierarchical */ENA] -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[string first / $name] > 0} {
    dict set at_ports [string range $name 0 [string last / $name]-1]/CLK 1
  }
}
set slow_nets {}
foreach entry [register_clock_slews] {
  lassign $entry slew name pin
  if {$slew > 50.0} {
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
# A leaf that clocks port registers alone keeps them all. Behind a new
# buffer, the five stream enable registers of one leaf arrived 29 ps later
# once routed, which the hold repair did not see without parasitics on the
# new nets (-11.7 ps at FF into u_stream.g_rank[5].g_word[0].u_gate.enable_reg/SI
# on the r10 database). Sign-off limits clock slew at TT, 60 ps.
set slow_clocks {}
set port_leaves {}
dict for {name net} $slow_nets {
  set others {}
  set ports {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {![regexp {/CLK$} $pin_name] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[dict exists $at_ports $pin_name]} {
      lappend ports $pin
    } else {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    dict set slow_clocks $name $others
  } else {
    lappend port_leaves $name
  }
}

set log [open $reports/eco.txt a]
puts $log [format "round %d, before: setup worst %.1f ps (slow), hold worst %.1f ps (fast), slew and capacitance violations %d, clock nets to buffer %d" \
  $round $setup $hold $electrical [dict size $slow_clocks]]
foreach name $port_leaves {
  puts $log "clock net $name: over 50 ps at SS, port registers only, left as it is"
}

if {[info exists ::env(ECO_REPORT_ONLY)]} {
  puts $log "after round [expr {$round - 1}]: figures above"
  close $log
  exit
}

# Stop when nothing is left, or when the last round, which started from a
# violation, gained nothing. A round that started clean and whose routing
# left a new violation (r10: hold +2.4 ps before, -3.6 ps after the route
# from guides) is followed by another.
set score [list $electrical [expr {min(0.0, $setup) + min(0.0, $hold)}]]
set stop ""
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && [dict size $slow_clocks] == 0} {
  set stop "nothing left to repair"
} elseif {$round > 1} {
  lassign [read [set in [open $build/eco_score.txt]]] last_electrical last_negative
  close $in
  set last_clean [expr {$last_electrical == 0 && $last_negative == 0.0}]
  if {!$last_clean && ($electrical > $last_electrical || ($electrical == $last_electrical && [lindex $score 1] <= $last_negative + 0.5))} {
    set stop "no gain on round [expr {$round - 1}]"
  }
}
set out [open $build/eco_score.txt w]
puts $out $score
close $out
if {$stop ne ""} {
  puts $log "round $round: stop, $stop"
  close $log
  set out [open $build/eco_${round}.stop w]
  puts $out $stop
  close $out
  exit
}

set unchanged {}
foreach inst [$block getInsts] {
  dict set unchanged [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Incremental global routing must see every new net, or the router finds
# no guides for it and leaves it unrouted without a violation (two opens in
# r10).
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
dict for {net pins} $slow_clocks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [centre [sta::sta_to_db_pin $pin]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name clock_slew_buffer -net_name clock_slew_net
  puts $log [format "clock net %s: %d register clock pins moved to a buffer at (%.1f, %.1f)" $net [llength $pins] $x $y]
}
# Every net is routed again from its guides after the repair, which moved
# the worst hold endpoint by 6.0 ps in r10 (+2.4 to -3.6 ps at FF); the hold
# margin of 10 ps covers that shift. Hold is repaired to it wherever it is
# short, also when no endpoint fails.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10 -cap_margin 10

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
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt

# nets on new, resized or moved cells are routed again
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $unchanged $name] || [dict get $unchanged $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
set cleared 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts $log "round $round: new, resized or moved cells [llength $changed], their nets [dict size $nets], wires cleared $cleared"
close $log
write_db $build/eco_${round}_placed.odb
