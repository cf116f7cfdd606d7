#!/bin/bash
set -uo pipefail

usage="give OUTDIR, then engine or clocks with the pipeline, dispatcher and top netlists, or pipeline with the \
pipeline netlist"
if [ $# -lt 3 ]; then
  echo "FAIL engine_activity: $usage"
  exit 1
fi
if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL engine_activity: no simulator command; tools/tools.mk must define SIM"
  exit 1
fi
out="$1"
bench="$2"
shift 2
case "$bench" in
  engine | clocks)
    design=design.json
    [ $# -eq 3 ] || { echo "FAIL engine_activity: $usage"; exit 1; }
    ;;
  pipeline)
    design=designs/lpm_pipeline.json
    [ $# -eq 1 ] || { echo "FAIL engine_activity: $usage"; exit 1; }
    ;;
  *)
    echo "FAIL engine_activity: unknown bench $bench; $usage"
    exit 1
    ;;
esac
defines=()
[ "$bench" = pipeline ] && defines+=(+define+PIPELINE_BENCH)
[ "$bench" = clocks ] && defines+=(+define+NO_WAVEFORM)
root="$PWD"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

for file in "$@" "$design"; do
  if [ ! -f "$file" ]; then
    echo "FAIL engine_activity: $file is missing"
    exit 1
  fi
done
if ! ls "$root"/models/*.sv > /dev/null 2>&1 || [ ! -d "$cells" ]; then
  echo "FAIL engine_activity: the macro models in models/ or the cell models in $cells are missing"
  exit 1
fi
pipeline_netlist=$(realpath "$1")

# bench files and the core clock period from the design's JSON
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || { echo "FAIL engine_activity: no bench in $design"; exit 1; }
period=$(python3 -c 'import json, sys
clocks = [clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]
print(clocks[0]["period_ns"])' "$design") || { echo "FAIL engine_activity: no clk period in $design"; exit 1; }

sources=("$root/rtl/lpm_pkg.sv" "$root/checks/engine_activity_tb.sv")
for file in $bench_files; do
  sources+=("$root/$file")
done
for file in "$@"; do
  sources+=("$(realpath "$file")")
done
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL engine_activity: $file is missing"
    exit 1
  fi
done

# the pipeline instances and their scopes in the waveform
if [ "$bench" = pipeline ]; then
  scopes="lpm_pipeline engine_activity_tb.bench.dut"
else
  instances=$(grep -oE '^\s*lpm_pipeline\s+\S+' "$3" | awk '{print $2}' | sort)
  if [ "$(wc -w <<< "$instances")" -ne 4 ]; then
    echo "FAIL engine_activity: $3 must hold four lpm_pipeline instances, found: $(echo $instances)"
    exit 1
  fi
  scopes=$(for instance in $instances; do echo "$instance engine_activity_tb.bench.dut.$instance"; done)
fi

# A run is taken again only when one of its inputs has changed, since the engine's takes
# several minutes and both macro-clocks and engine-power read it.
mkdir -p "$out"
inputs=$( (echo "$bench $period $*"; sha256sum "${sources[@]}" "$root"/models/*.sv "$root/checks/engine_activity.sh" \
  "$root/checks/engine_saif.py" "$root/checks/cell_variants.py") | sha256sum)
if [ -f "$out/inputs.sha" ] && [ "$(cat "$out/inputs.sha")" = "$inputs" ]; then
  echo "PASS engine_activity: the $bench bench's run in $out is of the current inputs"
  exit 0
fi
rm -f "$out"/*.saif "$out/activity.vcd" "$out/sim.log" "$out/scopes.txt" "$out/inputs.sha"

python3 checks/cell_variants.py "$out/cell_variants.v" "$cells"/asap7sc7p5t_*.v "$cells/empty.v" || exit 1

# the simulator runs in the real build folder, since it resolves paths after the build link
cd "$(realpath "$out")"
echo "engine_activity: the $bench bench, +test=workload at $period ns, on $*"
$SIMULATOR --top engine_activity_tb -nospecify "${defines[@]}" "${sources[@]}" cell_variants.v \
  "$cells"/asap7sc7p5t_*.v "$cells/empty.v" "$root"/models/*.sv +test=workload +period_ns="$period" > sim.log 2>&1
status=$?
grep -E '^(BENCH|FIGURE)' sim.log
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' sim.log; then
  grep -E 'error|Error' sim.log | head -10
  echo "FAIL engine_activity: the $bench bench ended without a pass (exit $status, log $out/sim.log)"
  exit 1
fi

if [ "$bench" != clocks ]; then
  end=$(awk '$1 == "ACTIVITY_END_PS" {print $2}' sim.log)
  if [ -z "$end" ] || [ ! -s activity.vcd ]; then
    echo "FAIL engine_activity: the run left no waveform or end time (log $out/sim.log)"
    exit 1
  fi

  # one SAIF a pipeline, with each net's durations given to the cell pins on it
  targets=()
  while read -r name scope; do
    targets+=("$scope=$name.saif")
  done <<< "$scopes"
  python3 "$root/checks/engine_saif.py" --vcd activity.vcd --netlist "$pipeline_netlist" --top lpm_pipeline \
    --end-ps "$end" "${targets[@]}" || exit 1
  rm -f activity.vcd
  echo "$scopes" > scopes.txt
fi
echo "$inputs" > inputs.sha
echo "PASS engine_activity: the $bench bench ran on the netlists ($out)"
