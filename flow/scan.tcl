source [file join [file dirname [info script]] common.tcl]

read_db $build/place.odb

# Mirroring runs on the database as read, where its result does not follow
# the number of CPUs (runs/r15); global route mirrors again for the tree.
optimize_mirroring
read_libraries SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc new_cell {cell name x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The clock port behind a register, through any clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  error "[$inst getName] has no clock port behind it"
}

# swap every register for its scan twin of the same drive

# SDFH has QN only, like DFFHQN, so D and QN carry over unchanged. Spare
# cells (spare_*) stay out of the swap, the chains and the scan enable.
set scan_cells {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match spare_* $name] || ![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_.*)$} $cell -> drive flavour]} {
    continue
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [master SDFH${drive}_${flavour}] $name]
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      connect $twin $pin $net
    }
  }
  lappend scan_cells $twin
}
set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL)}]]
if {$remaining} {
  error "$remaining registers have no scan twin"
}
puts "scan: [llength $scan_cells] registers swapped"

# scan enable on every scan cell, on the net that already feeds the clock gates
set enable_net NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set buffer [$iterm getInst]
  set enable_net [[$buffer findITerm Y] getNet]
}
if {$enable_net eq "NULL"} {
  error "scan_en has no input buffer"
}
foreach inst $scan_cells {
  connect $inst SE $enable_net
}

# registers by clock tree, with their places
set cells(core_clk) {}
set cells(cfg_clk) {}
foreach inst $scan_cells {
  lappend cells([clock_root $inst]) [list $inst {*}[centre $inst]]
}
if {[llength [array names cells]] != 2} {
  error "registers on clocks other than core_clk and cfg_clk: [array names cells]"
}

# Chains of nearly equal length, the longer ones first
set total [llength $scan_cells]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# entries are {inst x y}; axis 1 is x, 2 is y
proc cut {entries axis sizes} {
  set sorted [lsort -real -index $axis $entries]
  set groups {}
  set start 0
  foreach size $sizes {
    lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

proc sum {values} {
  return [tcl::mathop::+ 0 {*}$values]
}

# Strips about 4 um high, run east and west in turn, keep each link short.
set strip_height 4.0
proc serpentine {entries} {
  if {[llength $entries] < 2} {
    return $entries
  }
  set ys [lmap entry $entries {lindex $entry 2}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set strips [expr {max(1, min([llength $entries], round($height / $::strip_height)))}]
  set sizes {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    lappend sizes [expr {[llength $entries] / $strips + ($strip < [llength $entries] % $strips)}]
  }
  set order {}
  set strip 0
  foreach group [cut $entries 2 $sizes] {
    lappend order {*}[lsort -real -index 1 {*}[expr {$strip % 2 ? "-decreasing" : ""}] $group]
    incr strip
  }
  return $order
}

# Chain 0 holds the register block's cfg_clk registers, then the core_clk
# registers nearest to them behind a lockup latch.
set cfg_count [llength $cells(cfg_clk)]
if {$cfg_count > [lindex $lengths 0]} {
  error "$cfg_count cfg_clk registers do not fit one chain"
}
set xs [lmap entry $cells(cfg_clk) {lindex $entry 1}]
set ys [lmap entry $cells(cfg_clk) {lindex $entry 2}]
set cfg_x [expr {[sum $xs] / $cfg_count}]
set cfg_y [expr {[sum $ys] / $cfg_count}]
set by_distance [lsort -real -index 3 [lmap entry $cells(core_clk) {
  list {*}$entry [expr {hypot([lindex $entry 1] - $cfg_x, [lindex $entry 2] - $cfg_y)}]
}]]
set borrowed [expr {[lindex $lengths 0] - $cfg_count}]
set neighbours [lmap entry [lrange $by_distance 0 [expr {$borrowed - 1}]] {lrange $entry 0 2}]
set rest [lmap entry [lrange $by_distance $borrowed end] {lrange $entry 0 2}]
set chains [list [list {*}[serpentine $cells(cfg_clk)] lockup {*}[serpentine $neighbours]]]

# the other chains in equal bands south to north, each cut west to east
set bands 3
set columns [expr {($chain_count - 1) / $bands}]
set band_sizes {}
for {set band 0} {$band < $bands} {incr band} {
  lappend band_sizes [sum [lrange $lengths [expr {1 + $band * $columns}] [expr {($band + 1) * $columns}]]]
}
set band 0
foreach group [cut $rest 2 $band_sizes] {
  set sizes [lrange $lengths [expr {1 + $band * $columns}] [expr {($band + 1) * $columns}]]
  foreach region [cut $group 1 $sizes] {
    lappend chains [serpentine $region]
  }
  incr band
}

# The first and last register of a chain become port registers through
# scan_in and scan_out, and sign-off holds those within a window of the
# mean clock arrival at SS. A register behind a clock gate can arrive late
# (u_utf8.g_group[1].u_group.map[50]_reg, 46 ps from the mean in r10), so
# each end takes the nearest ungated register of the same clock instead,
# where its chain has one. Chains of gated rank data keep their ends, which
# met the window in r10.
proc gated {inst} {
  return [expr {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0}]
}

proc ungated_end {members from_end} {
  set indexes [lsearch -all -not -exact $members lockup]
  if {$from_end} {
    set indexes [lreverse $indexes]
  }
  set end [lindex $indexes 0]
  set end_inst [lindex $members $end 0]
  if {![gated $end_inst]} {
    return $members
  }
  set root [clock_root $end_inst]
  foreach index [lrange $indexes 0 end-1] {
    set inst [lindex $members $index 0]
    if {[clock_root $inst] ne $root} {
      break
    }
    if {![gated $inst]} {
      set entry [lindex $members $index]
      lset members $index [lindex $members $end]
      lset members $end $entry
      puts "scan: [$inst getName] takes the chain end from gated [$end_inst getName]"
      return $members
    }
  }
  puts "scan: no ungated $root register for the chain end at [$end_inst getName]"
  return $members
}

set chains [lmap members $chains {ungated_end [ungated_end $members 0] 1}]

# scan_out ports lose their tie cells
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]] || [llength [$net getITerms]] != 1} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell alone"
    }
    odb::dbInst_destroy $tie
  }
}

# Stitch each chain from its input buffer to its output buffer. The lockup
# latch opens while cfg_clk is low, so a core_clk register clocked late
# still takes the value from before the cfg_clk edge.
set report [open $reports/scan_chains.txt w]
puts $report "# chain position instance clock cell"
puts $report "# Rows run from scan_in to scan_out. Every SDFH cell holds the inverse of its SI at QN, so data inverts at each"
puts $report "# stage, and scan_out shows the inverse of the last stage. The lockup latch (position -) passes data unchanged and adds no stage."
set cfg_net [[$block findBTerm cfg_clk] getNet]
set chain 0
foreach members $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set first [lindex $members 0 0]
  lassign [centre $first] x y
  set input [new_cell BUFx4_ASAP7_75t_L scan_input_$chain $x $y]
  connect $input A [$in_port getNet]
  set link [odb::dbNet_create $block scan_link_${chain}_0]
  connect $input Y $link
  set position 0
  set previous ""
  foreach entry $members {
    if {$entry eq "lockup"} {
      lassign [centre $previous] x y
      set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_$chain $x $y]
      connect $latch CLK $cfg_net
      connect $latch D $link
      set link [odb::dbNet_create $block scan_lockup_${chain}_q]
      connect $latch Q $link
      puts $report "$chain - [$latch getName] cfg_clk DLLx1_ASAP7_75t_L"
      continue
    }
    set inst [lindex $entry 0]
    connect $inst SI $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_${chain}_[expr {$position + 1}]]
      connect $inst QN $link
    }
    puts $report "$chain $position [string map {\\ {}} [$inst getName]] [clock_root $inst] [[$inst getMaster] getName]"
    set previous $inst
    incr position
  }
  lassign [centre $previous] x y
  set output [new_cell BUFx4_ASAP7_75t_L scan_output_$chain $x $y]
  connect $output A $link
  connect $output Y [$out_port getNet]
  puts "scan: chain $chain, $position registers"
  incr chain
}
close $report

# new cells onto the rails
global_connect

# timing as placement left it, for the buffering that follows
read_sdc constraints/mcv_flow.sdc
set_flow_rc
set_flow_dont_use
estimate_parasitics -placement

# Scan enable reaches every register, and repair_design alone strings its
# loads along a few long buffers, so its tree is built here by area:
# a buffer for each 20 um bin of loads, then one for each 80 um bin.
proc buffer_by_bins {net cell bin} {
  set bins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] $iterm
  }
  set count 0
  dict for {key iterms} $bins {
    set xs [lmap iterm $iterms {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $iterms {lindex [centre [$iterm getInst]] 1}]
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {[sum $xs] / [llength $xs]}] [expr {[sum $ys] / [llength $ys]}]] \
      -buffer_name scan_enable_buffer -net_name scan_enable
    incr count
  }
  puts "scan: [$net getName] split into $count bins of $bin um"
}
buffer_by_bins $enable_net BUFx4_ASAP7_75t_L 20.0
buffer_by_bins $enable_net BUFx12_ASAP7_75t_L 80.0

# the long links from and to the ports
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# every spare still tied and open
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[^_]+)_([a-z0-9]+)_} [$inst getName] -> group cell]} {
    continue
  }
  incr spares
  check_spare_pins $inst $group $cell
}
puts "scan: $spares spare cells left out"

write_db $build/scan.odb
