#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

FLOW_BUILD=${FLOW_BUILD:-build/vgc}
CI_BUILD=${CI_BUILD:-build/ci}
LOGS=$CI_BUILD/logs
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$LOGS/$name.log"
    echo "--- $name FAILED in $((SECONDS - started)) s (log: $LOGS/$name.log)"
  fi
}

# each layout's make takes its own sources when another layout's make starts
# it, as make signoff does
step layout-sources make test-layout-sources

# sign-off's checks of the sources at both speed grades; the 1.2 GHz grade
# runs the same bench at its own clock periods
step signoff-bench signoff run signoff/vgc.toml --only lock,design,bench,coverage,mutants --out "$CI_BUILD/signoff-bench"
step grade-design make grade-design BUILD="$FLOW_BUILD"
step signoff-bench-1200 signoff run signoff/vgc_1200.toml -D flow_build="$FLOW_BUILD" --only lock,design,bench \
  --out "$CI_BUILD/signoff-bench-1200"

# the compact derivative's configurations hold the same locked files
step grade-design-compact make grade-design LAYOUT=vgc_compact BUILD="${COMPACT_BUILD:-build/vgc_compact}"
step signoff-lock-compact signoff run signoff/vgc_compact.toml --only lock --out "$CI_BUILD/signoff-lock-compact"
step signoff-lock-compact-1200 signoff run signoff/vgc_compact_1200.toml --only lock \
  --out "$CI_BUILD/signoff-lock-compact-1200"

# the 4K derivative's sources at 1.1 GHz, and the lock check of its 1.2 GHz
# configuration
step signoff-bench-4k signoff run signoff/vgc_4k.toml --only lock,design,bench,coverage,mutants \
  --out "$CI_BUILD/signoff-bench-4k"
step grade-design-4k make grade-design LAYOUT=vgc_4k BUILD="${K4_BUILD:-build/vgc_4k}"
step signoff-lock-4k-1200 signoff run signoff/vgc_4k_1200.toml --only lock --out "$CI_BUILD/signoff-lock-4k-1200"

# the flow through global placement, and what is checked on its result
step flow make ci-place BUILD="$FLOW_BUILD"
step equivalence make -f tools/equivalence.mk equivalence EQUIVALENCE_BUILD="$CI_BUILD/equivalence" \
  EQUIVALENCE_NETLIST="$FLOW_BUILD/global_place.v" EQUIVALENCE_STAGES="$FLOW_BUILD/synth_stages"
step signoff-early signoff run signoff/vgc_1200.toml -D flow_build="$FLOW_BUILD" --early "$FLOW_BUILD/global_place.def" \
  --out "$CI_BUILD/signoff-early-1200"
step signoff-early-1100 signoff run signoff/vgc.toml --early "$FLOW_BUILD/global_place.def" --out "$CI_BUILD/signoff-early-1100"
step floorplan make -f scripts/checks.mk check-floorplan FLOORPLAN_DEF="$FLOW_BUILD/global_place.def"

# the compact derivative through global placement, its early sign-off at
# 1.2 GHz and its floorplan check
COMPACT_BUILD=${COMPACT_BUILD:-build/vgc_compact}
step flow-compact make ci-place LAYOUT=vgc_compact BUILD="$COMPACT_BUILD"
step signoff-early-compact signoff run signoff/vgc_compact_1200.toml -D flow_build="$COMPACT_BUILD" \
  --early "$COMPACT_BUILD/global_place.def" --out "$CI_BUILD/signoff-early-compact-1200"
step floorplan-compact make -f scripts/checks.mk check-floorplan FLOORPLAN=vgc_compact \
  FLOORPLAN_DEF="$COMPACT_BUILD/global_place.def"

# the 4K derivative through global placement, its early sign-off at 1.2 GHz
# and its floorplan check
K4_BUILD=${K4_BUILD:-build/vgc_4k}
step flow-4k make ci-place LAYOUT=vgc_4k BUILD="$K4_BUILD"
step equivalence-4k make -f tools/equivalence.mk equivalence EQUIVALENCE_DESIGN=design_4k.json \
  EQUIVALENCE_BUILD="$CI_BUILD/equivalence-4k" EQUIVALENCE_NETLIST="$K4_BUILD/global_place.v" \
  EQUIVALENCE_STAGES="$K4_BUILD/synth_stages"
step signoff-early-4k signoff run signoff/vgc_4k_1200.toml -D flow_build="$K4_BUILD" \
  --early "$K4_BUILD/global_place.def" --out "$CI_BUILD/signoff-early-4k-1200"
step floorplan-4k make -f scripts/checks.mk check-floorplan FLOORPLAN=vgc_4k \
  FLOORPLAN_DEF="$K4_BUILD/global_place.def"

# the floorplan check rejects broken floorplans
step floorplan-cases make -f scripts/checks.mk test-check-floorplan CHECKS_LOGS="$CI_BUILD/floorplan-cases"

# the equivalence job refuses a reference with unknown values, and the
# assertions armed by a full reset fire on a bad input after one alone
step equivalence-cases make -f tools/equivalence.mk test-equivalence-findings EQUIVALENCE_BUILD="$CI_BUILD/equivalence-cases"
step assertion-cases make test-assertion-cases SIM_BUILD="$CI_BUILD/tb"

# every run of both benches in the simulator from a random start state
step random-start make -j 3 sim-random-start SIM_BUILD="$CI_BUILD/random-start" SIM_THREADS=4
step random-start-4k make -j 3 sim-random-start DESIGN_JSON=design_4k.json SIM_BUILD="$CI_BUILD/random-start-4k" \
  SIM_THREADS=4

# the works stopped at every edge, beside the twelve runs
step abort-sweep make sim-random-start-abort_sweep SIM_BUILD="$CI_BUILD/random-start" SIM_THREADS=4
step abort-sweep-4k make sim-random-start-abort_sweep DESIGN_JSON=design_4k.json \
  SIM_BUILD="$CI_BUILD/random-start-4k" SIM_THREADS=4

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
