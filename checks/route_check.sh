#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# route_check.sh  Router violations, slack and gate of a routed level
# ----------------------------------------------------------------------------
#
# checks/route_check.sh LEVEL BUILD_DIR GATE_DIR [PENDING]
# Fails on a router violation, a missing figure, negative setup or hold
# slack at SS or FF, or a failed item of the constraint and connection gate
# whose logs GATE_DIR holds, unless the list of excused misses (PENDING,
# signoff/pending by default) holds route_check_LEVEL.
set -uo pipefail

level=$1
build=$2
gate=${3:-}
pending=${4:-signoff/pending}
failures=0

fail() {
  echo "CHECK $1 FAIL $2"
  failures=$((failures + 1))
}

pass() {
  echo "CHECK $1 PASS $2"
}

# Router violations, from the last report of the detailed router: the
# route stage's, or the patch stage's where the level is an ECO
route_log=$build/logs/route.log
if [ ! -f "$route_log" ] && [ -f "$build/logs/patch.log" ]; then
  route_log=$build/logs/patch.log
fi
violations=$(grep -h "Number of violations = " "$route_log" 2>/dev/null | tail -1 | sed -E 's/.*= ([0-9]+).*/\1/')
if [ -z "$violations" ]; then
  fail drc "no violation count in $route_log"
elif [ "$violations" -ne 0 ]; then
  fail drc "$violations router violations in $route_log"
else
  pass drc "0 router violations in $route_log"
fi

# Slack at each corner, on extracted parasitics
for report in final.txt final_ff.txt; do
  file=$build/reports/$report
  if ! grep -q "^parasitics   extracted" "$file" 2>/dev/null; then
    fail "$report" "no extracted timing in $file"
    continue
  fi
  corner=$(awk '/^corner/ {print $2}' "$file")
  for kind in setup hold; do
    wns=$(awk -v k=$kind '$1 == k && $2 == "wns" {print $3}' "$file")
    if [ -z "$wns" ]; then
      fail "$kind/$corner" "no $kind figure in $file"
    elif awk -v w="$wns" 'BEGIN {exit !(w < 0)}'; then
      fail "$kind/$corner" "wns $wns ps"
    else
      pass "$kind/$corner" "wns $wns ps"
    fi
  done
done

# Constraint and connection gate, one log a mode; the layout items are in
# the first
for mode in func shift; do
  log=$gate/$mode.log
  if [ -z "$gate" ] || ! grep -q "^route gate $level $mode: [0-9]* failed" "$log" 2>/dev/null; then
    fail "gate/$mode" "no complete gate log $log"
    continue
  fi
  grep "^CHECK " "$log"
  gate_failures=$(grep -c "^CHECK [^ ]* FAIL" "$log")
  failures=$((failures + gate_failures))
done

echo "route check $level: $failures failed"
if [ $failures -gt 0 ]; then
  if grep -q "^route_check_$level " "$pending" 2>/dev/null; then
    echo "route check $level: listed in $pending"
    exit 0
  fi
  exit 1
fi
