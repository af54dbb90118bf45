source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(POWER_DB)

read_libraries TT
read_sdc constraints/mcv_func.sdc
set_flow_rc
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# connections of every cell, for the split by unit
set cells [get_cells *]
set stream [open $::env(POWER_DIR)/cells.txt w]
foreach cell $cells {
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    # an open output, as on a spare cell, gives NULL rather than nothing
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs [get_full_name $net]
    } else {
      lappend inputs [get_full_name $net]
    }
  }
  if {[llength $outputs] + [llength $inputs] == 0} {
    continue
  }
  set outputs [expr {[llength $outputs] ? [join $outputs ,] : "-"}]
  set inputs [expr {[llength $inputs] ? [join $inputs ,] : "-"}]
  puts $stream "[get_full_name $cell] [get_property $cell ref_name] $outputs $inputs"
}
close $stream

# odb escapes the brackets in net names, the netlist does not
set stream [open $::env(POWER_DIR)/clock_nets.txt w]
foreach net [sta::find_all_clk_nets] {
  puts $stream [string map {\\ {}} [$net getName]]
}
close $stream

set stream [open $::env(POWER_DIR)/spare_cells.txt w]
foreach cell [get_cells -quiet spare_*] {
  puts $stream [get_full_name $cell]
}
close $stream

proc write_instances {file cells} {
  set stream [open $file w]
  foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
    if {$internal + $switching + $leakage > 0.0} {
      puts $stream [format "%s %.6e %.6e %.6e" [get_full_name $cell] $internal $switching $leakage]
    }
  }
  close $stream
}

# one set of reports per traced window
foreach {run trace} $::env(POWER_TRACES) {
  read_vcd -scope power_window/tb/dut $trace
  report_activity_annotation > $::env(POWER_DIR)/$run.annotation.txt
  report_power -digits 6 -format json > $::env(POWER_DIR)/$run.power.json
  write_instances $::env(POWER_DIR)/$run.instances.txt $cells
}

# without traces only leakage is wanted, which needs no activity
if {[llength $::env(POWER_TRACES)] == 0} {
  write_instances $::env(POWER_DIR)/leakage.instances.txt $cells
}
