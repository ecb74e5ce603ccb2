#!/bin/bash
# The antenna stage of one level (make zone-antenna, top-antenna)
#
#   bash scripts/antenna_stage.sh zic_zone|zic_top
#
# Runs the strict antenna check (scripts/antenna_edge.py) on the level's
# final GDS. While a gate breaks the rule, one repair round follows:
#   1. scripts/antenna_plan.py puts a diode on a free site under a wire of the
#      piece of the gate's net that carries the worst level's ratio, so that
#      the diode is joined on that level (the check counts a diode only from
#      the level that joins it);
#   2. make antenna-apply-LEVEL places the diodes and routes their nets again
#      on the routed database, 5_route.odb, in place
#      (flow/common/antenna_repair.tcl);
#   3. scripts/antenna_plan.py --verify reads the routed wires and says
#      whether each diode is joined on its level;
#   4. make antenna-final-LEVEL runs the final stage again.
# The stage passes when the check passes, and fails when the check cannot
# run, when a gate has no repair, or when the check still fails after
# ANTENNA_ROUNDS rounds (3). Each round's check, plan and logs stay in
# build/LEVEL/antenna_stage/round-N.
set -u
level=${1:?level}
case $level in
  zic_zone) check_level=(--level zic_zone) ;;
  zic_top) check_level=(--level zic_top) ;;
  *) echo "antenna stage: unknown level $level"; exit 2 ;;
esac
ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 2
BUILD=${BUILD:-$ROOT/build}
results=$BUILD/$level/flow/results/ihp-sg13g2/$level/base
out=$BUILD/$level/antenna_stage
rounds=${ANTENNA_ROUNDS:-3}
threads=${ANTENNA_THREADS:-3}
cores=${NUM_CORES:-8}
rm -rf "$out"
mkdir -p "$out"

for round in $(seq 0 "$rounds"); do
  dir=$out/round-$round
  mkdir -p "$dir"
  echo "antenna stage: $level round $round: strict antenna check"
  openroad -python -exit -no_splash scripts/antenna_edge.py "${check_level[@]}" --threads "$threads" \
    --out "$dir" --markers "$dir/markers.json" >"$dir/check.log" 2>&1
  status=$?
  grep -E "^(class|into|out of|zone to|top port|inside|fill)|antenna-edge: (FAIL|PASS|ERROR)" "$dir/check.log"
  if [ $status -eq 0 ]; then
    echo "antenna stage: $level PASS after $round repair rounds"
    exit 0
  fi
  if [ $status -ne 1 ]; then
    echo "antenna stage: $level ERROR: the check exited $status (see $dir/check.log)"
    exit 1
  fi
  if [ "$round" -eq "$rounds" ]; then
    echo "antenna stage: $level FAIL: the check still fails after $rounds repair rounds"
    exit 1
  fi
  next=$((round + 1))
  openroad -python -exit -no_splash scripts/antenna_plan.py --odb "$results/5_route.odb" \
    --markers "$dir/markers.json" --plan "$dir/plan.txt" --prefix "antenna_fix_${next}_" >"$dir/plan.log" 2>&1
  status=$?
  grep "^antenna-plan" "$dir/plan.log"
  if [ $status -ne 0 ]; then
    echo "antenna stage: $level FAIL: the plan exited $status (see $dir/plan.log)"
    exit 1
  fi
  cp "$results/5_route.odb" "$dir/5_route_before.odb"
  if ! make --no-print-directory NUM_CORES="$cores" "antenna-apply-$level" ANTENNA_PLAN="$dir/plan.txt" \
      ANTENNA_DRC="$dir/antenna_drc.rpt" >"$dir/apply.log" 2>&1; then
    echo "antenna stage: $level FAIL: the repair stopped (see $dir/apply.log)"
    exit 1
  fi
  grep -E "^antenna repair|DRT-0199" "$dir/apply.log" | tail -8
  if [ -s "$dir/antenna_drc.rpt" ]; then
    echo "antenna stage: $level FAIL: the router left violations ($dir/antenna_drc.rpt)"
    exit 1
  fi
  openroad -python -exit -no_splash scripts/antenna_plan.py --odb "$results/5_route.odb" \
    --verify "$dir/plan.txt" >"$dir/verify.log" 2>&1
  grep "^antenna-plan" "$dir/verify.log"
  if ! make --no-print-directory NUM_CORES="$cores" "antenna-final-$level" >"$dir/final.log" 2>&1; then
    echo "antenna stage: $level FAIL: the final stage stopped (see $dir/final.log)"
    exit 1
  fi
done
