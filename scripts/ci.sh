#!/bin/bash
# Steps of continuous integration; each runs even when an earlier one failed.
set -u
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
LAYOUT_JOBS=${CI_LAYOUT_JOBS:-6}
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT/results"

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name" >> "$OUT/results"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$OUT/results"
    echo "FAIL  $name ($((SECONDS - start)) s), log $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# FUNCTION AT BOTH LEVELS
# The simulations run beside the layout steps, which take 4 threads and
# their early sign-off 6.
function_steps() {
  step top-function signoff run signoff/pfx_top.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out "$OUT/top_function"
  step lane-function signoff run signoff/pfx_lane.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out "$OUT/lane_function"

  # The patched testbench of ECO1, with its status run, on the patched RTL.
  step eco1-function signoff run signoff/pfx_top_eco1.toml --only lock,design,bench -j "$JOBS" --out "$OUT/eco1_function"

  # The testbench patched by ECO1 and ECO2, with its score runs, on the
  # patched RTL.
  step eco2-function signoff run signoff/pfx_top_eco2.toml --only lock,design,bench -j "$JOBS" --out "$OUT/eco2_function"

  # The block testbench with its table_write run on the released RTL, and
  # seen to fail on the earlier score unit.
  step table-write make check-table-write THREADS=2
}

layout_steps() {
  # LANE THROUGH PLACEMENT
  step lane-place make DESIGN=pfx_lane ci-place
  step lane-equivalence make DESIGN=pfx_lane equivalence
  step lane-early signoff run signoff/pfx_lane.toml --early build/pfx_lane/3_place.def -j "$LAYOUT_JOBS" --out "$OUT/lane_early"

  # TOP THROUGH PLACEMENT
  # The top reads the lane's views, so the lane is built to its views first.
  step lane-views make DESIGN=pfx_lane views
  step lane-handoff-sdc make DESIGN=pfx_lane handoff-sdc
  step handoff-sdc-fails make check-handoff-sdc-fails
  step top-place make DESIGN=pfx_top place
  step top-floorplan make DESIGN=pfx_top top-check
  step eco1-synth make DESIGN=pfx_top ECO=eco1 synth
  step top-early signoff run signoff/pfx_top.toml --early build/pfx_top/3_place.def -j "$LAYOUT_JOBS" --out "$OUT/top_early"

  # The top's chains are stitched behind its clock tree.
  step top-cts make DESIGN=pfx_top cts
  step top-scan-rules make check-scan-top-rules CHECKS_SCAN_TOP=build/pfx_top/4_cts.v

  # 1 GHZ GRADE
  # The grade's lane through placement, its placed netlist proved against the
  # RTL, and the grade's top synthesized on the grade lane's views.
  step grade-lane-place make DESIGN=pfx_lane GRADE=1ghz ci-place
  step grade-lane-equivalence make DESIGN=pfx_lane GRADE=1ghz equivalence EQUIV_NETLIST=build/pfx_lane_1ghz/3_place.v
  step grade-lane-early signoff run signoff/pfx_lane_1ghz.toml --early build/pfx_lane_1ghz/3_place.def -j "$LAYOUT_JOBS" \
    --out "$OUT/grade_lane_early"
  step grade-lane-views make DESIGN=pfx_lane GRADE=1ghz views
  step grade-top-synth make DESIGN=pfx_top GRADE=1ghz synth
  step grade-top-early signoff run signoff/pfx_top_1ghz.toml --early build/pfx_top_1ghz/synth.v -j "$LAYOUT_JOBS" \
    --out "$OUT/grade_top_early"

  # OWN CHECKS
  step checks-rtl make checks-rtl
  step checks-lane make checks-lane
  step top-breakdown-fails make DESIGN=pfx_top top-breakdown-fails
  step top-taps-fails make DESIGN=pfx_top top-clock-report-fails
  step top-scan-rules-fails make check-scan-rules-fails CHECKS_SCAN_TOP=build/pfx_top/4_cts.v
}

step lock signoff lock
start=$SECONDS

# ECO SOURCES
# The patches applied to a copy of the sources, which the function and
# synthesis steps read, and a stale patch refused.
step eco1-sources make DESIGN=pfx_top ECO=eco1 eco1-sources
step eco1-sources-fails make DESIGN=pfx_top ECO=eco1 eco1-sources-fails
step eco2-sources make DESIGN=pfx_top ECO=eco2 eco2-sources
step eco2-sources-fails make DESIGN=pfx_top ECO=eco2 eco2-sources-fails

function_steps > "$OUT/function_steps.out" &
layout_steps
wait
cat "$OUT/function_steps.out"
echo "ci: steps after the lock took $((SECONDS - start)) s"

passed=$(grep -c '^PASS' "$OUT/results")
failed=$(grep -c '^FAIL' "$OUT/results")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
