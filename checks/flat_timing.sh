#!/bin/bash
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "FAIL flat_timing: give the output folder"
  exit 1
fi
out="$1"
if [ -z "${TOP_LEVEL:-}" ]; then
  echo "FAIL flat_timing: no TOP_LEVEL; checks/checks.mk names the top to time"
  exit 1
fi
top=$TOP_LEVEL
if [ -z "${DISPATCHER:-}" ]; then
  echo "FAIL flat_timing: no DISPATCHER; checks/checks.mk names the dispatcher's build folder"
  exit 1
fi
dispatcher=$DISPATCHER
rm -rf "$out/inputs" "$out/parasitics"
mkdir -p "$out/inputs" "$out/parasitics"
rm -f "$out"/{func,shift}_{slow,fast}{.log,_setup.rpt,_hold.rpt,_margins.txt} "$out"/clock_arrival_{slow,fast}.txt \
  "$out"/{port_budgets,sources}.txt

# Sign-off's extraction stands for the current layout when its report lists the DEF's
# checksum. The whole run's folder is taken first, then the newest run of the level
# with --only that extracted. A whole run still going has no report yet, and is taken
# if it read the DEF after the DEF was last written. A report is matched on its
# configuration's name.
signoff_run() {
  local level=$1 def="build/$1/final.def" sum dir
  [ -f "$def" ] || return 1
  sum=$(sha256sum < "$def" | cut -d' ' -f1)
  for dir in "build/signoff/$level" $(ls -td build/signoff/*/ | sed 's|/$||'); do
    [ -f "$dir/layout/final.v" ] && [ -f "$dir/parasitics/SS.spef" ] && [ -f "$dir/parasitics/FF.spef" ] || continue
    if [ -f "$dir/report.json" ]; then
      if python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
sys.exit(not (report.get("name") == sys.argv[2] and report.get("inputs", {}).get(sys.argv[3]) == sys.argv[4]))' \
        "$dir/report.json" "$level" "$def" "$sum"; then
        echo "$dir"
        return 0
      fi
    elif [ "$dir" = "build/signoff/$level" ] && [ ! "$def" -nt "$dir/layout/final.v" ]; then
      echo "$dir"
      return 0
    fi
  done
  return 1
}

# Each level's netlist and parasitics come from sign-off's extraction of its current
# layout. Failing that, a routed level is extracted here as the flow extracts it, without
# the vias' resistance that sign-off adds, and a placed one is estimated. Both are timed
# and reported but fail the check.
declare -A level_spef
netlists=()
own=()
estimates=()
for level in lpm_pipeline $dispatcher $top; do
  copy="$out/inputs/$level"
  mkdir -p "$copy"
  if signoff_dir=$(signoff_run $level); then
    cp "$signoff_dir/layout/final.v" "$copy/final.v"
    netlists+=("$copy/final.v")
    level_spef[$level,slow]="$signoff_dir/parasitics/SS.spef"
    level_spef[$level,fast]="$signoff_dir/parasitics/FF.spef"
    if [ -f "$signoff_dir/report.json" ]; then
      run="$signoff_dir, $(date -u -r "$signoff_dir/report.json" '+%Y-%m-%d %H:%M') UTC"
    else
      run="$signoff_dir, unfinished, $(date -u -r "$signoff_dir/layout/final.v" '+%Y-%m-%d %H:%M') UTC"
    fi
    echo "$level $copy/final.v signoff $signoff_dir/parasitics/SS.spef $signoff_dir/parasitics/FF.spef" >> "$out/sources.txt"
    echo "FIGURE flat_parasitics_$level signoff"
    echo "$level: sign-off's netlist and extracted parasitics ($run)"
    continue
  fi

  if [ -f "build/$level/final.v" ]; then
    stage=final
  elif [ -f "build/$level/place.v" ]; then
    stage=place
  else
    echo "FAIL flat_timing: build/$level has neither final.v nor place.v"
    exit 1
  fi
  if [ ! -f "build/$level/$stage.def" ]; then
    echo "FAIL flat_timing: build/$level/$stage.def is missing, so there are no wires to time"
    exit 1
  fi
  # A level may be rebuilt while this runs, so its netlist and DEF are copied together first.
  cp "build/$level/$stage.v" "$copy/$stage.v"
  cp "build/$level/$stage.def" "$copy/$stage.def"
  netlists+=("$copy/$stage.v")
  spef="$out/parasitics/$level.spef"
  if [ $stage = final ]; then
    kind=flow
    script=checks/extract_parasitics.tcl
    echo "$level: build/$level/final.v with parasitics extracted here from build/$level/final.def (no sign-off extraction of it)"
  else
    kind=estimated
    script=checks/estimate_parasitics.tcl
    estimates+=("$level")
    echo "$level: build/$level/place.v with parasitics estimated from build/$level/place.def"
  fi
  own+=("$level")
  # the flow's setup of a level serves every version of it
  case $level in
    "$top") flow_level=lpm_engine ;;
    "$dispatcher") flow_level=lpm_dispatcher ;;
    *) flow_level=$level ;;
  esac
  LEVEL=$flow_level DEF_FILE="$copy/$stage.def" SPEF_FILE="$spef" PNR_HOOKS="${PNR_HOOKS:-tools/hooks.tcl}" \
    openroad -no_splash -exit $script > "$out/parasitics/$level.log" 2>&1 &
  echo "$level $copy/$stage.v $kind $spef $spef" >> "$out/sources.txt"
  echo "FIGURE flat_parasitics_$level $kind"
  level_spef[$level,slow]="$spef"
  level_spef[$level,fast]="$spef"
done
wait
for level in "${own[@]}"; do
  if ! grep -qE '^(estimated|extracted) parasitics' "$out/parasitics/$level.log"; then
    echo "FAIL flat_timing: the parasitics of $level could not be made (log $out/parasitics/$level.log)"
    exit 1
  fi
done

# one flat SPEF for each corner, the levels joined at every port
for corner in slow fast; do
  python3 checks/merge_spef.py "$out/parasitics/flat_$corner.spef" "${level_spef[$top,$corner]}" \
    "u_dispatcher=${level_spef[$dispatcher,$corner]}" \
    $(for pipeline in 0 1 2 3; do echo "u_pipeline_$pipeline=${level_spef[lpm_pipeline,$corner]}"; done) \
    > "$out/parasitics/merge_$corner.log" 2>&1 &
done
wait
for corner in slow fast; do
  if ! grep -q '^merged' "$out/parasitics/merge_$corner.log"; then
    cat "$out/parasitics/merge_$corner.log"
    echo "FAIL flat_timing: the $corner parasitics could not be merged"
    exit 1
  fi
done

# clocks are propagated once the top has its tree
propagated=0
if [[ "${netlists[2]}" == */final.v ]]; then
  propagated=1
else
  echo "note: $top has no clock tree yet, so clocks are ideal"
fi

# A copy of the top's netlist may be edited before it is read, on the same parasitics.
if [ -n "${FLAT_TOP_EDIT:-}" ]; then
  sed -E "$FLAT_TOP_EDIT" "${netlists[2]}" > "$out/inputs/$top/edited.v"
  netlists[2]="$out/inputs/$top/edited.v"
  echo "note: $top is read with the edit $FLAT_TOP_EDIT"
fi

for mode in func shift; do
  for corner in slow fast; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$out" FLAT_NETLISTS="${netlists[*]}" \
      FLAT_SPEF="$out/parasitics/flat_$corner.spef" FLAT_PROPAGATED=$propagated \
      sta -no_splash -exit checks/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
  done
done
wait

failed=0
for mode in func shift; do
  for corner in slow fast; do
    log="$out/${mode}_$corner.log"
    figures=$(grep '^FIGURE' "$log")
    if [ "$(echo "$figures" | grep -c '^FIGURE')" -ne 4 ] || ! grep -q '^worst hold' "$log"; then
      grep -E 'Error|error' "$log" | head -5
      echo "FAIL flat_timing: the $mode $corner session ended without its figures (log $log)"
      failed=1
      continue
    fi
    echo "$figures"
    grep '^worst ' "$log"
    loaded=$(sed -nE 's/^annotation: [0-9]+ drivers without parasitics, ([0-9]+) of them with loads$/\1/p' "$log")
    if [ -z "$loaded" ] || [ "$loaded" -ne 0 ]; then
      echo "FAIL flat_timing: ${loaded:-an unknown number of} loaded drivers of the $mode $corner session have no parasitics (log $log)"
      failed=1
    fi
    if ! grep -q '^margins written' "$log"; then
      echo "FAIL flat_timing: the port and clock margins of the $mode $corner session were not written (log $log)"
      failed=1
    fi
    unconstrained=$(sed -nE 's/^unconstrained endpoints: (.*)$/\1/p' "$log")
    if [ "$unconstrained" != 0 ]; then
      echo "FAIL flat_timing: ${unconstrained:-an unknown number of} endpoints of the $mode $corner session are" \
        "unconstrained (log $log)"
      failed=1
    fi
    mismatches=$(grep -c 'spef line .* not found' "$log")
    if [ "$mismatches" -ne 0 ]; then
      example=$(grep -m1 'spef line .* not found' "$log" | sed -E 's/.*(net|pin|instance) (.*) not found.*/\2/')
      echo "FAIL flat_timing: $mismatches parasitic nodes of the $mode $corner session match no netlist object," \
        "such as $example (log $log)"
      failed=1
    fi
    for kind in setup hold; do
      slack=$(echo "$figures" | awk -v name="flat_${kind}_ns_${mode}_$corner" '$2 == name {print $3}')
      if awk -v value="$slack" 'BEGIN {exit !(value < 0)}'; then
        echo "FAIL flat_timing: $kind slack $slack ns in $mode at the $corner corner (paths in $out/${mode}_${corner}_$kind.rpt)"
        failed=1
      fi
    done
  done
done
if ! grep -q '^port budgets written' "$out/func_slow.log"; then
  echo "FAIL flat_timing: the port budgets were not measured (log $out/func_slow.log)"
  failed=1
fi
if [ ${#estimates[@]} -gt 0 ]; then
  echo "FAIL flat_timing: the parasitics of ${estimates[*]} are placement estimates, not extractions of the layout"
  failed=1
elif [ ${#own[@]} -gt 0 ]; then
  echo "FAIL flat_timing: ${own[*]} timed on the flow's extraction, since sign-off has not extracted the current layout"
  failed=1
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS flat_timing: setup and hold met on $top with its partitions in func and shift at both corners" \
  "on sign-off's extraction, with every endpoint constrained"
