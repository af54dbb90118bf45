source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] annotation.tcl]

proc fail {text} {
  puts "CLOCK SKEW FAIL: $text"
  exit 1
}

set database $build/final.odb
set parasitics $build/final.spef
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
read_db $database

# all three corners, each with the one SPEF of the kit's extraction rules
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $corner
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc constraints/mcv_func.sdc

if {[catch {open_drivers $parasitics} open]} {
  fail $open
}
set unread [dict get $open inputs]

# register arrivals, clock gates and SRAMs left out
set registers [register_arrivals]
foreach clock {core_clk cfg_clk} {
  foreach corner $corners {
    if {![dict exists $registers $clock $corner] || ![dict size [dict get $registers $clock $corner]]} {
      fail "no register clock arrival for $clock at $corner"
    }
  }
}

# SRAM clock pins, measured like the registers: midway between the early
# and the late arrival of the rising edge. The late arrival is kept as
# well, because the tree stage compares that one with the register mean.
set sram_pins {}
set srams {}
set sram_late {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set name [get_full_name $pin]
    lappend sram_pins $name
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {[dict size $found] != 1} {
      fail "$name is reached by [dict size $found] clocks, not one"
    }
    set late [::clock_arrival::edges $vertex rise max]
    dict for {clock times} $found {
      foreach corner $corners {
        if {![dict exists $times $corner] || ![dict exists $late [list $clock $corner rise]]} {
          fail "$name has no clock arrival at $corner"
        }
        dict set srams $clock $corner $name [expr {[dict get $times $corner] * 1e12}]
        dict set sram_late $name $corner [expr {[dict get $late [list $clock $corner rise]] * 1e12}]
      }
    }
  }
}
if {[llength $sram_pins] != 15} {
  fail "[llength $sram_pins] SRAM clock pins found, 15 expected"
}

proc span {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set lines [list "Clock arrivals in $database with $parasitics, func mode, 5% OCV," \
  "each midway between the early and the late arrival (ps)." ""]
lappend lines [format "%-9s %-6s %9s %6s %6s %6s %6s %9s %8s %7s %16s %10s %6s" \
  clock corner registers mean min max skew "SRAM pins" earliest latest "from mean" "with SRAMs" added]
set means {}
foreach clock {core_clk cfg_clk} {
  foreach corner $corners {
    set times [dict values [dict get $registers $clock $corner]]
    set average [mean $times]
    dict set means $clock $corner $average
    lassign [span $times] low high
    set skew [expr {$high - $low}]
    set row [format "%-9s %-6s %9d %6.1f %6.1f %6.1f %6.1f" $clock $corner [llength $times] $average $low $high $skew]
    if {[dict exists $srams $clock $corner]} {
      set pins [dict values [dict get $srams $clock $corner]]
      lassign [span $pins] first last
      lassign [span [concat $times $pins]] all_low all_high
      set total [expr {$all_high - $all_low}]
      append row [format " %9d %8.1f %7.1f %16s %10.1f %6.1f" [llength $pins] $first $last \
        [format "%+.1f to %+.1f" [expr {$first - $average}] [expr {$last - $average}]] $total [expr {$total - $skew}]]
    } else {
      append row [format " %9d %8s %7s %16s %10.1f %6.1f" 0 - - - $skew 0.0]
    }
    lappend lines $row
  }
}

lappend lines "" "SRAM clock pins against the register mean of their clock (ps): arrival" \
  "midway and its offset from the mean, and the late arrival's offset" ""
set header [format "%-36s %-9s" pin clock]
foreach corner $corners {
  append header [format " %7s %7s %7s" $corner offset late]
}
lappend lines $header
foreach name [lsort $sram_pins] {
  dict for {clock by_corner} $srams {
    if {![dict exists $by_corner [lindex $corners 0] $name]} continue
    set row [format "%-36s %-9s" $name $clock]
    foreach corner $corners {
      set arrival [dict get $by_corner $corner $name]
      set average [dict get $means $clock $corner]
      append row [format " %7.1f %+7.1f %+7.1f" $arrival [expr {$arrival - $average}] \
        [expr {[dict get $sram_late $name $corner] - $average}]]
    }
    lappend lines $row
  }
}
lappend lines "" "Drivers without parasitics, each an input that nothing reads: [expr {[llength $unread] ? [join $unread {, }] : {none}}]"
lappend lines "Output pins left open, without parasitics: [llength [dict get $open outputs]]"

file mkdir $reports
set stream [open $reports/clock_skew.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
