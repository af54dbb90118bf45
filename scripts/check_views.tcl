# VIEWS_DIR=build/mcv/views openroad -no_init -exit scripts/check_views.tcl
# (make check-views), with PLATFORM_DIR set

set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set failures 0

proc result {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr ::failures
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Rows of the first list-table at or after the first line matching start,
# each row a list of its cells with whitespace folded
proc table_rows {path start} {
  set lines [split [read_text $path] \n]
  set first [lsearch -glob $lines $start]
  if {$first < 0} {
    error "$path has no line $start"
  }
  set rows {}
  set inside 0
  foreach line [lrange $lines $first end] {
    if {!$inside} {
      set inside [string match "*.. list-table::*" $line]
      continue
    }
    if {[regexp {^   \* - ?(.*)$} $line -> cell]} {
      lappend rows [list $cell]
    } elseif {[regexp {^     - ?(.*)$} $line -> cell]} {
      set row [lindex $rows end]
      lset rows end [lappend row $cell]
    } elseif {[regexp {^       +(\S.*)$} $line -> more]} {
      lset rows end end "[lindex $rows end end] $more"
    } elseif {[regexp {^\S} $line]} {
      break
    }
  }
  if {![llength $rows]} {
    error "$path has no table after $start"
  }
  return [lrange $rows 1 end]
}

# ports of the interface: name {direction width edge}
set interface [file join [file dirname [info script]] .. doc interface.rst]
set expected {}
foreach row [table_rows $interface Ports] {
  lassign $row edge names directions widths
  set names [regexp -all -inline {``([a-z0-9_]+)``} $names]
  set names [lmap {quoted name} $names {set name}]
  set directions [split [string map {" " ""} $directions] ,]
  set widths [split [string map {" " ""} $widths] ,]
  if {![llength $names] || [llength $directions] != [llength $names] || [llength $widths] != [llength $names]} {
    error "interface: unparsed port row: $row"
  }
  foreach name $names direction $directions width $widths {
    dict set expected $name [list [dict get {in input out output} $direction] $width $edge]
  }
}

# outline and pin edges of the specification
set spec [file join [file dirname [info script]] .. doc spec.rst]
if {![regexp {The die is ([0-9.]+)\s+by\s+([0-9.]+)\s+um} [read_text $spec] -> die_width die_height]} {
  error "specification: no die size"
}
set edges {}
foreach row [table_rows $spec "*list-table:: Pin edges"] {
  lassign $row edge ports count layers
  dict set edges $edge [list $count [split [string map {" " ""} $layers] ,]]
}
puts "specification: die $die_width by $die_height um, [dict size $expected] ports in the interface"
dict for {edge entry} $edges {
  puts "specification: $edge edge, [lindex $entry 0] pins on [join [lindex $entry 1] {, }]"
}

# LEF: pins by port and bit, with their edge and layers
set lef $views/mcv.lef
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  set master [[ord::get_db] findMaster mcv]
  if {$master eq "NULL"} {
    error "no macro mcv"
  }
} message]} {
  result 0 "lef $lef unreadable: $message"
  set master NULL
}

set lef_ports {}
set lef_supplies {}
if {$master ne "NULL"} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set tolerance 0.005
  result [expr {abs($width / double($dbu) - $die_width) <= $tolerance && abs($height / double($dbu) - $die_height) <= $tolerance}] \
    [format "lef: SIZE %g BY %g against the die %s by %s um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $die_width $die_height]

  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set lef_supplies [$mterm getName] [$mterm getSigType]
      continue
    }
    set name [$mterm getName]
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    set box [$mterm getBBox]
    set sides {}
    foreach {side touches} [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
        south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] {
      if {$touches} {
        lappend sides $side
      }
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set along [expr {[lindex $sides 0] in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    dict lappend lef_ports $name [list $bit [string tolower [$mterm getIoType]] [join $sides /] [lsort -unique $layers] [expr {$along / $dbu}]]
  }
  result [expr {$lef_supplies eq {VDD POWER VSS GROUND} || $lef_supplies eq {VSS GROUND VDD POWER}}] \
    "lef: supply pins [join [lmap {name type} $lef_supplies {list $name $type}] {, }]"
}

# Liberty: ports of cell mcv, buses with their member count
set liberty {}
foreach corner {ss ff} {
  set path $views/mcv_$corner.lib
  if {[catch {
    read_liberty $path
    set library [sta::find_liberty mcv_$corner]
    if {$library eq "NULL" || $library eq ""} {
      error "no library mcv_$corner"
    }
    set cell [$library find_liberty_cell mcv]
    if {$cell eq "NULL" || $cell eq ""} {
      error "no cell mcv"
    }
  } message]} {
    result 0 "liberty $path unreadable: $message"
    continue
  }
  set ports {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set supplies [$port name] 1
      continue
    }
    set width 1
    if {[$port is_bus]} {
      set width 0
      set members [$port member_iterator]
      while {[$members has_next]} {
        $members next
        incr width
      }
      $members finish
    }
    dict set ports [regsub {\[.*\]$} [$port bus_name] {}] [list [sta::liberty_port_direction $port] $width]
  }
  $iterator finish
  dict set liberty mcv_$corner $ports
  result [expr {[lsort [dict keys $supplies]] eq {VDD VSS}}] \
    "liberty: $path, library mcv_$corner, cell mcv, [dict size $ports] signal ports, supply pins [join [lsort [dict keys $supplies]] {, }]"
}

# every port of the interface in the three views
dict for {name entry} $expected {
  lassign $entry direction width edge
  set label [expr {$width > 1 ? "$name\[[expr {$width - 1}]:0\]" : $name}]
  set passed [dict exists $edges $edge]
  set found {}

  if {[dict exists $lef_ports $name]} {
    set bits [dict get $lef_ports $name]
    set wanted -1
    if {$width > 1} {
      set wanted {}
      for {set index 0} {$index < $width} {incr index} {
        lappend wanted $index
      }
    }
    set indices [lsort -integer [lmap pin $bits {expr {[lindex $pin 0] eq "" ? -1 : [lindex $pin 0]}}]]
    set lef_directions [lsort -unique [lmap pin $bits {lindex $pin 1}]]
    set lef_sides [lsort -unique [lmap pin $bits {lindex $pin 2}]]
    set lef_layers [lsort -unique [concat {*}[lmap pin $bits {lindex $pin 3}]]]
    set places [lmap pin $bits {lindex $pin 4}]
    if {$indices ne $wanted || $lef_directions ne $direction || $lef_sides ne $edge} {
      set passed 0
    }
    if {[dict exists $edges $edge]} {
      foreach layer $lef_layers {
        if {$layer ni [lindex [dict get $edges $edge] 1]} {
          set passed 0
        }
      }
    }
    lappend found [format "lef %d %s on %s (%s) at %.3f to %.3f um" [llength $bits] $lef_directions \
      [join $lef_sides ,] [join $lef_layers ,] [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
  } else {
    set passed 0
    lappend found "lef missing"
  }

  foreach library {mcv_ss mcv_ff} {
    if {![dict exists $liberty $library]} {
      set passed 0
      lappend found "$library not read"
      continue
    }
    set ports [dict get $liberty $library]
    if {![dict exists $ports $name]} {
      set passed 0
      lappend found "$library missing"
      continue
    }
    lassign [dict get $ports $name] lib_direction lib_width
    if {$lib_direction ne $direction || $lib_width != $width} {
      set passed 0
    }
    lappend found "$library $lib_direction $lib_width"
  }
  result $passed "$label $direction $edge: [join $found {; }]"
}

# nothing beyond the interface
foreach name [dict keys $lef_ports] {
  if {![dict exists $expected $name]} {
    result 0 "lef pin $name is not a port of the interface"
  }
}
dict for {library ports} $liberty {
  foreach name [dict keys $ports] {
    if {![dict exists $expected $name]} {
      result 0 "$library port $name is not a port of the interface"
    }
  }
}

# pins on each edge against the specification
if {$master ne "NULL"} {
  dict for {edge entry} $edges {
    lassign $entry count layers
    set pins 0
    set used {}
    dict for {name bits} $lef_ports {
      foreach pin $bits {
        if {[lindex $pin 2] eq $edge} {
          incr pins
          lappend used {*}[lindex $pin 3]
        }
      }
    }
    result [expr {$pins == $count}] "lef: $edge edge, $pins pins on [join [lsort -unique $used] {, }] (specification $count)"
  }
}

if {$failures} {
  puts "VIEWS CHECK FAIL: $failures mismatches in $views"
  exit 1
}
puts "VIEWS CHECK PASS: [dict size $expected] ports in the LEF and both Liberty models, outline and pin edges as specified"
