# Detailed routing of one ECO round: the nets that lost their wires in
# flow/eco.tcl, and those of the instances listed in eco_ROUND_clear.txt
# (pins whose access the router lost on an earlier try). With
# ECO_CLEAR_ALL=1 every signal net is routed again from its guides.
source [file join [file dirname [info script]] common.tcl]

set round $::env(ECO_ROUND)
read_db $build/eco_${round}_placed.odb
set block [ord::get_db_block]

proc clear {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

set cleared 0
if {[info exists ::env(ECO_CLEAR_ALL)] && $::env(ECO_CLEAR_ALL)} {
  foreach net [$block getNets] {
    incr cleared [clear $net]
  }
} elseif {[file exists $build/eco_${round}_clear.txt]} {
  set in [open $build/eco_${round}_clear.txt]
  while {[gets $in name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the database"
    }
    foreach iterm [$inst getITerms] {
      incr cleared [clear [$iterm getNet]]
    }
  }
  close $in
}
puts "eco route: wires cleared $cleared"

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_${round}_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $reports/eco_${round}_antennas.txt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/eco_${round}_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/eco_${round}_antennas.txt]} {
    error "antenna violations remain after the ECO"
  }
}
# a net without guides is left unrouted without a violation
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
}
set markers [regexp -all -line {^\s*violation type} [read [set drc [open $reports/eco_${round}_drc.rpt]]]]
close $drc
set log [open $reports/eco.txt a]
puts $log "round $round: router violations $markers, wires cleared before routing $cleared"
close $log
if {$markers} {
  error "router violations remain after the ECO"
}
write_db $build/eco_${round}.odb
