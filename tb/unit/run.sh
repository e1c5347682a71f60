#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
build=${UNIT_BUILD_DIR:-$here/../../build/unit}
seeds=${SEEDS:-1}
limit=${BENCH_TIMEOUT:-600}

if [[ -z "${SIM_CMD:-}" ]]; then
  echo "run.sh: SIM_CMD is not set; it must hold the simulator command, with {files}, {top}, {seed} and {dir} in place of the bench's values" >&2
  exit 2
fi

# bench, expected outcome, and for a failure the assertion that must report it
benches=(
  "cells pass"
  "sram_march pass"
  "sram_rule fail bist_select_quiet"
  "ring pass"
)

fail() {
  echo "FAIL $1 seed $2: $3 (log $4)" >&2
  exit 1
}

for entry in "${benches[@]}"; do
  read -r bench outcome assertion <<< "$entry"
  for seed in $seeds; do
    dir=$build/$bench/seed$seed
    log=$dir/sim.log
    mkdir -p "$dir"

    command=${SIM_CMD//\{files\}/$here/$bench.f}
    command=${command//\{top\}/${bench}_tb}
    command=${command//\{seed\}/$seed}
    command=${command//\{dir\}/$dir}

    status=0
    (cd "$dir" && timeout "$limit" bash -c "$command") > "$log" 2>&1 || status=$?
    if [[ $status -eq 124 ]]; then
      fail "$bench" "$seed" "timed out after $limit s" "$log"
    fi

    if [[ $outcome == pass ]]; then
      if [[ $status -ne 0 ]]; then
        fail "$bench" "$seed" "exit status $status" "$log"
      fi
      if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
        fail "$bench" "$seed" "no BENCH PASS line" "$log"
      fi
    else
      # the legal part must pass, and only the illegal part may trip the assertion
      if ! grep -qx "BENCH EXPECTS FAILURE" "$log"; then
        fail "$bench" "$seed" "legal part did not complete" "$log"
      fi
      if sed '/^BENCH EXPECTS FAILURE$/q' "$log" | grep -q "$assertion"; then
        fail "$bench" "$seed" "$assertion reported on the legal part" "$log"
      fi
      if [[ $status -eq 0 ]] || ! sed -n '/^BENCH EXPECTS FAILURE$/,$p' "$log" | grep -q "$assertion"; then
        fail "$bench" "$seed" "$assertion did not report the illegal sequence" "$log"
      fi
    fi
    echo "PASS $bench seed $seed"
  done
done

echo "all unit benches passed"
