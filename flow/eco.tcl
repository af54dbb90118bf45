# One round of the timing ECO on a routed database, on parasitics extracted
# from it (flow/extract.tcl). Setup is repaired at SS and hold at FF. Cells
# that the repair leaves alone are locked while the new and resized ones are
# legalised, and the nets whose pins changed lose their wires, for
# flow/eco_route.tcl. A round with nothing to repair, or one that did not
# improve on the round before, writes a stop file instead. Every round, and
# the report-only pass after the last, writes the figures of the database it
# read to eco_measure_<round>.txt.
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
# split, since sign-off allows 60 ps at TT. A copy of the leaf driver on the
# same input net takes the half of the clock pins farther from it, so every
# register keeps its depth in the tree. A buffer in series put the five
# stream enable registers, port registers all, 29 ps later once routed, which
# the hold repair did not see without parasitics on the new nets (-11.7 ps
# at FF into u_stream.g_rank[5].g_word[0].u_gate.enable_reg/SI on the r10
# database), and four port registers outside the port window at SS in r07.
set slow_clocks {}
foreach entry [register_clock_slews] {
  lassign $entry slew name pin
  if {$slew > 50.0} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_clocks [$net getName] $net
  }
}

# figures of the database this round starts from, for flow/eco.sh to keep
# the best database of all rounds
set out [open $build/eco_measure_$round.txt w]
puts $out [format "%.3f %.3f %d %d" $setup $hold $electrical [dict size $slow_clocks]]
close $out

set log [open $reports/eco.txt a]
puts $log [format "round %d, before: setup worst %.1f ps (slow), hold worst %.1f ps (fast), slew and capacitance violations %d, clock nets to buffer %d" \
  $round $setup $hold $electrical [dict size $slow_clocks]]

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
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
dict for {name net} $slow_clocks {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [list $iterm {*}[centre $iterm]]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
    error "clock net $name is not driven by a leaf buffer"
  }

  # cut the loads in two along their longer spread
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [centre $driver] driver_x driver_y
  set far ""
  set far_distance -1.0
  foreach group [list $low $high] {
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $group
      set far_distance $distance
      set far_x $x
      set far_y $y
    }
  }

  incr split
  set copy [odb::dbInst_create $block $buffer_master clock_split_${round}_$split]
  set copy_net [odb::dbNet_create $block clock_split_net_${round}_$split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round($far_x * $dbu)}] [expr {round($far_y * $dbu)}]
  $copy setPlacementStatus PLACED
  puts $log [format "clock net %s: %d of %d clock pins moved to a copy of %s at (%.1f, %.1f)" \
    $name [llength $far] [llength $loads] [$driver getName] $far_x $far_y]
}

# Every net is routed again from its guides after the repair, which moved
# worst slack by 6.0 ps both ways (hold +2.4 to -3.6 ps at FF in r10, setup
# +7.1 to +1.1 ps at SS in r12), so both margins are 10 ps. Each side is
# repaired to its margin wherever it is short, also when nothing fails.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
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
