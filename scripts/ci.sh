#!/usr/bin/env bash
# Checks run on every landing
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
THREADS=${THREADS:-8}
started=$(date +%s)
passed=0
failed=0
results=()

step() {
  echo
  echo "== $1"
}

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    results+=("pass  $1")
  else
    failed=$((failed + 1))
    results+=("FAIL  $1")
  fi
}

run() {
  local name=$1
  shift
  step "$name"
  set +e
  "$@"
  local status=$?
  set -e
  record "$name" $status
}

# Expect a command to fail and to print a given line
run_failing() {
  local name=$1
  local says=$2
  shift 2
  step "$name (must fail)"
  set +e
  local output
  output=$("$@" 2>&1)
  local status=$?
  set -e
  echo "$output" | tail -20
  if [ $status -ne 0 ] && echo "$output" | grep -q -- "$says"; then
    record "$name" 0
  else
    echo "expected a failure that prints: $says"
    record "$name" 1
  fi
}

signoff_check() {
  local out=$1
  shift
  signoff run -j "$THREADS" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ $status -eq 0 ] || return $status
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$out.log"
}

mkdir -p build/ci
ZONE_RESULTS=build/zic_zone/flow/results/ihp-sg13g2/zic_zone/base
TOP_RESULTS=build/zic_top/flow/results/ihp-sg13g2/zic_top/base

# Reference model
run "model self-checks" python3 model/test_model.py
run "cases equal the generator's output" bash -c "python3 model/gen_cases.py >/dev/null && git diff --exit-code --stat tests/cases"

# Function at both levels, each run in the background beside the zone's
# flow (about 15 minutes each, mostly mutants), its output kept in a log of
# its own and printed when it has ended
background() {
  local out=$1
  shift
  (
    set +e
    signoff_check "$out" "$@" >"$out.out" 2>&1
    echo $? >"$out.status"
  ) &
}
collect() {
  local name=$1
  local out=$2
  local pid=$3
  step "$name"
  wait "$pid" || true
  cat "$out.out" 2>/dev/null || echo "no output from $name"
  if [ -f "$out.status" ]; then
    record "$name" "$(cat "$out.status")"
  else
    echo "$name ended without a status"
    record "$name" 1
  fi
}
rm -f build/ci/zone_function.status build/ci/top_function.status
background build/ci/zone_function signoff/zic_zone.toml --only lock,design,bench,coverage,mutants
zone_function=$!
background build/ci/top_function signoff/zic_top.toml --only lock,design,bench,coverage,mutants
top_function=$!

# Zone flow through placement
run "zone: synthesis, floorplan, placement" make --no-print-directory NUM_CORES="$THREADS" zone-place
run "zone: early sign-off on the placed database" signoff_check build/ci/zone_early signoff/zic_zone.toml --early "$ZONE_RESULTS/3_place.odb"
run "zone: floorplan and scan targets" env CHECK_LEVEL=zic_zone CHECK_ODB="$ZONE_RESULTS/3_place.odb" \
  CHECK_CONFIG=flow/zic_zone/config.mk CHECK_CHAINS=build/zic_zone/scan_chains.txt \
  openroad -exit -no_splash scripts/check_floorplan.tcl
run "spoil the zone floorplan" env CHECK_ODB="$ZONE_RESULTS/3_place.odb" CHECK_BAD_ODB=build/ci/spoiled.odb \
  openroad -exit -no_splash scripts/spoil_floorplan.tcl
run_failing "floorplan check on the spoiled floorplan" "FAIL  coefficient macro" \
  env CHECK_LEVEL=zic_zone CHECK_ODB=build/ci/spoiled.odb CHECK_CONFIG=flow/zic_zone/config.mk \
  CHECK_CHAINS=build/zic_zone/scan_chains.txt openroad -exit -no_splash scripts/check_floorplan.tcl

run "zone: layout checks on a spoiled copy" make --no-print-directory zone-check-spoiled

# Top constraints on its synthesized netlist, with the zone as a hard macro
run "zone: abstract views from the placement" make --no-print-directory NUM_CORES="$THREADS" ZONE_VIEW_STAGE=3_place zone-views
run "top: synthesis" make --no-print-directory NUM_CORES="$THREADS" ZONE_VIEW_STAGE=3_place top-synth
run "top: early sign-off on the synthesized netlist" signoff_check build/ci/top_early signoff/zic_top.toml --early "$TOP_RESULTS/1_2_yosys.v"

# Four-state reset check of the RTL and both synthesized netlists, and of a
# copy of the RTL with a reset removed
run "four-state reset check" make --no-print-directory xcheck
run_failing "four-state reset check on a spoiled RTL copy" "FAIL" make --no-print-directory xcheck-spoiled

# The bench's run at the nominal frame rate, too long for the sign-off bench
run "bench at the nominal frame rate" make --no-print-directory bench-nominal

# Re-measure of minimum-area DRC markers on a drawn case: a Metal3
# rectangle joined to a via's Metal3 passes, the rectangle alone must fail
run "minimum-area re-measure on a drawn case" bash -c "klayout -b -r tests/drc_min_area/make_case.py \
  -rd out=build/ci/drc_min_area && klayout -b -r scripts/drc_min_area.py \
  -rd gds=build/ci/drc_min_area/good.gds -rd lyrdb=build/ci/drc_min_area/marker.lyrdb"
run_failing "minimum-area re-measure on the rectangle alone" "0 cleared, 1 confirmed" \
  klayout -b -r scripts/drc_min_area.py -rd gds=build/ci/drc_min_area/bad.gds \
  -rd lyrdb=build/ci/drc_min_area/marker.lyrdb

# The kit's extra DRC driver in deep mode on a drawn Metal3 rectangle under
# the minimum area, which must fail with one M3.d marker
run "extra DRC driver on a drawn violation" make --no-print-directory drc-extra-spoiled

# The extra deck on windows: Metal3 under the minimum area drawn across the
# line between two windows must fail with exactly one M3.d marker
run "extra DRC windows on a violation across two windows" make --no-print-directory drc-extra-windows-spoiled

collect "zone: lock, design, bench, coverage, mutants" build/ci/zone_function $zone_function
collect "top: lock, design, bench, coverage, mutants" build/ci/top_function $top_function

echo
echo "== summary"
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed in $(( $(date +%s) - started )) s at $THREADS threads"
[ "$failed" -eq 0 ]
