#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "FAIL spares: give OUTDIR and the build folder of each level"
  exit 1
fi
if [ -z "${LAYOUT_TOOL:-}" ]; then
  echo "FAIL spares: no layout tool command; tools/tools.mk must define PNR"
  exit 1
fi
out="$1"
shift
mkdir -p "$out"

figure() {
  awk -v name="spares_${level}_$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/$level.txt" 2>/dev/null
}

# the first column of the table fits the longest level name
width=16
for folder in "$@"; do
  name=$(basename "$folder")
  [ ${#name} -gt $width ] && width=${#name}
done

failed=()
rows=()
for folder in "$@"; do
  level=$(basename "$folder")
  rm -f "$out/$level.txt"
  SPARES_FOLDER="$folder" SPARES_REPORT="$out/$level.txt" $LAYOUT_TOOL checks/spares.tcl > "$out/$level.log" 2>&1
  status=$?
  if [ -f "$out/$level.txt" ]; then
    cat "$out/$level.txt"
  fi
  verdict=$(grep -E "^(PASS spares of|FAIL spares of) $level" "$out/$level.txt" 2>/dev/null | tail -1)
  if [ -z "$verdict" ]; then
    tail -5 "$out/$level.log"
    echo "FAIL spares: $level ended without a verdict (exit $status, log $out/$level.log)"
    verdict="FAIL spares of $level: no verdict"
  elif [ $status -ne 0 ] && [[ $verdict == PASS* ]]; then
    echo "FAIL spares: $level passed but the session ended with exit $status (log $out/$level.log)"
    verdict="FAIL spares of $level: exit $status"
  fi
  if [[ $verdict != PASS* ]]; then
    failed+=("$level")
  fi
  if [[ $verdict == PASS* ]]; then
    outcome=PASS
  else
    outcome="FAIL ${verdict#*: }"
  fi
  rows+=("$(printf "%-${width}s %7s %6s %9s %8s %12s  %s" "$level" "$(figure cells)" "$(figure ties)" "$(figure clusters)" \
    "$(figure share_pct)" "$(figure farthest_um)" "$outcome")")
  echo
done

printf "%-${width}s %7s %6s %9s %8s %12s  %s\n" level spares ties clusters "share %" "farthest um" verdict
printf '%s\n' "${rows[@]}"
if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL spares on ${#failed[@]} of $# levels: ${failed[*]}"
  exit 1
fi
echo "PASS spares on every level"
