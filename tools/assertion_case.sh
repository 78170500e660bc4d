#!/usr/bin/env bash
# usage: assertion_case.sh LOG TOP MARKER 'FILE:TEXT'... -- SOURCES...
set -u

log=$1
top=$2
marker=$3
shift 3

places=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  file=${1%%:*}
  text=${1#*:}
  line=$(grep -nF -- "$text" "$file" | head -n 1 | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "$file: no assertion '$text'"
    exit 1
  fi
  places+=("$file:$line: [ProcAssertFail]")
  shift
done
if [ $# -eq 0 ] || [ ${#places[@]} -eq 0 ]; then
  echo "usage: assertion_case.sh LOG TOP MARKER 'FILE:TEXT'... -- SOURCES..."
  exit 1
fi
shift

mkdir -p "$(dirname "$log")"
poppy sim "$@" --top "$top" --threads "${SIM_THREADS:-2}" --timescale 1ns/1ps > "$log" 2>&1
status=$?

if ! grep -qx 'CASE DONE' "$log"; then
  tail -n 20 "$log"
  echo "$log: the case did not run to its end"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "$log: the simulator reported no failure"
  exit 1
fi

# every listed place fails after the marker, and nothing fails before it
printf '%s\n' "${places[@]}" | awk -v marker="$marker" '
  FNR == NR { wanted[$0] = 1; next }
  $0 == marker { after = 1 }
  /ProcAssertFail/ {
    if (!after) { print "fails before the marker: " $0; early++ }
    for (place in wanted) if (index($0, place)) seen[place] = 1
  }
  END {
    for (place in wanted) if (!(place in seen)) { print "no failure after the marker at " place; missing++ }
    exit (early > 0 || missing > 0)
  }' - "$log" || { echo "$log: failed"; exit 1; }

echo "$(basename "$log" .log): ${#places[@]} assertions fail after '$marker' and none before"
