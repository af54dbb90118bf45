set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(BUILD_DIR)
set reports $build/reports

# technology, both flavours of cells, SRAMs
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

# Liberty of one corner: SS for the flow, FF for hold
proc read_libraries {corner} {
  global platform macro_names
  set lib_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
  }
}

# centre of an odb object's bounding box, in um
proc centre {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# mean of the centres of odb objects, in um
proc centroid {objects} {
  set xs {}
  set ys {}
  foreach object $objects {
    lassign [centre $object] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]]
}

# cells that the flow never picks
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
  # SLVT is held back until timing repair asks for it
  set_dont_use {*_ASAP7_75t_SL}
}

proc set_flow_rc {} {
  global platform
  source $platform/setRC.tcl
  # signal wires per layer as extraction gave them on a routed database
  source $::flow_dir/layer_rc.tcl
  # the kit gives the top layers no resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Bump sites over the block: one array at 50 um pitch whose sites alternate
# between VDD and VSS in both directions, the first at 25 um from the die
# origin. A site counts when its centre lies on the die.
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
proc bump_sites {width height} {
  global bump_pitch bump_offset
  set sites {}
  for {set column 0} {$bump_offset + $column * $bump_pitch < $width} {incr column} {
    for {set row 0} {$bump_offset + $row * $bump_pitch < $height} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$bump_offset + $column * $bump_pitch}] [expr {$bump_offset + $row * $bump_pitch}]]
    }
  }
  return $sites
}

# Feed points of the drop analysis, read from the sources lines of a
# sign-off power file. Each must lie on a bump pad of its own net. Writes
# NET.vsrc into folder and gives, for each net, its point count and pads.
proc write_feed_points {sources_file folder supply} {
  global bump_pad
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set sites [bump_sites [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set stream [open $sources_file]
  set sources [read $stream]
  close $stream

  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set feeds {}
  foreach net {VDD VSS} volts [list $supply 0.0] {
    if {![regexp -line "^sources\\.$net = (.*)\$" $sources -> points]} {
      error "$sources_file has no feed points for $net"
    }
    set found [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points]
    if {![llength $found]} {
      error "$sources_file gives no M9 feed point for $net"
    }
    set stream [open $folder/$net.vsrc w]
    foreach {-> x y} $found {
      set pad {}
      foreach site $sites {
        lassign $site site_net site_x site_y
        if {$site_net eq $net && abs($x - $site_x) <= $bump_pad / 2 && abs($y - $site_y) <= $bump_pad / 2} {
          set pad $site
        }
      }
      if {$pad eq ""} {
        error "feed point ($x, $y) of $net lies on no $net bump pad"
      }
      dict set feeds $net pads $pad 1
      puts $stream "$x, $y, 1.6, $volts"
    }
    close $stream
    dict set feeds $net points [expr {[llength $found] / 3}]
  }
  return $feeds
}

# A spare's inputs (and a tie cell's output) on its group's tie net, its
# other outputs open and its supply pins on the rails
proc check_spare_pins {inst group cell} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] || ($cell eq "tielo" && [$iterm isOutputSignal])} {
      if {$name ne "${group}_low"} {
        error "$pin is on '$name', not on its tie net ${group}_low"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "spare output $pin drives $name"
    } elseif {[$iterm getSigType] in {POWER GROUND} && $name ni {VDD VSS}} {
      error "spare supply pin $pin is not on VDD or VSS"
    }
  }
}
