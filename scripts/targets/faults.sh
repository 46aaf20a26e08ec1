#!/bin/bash
# Target scripts against inputs with known faults, and the drop maps on
# voltages made by hand

set -u
cd "$(dirname "$0")/../.."
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

cases=tests/cases/checks/targets
out=build/targets/faults
rm -rf "$out"
mkdir -p "$out"

export TARGETS_STAGE=place
export TARGETS_BUILD=$cases/faults
export TARGETS_OUT=$out
export TARGETS_SDC_DIR=$cases/faults/constraints
openroad="openroad -no_splash -threads 2 -exit"
sta="sta -no_splash -threads 2 -exit"
# The timer of the flat view, as make passes it (TARGETS_TIMER)
timer=${TARGETS_TIMER:?the timer of the flat view is not set; run make targets-faults}
passed=0
failed=0

# Every check must fail, naming each expected fault. The top view runs first,
# since the flat view takes its port references from it.
for view in top flat; do
  for mode in func shift; do
    for corner in SS FF; do
      TARGETS_VIEW=$view TARGETS_MODE=$mode TARGETS_CORNER=$corner $timer scripts/targets/timing.tcl \
        > "$out/timing_${view}_${mode}_$corner.log" 2>&1 || echo "timing session $view $mode $corner failed"
    done
  done
done
checks=(
  "timing|tclsh scripts/targets/timing_summary.tcl"
  "clock_SS|env TARGETS_CORNER=SS $timer scripts/targets/clock_tree.tcl"
  "clock_FF|env TARGETS_CORNER=FF $timer scripts/targets/clock_tree.tcl"
  "gating|$openroad scripts/targets/gating.tcl"
  "threshold|env TARGETS_FULL_LOAD_MW=$(cat $cases/faults/full_load_mw) $sta scripts/targets/threshold.tcl"
  "channels|$openroad scripts/targets/channels.tcl"
  "utilization|$openroad scripts/targets/utilization.tcl"
  "ir|tclsh scripts/targets/ir_maps.tcl"
)
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  if ${entry#*|} > "$out/$name.log" 2>&1; then
    echo "FAIL $name: passed the inputs with faults"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done
while read -r check; do
  if grep -hq "^FAIL $check:" "$out"/*.log; then
    passed=$((passed + 1))
  else
    echo "FAIL $check: not reported"
    failed=$((failed + 1))
  fi
done < "$cases/faults/expected"

# The maps on voltages made by hand must pass and draw all four nets
if TARGETS_BUILD=$cases/ir TARGETS_OUT=$out/ir tclsh scripts/targets/ir_maps.tcl > "$out/ir_by_hand.log" 2>&1 \
  && [ "$(ls "$out"/ir/*.png 2> /dev/null | wc -l)" -eq 4 ]; then
  passed=$((passed + 1))
else
  echo "FAIL ir maps: no four maps from $cases/ir, see $out/ir_by_hand.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
