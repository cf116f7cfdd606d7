#!/bin/bash
set -uo pipefail

failed=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "FAIL readback: $log is missing or empty"
    failed=1
    continue
  fi
  faults=$(grep -ciE '\b(warning|error)\b' "$log")
  summary=$(grep -E '^readback ' "$log")
  timing=$(grep -E '^readback \S+ (func|shift) \S+: [0-9]+ loaded' "$log")
  if [ "$faults" -ne 0 ]; then
    echo "FAIL readback: $faults warnings or errors in $log, the first:"
    grep -iE '\b(warning|error)\b' "$log" | head -3 | sed 's/^/  /'
    failed=1
  elif [ -z "$summary" ]; then
    echo "FAIL readback: $log ends without its summary"
    failed=1
  elif [ -n "$timing" ] && ! grep -qE ', [0-9]+ endpoints timed, 0 unconstrained endpoints,' <<< "$timing"; then
    echo "FAIL readback: $log does not show every endpoint constrained:"
    echo "  $timing"
    failed=1
  else
    echo "$summary"
  fi
done

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS readback: $# sessions read every view without a warning or an error"
