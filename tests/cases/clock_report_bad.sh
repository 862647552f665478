#!/usr/bin/env bash
# Clock report cases that must fail

# The placed database has no clock tree, so nothing can be measured on it.
# A skew limit of 5 ps lies far below what any tree of this block reaches.
# The second case runs on the newest database with a tree, or on the one
# given (tests/cases/clock_report_bad.sh LAYOUT_DB=FILE).
set -uo pipefail
cd "$(dirname "$0")/../.."
log=build/scripts/clock_report_bad.log
mkdir -p build/scripts
status=0

# Run make and expect it to fail
expect_failure() {
  local name=$1
  shift
  echo "clock_report_bad: $name"
  if make --no-print-directory clock-report "$@" > "$log" 2>&1; then
    echo "clock_report_bad: $name passed, but must fail"
    status=1
  else
    grep -hE '^(clock_report: cannot|CLOCK REPORT)|FAIL$' "$log" | sed 's/^/  /'
  fi
}

expect_failure "placed database without a tree" LAYOUT_DB=build/zenith_ical/7_detail_place.odb
expect_failure "skew limit of 5 ps" CLOCK_SKEW_PS=5 CLOCK_CROSSING_SKEW_PS=5 "$@"

if [ "$status" -ne 0 ]; then
  echo "clock_report_bad: FAIL"
  exit 1
fi
echo "clock_report_bad: PASS, both cases failed as they must"
