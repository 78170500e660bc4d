#!/usr/bin/env bash
# run_check.sh [--reject PATTERN] NAME LOG SECONDS COMMAND...
#
# A check passes only when its command ends in time with exit 0 and its log
# holds "PASS NAME:" and no FAIL line. With --reject, the command is run on a
# bad input and must fail in time with PATTERN in its log.
set -u

reject=""
if [ "$1" = "--reject" ]; then
  reject=$2
  shift 2
fi
name=$1
log=$2
seconds=$3
shift 3

mkdir -p "$(dirname "$log")"
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$log"

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $seconds s (log: $log)"
  exit 1
fi

if [ -n "$reject" ]; then
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the check passed a bad input (log: $log)"
    exit 1
  fi
  if ! grep -qE -- "$reject" "$log"; then
    echo "FAIL $name: the check failed, but without '$reject' (log: $log)"
    tail -n 20 "$log"
    exit 1
  fi
  echo "PASS $name: the bad input was rejected for '$reject'"
  exit 0
fi

if [ "$status" -ne 0 ]; then
  echo "FAIL $name: exit status $status (log: $log)"
  tail -n 20 "$log"
  exit 1
fi
if grep -q "^FAIL " "$log"; then
  exit 1
fi
if ! grep -q "^PASS $name:" "$log"; then
  echo "FAIL $name: no verdict in $log"
  exit 1
fi
