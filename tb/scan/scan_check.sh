#!/bin/bash
# ============================================================================
# scan_check.sh  Verdict of one scan shift run
# ============================================================================

run=$1
chains=${2:-17}
trace=$run/trace.log
shift_log=$run/shift.log
faults=()

# Trace of the netlist against the listing
if [ ! -s "$trace" ]; then
  faults+=("no trace log")
else
  grep -E '^SCAN TRACE FAULT' "$trace"
  if [ "$(tail -n 1 "$trace")" != "SCAN TRACE PASS" ]; then
    faults+=("trace: $(grep -m 1 -E '^SCAN TRACE (FAULT|FAIL)' "$trace" || tail -n 1 "$trace")")
  fi
fi

# Shift simulation
if [ ! -s "$shift_log" ]; then
  faults+=("no simulation log")
else
  sed -n '/^ *chain  *clock/,/^SCAN SHIFT/p' "$shift_log"
  grep -E '^SCAN ERROR' "$shift_log" | head -n 20
  passed=$(grep -cE '^ *[0-9]+ +(clk|reg_clk) +[0-9]+ +(yes|no) +[0-9]+ +0 +0 +PASS$' "$shift_log")
  if [ "$passed" -ne "$chains" ]; then
    faults+=("$passed of $chains chains shifted cleanly")
  fi
  if ! grep -qx 'SCAN PASS' "$shift_log" || grep -qE '^SCAN (ERROR|FAIL)' "$shift_log"; then
    faults+=("simulation: $(grep -m 1 -E '^SCAN (ERROR|FAIL)' "$shift_log" || echo 'no verdict')")
  fi
fi
status=$(cat "$run/shift.exit" 2>/dev/null)
if [ "$status" != "0" ]; then
  faults+=("simulator exit status ${status:-missing}")
fi

if [ ${#faults[@]} -gt 0 ]; then
  for fault in "${faults[@]}"; do
    echo "SCAN SHIFT FAIL $run: $fault"
  done
  exit 1
fi
echo "SCAN SHIFT PASS $run"
