# Hand-off views of the routed block, one corner (CORNER, SS or FF) a
# session: the Liberty model, or with MODE the SDC of that mode. With both
# corners loaded the fast model takes the slow clock-to-output, and the SDC
# counts the port budgets from one register chosen for both corners, where
# sign-off picks one at each.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set views $build/views
file mkdir $views

read_db $build/final.odb
read_libraries $corner
read_spef $build/final.spef
set ::clock_tree_built 1

# constraints of one mode as the tree left them
if {$mode ne ""} {
  read_sdc constraints/mcv_$mode.sdc
  write_sdc -no_timestamp $views/mcv_${mode}_[string tolower $corner].sdc
} else {
  # write_timing_model counts the driving cell of the clock ports into every
  # arc (set_drive 0 does not remove it), so the model is taken from the func
  # constraints without their drivers. The integrating level times its own.
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
  read_sdc constraints/mcv_func.sdc
  set library mcv_[string tolower $corner]
  write_timing_model -library_name $library -cell_name mcv $views/$library.lib

  # The model lists the supply ports as signal inputs without arcs, which a
  # netlist of the chip leaves unconnected. They are made supply pins at the
  # corner's voltage.
  set file [open $views/$library.lib]
  set model [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    error "$library.lib has no nominal voltage"
  }
  regsub {\n( *)lu_table_template} $model "\n\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0);\n\n\\1lu_table_template" model
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    if {![regsub $pattern $model "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }" model]} {
      error "$library.lib has no supply pin $supply as written by write_timing_model"
    }
  }
  set file [open $views/$library.lib w]
  puts -nonewline $file $model
  close $file

  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/mcv.lef

    # netlist for simulation and timing without fill and taps, and one with
    # every cell and its supply pins
    set physical_only {}
    foreach cell_library [[ord::get_db] getLibs] {
      foreach master [$cell_library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views/mcv.v
    write_verilog -include_pwr_gnd $views/mcv_physical.v
  }
}
