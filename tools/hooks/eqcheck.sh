#!/usr/bin/env bash
# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so the job runs in the real build folder with its inputs one
# folder below.
set -euo pipefail
block=$1
build=$2
netlist=$3
rtl=$4
work=$build/equivalence
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $CELL_LIBS $SRAM_LIBS; do
  libs+=(--lib "$lib")
done

# reference without the scan outputs, which the RTL ties low
$SYNTH ref --top "$block" "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head = text.index(');')
ports = [p.strip() for p in text[:head].split('(', 1)[1].split(',')]
ports = [p for p in ports if p != 'scan_out']
text = text[:text.index('(') + 1] + ',\n    '.join(ports) + text[head:]
text = re.sub(r'^(\s*)output (\[\d+:0\] )?scan_out;', r'\1wire \2scan_out;', text, count=1, flags=re.M)
open(sys.argv[2], 'w').write(text)
EDIT
cp -r "$build/synth/stages" "$work/in/stages"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

quoted=$(printf "'%s', " $CELL_LIBS $SRAM_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
$EQCHECK --config job.yaml
