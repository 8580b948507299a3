#!/bin/sh
odb=${1:-build/flow/results/asap7/amboseli_dpd/base/6_final.odb}
out=${TARGETS_OUT:-build/checks/targets}
threads=${TARGETS_THREADS:-4}
mkdir -p "$out"
rm -f "$out"/*.log

if [ ! -f "$odb" ]; then
  echo "TARGETS FAIL: $odb does not exist"
  exit 1
fi
if [ ! -f "$FLOW_VARS" ]; then
  echo "TARGETS FAIL: the flow's settings FLOW_VARS ($FLOW_VARS) do not exist"
  exit 1
fi

# vt mix and utilisation, then the clock trees at each corner
misses=0
for corner in layout slow fast; do
  log="$out/$corner.log"
  TARGETS_ODB="$odb" TARGETS_CORNER=$(echo $corner | sed 's/layout//') \
    openroad -exit -no_splash -threads "$threads" scripts/targets/targets.tcl >"$log" 2>&1
  grep '^FIGURE\|^TARGETS:' "$log"
  count=$(sed -n 's/^TARGETS MISSES \([0-9]*\)$/\1/p' "$log")
  if [ -z "$count" ]; then
    echo "TARGETS: the $corner session stopped early, see $log"
    count=1
  fi
  misses=$((misses + count))
done

if [ "$misses" -ne 0 ]; then
  echo "TARGETS FAIL: $misses targets missed on $odb"
  exit 1
fi
echo "TARGETS PASS: $odb"
