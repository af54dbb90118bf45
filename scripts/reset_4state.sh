#!/bin/bash
# Usage: scripts/reset_4state.sh [NETLIST]
# Runs tests/reset_4state_tb.v in Icarus on the RTL and on NETLIST (default:
# final.v once it exists, else synth.v). Every variable starts unknown.
set -euo pipefail
source scripts/gate_netlist.sh

build=${BUILD_DIR:-build/mcv}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
netlist=${1:-$build/final.v}
if [ $# -eq 0 ] && [ ! -f "$netlist" ]; then
  netlist=$build/synth.v
fi
if [ ! -f "$netlist" ]; then
  echo "RESET CHECK FAIL: $netlist does not exist"
  exit 1
fi
work=$build/reset_4state
mkdir -p "$work"

gate_netlist "$netlist"

failed=0
check() {
  local name=$1
  shift
  if ! iverilog -g2012 -I tests -o "$work/$name.vvp" -s reset_4state_tb tests/reset_4state_tb.v "$@" > "$work/$name.compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/$name.compile.log" | head -n 20
    echo "FAIL  $name: does not compile, see $work/$name.compile.log"
    failed=1
    return
  fi
  vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1 || true
  if grep -q "^RESET CHECK PASS" "$work/$name.log"; then
    echo "PASS  $name: $(grep "^RESET CHECK PASS" "$work/$name.log" | cut -d: -f2-)"
  else
    grep "after release" "$work/$name.log" | head -n 20 || true
    echo "FAIL  $name: see $work/$name.log"
    failed=1
  fi
}

check rtl rtl/mcv_pkg.sv $(ls rtl/*.sv | grep -v mcv_pkg.sv) sim/*.v
check netlist "$work/cells.v" sim/*.v "$work/netlist.v"

if [ $failed -ne 0 ]; then
  echo "RESET CHECK FAIL"
  exit 1
fi
echo "RESET CHECK PASS"
