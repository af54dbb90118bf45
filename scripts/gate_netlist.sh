# Writes the cell models and an Icarus copy of netlist $1 into $work.
gate_netlist() {
  MODEL_DIR=$work yosys -q -c scripts/cell_models.tcl

  # taps, fillers and decaps have no ports and no model
  sed -E '/^\s*\S+\s+\S+\s*\(\);\s*$/d' "$1" > "$work/netlist.v"
}
