#!/usr/bin/env bash
# Bad cases of the bench's read checks
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source tools/sim.sh

if [ $# -ne 1 ]; then
  echo "usage: scripts/bench_bad_cases.sh BUILD_DIR"
  exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)/bench_bad_cases

# Patch, run and the message of the check that must fail, for each case
cases=(
  "bench_acquired_bad.patch|+test=workload +seed=4 +period_ns=0.677966|STATUS read at k [0-9]+ shows channel 2 searching"
  "bench_acquired_floor_bad.patch|+test=workload +seed=1 +period_ns=0.677966|workload: only [0-9]+ acquired bits compared"
  "bench_readback_bad.patch|+test=workload +seed=1 +period_ns=0.625|not compared, because it met the update"
  "bench_across_commit_bad.patch|+test=workload +seed=1 +period_ns=0.677966|across commit [0-9]+ returned"
  "bench_margin_bad.patch|+test=workload +seed=1 +period_ns=0.625|workload: sweep [0-9]+ part [0-9]+ (ended .* less than|overran)"
  "bench_long_read_bad.patch|+test=workload +seed=1 +period_ns=0.677966|still busy after [0-9]+ repeats"
  "bench_ring_lost_floor_bad.patch|+test=ring_lost +seed=14 +period_ns=0.677966|ring_lost: only 0 writes and 0 reads met the answer"
  "bench_ring_lost_unserved_bad.patch|+test=ring_lost +seed=14 +period_ns=0.677966|clk_ring cycles after the answer left with status 100, expected done$"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r patch args message <<< "$entry"
  name=${patch%.patch}
  dir=$out/$name

  # Patch a copy of the sources
  echo "bench bad case $name: patch a copy and build it"
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp -r rtl tb model sim "$dir/src/"
  if ! patch -s -p1 -F0 -d "$dir/src" < "tests/cases/$patch"; then
    echo "bench bad case $name: FAIL, the patch does not apply"
    failed=1
    continue
  fi
  if ! (cd "$dir/src" && sim_build "$dir/obj" zenith_ical_tb -f tb/zenith_ical_tb.f); then
    echo "bench bad case $name: FAIL, the build failed"
    failed=1
    continue
  fi

  # Run it and expect the check's own message
  echo "bench bad case $name: run $args"
  # shellcheck disable=SC2086
  (cd "$dir/src" && sim_run "$dir/obj" zenith_ical_tb $args) > "$dir/run.log" 2>&1
  if grep -q '^BENCH PASS' "$dir/run.log" || ! grep -q '^BENCH FAIL' "$dir/run.log"; then
    echo "bench bad case $name: FAIL, the run did not fail (see $dir/run.log)"
    failed=1
  elif ! grep -Eq "$message" "$dir/run.log"; then
    echo "bench bad case $name: FAIL, the run failed without the expected message (see $dir/run.log)"
    grep -m 3 'ERROR' "$dir/run.log"
    failed=1
  else
    grep -E -m 1 "$message" "$dir/run.log"
    echo "bench bad case $name: fails as it must"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "bench bad cases: FAIL"
  exit 1
fi
echo "bench bad cases: all ${#cases[@]} fail with their own messages"
