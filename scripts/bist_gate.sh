#!/bin/bash
# Usage: scripts/bist_gate.sh [NETLIST]
# Runs memory BIST on NETLIST (default build/mcv/final.v) in Icarus with
# tests/bist_gate_tb.v, once as built and once with a stuck bit forced on
# the read data of u_range_a.
set -euo pipefail
source scripts/gate_netlist.sh

build=${BUILD_DIR:-build/mcv}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
netlist=${1:-$build/final.v}
if [ ! -f "$netlist" ]; then
  echo "BIST GATE FAIL: $netlist does not exist"
  exit 1
fi
work=$build/bist_gate
mkdir -p "$work"

gate_netlist "$netlist"

# Registers start from a random value, as in silicon. Left unknown, a
# register without reset that BIST loads in its first cycle stays unknown
# through the gate logic, which is pessimistic in four states.
sed -i -E 's/^(\s*reg\s+\w+)\s*;/\1 = $random;/' "$work/cells.v"

if ! iverilog -g2012 -I tests -o "$work/bist.vvp" -s bist_gate_tb tests/bist_gate_tb.v \
    "$work/cells.v" sim/*.v "$work/netlist.v" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -n 20
  echo "BIST GATE FAIL: the testbench does not compile, see $work/compile.log"
  exit 1
fi

failed=0
for run in pass fault; do
  vvp -n "$work/bist.vvp" +run=$run > "$work/$run.log" 2>&1 || true
  grep -E "^(run|BIST done|BIST_STATUS|group|error)" "$work/$run.log" || true
  if grep -q "^BIST GATE PASS: run $run" "$work/$run.log"; then
    echo "PASS  $run: $(grep "^BIST GATE PASS" "$work/$run.log" | sed 's/^[^,]*, //')"
  else
    grep -v -E "^(run|BIST done|BIST_STATUS|group|error)" "$work/$run.log" | tail -n 3 || true
    echo "FAIL  $run: see $work/$run.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "BIST GATE FAIL"
  exit 1
fi
echo "BIST GATE PASS"
