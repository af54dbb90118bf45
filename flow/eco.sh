#!/bin/bash
# Timing ECO rounds on the routed database: extract, repair, route the
# changed nets, until a round finds nothing to repair or gains nothing.
set -euo pipefail

openroad="openroad -no_init -no_splash -exit -threads $THREADS"
build=$BUILD_DIR
reports=$build/reports
# Each round's routing takes most of an hour at 8 threads. A second round
# runs only if the first one's routing left a violation.
rounds=${ECO_ROUNDS:-2}

rm -f "$build"/eco_*.odb "$build"/eco_*.spef "$build"/eco_*.stop "$build"/eco_*_clear.txt \
  "$build"/eco_score.txt "$build"/eco_measure_*.txt "$reports"/eco.txt
cp "$build/route.odb" "$build/eco_0.odb"

last=0
for round in $(seq 1 "$rounds"); do
  EXTRACT_STAGE=eco_$((round - 1)) $openroad flow/extract.tcl > "$reports/eco_${round}_extract.log" 2>&1
  ECO_ROUND=$round $openroad flow/eco.tcl > "$reports/eco_${round}_repair.log" 2>&1
  if [ -f "$build/eco_${round}.stop" ]; then
    break
  fi

  # The router can lose the access point of a pin whose old wire reaches
  # it across a worker boundary from its access points (DRT-1231, r05 to
  # r09), also in its later iterations after an hour of routing. So every
  # net is routed again from its guides unless ECO_ROUTE=incremental, which
  # routes only the changed nets and, on DRT-1231, clears those pins'
  # instances and tries again, three times at most.
  if [ "${ECO_ROUTE:-full}" = incremental ]; then
    routed=0
    for attempt in 1 2 3; do
      log=$reports/eco_${round}_route_${attempt}.log
      if ECO_ROUND=$round $openroad flow/eco_route.tcl > "$log" 2>&1; then
        routed=1
        break
      fi
      pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
      if [ -z "$pins" ]; then
        tail -n 20 "$log"
        echo "eco: round $round routing failed, see $log" >&2
        exit 1
      fi
      for pin in $pins; do
        echo "${pin%/*}" >> "$build/eco_${round}_clear.txt"
      done
      echo "eco: round $round try $attempt lost pin access on:" $pins >> "$reports/eco.txt"
    done
    if [ "$routed" = 0 ]; then
      echo "eco: round $round routes every net again from its guides" >> "$reports/eco.txt"
      ECO_ROUND=$round ECO_CLEAR_ALL=1 $openroad flow/eco_route.tcl > "$reports/eco_${round}_route_all.log" 2>&1
    fi
  else
    ECO_ROUND=$round ECO_CLEAR_ALL=1 $openroad flow/eco_route.tcl > "$reports/eco_${round}_route_all.log" 2>&1
  fi
  last=$round
done

# figures of the last round's routing when no later round read them
if [ ! -f "$build/eco_$((last + 1)).stop" ]; then
  EXTRACT_STAGE=eco_$last $openroad flow/extract.tcl > "$reports/eco_final_extract.log" 2>&1
  ECO_ROUND=$((last + 1)) ECO_REPORT_ONLY=1 $openroad flow/eco.tcl > "$reports/eco_final_report.log" 2>&1
fi
# A round's routing from guides can leave it worse than the round before
# (slack moved 6 ps either way in r10 and r12), so the stage keeps the best
# database of rounds 0 (the route) to $last, read by the round after it:
# fewest slew and capacitance violations, then least negative slack (setup
# at SS plus hold at FF), then fewest clock nets over 50 ps at SS, then the
# later round.
for k in $(seq 0 "$last"); do
  if [ ! -s "$build/eco_measure_$((k + 1)).txt" ]; then
    echo "eco: no figures for the database of round $k" >&2
    exit 1
  fi
done
best=$(for k in $(seq 0 "$last"); do
  echo "$k $(cat "$build/eco_measure_$((k + 1)).txt")"
done | awk 'NF != 5 { print "bad"; exit } { neg = ($2 < 0 ? $2 : 0) + ($3 < 0 ? $3 : 0); printf "%d %d %.3f %d\n", $1, $4, -neg, $5 }' |
  sort -k2,2n -k3,3g -k4,4n -k1,1nr | head -n 1 | cut -d' ' -f1)
case "$best" in
  ''|*[!0-9]*) echo "eco: cannot rank the rounds' figures" >&2; exit 1 ;;
esac
ECO_LAST=$best $openroad flow/eco_fill.tcl > "$reports/eco_fill.log" 2>&1
echo "eco: final database from round $best of rounds 0 to $last" >> "$reports/eco.txt"
