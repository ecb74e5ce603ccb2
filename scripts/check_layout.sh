#!/usr/bin/env bash
# Layout check of one level
set -euo pipefail
cd "$(dirname "$0")/.."
ROOT=$(pwd)
LEVEL=${1:-}
MODE=${2:-good}
if [[ ! "$LEVEL" =~ ^(zone|top)$ ]] || [[ ! "$MODE" =~ ^(good|spoiled)$ ]]; then
  echo "usage: $0 zone|top [spoiled]"
  exit 2
fi
WORK=$ROOT/build/layoutcheck/$LEVEL
ZONE=$ROOT/build/zic_zone
TOP=$ROOT/build/zic_top

# Take the newest database of the level
results=$ROOT/build/zic_$LEVEL/flow/results/ihp-sg13g2/zic_$LEVEL/base
database=""
for stage in 6_final 5_1_grt 4_cts 3_place; do
  if [ -f "$results/$stage.odb" ]; then
    database=$results/$stage.odb
    break
  fi
done
if [ -z "$database" ]; then
  echo "FAIL  no placed or later database in $results"
  exit 1
fi

# Copy the inputs, since the flow may rewrite them
# The chain lists are copied too, so that they match the database.
mkdir -p "$WORK"
echo "Checking $database"
cp "$database" "$WORK/"
odb=$WORK/$(basename "$database")
cp "$ZONE/scan_chains.txt" "$WORK/zone_chains.txt"
if [ "$LEVEL" = top ]; then
  cp "$TOP/scan_chains.txt" "$WORK/top_chains.txt"
  chains=$WORK/top_chains.txt
else
  chains=$WORK/zone_chains.txt
fi
zone_chains=$WORK/zone_chains.txt

# Spoil the copies for the check's own test
if [ "$MODE" = spoiled ]; then
  zone_spoil=()
  if [ "$LEVEL" = top ]; then
    zone_spoil=(CHECK_ZONE_CHAINS="$zone_chains" CHECK_BAD_ZONE_CHAINS="$WORK/spoiled_zone_chains.txt")
    zone_chains=$WORK/spoiled_zone_chains.txt
  fi
  env CHECK_LEVEL="zic_$LEVEL" CHECK_ODB="$odb" CHECK_BAD_ODB="$WORK/spoiled.odb" \
    CHECK_CHAINS="$chains" CHECK_BAD_CHAINS="$WORK/spoiled_chains.txt" "${zone_spoil[@]}" \
    openroad -exit -no_splash -threads 2 scripts/spoil_floorplan.tcl
  odb=$WORK/spoiled.odb
  chains=$WORK/spoiled_chains.txt
fi

# Run the check
set +e
env CHECK_LEVEL="zic_$LEVEL" CHECK_ODB="$odb" CHECK_CONFIG="flow/zic_$LEVEL/config.mk" \
  CHECK_CHAINS="$chains" CHECK_ZONE_CHAINS="$zone_chains" \
  openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl 2>&1 | tee "$WORK/check_$MODE.log"
status=${PIPESTATUS[0]}
set -e
if [ "$MODE" != spoiled ]; then
  exit "$status"
fi

# Expect every spoiled item to fail
if [ "$LEVEL" = zone ]; then
  expected=("coefficient macro" "zone utilization" "zone scan chains")
else
  expected=("channel between .* um wide" "channel between .* is plain" "top scan chains"
    "zone scan chains" "zone chain [0-9]* holds" "every line of the zone's chain list"
    "design scan chains" "u_zone1 chain 0 enters" "every chain has a scan_in port")
fi
expected+=("chain [0-9]* holds" "every line of the chain list" "every chain's flop count"
  "synchronizer flops" "chain [0-9]* runs from" "chain [0-9]* crosses clocks" "chain [0-9]* ends on")
missing=0
for line in "${expected[@]}"; do
  if ! grep -q "^FAIL  $line" "$WORK/check_$MODE.log"; then
    echo "expected a failure of: $line"
    missing=$((missing + 1))
  fi
done
if [ "$status" -eq 0 ] || [ "$missing" -gt 0 ]; then
  echo "SPOILED CHECK FAIL: the check passed $missing spoiled items (exit $status)"
  exit 1
fi
echo "SPOILED CHECK PASS: all ${#expected[@]} spoiled items fail"
