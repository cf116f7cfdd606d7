#!/bin/bash
set -uo pipefail

if [ $# -ne 4 ]; then
  echo "FAIL scan_shift: give OUTDIR and the pipeline, dispatcher and top as NETLIST:CHAIN_FILE"
  exit 1
fi
if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL scan_shift: no simulator command; tools/tools.mk must define SIM"
  exit 1
fi
if [ -z "${TOP_LEVEL:-}" ]; then
  echo "FAIL scan_shift: no TOP_LEVEL; checks/checks.mk names the top to check"
  exit 1
fi
out="$1"
shift
mkdir -p "$out"
root="$PWD"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

for level in "$@"; do
  for file in ${level/:/ }; do
    if [ ! -f "$file" ]; then
      echo "FAIL scan_shift: $file is missing"
      exit 1
    fi
  done
done

python3 checks/cell_variants.py "$out/cell_variants.v" "$cells"/asap7sc7p5t_*.v "$cells/empty.v" || exit 1
# A chain fault still lets the shift run, as long as the lengths were written.
rm -f "$out/chain_lengths.svh"
python3 checks/scan_chains.py "$out/chain_lengths.svh" "$@" | tee "$out/chains.log"
chains_status=${PIPESTATUS[0]}
if [ ! -s "$out/chain_lengths.svh" ]; then
  exit 1
fi

netlists=()
for level in "$@"; do
  netlists+=("$(realpath "${level%%:*}")")
done

# the simulator runs in the real build folder, since it resolves paths after the build link
cd "$(realpath "$out")"
$SIMULATOR --top scan_shift_tb -nospecify +incdir+. \
  "$root/checks/scan_shift_tb.sv" "${netlists[@]}" cell_variants.v "$cells"/asap7sc7p5t_*.v "$cells/empty.v" \
  "$root"/models/*.sv > shift.log 2>&1
status=$?
grep -E '^(PASS|FAIL|FIGURE)' shift.log
if [ $status -ne 0 ] || ! grep -q '^PASS scan_shift' shift.log; then
  grep -E 'error' shift.log | head -10
  echo "FAIL scan_shift: the simulation of $TOP_LEVEL ended without a pass (exit $status, log $out/shift.log)"
  exit 1
fi
if [ "$chains_status" -ne 0 ]; then
  echo "FAIL scan_shift: the chains of $TOP_LEVEL shift, but the netlist check of the chains failed"
  exit 1
fi
echo "PASS scan_shift: the chains of $TOP_LEVEL and its partitions shift ($*)"
