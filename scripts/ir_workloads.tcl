source [file join [file dirname [info script]] .. flow common.tcl]

set supply 0.7
set work $build/power/final
set database $build/final.odb
set parasitics $build/final.spef
file mkdir $work/ir

# case, bench run, scale of its power, limit in % of the supply
set cases {
  idle     idle     1.0  2.4
  quarter  quarter  1.0  2.4
  full     workload 1.0  2.4
  full_125 workload 1.25 3.0
}
foreach {case run scale limit} $cases {
  foreach file [list $work/$run.vcd $work/sram_mw.$run.txt] {
    if {![file exists $file]} {
      error "$file is missing: scripts/power_ratios.py --activity-only makes it"
    }
  }
}

read_db $database
read_libraries TT
read_sdc constraints/mcv_func.sdc
set_flow_rc
read_spef $parasitics

# the kit gives the top layers and their vias no resistance
set tech [ord::get_db_tech]
foreach name {M8 V8 M9} {
  if {[est::layer_resistance [$tech findLayer $name] [sta::cmd_scene]] <= 0.0} {
    error "$name has no resistance for the drop analysis"
  }
}

# feed points of the sign-off, each on a bump pad of its net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set feeds [write_feed_points signoff/mcv.power.toml $work/ir $supply]

# grid as built: straps by layer, vias by cut layer
set straps {}
set vias {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [$via hasParams]} {
        set params [$via getViaParams]
        set cut [[$params getCutLayer] getName]
        set size "[$params getXCutSize] x [$params getYCutSize]"
        set array "[$params getNumCutRows] x [$params getNumCutCols]"
        set pitch "[expr {[$params getXCutSize] + [$params getXCutSpacing]}]"
      } else {
        set via [$box getTechVia]
        foreach cut_box [$via getBoxes] {
          if {[[$cut_box getTechLayer] getType] eq "CUT"} {
            set cut [[$cut_box getTechLayer] getName]
            set size "[$cut_box getDX] x [$cut_box getDY]"
          }
        }
        set array "1 x 1"
        set pitch -
      }
      dict lappend vias $cut [list $size $array $pitch]
      continue
    }
    set layer [[$box getTechLayer] getName]
    set width [expr {min([$box getDX], [$box getDY])}]
    if {max([$box getDX], [$box getDY]) < 10 * $width} {
      continue
    }
    set centre [expr {[$box getDX] > [$box getDY] ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
    dict set straps $layer direction $direction
    dict set straps $layer width $width
    dict set straps $layer centres $centre 1
  }
}

set lines [list "Static IR drop of $database at TT ($supply V), parasitics from $parasitics." \
  "Cells at the power of the bench's own runs, SRAMs at the specification's per-macro figures scaled by" \
  "the measured access rates (an estimate). Fed only at [dict get $feeds VDD points] VDD and [dict get $feeds VSS points] VSS points of signoff/mcv.power.toml," \
  "1.6 um squares on the M9 straps under [dict size [dict get $feeds VDD pads]] VDD and [dict size [dict get $feeds VSS pads]] VSS bump pads of $bump_pad um." ""]

# the solver adds a given power to the Liberty power of an instance, and
# keeps it for every later analysis, so the scaled case comes last
set macros {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  dict set macros [get_full_name $cell] $cell
}
set scene [sta::cmd_scene]
lappend lines [format "%-9s %9s %8s %9s  %-4s %8s %7s %6s  %s" case "cells mW" "SRAM mW" "total mW" net "drop mV" "%" "limit" result]
set failed {}
foreach {case run scale limit} $cases {
  read_vcd -scope power_window/tb/dut $work/$run.vcd
  set groups [sta::design_power $scene]
  set cells_mw [expr {1e3 * $scale * ([lindex $groups 3] - [lindex $groups 19])}]

  set sram_mw 0.0
  set stream [open $work/sram_mw.$run.txt]
  set estimates [read $stream]
  close $stream
  foreach {name mw} $estimates {
    if {![dict exists $macros $name]} {
      error "$work/sram_mw.$run.txt names $name, which is no macro of $database"
    }
    set liberty [lindex [sta::instance_power [dict get $macros $name] $scene] end]
    set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} $name] -power [expr {$scale * $mw * 1e-3 - $liberty}]
    set sram_mw [expr {$sram_mw + $scale * $mw}]
  }
  if {[llength $estimates] != 2 * [dict size $macros]} {
    error "$work/sram_mw.$run.txt does not give every macro"
  }
  if {$scale != 1.0} {
    foreach cell [get_cells -filter "ref_name !~ fake*" *] {
      set power [lindex [sta::instance_power $cell $scene] end]
      if {$power > 0.0} {
        set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} [get_full_name $cell]] -power [expr {($scale - 1.0) * $power}]
      }
    }
  }

  foreach net {VDD VSS} volts [list $supply 0.0] {
    # The printed report has three digits, the metrics six. The logger keeps
    # every earlier metric, so the last entry for the net is the one.
    set voltages $work/ir/$case.$net.csv
    set metrics $work/ir/$case.$net.json
    utl::open_metrics $metrics
    utl::redirectStringBegin
    analyze_power_grid -net $net -vsrc $work/ir/$net.vsrc -voltage_file $voltages
    set log [utl::redirectStringEnd]
    utl::close_metrics $metrics
    puts $log
    set stream [open $metrics]
    set found [regexp -all -inline "\"design_powergrid__drop__worst__net:${net}__\[^\"\]*\": (\[-+.e0-9\]+)" [read $stream]]
    close $stream
    if {![llength $found] || ![regexp {Worstcase IR drop} $log]} {
      error "no IR report for $net in the $case case"
    }
    set drop [lindex $found end]
    if {![regexp {PSM-0015} $log] || [regexp {PSM-007[123]} $log]} {
      error "the solver did not take the feed points for $net in the $case case"
    }
    if {![regexp {PSM-0040} $log]} {
      error "the $net grid is not connected in the $case case"
    }

    # worst cell pin, for the place of the drop
    set worst -1.0
    set stream [open $voltages]
    gets $stream
    while {[gets $stream row] >= 0} {
      lassign [split $row ,] instance - layer x y voltage
      set pin_drop [expr {abs($voltage - $volts)}]
      if {$pin_drop > $worst} {
        set worst $pin_drop
        set place [format "(%.1f, %.1f) on %s" $x $y $layer]
      }
    }
    close $stream
    dict set drops $case $net $drop
    dict set places $case $net [format "%.2f mV at %s" [expr {1e3 * $worst}] $place]

    set pct [expr {100.0 * $drop / $supply}]
    set result [expr {$pct <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      lappend failed "$case $net"
    }
    lappend lines [format "%-9s %9.3f %8.3f %9.3f  %-4s %8.2f %7.2f %6.1f  %s" $case $cells_mw $sram_mw \
      [expr {$cells_mw + $sram_mw}] $net [expr {1e3 * $drop}] $pct $limit $result]
  }
}

# the drop is linear in the currents, so the scaled case shows whether the scaling took
foreach net {VDD VSS} {
  set ratio [expr {[dict get $drops full_125 $net] / [dict get $drops full $net]}]
  if {abs($ratio - 1.25) > 0.01} {
    error "the 1.25 times case gives [format %.3f $ratio] times the full-load drop on $net"
  }
}

lappend lines "" "full_125 is the full-load workload with every cell and SRAM at 1.25 times its power, against" \
  "the specification's 3% per rail. The other cases are held to its 2.4% at full-load power. Sign-off's" \
  "own IR analysis with its 2.4% limit stays the sign-off figure." "" "Worst cell pin of each case (x, y in um):"
foreach {case run scale limit} $cases {
  foreach net {VDD VSS} {
    lappend lines [format "%-9s %-4s %s" $case $net [dict get $places $case $net]]
  }
}

lappend lines "" "Grid on VDD, as in flow/pdn.tcl and read from the database:" \
  [format "%-6s %-11s %10s %10s %7s" layer direction "width um" "pitch um" straps]
foreach layer [lsort -dictionary [dict keys $straps]] {
  set centres [lsort -integer [dict keys [dict get $straps $layer centres]]]
  set steps {}
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    dict incr steps [expr {$high - $low}]
  }
  set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
  lappend lines [format "%-6s %-11s %10.3f %10.3f %7d" $layer [dict get $straps $layer direction] \
    [expr {double([dict get $straps $layer width]) / $dbu}] [expr {double($pitch) / $dbu}] [llength $centres]]
}
lappend lines "" [format "%-5s %-14s %-22s %-13s %6s" cut "cut size nm" "cuts per via" "cut pitch nm" vias]
foreach cut [lsort -dictionary [dict keys $vias]] {
  set found [dict get $vias $cut]
  set sizes [lsort -unique [lmap via $found {lindex $via 0}]]
  set arrays [lsort -unique -dictionary [lmap via $found {lindex $via 1}]]
  set pitches [lsort -unique [lsearch -all -inline -not [lmap via $found {lindex $via 2}] -]]
  if {[llength $arrays] > 2} {
    set arrays [list "[lindex $arrays 0] to [lindex $arrays end]"]
  }
  if {![llength $pitches]} {
    set pitches -
  }
  lappend lines [format "%-5s %-14s %-22s %-13s %6d" $cut [join $sizes ", "] [join $arrays ", "] [join $pitches ", "] [llength $found]]
}

exec python3 [file join [file dirname [info script]] ir_picture.py] $reports/ir_full.png \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] $supply \
  $work/ir/full.VDD.csv $work/ir/VDD.vsrc $work/ir/full.VSS.csv $work/ir/VSS.vsrc
lappend lines "" "Drop map of the full case in $reports/ir_full.png."

lappend lines "" [expr {[llength $failed] ? "IR FAIL: [join $failed {, }] over the limit" : "IR PASS"}]
set stream [open $reports/ir.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $failed]} {
  exit 1
}
