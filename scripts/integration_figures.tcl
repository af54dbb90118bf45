source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] annotation.tcl]

proc fail {text} {
  puts "INTEGRATION FIGURES FAIL: $text"
  exit 1
}

set views $build/views
set modes {func bist shift capture}
set corners {SS FF}

# SDC view of one mode and corner, read back in a session of its own
if {[info exists ::env(READBACK)]} {
  lassign [split $::env(READBACK) _] mode corner
  read_db $views/mcv.odb
  read_libraries $corner
  read_spef $views/mcv.spef
  if {[catch {open_drivers $views/mcv.spef} message]} {
    fail $message
  }
  read_sdc $views/mcv_${mode}_[string tolower $corner].sdc
  set scene [sta::cmd_scene]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "no timed path in the $mode view at $corner"
  }
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints
  set check [utl::redirectStringEnd]
  set unconstrained 0
  if {[string trim $check] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $check -> unconstrained]} {
    fail "check_setup gave a line that is not read: $check"
  }
  puts [format "READBACK %s %s %.1f %.1f %d" $mode $corner $setup $hold $unconstrained]
  exit 0
}

file delete $reports/integration_figures.txt
set database $build/final.odb
set parasitics $build/final.spef
set model $views/mcv_ss.lib
set required [list $database $parasitics $views/mcv.odb $views/mcv.spef $model]
foreach mode $modes {
  foreach corner $corners {
    lappend required $views/mcv_${mode}_[string tolower $corner].sdc
  }
}
foreach file $required {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

read_db $database
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $corner
  read_spef -corner $corner $parasitics
}
if {[catch {open_drivers $parasitics} message]} {
  fail $message
}

# The clocks are timed first from their pins, as the chip's tree sees them,
# so the driving cells of the constraints are held back and set later. The
# derates are kept, since one path is timed without them as well.
rename set_driving_cell set_driving_cell_of_sdc
set held_drivers {}
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
rename set_timing_derate set_timing_derate_of_sdc
set derates {}
proc set_timing_derate {args} {
  lappend ::derates $args
  set_timing_derate_of_sdc {*}$args
}
set ::clock_tree_built 1
read_sdc constraints/mcv_func.sdc
if {![llength $held_drivers] || ![llength $derates]} {
  fail "constraints/mcv_func.sdc sets no driving cell or no derate"
}

# register mean of each clock, midway between early and late arrival
proc clock_means {} {
  set arrivals [register_arrivals]
  set means {}
  foreach clock {core_clk cfg_clk} {
    foreach corner $::corners {
      if {![dict exists $arrivals $clock $corner] || ![dict size [dict get $arrivals $clock $corner]]} {
        fail "no register clock arrival for $clock at $corner"
      }
      set times [dict values [dict get $arrivals $clock $corner]]
      dict set means $clock $corner [list [llength $times] [mean $times]]
    }
  }
  return $means
}

# latest arrival at egr_valid from the core_clk edge at the pin, in ps
proc egr_valid_arrival {} {
  set ends [find_timing_paths -to [get_ports egr_valid] -path_delay max -scenes SS]
  if {![llength $ends]} {
    fail "no path to egr_valid at SS"
  }
  set end [lindex $ends 0]
  if {[get_full_name [get_property $end startpoint_clock]] ne "core_clk"} {
    fail "the worst path to egr_valid is not launched by core_clk"
  }
  return [list [get_property [lindex [get_property $end points] end] arrival] [get_full_name [get_property $end startpoint]]]
}

set means_at_pin [clock_means]
lassign [egr_valid_arrival] egr_derated egr_start
unset_timing_derate
lassign [egr_valid_arrival] egr_plain
foreach arguments $derates {
  set_timing_derate_of_sdc {*}$arguments
}
foreach arguments $held_drivers {
  set_driving_cell_of_sdc {*}$arguments
}
set means_driven [clock_means]

# Worst path from one clock's registers to the other's, ports left out.
# The constraints give both pins coincident rising edges.
proc crossing_slack {launch capture side scene} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
    -scenes $scene -group_path_count 1000 -endpoint_path_count 10 -sort_by_slack]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    if {[string first / $start] > 0 && [string first / $stop] > 0} {
      return [list [get_property $end slack] $start $stop]
    }
  }
  fail "no register path from $launch to $capture ($side at $scene)"
}
set crossings {}
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  dict set crossings $launch setup [crossing_slack $launch $capture max SS]
  dict set crossings $launch hold [crossing_slack $launch $capture min FF]
}

# A late cfg_clk edge eats core_clk to cfg_clk hold and cfg_clk to core_clk
# setup, an early one the other two.
set late_limit [expr {min([lindex [dict get $crossings core_clk hold] 0], [lindex [dict get $crossings cfg_clk setup] 0])}]
set early_limit [expr {min([lindex [dict get $crossings core_clk setup] 0], [lindex [dict get $crossings cfg_clk hold] 0])}]

# clock-to-output arc of the Liberty model, rise and fall by load
set stream [open $model]
set text [read $stream]
close $stream
set start [string first {pin("egr_valid")} $text]
set stop [string first {pin(} $text [expr {$start + 1}]]
set text [string range $text $start [expr {$stop < 0 ? "end" : $stop - 1}]]
if {$start < 0 || ![regexp {related_pin : "core_clk";\s*timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);.*cell_fall\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} \
      $text -> rise_loads rise_values fall_loads fall_values]} {
  fail "$model has no core_clk to egr_valid arc"
}
set arc {}
foreach edge {rise fall} loads [list $rise_loads $fall_loads] values [list $rise_values $fall_values] {
  set loads [lmap value [split $loads ,] {string trim $value}]
  set values [lmap value [split $values ,] {string trim $value}]
  if {[llength $loads] < 2 || [llength $loads] != [llength $values]} {
    fail "$model gives an unreadable $edge table for egr_valid"
  }
  dict set arc $edge [list [lindex $loads 0] [lindex $values 0] [lindex $loads 1] [lindex $values 1]]
}

# SDC views read back on the hand-off database, one session each
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/logs
set readback {}
foreach mode $modes {
  foreach corner $corners {
    set log $build/logs/integration_figures_${mode}_${corner}.log
    set ::env(READBACK) ${mode}_$corner
    if {[catch {exec openroad -no_init -no_splash -exit -threads $threads [info script] > $log 2>@1}]} {
      fail "the $mode view at $corner was not read back, see $log"
    }
    unset ::env(READBACK)
    set stream [open $log]
    set found [regexp -line "^READBACK $mode $corner (\\S+) (\\S+) (\\d+)\$" [read $stream] -> setup hold unconstrained]
    close $stream
    if {!$found} {
      fail "the $mode view at $corner gave no figures, see $log"
    }
    dict set readback $mode $corner [list $setup $hold $unconstrained]
  }
}

set lines [list "Integration figures of $database with $parasitics, func mode, 5% OCV (ps)." ""]
lappend lines "Crossing slack, register to register, with coincident edges at the two clock pins:" \
  [format "%-20s %-6s %-6s %8s  %s" crossing check corner slack "worst path"]
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  foreach check {setup hold} corner {SS FF} {
    lassign [dict get $crossings $launch $check] slack start stop
    lappend lines [format "%-20s %-6s %-6s %+8.1f  %s to %s" "$launch to $capture" $check $corner $slack $start $stop]
  }
}
lappend lines "" [format "cfg_clk edge tolerance: %s after the core_clk edge, %s before it" \
  [expr {$late_limit > 0 ? [format "%.1f ps" $late_limit] : "none"}] \
  [expr {$early_limit > 0 ? [format "%.1f ps" $early_limit] : "none"}]]

lappend lines "" "Register clock means, midway between early and late arrival:" \
  [format "%-9s %-6s %9s %12s %12s %10s" clock corner registers "with driver" "at the pin" difference]
foreach clock {core_clk cfg_clk} {
  foreach corner $corners {
    lassign [dict get $means_driven $clock $corner] count driven
    lassign [dict get $means_at_pin $clock $corner] - at_pin
    lappend lines [format "%-9s %-6s %9d %12.1f %12.1f %10.1f" $clock $corner $count $driven $at_pin [expr {$driven - $at_pin}]]
  }
}

lappend lines "" "core_clk to egr_valid at SS from the clock pin, without the input driver, from $egr_start:" \
  [format "  with derate %.1f, without derate %.1f" $egr_derated $egr_plain]
foreach edge {rise fall} {
  lassign [dict get $arc $edge] low_load low_delay high_load high_delay
  lappend lines [format "  model cell_%s %.1f at %.2f fF, %.1f at %.2f fF" $edge $low_delay $low_load $high_delay $high_load]
}

lappend lines "" "SDC views read back on $views/mcv.odb with $views/mcv.spef:" \
  [format "%-8s %-6s %8s %8s %14s" mode corner setup hold unconstrained]
foreach mode $modes {
  foreach corner $corners {
    lassign [dict get $readback $mode $corner] setup hold unconstrained
    lappend lines [format "%-8s %-6s %+8.1f %+8.1f %14d" $mode $corner $setup $hold $unconstrained]
  }
}

set stream [open $reports/integration_figures.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
