# One round of the timing ECO on a routed database, on parasitics extracted
# from it (flow/extract.tcl). Setup is repaired at SS and hold at FF. Cells
# that the repair leaves alone are locked while the new and resized ones are
# legalised, and the nets whose pins changed lose their wires, for
# flow/eco_route.tcl. A round with nothing to repair, or one that did not
# improve on the round before, writes a stop file instead. Every round, and
# the report-only pass after the last, writes the figures of the database it
# read to eco_measure_<round>.txt, and the slack change of the round before
# on the paths that round did not touch.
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

# Sign-off holds scan_en and test_mode constant in every mode, so no mode
# times a path from either port. On r25's route such a path (test_mode to
# u_bist.partial_q[42]_reg) read -9.7 ps of setup here, while sign-off's
# worst was +15.7 ps, and the rounds were judged by it.
set_false_path -from [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

report_figures eco_${round}_before
utl::redirectFileBegin $reports/eco_${round}_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
set setup [expr {[worst_slack slow max] * 1e12}]
set hold [expr {[worst_slack fast min] * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Register clock pins over 50 ps of slew at SS are counted, against
# sign-off's 60 ps at TT, but no clock net is split here. In r23 and r25
# the leaves that the ECO split stayed over 50 ps or put their registers
# behind a hold miss after the next route: the copy of the leaf buffer
# takes the leaf's input net to the far half. In r25 the worst pin went
# from 66.0 to 77.1 ps, with hold at -28.0 ps on the split leaf's
# registers, and the split's input net kept the held route from finishing.
# Slow leaves are the tree stage's to mend.
set slow_clocks {}
foreach entry [register_clock_slews] {
  lassign $entry slew name pin
  if {$slew > 50.0} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_clocks [$net getName] $net
  }
}

# Data nets whose far loads reach over 280 ps of slew (sign-off allows
# 320) at either corner get those loads on a buffer of their own, since
# release 1.1 holds the worst data slew to r14's 287 ps. In r16 a BUFx10
# drove 64 loads over 31 fF of wire and its farthest pins read 306.9 ps at
# FF; the driver's own slew was 16 ps, so repair_design counted the net
# (RSZ-0034) and left it as it was. The loads farther from the driver than
# the median go on a BUFx4 at their centroid.
set slew_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > 280.0} {
    set net [get_nets -of_objects $pin]
    if {[sta::sta_to_db_net $net] ne "NULL" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      dict set slew_nets [get_full_name $net] $net
    }
  }
}

# the largest capacitance on a pin as a share of its limit, at either corner
set capacitance_share [expr {1.0 - [sta::max_capacitance_check_slack_limit]}]

# The release must hold 11 ps of setup at SS and of hold at FF at sign-off,
# whose derates and extraction the flow constraints share (r14 read +16.1
# and +8.7 ps here and in sign-off). A round runs while either side is
# under 12 ps.
set floor 11.0
set target 12.0
set shortfall [expr {min(0.0, $setup - $floor) + min(0.0, $hold - $floor)}]

# figures of the database this round starts from, for flow/eco.sh to keep
# the best database of all rounds
set out [open $build/eco_measure_$round.txt w]
puts $out [format "%.3f %.3f %d %d %.3f %d" $setup $hold $electrical [dict size $slow_clocks] $shortfall [dict size $slew_nets]]
close $out

set log [open $reports/eco.txt a]
puts $log [format "round %d, before: setup worst %.1f ps (slow), hold worst %.1f ps (fast), slew and capacitance violations %d, clock nets over 50 ps %d, data nets to buffer %d, largest capacitance %.1f%% of its limit" \
  $round $setup $hold $electrical [dict size $slow_clocks] [dict size $slew_nets] [expr {100.0 * $capacitance_share}]]
flush $log

# Worst path at every endpoint, setup at SS and hold at FF: its slack in ps
# and the pins of its data path and capture clock path.
proc endpoint_paths {} {
  set paths {}
  foreach {side corner} {max slow min fast} {
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint $side/[get_full_name [$path_end pin]]
      set slack [expr {[$path_end slack] * 1e12}]
      if {[dict exists $paths $endpoint] && [lindex [dict get $paths $endpoint] 0] <= $slack} {
        continue
      }
      set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
      set capture [$path_end target_clk_path]
      if {$capture ne "NULL"} {
        lappend pins {*}[lmap pin [$capture pins] {get_full_name $pin}]
      }
      dict set paths $endpoint [list $slack [join $pins]]
    }
  }
  if {![dict size $paths]} {
    error "no timed endpoint"
  }
  return $paths
}

# a path is touched when one of its pins, or the cell of one, was changed
proc touched {pins changed} {
  foreach pin $pins {
    if {[dict exists $changed $pin] || [dict exists $changed [string range $pin 0 [string last / $pin]-1]]} {
      return 1
    }
  }
  return 0
}

set paths [endpoint_paths]

# Slack change of the round before on the endpoints whose worst paths,
# before and after it, cross no pin or cell that it changed
if {$round > 1} {
  set last [expr {$round - 1}]
  foreach file [list $build/eco_${last}_changed.txt $build/eco_${last}_untouched.txt] {
    if {![file exists $file]} {
      error "round $last left no [file tail $file]"
    }
  }
  set changed {}
  set in [open $build/eco_${last}_changed.txt]
  while {[gets $in name] >= 0} {
    dict set changed $name 1
  }
  close $in
  set count {max 0 min 0}
  set moved {max 0 min 0}
  set largest {max {0.0 -} min {0.0 -}}
  set in [open $build/eco_${last}_untouched.txt]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco_${last}_untouched.txt: cannot read '$line'"
    }
    lassign $line endpoint before
    if {![dict exists $paths $endpoint]} {
      continue
    }
    lassign [dict get $paths $endpoint] after pins
    if {[touched $pins $changed]} {
      continue
    }
    set side [lindex [split $endpoint /] 0]
    dict incr count $side
    set change [expr {$after - $before}]
    if {abs($change) > 1.0} {
      dict incr moved $side
    }
    if {abs($change) > abs([lindex [dict get $largest $side] 0])} {
      dict set largest $side [list $change [string range $endpoint [string length $side/] end]]
    }
  }
  close $in
  if {[dict get $count max] == 0 || [dict get $count min] == 0} {
    error "round $last: no endpoint left whose paths it did not touch"
  }
  lassign [dict get $largest max] setup_change setup_endpoint
  lassign [dict get $largest min] hold_change hold_endpoint
  puts $log [format "round %d, paths it did not touch: setup at SS on %d endpoints, %d moved over 1 ps, largest change %+.1f ps (%s); hold at FF on %d endpoints, %d moved over 1 ps, largest change %+.1f ps (%s)" \
    $last [dict get $count max] [dict get $moved max] $setup_change $setup_endpoint \
    [dict get $count min] [dict get $moved min] $hold_change $hold_endpoint]
  flush $log
}

if {[info exists ::env(ECO_REPORT_ONLY)]} {
  puts $log "after round [expr {$round - 1}]: figures above"
  close $log
  exit
}

# Stop when both sides reach the target, or when the last round, which
# started short of it, gained nothing. A round that started clean and whose
# routing left a new shortfall is followed by another.
set score [list $electrical $shortfall]
set stop ""
if {$setup >= $target && $hold >= $target && $electrical == 0 && [dict size $slew_nets] == 0
    && $capacitance_share <= 0.67} {
  set stop "nothing left to repair"
} elseif {$round > 1} {
  lassign [read [set in [open $build/eco_score.txt]]] last_electrical last_shortfall
  close $in
  set last_clean [expr {$last_electrical == 0 && $last_shortfall == 0.0}]
  if {!$last_clean && ($electrical > $last_electrical || ($electrical == $last_electrical && $shortfall <= $last_shortfall + 0.5))} {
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

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set unchanged {}
set status {}
foreach inst [$block getInsts] {
  dict set unchanged [$inst getName] [cell_place $inst]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Spares keep master and place: the flip-flops and clock gates among them,
# which carry no dont_touch for the tree builder, get it for the repair.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend spares $inst
  }
}

# Incremental global routing must see every new net, or the router finds
# no guides for it and leaves it unrouted without a violation (two opens in
# r10).
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

dict for {name net} $slew_nets {
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    error "data net $name has no driver pin"
  }
  lassign [centre [sta::sta_to_db_pin $driver]] driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [centre [sta::sta_to_db_pin $pin]] x y
    lappend loads [list $pin [expr {hypot($x - $driver_x, $y - $driver_y)}] $x $y]
  }
  set far [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $far {lindex $load 3}]] / [llength $far]}]
  # a lone far load gets the buffer halfway along its wire
  if {[llength $far] == 1} {
    set x [expr {($x + $driver_x) / 2.0}]
    set y [expr {($y + $driver_y) / 2.0}]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap load $far {lindex $load 0}] -location [list $x $y] \
    -buffer_name slew_split_${round} -net_name slew_split_net_${round}
  puts $log [format "data net %s: %d of %d loads on a buffer at (%.1f, %.1f)" $name [llength $far] [llength $loads] $x $y]
}

# The held route leaves every other net as it was, so what still moves
# after the repair is the wire of the repaired nets, which the repair sees
# without parasitics (EST-0027). That wire slows a repaired setup path and
# delays a hold path further, so setup is repaired to 15 ps, 3 ps above the
# target, and hold to 13 ps. The global-route stage leaves hold at FF piled
# up just under 15 ps (560 endpoints under 15 ps, 164 under 13 ps on r14's
# route), and a hold margin of 15 ps took 677 hold buffers there.
# Capacitance is held to 67% of each pin's limit ahead of the timing
# repair, as r14's worst pin stood (15.6 of 23.04 fF); on r16's final
# database that buffered one net, whose AOI21x1 drove 15.8 fF at FF. After
# the timing repair it is held to 90% as before.
set setup_margin 15
set hold_margin 13
repair_design -slew_margin 10 -cap_margin 33
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# In a trial of round 2 on r16's route, this repair stopped with RSZ-0074
# at a 67% and at a 90% limit alike, on a net that a hold buffer had split
# and whose global route it could not follow (a fault of the global router
# known upstream: pins on two layers in one gcell lose their via). Only
# that error is taken: what the repair did before it stands, the round's
# log says so, and the next round measures slew and capacitance again.
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts $log "round $round: repair_design after the timing repair stopped with $message; the next round measures slew and capacitance again"
}
foreach inst $spares {
  $inst setDoNotTouch 0
}

# Only new and resized cells move in legalisation. Fixed cells (spares are
# FIRM) stay as they are, and every locked cell gets its own status back.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [cell_place $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [dict get $status [$inst getName]]
}
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && (![dict exists $unchanged $name] || [dict get $unchanged $name] ne [cell_place $inst])} {
    error "spare $name was changed by the repair"
  }
}

# Nets on new, resized, moved or removed cells, and nets whose pins
# changed, are routed again. Their pins and cells are what the round
# touched.
set changed {}
set nets {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $unchanged $name] || [dict get $unchanged $name] ne [cell_place $inst]} {
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict unset unchanged $name
}
dict for {name place} $unchanged {
  lappend changed $name
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set nets $name $net
  }
}
set cleared 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  foreach pin [net_pins $net] {
    dict set touched [string map {\\ {}} $pin] 1
  }
}
foreach name $changed {
  dict set touched [string map {\\ {}} $name] 1
}
puts $log "round $round: new, resized, moved or removed cells [llength $changed], their nets and nets with changed pins [dict size $nets], wires cleared $cleared"
close $log

# The endpoints whose worst paths the round did not touch are kept with
# their slack, for the next measurement. Sta names pins as odb does, less
# the escapes.
set out [open $build/eco_${round}_changed.txt w]
puts $out [join [dict keys $touched] \n]
close $out
set out [open $build/eco_${round}_untouched.txt w]
dict for {endpoint entry} $paths {
  lassign $entry slack pins
  if {![touched $pins $touched]} {
    puts $out [list $endpoint $slack]
  }
}
close $out

write_db $build/eco_${round}_placed.odb
