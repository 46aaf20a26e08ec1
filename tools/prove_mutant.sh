#!/bin/bash
# eqcheck of one RTL module against a copy with FROM replaced by TO on one line:
# prove_mutant.sh TOP FILE LINE FROM TO FOLDER

set -euo pipefail

top=$1
file=$2
line=$3
from=$4
to=$5
folder=$6

design=design.json
threads=${THREADS:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$folder"
mkdir -p "$folder/in" "$folder/rtl"
work=$(realpath "$folder")

# Mutated copy
# The line must hold FROM exactly once, so a moved line stops the proof
# instead of comparing the design with itself.
count=$(sed -n "${line}p" "rtl/$file" | { grep -oF -- "$from" || true; } | wc -l)
if [ "$count" != 1 ]; then
  echo "line $line of rtl/$file holds '$from' $count times" >&2
  exit 4
fi
FROM="$from" TO="$to" LINE="$line" perl -pe \
  'if ($. == $ENV{LINE}) { my $at = index($_, $ENV{FROM}); substr($_, $at, length $ENV{FROM}) = $ENV{TO}; }' \
  "rtl/$file" > "$work/rtl/$file"
if diff "rtl/$file" "$work/rtl/$file" > "$work/mutation.diff"; then
  echo "no change in rtl/$file" >&2
  exit 4
fi

originals=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
mutants=${originals//rtl\/$file/$work/rtl/$file}

libs=$(echo 'source flow/common/platform.tcl; puts [liberty_files SS]' | tclsh)
lib_args=()
lib_list=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
  lib_list+=("'$lib'")
done

# References of both, and a netlist of the mutant
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/original.v" --findings "$work/in/original.found" \
  $originals > "$work/original.log" 2>&1 || { tail -20 "$work/original.log"; exit 5; }
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/mutant.v" --findings "$work/in/mutant.found" \
  $mutants > "$work/mutant.log" 2>&1 || { tail -20 "$work/mutant.log"; exit 5; }

# Every register keeps its name and polarity, and the slots' own clock gates
# stay cells, so that the hints match the references
cat > "$work/synth.tcl" <<EOF
set_thread_count $threads
read_liberty $libs
read_rtl -top $top $mutants
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength \$gates] > 0} {
  set_dont_touch \$gates
}
synthesize -stages $work/in/stages
write_hints $work/in/stages
write_netlist -flat -paths $work/in/net.v
EOF
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 5; }

# eqcheck takes a reference as golden only, so the two texts meet through the
# mutant's netlist: equal to both means equal to each other. Registers are
# free, because the slots' gated registers do not pair by name under
# registers: paired, and the pass line gives the ticks that the proof needed.
libraries=$(IFS=,; echo "${lib_list[*]}")
cd "$work"
verdict=0
for reference in original mutant; do
  cat > "$reference.yaml" <<EOF
input_paths:
  - ['in/$reference.v', 'in/$reference.v.boxes']
  - ['in/net.v', 'in/$reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: '$reference.json'
log_file: '$reference.eqcheck.log'
EOF
  status=0
  eqcheck --config "$reference.yaml" > "$reference.run.log" 2>&1 || status=$?
  echo "$reference: exit $status"
  grep Verdict "$reference.run.log" || tail -12 "$reference.run.log"
  if [ "$status" != 0 ]; then
    verdict=$status
  fi
done
exit $verdict
