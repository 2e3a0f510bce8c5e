#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "check-xreset FAIL: $*"
    exit 1
}

design_json=${1:-design.json}
work=${XRESET_WORK:-build/checks/xreset}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
read -r -a simulator <<< "${FOUR_STATE_SIM:-bash tools/four_state_sim.sh}"
bench=tb/reset_xcheck_tb.sv
top=reset_xcheck_tb

# DESIGN FILES
[ -f "$design_json" ] || fail "no $design_json"
[ -f "$bench" ] || fail "no $bench"
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
[ ${#design_files[@]} -gt 0 ] || fail "$design_json lists no RTL"
shopt -s nullglob
macro_models=(rtl/models/*.v)
for file in "${design_files[@]}" "${macro_models[@]}"; do
    [ -f "$file" ] || fail "no $file"
done

# KIT CELLS
# The RTL instantiates kit cells (clock gates) by name. Their models carry
# RVT names, so a copy is made for each flavour that the RTL uses, with the
# primitives once.
mkdir -p "$work"
cell_files=()
mapfile -t flavours < <(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "${design_files[@]}" | sed 's/.*_75t_//' | sort -u)
for flavour in "${flavours[@]}"; do
    library=$work/cells_$flavour.v
    echo "// Written by scripts/xcheck_reset.sh from the kit's cell models." > "$library"
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
        source=$platform/verilog/stdcell/asap7sc7p5t_$group.v
        [ -f "$source" ] || fail "no cell models $source"
        if [ ${#cell_files[@]} -eq 0 ]; then
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source"
        else
            sed -e '/^primitive\b/,/^endprimitive\b/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source"
        fi >> "$library"
    done
    cell_files+=("$library")
done
for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "${design_files[@]}" | sort -u); do
    grep -q "^module $cell\b" "${cell_files[@]}" || fail "no model for kit cell $cell"
done

# SIMULATION
log=$work/reset_xcheck.log
rm -f "$log"
"${simulator[@]}" "$top" "$log" "$bench" "${design_files[@]}" "${macro_models[@]}" "${cell_files[@]}"
status=$?
[ -f "$log" ] || fail "the simulator wrote no log ($log)"

# VERDICT
# The bench's own verdict decides. A simulator error, or a run that stops
# before the verdict, fails.
outputs=$(grep -m 1 '^XCHECK OUTPUTS' "$log" | sed 's/^XCHECK OUTPUTS //')
if grep -q '^XCHECK PASS$' "$log" && [ $status -eq 0 ]; then
    echo "check-xreset PASS: 7 control outputs known from 8 cycles into reset to 64 cycles after it ($outputs)"
    exit 0
fi
if grep -q '^XCHECK FAIL' "$log"; then
    first=$(grep -m 1 '^XCHECK UNKNOWN' "$log" | sed 's/^XCHECK UNKNOWN //')
    fail "$(grep -m 1 '^XCHECK FAIL' "$log" | sed 's/^XCHECK FAIL //'), first: $first (see $log)"
fi
fail "simulation exited $status without a verdict (see $log)"
