#!/bin/bash
# Compare the stage digests of two build folders of one commit, in flow
# order, and name the first stage whose result differs. Exits 1 on any
# difference or missing digest.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD_A BUILD_B (each a build/mcv folder)" >&2
  exit 2
fi

status=0
first=""
for stage in synth floorplan pdn place scan cts global_route route eco finish; do
  for build in "$1" "$2"; do
    if [ ! -s "$build/digests/$stage.md5" ]; then
      echo "$stage: no digest in $build"
      status=1
      continue 2
    fi
  done
  a=$(cut -d' ' -f1 "$1/digests/$stage.md5")
  b=$(cut -d' ' -f1 "$2/digests/$stage.md5")
  if [ "$a" = "$b" ]; then
    echo "$stage: same ($a)"
  else
    echo "$stage: differs ($a, $b)"
    status=1
    first=${first:-$stage}
  fi
done
if [ -n "$first" ]; then
  echo "first stage that differs: $first"
fi
exit $status
