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
