# Spare cell groups for changes in metal alone. Sourced by flow/place.tcl
# after global placement, so that the units' centroids are known; the
# groups are legalised there with the logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells of a group: name, master, count
set spare_cells {
  sdfh  SDFHx1_ASAP7_75t_L  2
  icg   ICGx1_ASAP7_75t_L   1
  xor2  XOR2x2_ASAP7_75t_L  1
  xnor2 XNOR2x2_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  buf   BUFx4_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  tielo TIELOx1_ASAP7_75t_L 1
}

# units with a group at the centroid of their named cells, by name prefix
set spare_units {
  regs     {u_regs. axil_}
  egress   {egr_}
  counters {u_counters. counter_value irq_status}
  update   {u_presence.update_ u_presence.u_update_}
}

# No row point may lie more than 15 um from a group centre. The grid is
# laid out for 13.5 um, because legalisation moves a group's cells apart.
set spare_reach 15.0
set grid_reach 13.5

# macros grown by their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    error "macro [$inst getName] has no halo"
  }
  lappend keepouts [lmap value [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]] {expr {$value / double($dbu)}}]
}

# Rows in um as {x0 y x1}, y at the middle of the row. The floorplan cuts
# them at the halos already, and any part still inside one is left out.
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pieces [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$bottom > $y || $top < $y} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x0 < $left} {
        lappend cut [list $x0 [expr {min($x1, $left)}]]
      }
      if {$x1 > $right} {
        lappend cut [list [expr {max($x0, $right)}] $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    lappend spare_rows [list $x0 $y $x1]
  }
}
if {![llength $spare_rows]} {
  error "the block has no rows outside the macro halos"
}

# The row point farthest from every centre, as {distance x y}, sampled
# every 0.5 um along the middle of each row
proc farthest_row_point {centres} {
  set worst {-1.0 0 0}
  foreach row $::spare_rows {
    lassign $row x0 y x1
    set near {}
    foreach point $centres {
      lassign $point cx cy
      if {abs($cy - $y) < 40.0} {
        lappend near $cx $cy
      }
    }
    if {![llength $near]} {
      set near [concat {*}$centres]
    }
    set steps [expr {int(ceil(($x1 - $x0) / 0.5))}]
    for {set step 0} {$step <= $steps} {incr step} {
      set x [expr {min($x0 + 0.5 * $step, $x1)}]
      set distance 1e9
      foreach {cx cy} $near {
        set distance [expr {min($distance, hypot($cx - $x, $cy - $y))}]
      }
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $x $y]
      }
    }
  }
  return $worst
}

proc nearest_row_point {x y} {
  set best {}
  set best_distance 1e9
  foreach row $::spare_rows {
    lassign $row x0 row_y x1
    set row_x [expr {min(max($x, $x0), $x1)}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# Grid over the core, one group a cell at the row point nearest the cell's
# centre. A cell whose rows all lie under a macro gets none.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {int(ceil($core_width / ($grid_reach * sqrt(2))))}]
set bands [expr {int(ceil($core_height / ($grid_reach * sqrt(2))))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $bands}]
set spare_groups {}
set index 0
for {set band 0} {$band < $bands} {incr band} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($band + 0.5) * $pitch_y}]
    lassign [nearest_row_point $x $y] row_x row_y
    if {abs($row_x - $x) <= $pitch_x / 2 && abs($row_y - $y) <= $pitch_y / 2} {
      lappend spare_groups [list g$index $row_x $row_y grid]
      incr index
    }
  }
}
set grid_groups [llength $spare_groups]

# unit groups at the centroids of their cells
foreach {unit prefixes} $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {![llength $xs]} {
    error "no cell of unit $unit ($prefixes)"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend spare_groups [list $unit {*}[nearest_row_point $x $y] "[llength $xs] cells of $prefixes"]
}

# a group on each row point still out of reach, farthest first
while {1} {
  lassign [farthest_row_point [lmap group $spare_groups {lrange $group 1 2}]] distance x y
  if {$distance <= $grid_reach} {
    break
  }
  if {[llength $spare_groups] >= 100} {
    error [format "spare groups: a row point at (%.1f, %.1f) is %.1f um from the nearest of %d groups" \
      $x $y $distance [llength $spare_groups]]
  }
  lappend spare_groups [list g$index $x $y gap]
  incr index
}
puts [format "spares: %d grid groups (%d x %d cells of %.1f x %.1f um), %d at units, %d in gaps, farthest row point %.1f um" \
  $grid_groups $columns $bands $pitch_x $pitch_y [dict size $spare_units] \
  [expr {[llength $spare_groups] - $grid_groups - [dict size $spare_units]}] $distance]

# Each group stands in three rows about its centre. Every input is tied
# to the group's own tie cell and every output is left open.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set report [open $reports/spares.txt w]
puts $report "# group x y source"
set spare_count 0
set untouchable {}
foreach group $spare_groups {
  lassign $group name x y source
  puts $report [format "%s %.2f %.2f %s" $name $x $y $source]
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  set rows {{} {} {}}
  set widths {0.0 0.0 0.0}
  foreach {cell cell_master count} $spare_cells {
    set master [[ord::get_db] findMaster $cell_master]
    if {$master eq "NULL"} {
      error "no cell $cell_master in the libraries"
    }
    for {set copy 1} {$copy <= $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_${cell}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($cell eq "tielo" && [$iterm isOutputSignal])} {
          $iterm connect $tie_net
        }
      }
      if {$cell ni {sdfh icg}} {
        lappend untouchable $inst
      }
      set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
      lset rows $row [concat [lindex $rows $row] $inst]
      lset widths $row [expr {[lindex $widths $row] + [$master getWidth] / double($dbu)}]
      incr spare_count
    }
  }
  lappend untouchable $tie_net
  for {set row 0} {$row < 3} {incr row} {
    set cell_x [expr {$x - [lindex $widths $row] / 2}]
    set cell_y [expr {$y + ($row - 1.5) * $row_height}]
    foreach inst [lindex $rows $row] {
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($dbu)}]
    }
  }
}
close $report
puts "spares: [llength $spare_groups] groups, $spare_count cells"

# Combinational cells, the tie cells and the tie nets are dont_touch, so
# that no repair resizes or removes them and repair_tie_fanout leaves each
# net whole. global_connect skips dont_touch cells (ODB-0383), so their
# supply pins are joined first. The flip-flops and the clock gate stay
# free, because the tree builder stops on a dont_touch register; their
# clock pins are tied, so it never sees them.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
