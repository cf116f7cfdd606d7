#!/bin/bash
set -uo pipefail

usage="give OUTDIR, the RTL folder and the bench folder, and verilator to run the bench as sign-off builds it"
if [ $# -lt 3 ] || [ $# -gt 4 ] || [ "${4:-verilator}" != verilator ]; then
  echo "FAIL bench: $usage"
  exit 1
fi
out="$1"
rtl="$2"
tb="$3"
simulator="${4:-poppy}"
design=design.json
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
if [ ! -f "$design" ] || [ ! -d "$rtl" ] || [ ! -d "$tb" ]; then
  echo "FAIL bench: $design, $rtl or $tb is missing"
  exit 1
fi
# a run of the team's simulator takes about two threads
jobs=4
[ "$simulator" = poppy ] && jobs=2
rm -rf "$out/runs"
mkdir -p "$out/runs"

# sources with rtl/ and tb/ taken from the given folders, the kit's cells that the RTL
# instantiates, and the runs
python3 - "$design" "$rtl" "$tb" "$out" <<'EOF' || { echo "FAIL bench: $design has no bench to run"; exit 1; }
import json, sys
design, rtl, tb, out = sys.argv[1:]
data = json.load(open(design))
bench = data["bench"]
def place(path):
    for folder, copy in (("rtl/", rtl), ("tb/", tb)):
        if path.startswith(folder):
            return copy + "/" + path[len(folder):]
    return path
with open(out + "/sources.txt", "w") as sources:
    for path in data["files"] + bench["files"]:
        print(place(path), file=sources)
with open(out + "/runs.txt", "w") as runs:
    for entry in bench["plusargs"]:
        print(entry, file=runs)
period = data["clocks"][0]["period_ns"]
with open(out + "/settings.txt", "w") as settings:
    print(bench["top"], period, bench["seconds"], file=settings)
EOF
read -r top period seconds < "$out/settings.txt"
mapfile -t sources < "$out/sources.txt"
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL bench: $file is missing"; exit 1; }
done
sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
echo "bench: $top from $rtl and $tb, $(wc -l < "$out/runs.txt") runs in $simulator"

# Verilator builds once, with the large functions of the bench split so that the compiler's four
# jobs share them.
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --output-split 20000 \
    --output-split-cfuncs 20000 --top-module "$top" -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "FAIL bench: the Verilator build failed (log $out/build.log)"; exit 1; }
fi

run() {
  local name="$1"
  shift
  local log="$out/runs/$name.log"
  local start
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    timeout 600 "$out/obj/V$top" "$@" +period_ns="$period" > "$log" 2>&1
  else
    # Variables and memories start at 0, as in sign-off's two-state build. Started as X, the hit
    # counter's count SRAM gives X differences in the hitcount run.
    timeout 600 poppy sim --threads 1 --build-threads 1 --x-initial 0 --cache "$out/cache" --top "$top" \
      -nospecify "${sources[@]}" "$@" +period_ns="$period" > "$log" 2>&1
  fi
  echo "$? $(echo "$(date +%s.%N) - $start" | bc)" > "$log.status"
}

# Each entry of the bench's plusargs is one run from the project's root, named as sign-off names
# it (test=ecc for +test=ecc), with the first clock's +period_ns last.
names=()
while read -r entry; do
  name=$(sed -E 's/^\+//; s/ +\+/,/g' <<< "$entry")
  names+=("$name")
  # shellcheck disable=SC2086
  run "$name" $entry ${BENCH_PLUSARGS:-} &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done < "$out/runs.txt"
wait

# A run passes when its last line is BENCH PASS and no line reports a failure. Verilator's own
# report lines start with "- " and are not the bench's. The runs' time is not judged, since
# sign-off times them on its own build.
failed=0
total=0
for name in "${names[@]}"; do
  log="$out/runs/$name.log"
  read -r status elapsed < "$log.status" || { status=1; elapsed=0; }
  total=$(echo "$total + $elapsed" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -qE 'BENCH FAIL|^ERROR|\$error|[Aa]ssertion|%Error' "$log"; then
    printf 'PASS %s %.1f s\n' "$name" "$elapsed"
  else
    failed=$((failed + 1))
    printf 'FAIL %s %.1f s, exit %s\n' "$name" "$elapsed" "$status"
    grep -E 'BENCH FAIL|^ERROR|%Error' "$log" | head -20 | sed 's/^/  /'
  fi
done
printf 'bench: %d of %d runs passed, %.1f s together (sign-off allows %s s)\n' $((${#names[@]} - failed)) \
  ${#names[@]} "$total" "$seconds"
if [ "$failed" -gt 0 ]; then
  echo "FAIL bench: $failed runs failed"
  exit 1
fi
echo "PASS bench: $top from $rtl and $tb"
