#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "FAIL xprop: give OUTDIR, rtl and the top's design JSON, or OUTDIR, netlist and the pipeline, dispatcher" \
    "and top netlists"
  exit 1
fi
if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL xprop: no simulator command; tools/tools.mk must define SIM"
  exit 1
fi
out="$1"
view="$2"
shift 2
mkdir -p "$out"
root="$PWD"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

case "$view" in
  rtl)
    design="$1"
    if [ ! -f "$design" ]; then
      echo "FAIL xprop: $design is missing"
      exit 1
    fi
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
    sources=()
    for file in $files; do
      if [ ! -f "$file" ]; then
        echo "FAIL xprop: $file of $design is missing"
        exit 1
      fi
      sources+=("$(realpath "$file")")
    done
    label="the RTL of $design"
    echo "xprop rtl: lpm_engine from the $(wc -w <<< "$files") files of $design"
    sources+=("$cells"/asap7sc7p5t_SEQ_*.v "$cells"/asap7sc7p5t_AO_RVT_*.v)
    ;;
  netlist)
    if [ $# -ne 3 ]; then
      echo "FAIL xprop: give the pipeline, dispatcher and top netlists"
      exit 1
    fi
    sources=()
    for netlist in "$@"; do
      if [ ! -f "$netlist" ]; then
        echo "FAIL xprop: $netlist is missing"
        exit 1
      fi
      sources+=("$(realpath "$netlist")")
    done
    label="$3 with $1 and $2"
    echo "xprop netlist: $label"
    python3 checks/cell_variants.py "$out/cell_variants.v" "$cells"/asap7sc7p5t_*.v "$cells/empty.v" || exit 1
    sources+=("$(realpath "$out")/cell_variants.v" "$cells"/asap7sc7p5t_*.v "$cells/empty.v")
    ;;
  *)
    echo "FAIL xprop: unknown view $view"
    exit 1
    ;;
esac

# the simulator runs in the real build folder, since it resolves paths after the build link
cd "$(realpath "$out")"
$SIMULATOR --top xprop_tb -nospecify "$root/checks/xprop_tb.sv" "${sources[@]}" "$root"/models/*.sv > xprop.log 2>&1
status=$?
grep -E '^(PASS|FAIL|FIGURE)' xprop.log
if [ $status -ne 0 ] || ! grep -q '^PASS xprop' xprop.log; then
  grep -E 'error' xprop.log | head -10
  echo "FAIL xprop: the $view simulation of $label ended without a pass (exit $status, log $out/xprop.log)"
  exit 1
fi
echo "PASS xprop $view: $label"
