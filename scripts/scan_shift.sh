#!/bin/bash
# Usage: scripts/scan_shift.sh [NETLIST]
# Shifts a pattern through every scan chain in Icarus and holds scan_out and
# each cell to build/mcv/reports/scan_chains.txt. NETLIST defaults to final.v
# once it exists, else the netlist of scan.odb.
set -euo pipefail
source scripts/gate_netlist.sh

build=${BUILD_DIR:-build/mcv}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
chains=$build/reports/scan_chains.txt
work=$build/scan_shift
mkdir -p "$work"

if [ ! -f "$chains" ]; then
  echo "SCAN CHECK FAIL: $chains does not exist"
  exit 1
fi
if [ $# -gt 0 ]; then
  netlist=$1
elif [ -f "$build/final.v" ]; then
  netlist=$build/final.v
elif [ -f "$build/scan.odb" ]; then
  netlist=$work/scan.v
  NETLIST_DB=$build/scan.odb NETLIST_OUT=$netlist BUILD_DIR=$build \
    openroad -no_init -no_splash -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1
else
  echo "SCAN CHECK FAIL: neither $build/final.v nor $build/scan.odb exists"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "SCAN CHECK FAIL: $netlist does not exist"
  exit 1
fi

# Lengths count the scan cells alone, since the lockup latch adds no stage.
# Every other row must follow its chain's last one.
awk -v lengths="$work/lengths.hex" -v cells="$work/scan_cells.vh" '
  /^#/ { next }
  NF != 5 { print "unreadable row: " $0; bad = 1; next }
  $2 == "-" { next }
  $2 != count[$1] + 0 { print "chain " $1 " position " $2 " out of order"; bad = 1 }
  { count[$1]++; printf "    probe(%d, %d, dut.\\%s .QN);\n", $1, $2, $3 > cells }
  END {
    for (chain = 0; chain < 16; chain++) {
      if (!count[chain]) { print "chain " chain " is empty"; bad = 1 }
      printf "%x\n", count[chain] > lengths
    }
    exit bad
  }' "$chains" || { echo "SCAN CHECK FAIL: $chains cannot be read"; exit 1; }

gate_netlist "$netlist"

if ! iverilog -g2012 -I tests -I "$work" -o "$work/scan.vvp" -s scan_shift_tb tests/scan_shift_tb.v \
    "$work/cells.v" sim/*.v "$work/netlist.v" > "$work/compile.log" 2>&1; then
  head -n 20 "$work/compile.log"
  echo "SCAN CHECK FAIL: the testbench does not compile, see $work/compile.log"
  exit 1
fi
vvp -n "$work/scan.vvp" +lengths="$work/lengths.hex" > "$work/scan.log" 2>&1 || true
tail -n 25 "$work/scan.log"
if ! grep -q "^SCAN CHECK PASS" "$work/scan.log"; then
  echo "SCAN CHECK FAIL: see $work/scan.log"
  exit 1
fi
