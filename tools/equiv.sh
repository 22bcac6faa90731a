#!/bin/bash
# ==============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ==============================================================================
# Usage: tools/equiv.sh NETLIST WORK_DIR
# Needs SLOW_LIBS and RTL from the Makefile's environment.

set -euo pipefail

mkdir -p "$2"
netlist=$(readlink -f "$1")
work=$(readlink -f "$2")
stages=$(readlink -f "${SYNTH_DIR}/stages")
top=mirandela

rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $SLOW_LIBS; do
    lib_args+=(--lib "$lib")
done

# Outputs that the stitched chains drive, such as scan_out, are compared on
# neither side: EQUIV_REMOVE_PORTS names them.
remove_args=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
    remove_args+=(--remove-port "$port")
done

# Reference: the RTL as word-level cells, with the kit's cells and SRAMs as boxes
gatesyn ref --top $top "${lib_args[@]}" --ignore-assertions "${remove_args[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Before the chains are stitched a scan flop's SCD pin is open. It is read only
# while scan_en is 1, which the job holds at 0, so the copy ties it low.
python3 - "$netlist" "$work/in/net.v" $top ${EQUIV_REMOVE_PORTS:-} <<'PY'
import re, sys
text = open(sys.argv[1]).read()
def tie(match):
    body = match.group(0)
    return body if '.SCD(' in body else body.replace('(', "(.SCD(1'b0),\n    ", 1)
text = re.sub(r'sg13g2_sdf\w+\s+\S+\s*\([^;]*;', tie, text)
top, removed = sys.argv[3], set(sys.argv[4:])
def header(match):
    ports = [port for port in match.group(2).split(',') if port.strip() not in removed]
    return match.group(1) + ','.join(ports) + ');'
text = re.sub(r'(module\s+' + top + r'\s*\()([^;]*)\);', header, text, count=1)
for port in removed:
    text = re.sub(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)', r'\1wire\2', text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" "$work/in/stages"

# Job: both clocks, scan held off, crossings left to the sign-off command.
# EQUIV_BUDGET_S gives the search more than its 1,200 s where a level needs it.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $SLOW_LIBS | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'isp_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
    echo "threads: ${THREADS:-8}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: PASS"
