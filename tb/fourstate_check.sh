#!/bin/bash
# ============================================================================
# fourstate_check.sh  Verdict of one four-state bench log
# ============================================================================

log=$1

if [ ! -s "$log" ]; then
  echo "FOURSTATE FAIL $log: no log"
  exit 1
fi

# The bench prints its own verdict last, and the simulator's lines may follow
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
unknown=$(grep -E '^BENCH ERROR .* unknown' "$log" | head -n 1)

if [ -n "$unknown" ]; then
  echo "FOURSTATE FAIL $log: $unknown"
  exit 1
fi
if [ "$verdict" != "BENCH PASS" ]; then
  echo "FOURSTATE FAIL $log: ${verdict:-no verdict}, $(grep -m 1 '^BENCH ERROR' "$log")"
  exit 1
fi
echo "FOURSTATE PASS $log"
