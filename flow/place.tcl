source [file join [file dirname [info script]] common.tcl]

read_db $build/pdn.odb
read_libraries SS

# a constraint that matches nothing, or an endpoint left unconstrained, stops the flow
utl::redirectStringBegin
read_sdc constraints/mcv_flow.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[string match "*WARNING STA*" $messages]} {
  error "constraints/mcv_flow.sdc names objects that do not exist"
}
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
if {$messages ne ""} {
  puts $messages
  error "check_setup found unconstrained or unclocked paths"
}
set_flow_rc
set_flow_dont_use

# ABC's fanout buffers out, every port behind a buffer of its own
remove_buffers
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

global_placement -timing_driven -routability_driven -density 0.60

# Spare groups go in after the check above, because check_setup lists
# their tied clock pins as unclocked register pins.
source $flow_dir/spares.tcl
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

detailed_placement

# Spares are FIRM from here, so that no later legalisation, repair or fill
# moves them, and odb refuses any other change of their place. The ECO's
# lock takes PLACED cells only and leaves them FIRM.
set spare_members {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[^_]+)_([a-z0-9]+)_} [$inst getName] -> group cell]} {
    continue
  }
  $inst setPlacementStatus FIRM
  dict lappend spare_members $group [centre $inst]
  check_spare_pins $inst $group $cell
}
set spare_centres [dict values [dict map {group points} $spare_members {
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}]]
lassign [farthest_row_point $spare_centres] distance x y
puts [format "spares: %d groups legalised, farthest row point (%.1f, %.1f) %.1f um from a group" \
  [llength $spare_centres] $x $y $distance]
if {$distance > $spare_reach} {
  error [format "row point (%.1f, %.1f) lies %.1f um from the nearest spare group" $x $y $distance]
}
check_placement -verbose
estimate_parasitics -placement

# new cells onto the rails, then every supply pin checked
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb
write_def $build/place.def
