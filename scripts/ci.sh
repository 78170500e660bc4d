#!/usr/bin/env bash
# every step runs, and the summary counts the steps that failed
set -u
cd "$(dirname "$0")/.."

FLOW_TARGET=${FLOW_TARGET:-ci-place}
PLACED_DEF=${PLACED_DEF:-build/vgc/global_place.def}
PLACED_NETLIST=${PLACED_NETLIST:-build/vgc/global_place.v}
SYNTH_STAGES=${SYNTH_STAGES:-build/vgc/synth_stages}
LOGS=build/ci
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

# sign-off's checks of the sources
step signoff-bench signoff run signoff/vgc.toml --only lock,design,bench --out build/ci/signoff-bench

# the flow through global placement, and what is checked on its result
step flow make "$FLOW_TARGET"
step equivalence make -f tools/equivalence.mk equivalence \
  EQUIVALENCE_NETLIST="$PLACED_NETLIST" EQUIVALENCE_STAGES="$SYNTH_STAGES"
step signoff-early signoff run signoff/vgc.toml --early "$PLACED_DEF" --out build/ci/signoff-early
step floorplan make -f scripts/checks.mk check-floorplan FLOORPLAN_DEF="$PLACED_DEF"

# the floorplan check rejects broken floorplans
step floorplan-cases make -f scripts/checks.mk test-check-floorplan

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
