#!/bin/bash
# the landing checks; each step is run even when an earlier one failed
set -uo pipefail
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF|summary|worst slack|utilization|scan chains)' "$log" | sed 's/^/   /' | head -40 || true
}

# the machine's design tools and the sign-off command
step tools make check-tools

# function, coverage and mutants at every level
for level in lpm_engine lpm_pipeline lpm_dispatcher; do
  step "function-$level" signoff run "signoff/$level.toml" -j "$threads" \
    --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}" --out "build/signoff/$level.ci"
done

# the engine bench on the RTL before the reset mends, which must fail in its reset runs alone
step bench-reset-fails make bench-reset-fails THREADS="$threads"

# the ring reset handshake run with release 1.5's held-access check, and with clk restarted
# inside the held access's limit, which must both fail on the check
step bench-held-access-fails make bench-held-access-fails THREADS="$threads"

# the main partition through global placement, and its netlist against the RTL
step place-lpm_pipeline make place-lpm_pipeline THREADS="$threads"
step eqcheck-lpm_pipeline make eqcheck-lpm_pipeline THREADS="$threads"

# constraints and taps at every level
for level in lpm_pipeline lpm_dispatcher lpm_engine; do
  step "early-$level" make "early-$level" THREADS="$threads" PLACED=lpm_pipeline
done

# floorplan and scan targets, and the check's own failure on a bad setting
step check-floorplan make check-floorplan-lpm_pipeline
step check-floorplan-fails make check-floorplan-fails

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
