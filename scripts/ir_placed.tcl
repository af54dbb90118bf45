source [file join [file dirname [info script]] .. flow common.tcl]

set supply 0.7
set limit_pct 2.4
set work $build/power/place

read_db $build/place.odb
read_libraries TT
read_sdc constraints/mcv_func.sdc
set_flow_rc
estimate_parasitics -placement

# standard cells at the full-load workload's activity
set activity $work/workload.vcd
set estimates $work/sram_mw.txt
foreach file [list $activity $estimates] {
  if {![file exists $file]} {
    error "$file is missing: scripts/power_ratios.py --odb $build/place.odb --activity-only makes it"
  }
}
read_vcd -scope power_window/tb/dut $activity
set groups [sta::design_power [sta::cmd_scene]]
set cells_mw [expr {1e3 * ([lindex $groups 3] - [lindex $groups 19])}]

# The solver adds a given power to an instance's Liberty power, so each
# SRAM is given the difference from its estimate.
set macros {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  dict set macros [get_full_name $cell] $cell
}
set sram_mw 0.0
set stream [open $estimates]
foreach {name mw} [read $stream] {
  if {![dict exists $macros $name]} {
    error "$estimates names $name, which is no macro of place.odb"
  }
  set liberty [lindex [sta::instance_power [dict get $macros $name] [sta::cmd_scene]] end]
  set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} $name] -power [expr {$mw * 1e-3 - $liberty}]
  set sram_mw [expr {$sram_mw + $mw}]
  dict unset macros $name
}
close $stream
if {[dict size $macros]} {
  error "$estimates gives no power for [dict keys $macros]"
}

# feed points under the bumps, each a square of the strap width
set sources_file $reports/power_sources.toml
if {[info exists ::env(IR_SOURCES)]} {
  set sources_file $::env(IR_SOURCES)
}
write_feed_points $sources_file $work $supply

set lines [list "Static IR drop of $build/place.odb at the full-load workload's power, fed at the bump feed points on M9"]
lappend lines "Standard cells at the activity of $activity ([format %.2f $cells_mw] mW),"
lappend lines "SRAMs at their estimates from access rates ([format %.2f $sram_mw] mW)." ""
lappend lines [format "%-6s %10s %12s %8s  %s" net "drop mV" "% of 0.7 V" "limit" result]
set failed {}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv
  set log [utl::redirectStringEnd]
  puts $log
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $log -> drop]} {
    error "no IR report for $net"
  }
  if {[regexp {PSM-007[123]} $log]} {
    error "the solver placed its own sources for $net"
  }
  set pct [expr {100.0 * $drop / $supply}]
  set result [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    lappend failed $net
  }
  lappend lines [format "%-6s %10.2f %12.2f %8.1f  %s" $net [expr {$drop * 1e3}] $pct $limit_pct $result]
}

# drop at each SRAM, the densest loads
lappend lines "" "Worst drop at each SRAM's supply pins, mV:" [format "%-30s %8s %8s" macro VDD VSS]
foreach net {VDD VSS} volts [list $supply 0.0] {
  set stream [open $work/$net.voltage.csv]
  gets $stream
  while {[gets $stream row] >= 0} {
    lassign [split $row ,] name - - - - voltage
    set name [string map {\\ {}} $name]
    if {[string match *u_macro $name]} {
      set drop [expr {abs($voltage - $volts) * 1e3}]
      if {![info exists worst($name,$net)] || $drop > $worst($name,$net)} {
        set worst($name,$net) $drop
      }
    }
  }
  close $stream
}
foreach name [lsort [array names worst *,VDD]] {
  set name [lindex [split $name ,] 0]
  lappend lines [format "%-30s %8.2f %8.2f" $name $worst($name,VDD) $worst($name,VSS)]
}

lappend lines "" [expr {[llength $failed] ? "IR FAIL: $failed above $limit_pct%" : "IR PASS"}]
set stream [open $reports/ir_placed.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $failed]} {
  exit 1
}
