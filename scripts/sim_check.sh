#!/usr/bin/env bash
set -uo pipefail

if [[ $# -lt 5 || $4 != "--" ]]; then
  echo "usage: $0 LOG TAG pass|EXPECTED_TEXT -- COMMAND..." >&2
  exit 2
fi
log=$1
tag=$2
expect=$3
shift 4
limit=${CHECK_TIMEOUT:-1200}

mkdir -p "$(dirname "$log")"
status=0
timeout "$limit" "$@" > "$log" 2>&1 || status=$?
grep -v ': warning: ' "$log" | grep -E "^($tag|FIGURE|chain|chains|records|search ends|bist_done|stuck)" || true

if [[ $status -eq 124 ]]; then
  echo "FAIL: the simulation ran past $limit s (log $log)"
  exit 1
fi

# a pass needs exit 0 and the bench's own pass line
if [[ $expect == pass ]]; then
  if [[ $status -eq 0 ]] && grep -q "^$tag PASS" "$log"; then
    exit 0
  fi
  echo "FAIL: exit $status (log $log)"
  grep -m 10 -E '^ERROR|error' "$log" | grep -v ': warning: ' || true
  exit 1
fi

# a planted fault must end in an error, the bench's fail line and the expected text
if [[ $status -ne 0 ]] && grep -q "^$tag FAIL" "$log" && grep -qF -- "$expect" "$log"; then
  echo "caught: $expect"
  exit 0
fi
echo "FAIL: the fault was not caught as expected ('$expect', exit $status, log $log)"
exit 1
