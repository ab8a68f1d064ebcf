#!/bin/bash
# Steps of continuous integration; each runs even when an earlier one failed.
set -u
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), log $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# FUNCTION AT BOTH LEVELS
step lock signoff lock
step top-function signoff run signoff/pfx_top.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out "$OUT/top_function"
step lane-function signoff run signoff/pfx_lane.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out "$OUT/lane_function"

# LANE THROUGH PLACEMENT
step lane-place make DESIGN=pfx_lane ci-place
step lane-equivalence make DESIGN=pfx_lane equivalence
step lane-early signoff run signoff/pfx_lane.toml --early build/pfx_lane/3_place.def -j "$JOBS" --out "$OUT/lane_early"

# TOP THROUGH PLACEMENT
# The top reads the lane's views, so the lane is built to its views first.
step lane-views make DESIGN=pfx_lane views
step top-place make DESIGN=pfx_top place
step top-floorplan make DESIGN=pfx_top top-check
step top-early signoff run signoff/pfx_top.toml --early build/pfx_top/3_place.def -j "$JOBS" --out "$OUT/top_early"

# The top's chains are stitched behind its clock tree.
step top-cts make DESIGN=pfx_top cts
step top-scan-rules make check-scan-top-rules CHECKS_SCAN_TOP=build/pfx_top/4_cts.v

# OWN CHECKS
step checks-rtl make checks-rtl
step checks-lane make checks-lane
step top-breakdown-fails make DESIGN=pfx_top top-breakdown-fails
step top-scan-rules-fails make check-scan-rules-fails CHECKS_SCAN_TOP=build/pfx_top/4_cts.v

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
