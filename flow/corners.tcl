# Setup is repaired at SS and hold at FF in one session. The SRAM views are
# typical only, so both corners read the same ones.
proc read_corners {} {
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    read_corner_libraries $corner $kit_corner
  }
}

# Liberty of one kit corner (SS, TT or FF) into an analysis corner
proc read_corner_libraries {corner kit_corner} {
  global platform macro_names
  set lib_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Clock wires run on M5 and above, at about a third of the kit's estimate.
proc set_clock_rc {} {
  set_wire_rc -clock -layer M5
}

# slack in ps, worst first, of one corner
proc worst_slack {corner side} {
  return [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# Clock arrival of every register, by clock and corner, in ps. Clock gates
# and macros are left out, as sign-off leaves them out.
proc register_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set arrivals $clock $corner [get_full_name $pin] [expr {$seconds * 1e12}]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Registers that a port reaches or that reach one, clocks and the scan and
# test enables aside. Sign-off counts the first and last cells of every scan
# chain too (r10).
proc port_registers {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![regexp {^(core_clk|cfg_clk|scan_en|test_mode)} $name]} {
      lappend ports $port
    }
  }
  set registers {}
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0} {
      dict set registers [string range $name 0 [string last / $name]-1] 1
    }
  }
  return [dict keys $registers]
}

# slew at the clock pin of every register, worst first, in ps
proc register_clock_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin] $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}

# Splits a clock leaf net: a copy of its BUFx12 driver on the same input
# net takes the half of the clock pins farther from the driver, cut along
# their longer spread, so every register keeps its depth in the tree. Gives
# what it did, for the log.
proc split_leaf {net copy_name net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    error "clock net [$net getName] is not driven by a leaf buffer"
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

  set copy [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $copy_name]
  set copy_net [odb::dbNet_create $block $net_name]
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
  return [format "%d of %d clock pins moved to a copy of %s at (%.1f, %.1f)" \
    [llength $far] [llength $loads] [$driver getName] $far_x $far_y]
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count [string match $pattern [[$inst getMaster] getName]]
  }
  return $count
}

# Figures of a stage: slack at both corners, clock arrivals, the port
# register window, cells, area and the SLVT share
proc report_figures {stage} {
  global reports
  set file [open $reports/${stage}_figures.txt w]
  puts $file [format "setup wns %.1f ps, tns %.1f ps (slow)" \
    [expr {min(0, [worst_slack slow max]) * 1e12}] [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]]
  puts $file [format "setup worst slack %.1f ps (slow)" [expr {[worst_slack slow max] * 1e12}]]
  puts $file [format "hold worst slack %.1f ps (fast), %.1f ps (slow)" \
    [expr {[worst_slack fast min] * 1e12}] [expr {[worst_slack slow min] * 1e12}]]

  set arrivals [register_arrivals]
  set at_ports [port_registers]
  set periods {core_clk 889.0 cfg_clk 1778.0}
  dict for {clock corners} $arrivals {
    dict for {corner pins} $corners {
      set times [dict values $pins]
      set average [mean $times]
      set spread {}
      foreach register $at_ports {
        set pin $register/CLK
        if {[dict exists $pins $pin]} {
          lappend spread [list [expr {abs([dict get $pins $pin] - $average)}] $register]
        }
      }
      set window [expr {0.05 * [dict get $periods $clock]}]
      puts $file [format "clock %s %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
        $clock $corner [llength $times] $average [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      if {[llength $spread]} {
        lassign [lindex [lsort -real -decreasing -index 0 $spread] 0] worst register
        set over [llength [lmap entry $spread {expr {[lindex $entry 0] > $window ? 1 : [continue]}}]]
        puts $file [format "port registers %s %s: %d, farthest %.1f ps from the mean (%s), %d beyond %.1f ps" \
          $clock $corner [llength $spread] $worst $register $over $window]
      }
    }
  }

  set slews [register_clock_slews]
  lassign [lindex $slews 0] slew pin
  puts $file [format "register clock pin slew worst %.1f ps (%s), %d pins over 50 ps" $slew $pin \
    [llength [lmap entry $slews {expr {[lindex $entry 0] > 50.0 ? 1 : [continue]}}]]]

  set cells [llength [[ord::get_db_block] getInsts]]
  set slvt [count_cells *_ASAP7_75t_SL]
  set fill [count_cells FILLER*]
  set taps [count_cells TAPCELL*]
  puts $file [format "instances %d (fill %d, taps %d), SLVT %d, %.1f%% of instances, %.1f%% without fill and taps" \
    $cells $fill $taps $slvt [expr {100.0 * $slvt / $cells}] [expr {100.0 * $slvt / max(1, $cells - $fill - $taps)}]]
  close $file
  utl::redirectFileAppendBegin $reports/${stage}_figures.txt
  report_design_area
  utl::redirectFileEnd
}
