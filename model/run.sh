#!/bin/bash
# Build and check the Murphi models of the ordering protocol
set -u

out=build/model
mkdir -p "$out"
status=0

for name in order_messages tracker_pipeline; do
  log="$out/$name.log"

  if ! rumur --threads 4 --output "$out/$name.c" "model/$name.m"; then
    echo "model $name: rumur failed"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model $name: compile failed"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout 300 "$out/$name" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  # Pass only on a finished run that says so; a time-out or crash is a failure.
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')
  if [ "$code" -eq 124 ]; then
    echo "model $name: FAIL, did not finish in 300 s (log $log)"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$explored" ]; then
    echo "model $name: FAIL, exit $code (log $log)"
    grep -E -A2 'error trace|deadlock|failed' "$log" | head -n 8
    status=1
  else
    echo "model $name: PASS, $explored, ${seconds} s"
  fi
done

exit $status
