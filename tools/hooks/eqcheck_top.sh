#!/usr/bin/env bash
# the top is proved at the synthesized netlist, with the slices as boxes
# compared at their pins; eqcheck refuses paths through symbolic links and
# inputs in its own folder, so the inputs go one folder below the real one
set -euo pipefail
work=$1
netlist=$2
stages=$3
rtl=$4
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

libs=()
for lib in $CELL_LIBS; do
  libs+=(--lib "$lib")
done

# reference
$SYNTH ref --top rdh_top "${libs[@]}" --blackbox rdh_slice \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# netlist and synthesis stages
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# clk and hclk are not timed together, so the pulse rule is off
quoted=$(printf "'%s', " $CELL_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rdh_top'
verilog_design2_top: 'rdh_top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
$EQCHECK --config job.yaml > run.log 2>&1 || { status=$?; grep -h 'Verdict\|Found difference\|suspect' run.log | head -12; echo "EQUIVALENCE FAIL"; exit $status; }
grep -h 'Verdict: EQUIVALENT' run.log || { echo "EQUIVALENCE FAIL"; exit 1; }
echo "EQUIVALENCE PASS"
