#!/usr/bin/env bash
# Runs every check of a landing and ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-$(nproc)}
PLACED=build/pfc/results/asap7/pfc/base/3_place.odb
LOGS=build/ci
STEPS="units signoff-function place signoff-early check-floorplan test-floorplan check-restitch test-restitch"
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# THREAD SHARES
# Placement keeps one or two threads busy for most of its time, so the function checks beside it get the rest.
# The early run scales with its threads, so it waits for the function checks and then takes all threads but the
# one on which the four database checks run one after another.
place_threads=$((THREADS / 3 > 2 ? THREADS / 3 : 2))
function_threads=$((THREADS - place_threads > 1 ? THREADS - place_threads : 1))
early_threads=$((THREADS - 1 > 1 ? THREADS - 1 : 1))

# Steps run side by side, so each one reports in a single write and leaves its verdict in a status file.
step() {
  local name=$1
  local start=$SECONDS
  local report
  shift
  echo "== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo pass > "$LOGS/$name.status"
    report="PASS $name ($((SECONDS - start)) s)"
  else
    echo fail > "$LOGS/$name.status"
    report="FAIL $name ($((SECONDS - start)) s, last lines of $LOGS/$name.log)"$'\n'"$(tail -20 "$LOGS/$name.log")"
  fi
  printf '%s\n' "$report"
}

# UNIT TESTS, SOURCES, BENCH AND MUTANTS
(
  step units make units UNITS_THREADS=$function_threads INFRA_THREADS=$function_threads
  step signoff-function signoff run signoff/pfc.toml --only lock,design,bench,mutants,coverage \
    -j $function_threads --out build/ci/signoff
) &
function_lane=$!

# FLOW THROUGH PLACEMENT
# The place target stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply pin.
step place make place THREADS=$place_threads

# FLOORPLAN, SCAN TARGETS AND CHAIN REORDER ON THE PLACED DATABASE
(
  step check-floorplan make check-floorplan THREADS=1
  step test-floorplan make test-floorplan THREADS=1
  step check-restitch make check-restitch THREADS=1
  step test-restitch make test-restitch THREADS=1
) &

# EARLY SIGN-OFF ON THE PLACED DATABASE
wait $function_lane
step signoff-early signoff run signoff/pfc.toml --early "$PLACED" -j $early_threads --out build/ci/early

wait

# SUMMARY
# A step without a verdict ended without reporting, and counts as failed.
passed=0
failed=0
for name in $STEPS; do
  if [ "$(cat "$LOGS/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    [ -e "$LOGS/$name.status" ] || echo "FAIL $name (no verdict)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
