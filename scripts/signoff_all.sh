#!/usr/bin/env bash
# Whole sign-off from the committed tree
# Builds both levels to GDS with their ECOs, runs the sign-off command on both
# levels and both MBIST power configurations, then every own check, and ends
# with one table. Only SIGNOFF PASS counts as signed off, so a level that is
# OPEN makes the exit nonzero like any failed check.
#
# Work that does not depend on each other runs side by side, in lanes:
#   1. the zone's build, its antenna stage and views (THREADS)
#   2. the top's build and antenna stage (THREADS), beside the zone's
#      sign-off, its whole MBIST run, its hand-off views (SIDE_THREADS) and
#      the antenna check on the zone's own GDS (2)
#   3. the top's hand-off views and the scan and BIST lists
#   4. the top's sign-off (THREADS), beside flat timing on a parasitics run
#      of its own, the top's MBIST power run and the nominal-rate runs of
#      both levels (3), and the own checks
#      (SIDE_THREADS where a check takes threads), and the antenna check
#      on the top's GDS with the zones' layouts (2)
# With the defaults (8 and 4) the machine's 15 cores are busy but not
# oversubscribed. The zone's views are written once, by the first lane:
# later makes pass -o zone-views, since a rewrite would change the content
# that keys the top's stage stamps.
#
# SIGNOFF_ARGS is passed to the two levels' sign-off runs (--release for a
# release). SIGNOFF_ALL_DRY=1 prints each step's command and runs none;
# with SIGNOFF_ALL_DRY_FAIL=STEP that step fails, to see the table and the
# exit status follow.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
THREADS=${THREADS:-8}
SIDE=${SIDE_THREADS:-4}
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
DRY=${SIGNOFF_ALL_DRY:-0}
BUILD=build
# A dry run keeps its own logs, since it empties the step table first
LOGS=$BUILD/signoff-all
[ "$DRY" = 1 ] && LOGS=$BUILD/signoff-all-dry
mkdir -p "$LOGS/steps"
rm -f "$LOGS"/steps/*
MAKE_TOP=(make --no-print-directory -o zone-views)

# Every step in the table's order
STEPS=(zone-build top-build signoff-zone mbist-zone handoff-zone antenna-zone handoff
       signoff-top flat-parasitics flat-timing mbist-top nominal-zone nominal-top
       broadcast hub scan-sim xcheck zone-check top-check top-edge-area
       top-opening handoff-check bist-faults antenna-edge)

# Run one step into its own log and keep its line for the table
step() {
  local name=$1
  local figure_pattern=$2
  shift 2
  local log=$LOGS/$name.log
  echo "== $name ($(date -u +%H:%M:%S))"
  local start=$SECONDS
  local status
  if [ "$DRY" = 1 ]; then
    echo "$*" >"$log"
    sleep 1
    status=0
    [ "$name" = "${SIGNOFF_ALL_DRY_FAIL:-}" ] && status=1
  else
    "$@" >"$log" 2>&1
    status=$?
  fi
  local took=$((SECONDS - start))
  local figure=""
  if [ -n "$figure_pattern" ]; then
    figure=$(grep -a -E -- "$figure_pattern" "$log" | tail -1 | cut -c1-70)
  fi
  local verdict=pass
  [ $status -eq 0 ] || verdict=FAIL
  printf '%-22s %-5s %6ss  %s\n' "$name" "$verdict" "$took" "$figure" >"$LOGS/steps/$name"
  echo "   $name: $verdict in ${took}s, log $log"
  return $status
}

# A step that could not run because an earlier one failed
not_run() {
  local name=$1
  local reason=$2
  printf '%-22s %-5s %6ss  %s\n' "$name" "FAIL" 0 "not run: $reason" >"$LOGS/steps/$name"
}

# Require SIGNOFF PASS from a sign-off run
signoff_pass() {
  local out=$1
  local cores=$2
  shift 2
  local verdict_log=$LOGS/$(basename "$out").verdict
  # shellcheck disable=SC2086
  signoff run -j "$cores" --out "$out" "$@" $SIGNOFF_ARGS | tee "$verdict_log"
  local status=${PIPESTATUS[0]}
  [ $status -eq 0 ] || return $status
  grep -q "^SIGNOFF PASS" "$verdict_log"
}

# Require a completed power run with its verdict
signoff_power() {
  local out=$1
  local cores=$2
  shift 2
  signoff run -j "$cores" --out "$out" "$@"
}

# Lane 1: the zone
if ! step zone-build "" make --no-print-directory NUM_CORES="$THREADS" zone-views; then
  for name in "${STEPS[@]:1}"; do not_run "$name" "zone-build failed"; done
else
  # Lane 2: the top's build beside the zone's sign-off and hand-off
  (
    step signoff-zone "^SIGNOFF" signoff_pass "$BUILD/signoff/zic_zone" "$SIDE" signoff/zic_zone.toml
    # Run the zone's MBIST configuration whole: the top's MBIST power run
    # counts a zone only at a whole run that ended PASS or OPEN
    step mbist-zone "^SIGNOFF" signoff_power "$BUILD/signoff/zic_zone_mbist" "$SIDE" \
      signoff/zic_zone_mbist.toml $SIGNOFF_ARGS
    step handoff-zone "" "${MAKE_TOP[@]}" NUM_CORES="$SIDE" handoff-zone
    step antenna-zone "antenna-edge: (PASS|FAIL|ERROR)" make --no-print-directory antenna-zone ANTENNA_THREADS=2
  ) &
  zone_lane=$!
  step top-build "" "${MAKE_TOP[@]}" NUM_CORES="$THREADS" top-antenna
  top_status=$?
  wait $zone_lane
  if [ $top_status -ne 0 ]; then
    for name in handoff signoff-top flat-parasitics flat-timing mbist-top nominal-top broadcast hub scan-sim \
                top-check top-edge-area top-opening handoff-check bist-faults antenna-edge; do
      not_run "$name" "top-build failed"
    done
    # The zone's own runs and checks still run
    # shellcheck disable=SC2086
    step nominal-zone "^SIGNOFF" signoff_power "$BUILD/signoff/zic_zone_nominal" "$SIDE" \
      signoff/zic_zone_nominal.toml $SIGNOFF_ARGS
    step xcheck "FAIL|PASS|pass" make --no-print-directory xcheck
    step zone-check "FAIL|PASS|pass" make --no-print-directory zone-check
  else
    # Lane 3: the top's hand-off views and lists
    step handoff "" "${MAKE_TOP[@]}" NUM_CORES="$THREADS" handoff-top handoff-lists

    # Lane 4: the top's sign-off beside flat timing and the own checks
    (
      step signoff-top "^SIGNOFF" signoff_pass "$BUILD/signoff/zic_top" "$THREADS" signoff/zic_top.toml
    ) &
    top_lane=$!
    (
      if step flat-parasitics "^SIGNOFF" signoff run signoff/zic_top.toml -j 3 --only parasitics \
           --out "$BUILD/signoff/zic_top_flat"; then
        step flat-timing "^flat: (summary|result|verdict)|FAIL|PASS" \
          make --no-print-directory flat-timing FLAT_TOP="$BUILD/signoff/zic_top_flat" FLAT_JOBS=3
      else
        not_run flat-timing "flat-parasitics failed"
      fi
      step mbist-top "^SIGNOFF" signoff_power "$BUILD/signoff/zic_top_mbist" 3 \
        signoff/zic_top_mbist.toml --only power,ir
      # The nominal-rate configurations: the zone's whole, then the top's
      # power and IR, which count each zone at that run
      if step nominal-zone "^SIGNOFF" signoff_power "$BUILD/signoff/zic_zone_nominal" 3 \
           signoff/zic_zone_nominal.toml $SIGNOFF_ARGS; then
        step nominal-top "^SIGNOFF" signoff_power "$BUILD/signoff/zic_top_nominal" 3 \
          signoff/zic_top_nominal.toml --only power,ir
      else
        not_run nominal-top "nominal-zone failed"
      fi
    ) &
    flat_lane=$!
    (
      step broadcast "broadcast|FAIL|PASS" make --no-print-directory broadcast-check
      step hub "spread|FAIL|PASS" make --no-print-directory top-hub
      step scan-sim "chains|FAIL|PASS" make --no-print-directory scan-sim
      step xcheck "FAIL|PASS|pass" make --no-print-directory xcheck
      step zone-check "FAIL|PASS|pass" make --no-print-directory zone-check
      step top-check "FAIL|PASS|pass" make --no-print-directory top-check
      step top-edge-area "misses|FAIL|PASS" make --no-print-directory top-edge-area
      step top-opening "Metal3|Metal5|overflow" "${MAKE_TOP[@]}" NUM_CORES="$SIDE" top-opening
      step handoff-check "FAIL|PASS|pass" make --no-print-directory handoff-check
      step bist-faults "FAIL|PASS|pass" make --no-print-directory bist-faults
    ) &
    checks_lane=$!
    (
      step antenna-edge "antenna-edge: (PASS|FAIL|ERROR)" make --no-print-directory antenna-edge ANTENNA_THREADS=2
    ) &
    antenna_lane=$!
    wait $top_lane $flat_lane $checks_lane $antenna_lane
  fi
fi

# Summary, in the steps' order; a step with no line did not finish
echo
echo "== summary ($(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . || echo ', with uncommitted changes'))"
{
  printf '%-22s %-5s %7s  %s\n' step result time "last line"
  for name in "${STEPS[@]}"; do
    if [ -f "$LOGS/steps/$name" ]; then
      cat "$LOGS/steps/$name"
    else
      printf '%-22s %-5s %6ss  %s\n' "$name" "FAIL" 0 "no result: the step did not finish"
    fi
  done
} | tee "$LOGS/summary.txt"
failed=$(grep -c -E '^[^ ]+ +FAIL ' "$LOGS/summary.txt")
echo "$failed of ${#STEPS[@]} steps failed" | tee -a "$LOGS/summary.txt"
[ "$failed" -eq 0 ]
