# Estimated against extracted parasitics on one routed database. With
# CORRELATE_SIDE=extracted the routed wires' SPEF is read and the worst
# setup paths (SS), hold paths (FF) and slew pins are chosen; with
# CORRELATE_SIDE=estimate the block is routed globally again, parasitics are
# estimated as the global-route stage estimates them, and the same paths and
# pins are reported. scripts/correlate.py compares the two.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set side $::env(CORRELATE_SIDE)
set out $::env(CORRELATE_OUT)
set paths 200
set slew_pins 100
file mkdir $out

read_db $::env(CORRELATE_DB)
read_corners
set ::clock_tree_built 1
read_sdc constraints/mcv_flow.sdc
set_flow_rc
set_clock_rc

if {$side eq "extracted"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CORRELATE_SPEF)
  }
} elseif {$side eq "estimate"} {
  if {[info exists ::env(CORRELATE_RC)]} {
    source $::env(CORRELATE_RC)
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing -spef_file $out/estimate.spef ;# written as estimate_CORNER.spef
} else {
  error "CORRELATE_SIDE must be extracted or estimate"
}

# worst paths, or on the estimate side the same paths again
proc path_report {file delay scene} {
  global out paths side
  if {$side eq "extracted"} {
    report_checks -path_delay $delay -scenes $scene -group_path_count $paths -endpoint_path_count 1 \
      -fields {slew capacitance net} -format json > $out/$file
  } else {
    set chosen [open $out/[file rootname $file].through r]
    set report [open $out/[file rootname $file]_estimate.json w]
    puts $report "\[ "
    set first 1
    while {[gets $chosen line] >= 0} {
      set pins {}
      foreach name $line {
        set pin [get_pins -quiet $name]
        lappend pins [expr {[llength $pin] ? $pin : [get_ports $name]}]
      }
      set through {}
      foreach pin [lrange $pins 1 end-1] {
        lappend through -through $pin
      }
      if {[catch {report_checks -path_delay $delay -scenes $scene -from [lindex $pins 0] {*}$through \
          -to [lindex $pins end] -fields {slew capacitance net} -format json > $out/path.json} message]} {
        set text "{\"error\": \"[string map {\" '} $message]\", \"endpoint\": \"[string map {\" '} [lindex $line end]]\"}"
      } else {
        set text [read [set path [open $out/path.json]]]
        close $path
      }
      puts $report "[expr {$first ? {} : {,}}]$text"
      set first 0
    }
    puts $report "\]"
    close $report
  }
}

# pins of each reported path from its startpoint on, one path a line
package require json
proc write_through {file} {
  global out
  set checks [dict get [::json::json2dict [read [set in [open $out/$file]]]] checks]
  close $in
  set through [open $out/[file rootname $file].through w]
  foreach check $checks {
    set start [dict get $check startpoint]
    set pins {}
    set on 0
    foreach point [dict get $check source_path] {
      set pin [dict get $point pin]
      if {!$on && ($pin eq $start || [string match "$start/*" $pin])} {
        set on 1
      }
      if {$on} {
        lappend pins $pin
      }
    }
    if {[llength $pins] < 2} {
      error "path to [dict get $check endpoint] has no data pins"
    }
    puts $through $pins
  }
  close $through
}

path_report setup.json max slow
path_report hold.json min fast
if {$side eq "extracted"} {
  write_through setup.json
  write_through hold.json
}

# slew at the worst pins of the extracted side
if {$side eq "extracted"} {
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list $slew [get_full_name $pin]]
  }
  set chosen [open $out/slew_pins.txt w]
  foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 [expr {$slew_pins - 1}]] {
    puts $chosen [lindex $entry 1]
  }
  close $chosen
}
set report [open $out/slew_$side.txt w]
set chosen [open $out/slew_pins.txt r]
while {[gets $chosen name] >= 0} {
  set pin [get_pins $name]
  puts $report [format "%s %.4e %.4e" $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
close $chosen
close $report
