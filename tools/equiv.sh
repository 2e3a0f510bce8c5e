#!/usr/bin/env bash
# Run as: make equiv, which sets the variables of tools/tools.mk.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath -m "$EQUIV_STAGES")

# The checker refuses paths through links and inputs in its own folder, so it works in the real
# build folder with its inputs one folder below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs are wired only in layout, so they are compared in neither design.
libs=()
for lib in $EQUIV_CELL_LIBS $EQUIV_MACRO_LIBS; do
    libs+=(--lib "$lib")
done
includes=()
for dir in $EQUIV_INCLUDE; do
    includes+=(-I "$dir")
done
"$SYNTH_TOOL" ref --top "$DESIGN_TOP" "${libs[@]}" "${includes[@]}" --threads "$TOOL_THREADS" \
    --remove-port scan_out --findings "$work/findings.txt" -o "$work/in/ref.v" $EQUIV_FILES

# CANDIDATE
python3 tools/drop_output.py scan_out "$netlist" "$work/in/net.v"
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# JOB
# An x in the reference may take any value where the reference reader found one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference holds x or unspecified cases (findings.txt), so golden_x is dont_care"
fi
liberty=$(printf "'%s', " $EQUIV_CELL_LIBS $EQUIV_MACRO_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
$hints
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: $EQUIV_WALL_S
threads: $TOOL_THREADS
EOF

cd "$work"
"$EQUIV_TOOL" --config job.yaml
