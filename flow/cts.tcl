source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/scan.odb
read_corners
read_sdc constraints/mcv_flow.sdc
set_flow_rc
set_clock_rc
set_flow_dont_use
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of the registers, so their clock pins wait off the net.
set core_net [$block findNet core_clk]
set macro_clocks {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}

# Buffers at most 40 um apart, because longer tree wires gave clock pins up
# to 85 ps of slew at TT (limit 60) and put single gated branches 60 ps late
# at SS in r05.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -distance_between_buffers 40 \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Nets of the ungated core_clk tree, from the port down to the clock gates
proc ungated_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# SRAM clocks onto the nearest leaf of the ungated tree, which arrives with
# the clock gates, a little ahead of the registers behind them
set leaves {}
foreach net [ungated_nets $core_net] {
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "NULL" && $sinks} {
    lappend leaves [list $net {*}[centre $driver]]
  }
}
foreach iterm $macro_clocks {
  lassign [centre $iterm] x y
  set nearest [lindex [lsort -real -index 1 [lmap leaf $leaves {
    list [lindex $leaf 0] [expr {hypot([lindex $leaf 1] - $x, [lindex $leaf 2] - $y)}]
  }]] 0]
  $iterm connect [lindex $nearest 0]
  puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[lindex $nearest 0] getName] [lindex $nearest 1]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# cfg_clk insertion delay up to core_clk's, one buffer at a time ahead of
# its root, because every crossing is timed as one core period
proc mean_arrival {clock} {
  return [mean [dict values [dict get [register_arrivals] $clock slow]]]
}
set cfg_net [$block findNet cfg_clk]
set added 0
while {[mean_arrival cfg_clk] < [mean_arrival core_clk] - 6.0 && $added < 24} {
  set root [lindex [lmap iterm [$cfg_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set pin [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [centre [$root getInst]] \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay_net
  estimate_parasitics -placement
  incr added
}
puts [format "cts: %d buffers ahead of the cfg_clk tree, insertion %.1f ps against %.1f ps on core_clk" \
  $added [mean_arrival cfg_clk] [mean_arrival core_clk]]

# The SRAM clock pins hang on leaves of the ungated tree, which arrive ahead
# of the gated registers that launch their address and write data. In the
# routed run r05 the earliest SRAM clocks (range_b, descriptor bank 1) came
# 70 to 90 ps ahead of the others and missed setup on their inputs by up to
# 39 ps, while every SRAM's read paths kept over 200 ps of setup slack. So an
# SRAM clock pin that arrives more than 30 ps ahead of the core_clk register
# mean gets delay buffers of its own at the pin, one at a time while it is
# more than 15 ps early, at most four.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set macro_target [expr {[mean_arrival core_clk] - 30.0}]
set macro_delays 0
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set location [centre [sta::sta_to_db_pin $pin]]
    set before [pin_arrival $pin]
    set count 0
    while {[pin_arrival $pin] < $macro_target - 15.0 && $count < 4} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name macro_clk_delay -net_name macro_clk_delay_net
      estimate_parasitics -placement
      incr count
      incr macro_delays
    }
    puts [format "cts: %s %d delay buffers, arrival %.1f ps -> %.1f ps, target %.1f ps" \
      [get_full_name $pin] $count $before [pin_arrival $pin] $macro_target]
  }
}

# Port registers must arrive within 5% of the period (44.45 ps) of the
# register mean at every corner. The tree left whole leaves of them early
# (the 32 egress keep registers 50 ps ahead at SS in r08), so port registers
# more than 30 ps ahead of the mean get a delay buffer of their own per leaf,
# one at a time, at most three.
proc early_port_pins {window} {
  set arrivals [dict get [register_arrivals] core_clk slow]
  set average [mean [dict values $arrivals]]
  set clock_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set leaves {}
  foreach register [port_registers] {
    if {[dict exists $arrivals $register/CLK] && [dict get $arrivals $register/CLK] < $average - $window} {
      set pin [dict get $clock_pins $register/CLK]
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $leaves
}
set port_delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  set leaves [early_port_pins 30.0]
  if {![dict size $leaves]} {
    break
  }
  dict for {net pins} $leaves {
    set location [centroid [lmap pin $pins {sta::sta_to_db_pin $pin}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name port_clk_delay -net_name port_clk_delay_net
    incr port_delays
  }
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers ahead of early port registers, %d leaves still early" \
  $port_delays [dict size [early_port_pins 30.0]]]

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc constraints/mcv_flow.sdc
estimate_parasitics -placement
report_figures cts_tree

# SLVT is allowed from here, for timing repair only
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Hold is repaired with 12 ps to spare at FF, for the change from
# estimated to extracted wires.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 12

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_figures cts

utl::redirectFileBegin $reports/cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

write_db $build/cts.odb
