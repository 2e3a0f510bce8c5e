#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

PERIOD_NS=1.176
LCU_CYCLES_LIMIT=3400
CU_GAP_LIMIT=3
BUILD=${BENCH_BUILD:-build/tb}
TOP=avs3_syntax_decoder_tb

# Sign-off's bench takes the twelve runs of design.json, its most. flags, repeat, edge, small, chroma_tree,
# queue_order, the six tool cases that tools holds, forced_split, short_return, perf_saturation, error_drop, bypass,
# gap_saturation, raw_past_end, perf1_saturation and lcu_change run only here, and fifo_full only in the throughput
# mode.
RUNS=(workload flags repeat edge errors small lower_edge chroma_tree syntax queue_order coef_stall registers core_reset
      ahb_reset crossing refused sequence_write split_params dt ipf_tscpm ipcm inter_tools hmvp tools forced_split
      short_return raw_past_end perf_saturation error_drop bypass gap_saturation perf1_saturation lcu_change)

BENCH_FILES=(
  tb/avs3_tb_pkg.sv
  tb/ahb_master.sv
  tb/bitstream_source.sv
  tb/header_consumer.sv
  tb/coefficient_decoder_model.sv
  tb/avs3_core_checks.sv
  tb/avs3_syntax_decoder_tb.sv
)

# Design files as design.json lists them, else every RTL file with packages
# first, and the memory macros' models.
shopt -s nullglob
if [ -f design.json ]; then
  mapfile -t DESIGN_FILES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  DESIGN_FILES=(rtl/*_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == *_pkg.sv ]] || DESIGN_FILES+=("$file")
  done
fi
for file in rtl/models/*.v; do
  [[ " ${DESIGN_FILES[*]} " == *" $file "* ]] || DESIGN_FILES+=("$file")
done

# Kit clock gates in the RTL get a behavioural stand-in here; the netlist
# simulations of sign-off take their cells from the kit's Liberty.
mkdir -p "$BUILD/cells"
for cell in $(grep -ohE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_(L|R|SL)\b' rtl/*.sv | sort -u); do
  cat > "$BUILD/cells/$cell.v" <<EOF
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
  DESIGN_FILES+=("$BUILD/cells/$cell.v")
done
for cell in $(grep -ohE '\bAOI22x1_ASAP7_75t_(L|R|SL)\b' rtl/*.sv | sort -u); do
  cat > "$BUILD/cells/$cell.v" <<EOF
module $cell (output Y, input A1, input A2, input B1, input B2);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule
EOF
  DESIGN_FILES+=("$BUILD/cells/$cell.v")
done

build() {
  local folder=$1
  shift
  mkdir -p "$folder"
  echo "building $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wwarn-IMPLICIT \
      --top-module "$TOP" -Mdir "$folder/obj" -o sim "$@" > "$folder/build.log" 2>&1; then
    grep -m 20 '%Error' "$folder/build.log" || tail -20 "$folder/build.log"
    echo "build failed, see $folder/build.log"
    exit 1
  fi

  # The core checks reach into the design by name. A name that the RTL no longer has would become an implicit net
  # that reads 0, and the check behind it would pass unseen.
  if grep '%Warning-IMPLICIT' "$folder/build.log"; then
    echo "build failed: the bench names a signal that the design does not have"
    exit 1
  fi
}

# A run passes when BENCH PASS is its last line before the simulator's own
# closing lines, and it printed no BENCH FAIL.
run_one() {
  local sim=$1 log=$2
  shift 2
  local start=$SECONDS
  "$sim" "$@" "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  local last
  last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-12s PASS %4ss\n' "${1#+test=}" $((SECONDS - start))
    return 0
  fi
  printf '%-12s FAIL %4ss  %s\n' "${1#+test=}" $((SECONDS - start)) \
    "$(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
  return 1
}

mode=${1:-all}

if [ "$mode" = throughput ]; then
  failed=0
  for depth in 8 14; do
    folder=$BUILD/depth$depth
    mkdir -p "$folder"
    # The bench instantiates the design with its default depth; this copy
    # passes a top-level parameter down so that -G can set it.
    sed -e "s/^module $TOP;/module $TOP #(parameter int HDR_FIFO_DEPTH = 12);/" \
        -e 's/^  avs3_syntax_decoder dut (/  avs3_syntax_decoder #(.HDR_FIFO_DEPTH(HDR_FIFO_DEPTH)) dut (/' \
        tb/$TOP.sv > "$folder/$TOP.sv"
    if [ "$(grep -c 'HDR_FIFO_DEPTH' "$folder/$TOP.sv")" -ne 2 ]; then
      echo "could not place the depth parameter in the bench copy"
      exit 1
    fi
    build "$folder" -GHDR_FIFO_DEPTH="$depth" "${DESIGN_FILES[@]}" "${BENCH_FILES[@]:0:6}" "$folder/$TOP.sv"
    run_one "$folder/obj/sim" "$folder/workload.log" +test=workload || failed=1
    lcu=$(awk '$1 == "FIGURE" && $2 == "lcu_cycles_max" {print $3}' "$folder/workload.log")
    gap=$(awk '$1 == "FIGURE" && $2 == "cu_gap_max" {print $3}' "$folder/workload.log")
    raw=$(awk '$1 == "FIGURE" && $2 == "cu_gap_raw_max" {print $3}' "$folder/workload.log")
    echo "HDR_FIFO_DEPTH $depth"
    echo "FIGURE lcu_cycles_max ${lcu:-none}"
    echo "FIGURE cu_gap_max ${gap:-none}"
    echo "FIGURE cu_gap_raw_max ${raw:-none}"
    if [ -z "$lcu" ] || [ -z "$gap" ] || [ "$lcu" -gt $LCU_CYCLES_LIMIT ] || [ "$gap" -gt $CU_GAP_LIMIT ]; then
      echo "depth $depth misses the throughput limits (lcu_cycles_max <= $LCU_CYCLES_LIMIT, cu_gap_max <= $CU_GAP_LIMIT)"
      failed=1
    fi

    # CU gaps with the FIFO full behind each bi-predicted CU
    run_one "$folder/obj/sim" "$folder/fifo_full.log" +test=fifo_full +hdr_fifo_depth="$depth" || failed=1
    gap=$(awk '$1 == "FIGURE" && $2 == "cu_gap_max" {print $3}' "$folder/fifo_full.log")
    echo "FIGURE fifo_full_cu_gap_max ${gap:-none}"
  done
  exit $failed
fi

# Any other arguments name the runs to make, for example core_reset.
if [ "$mode" != all ]; then
  RUNS=("$@")
fi

build "$BUILD/default" "${DESIGN_FILES[@]}" "${BENCH_FILES[@]}"
mkdir -p "$BUILD/default/logs"
failed=0
start=$SECONDS
for test in "${RUNS[@]}"; do
  run_one "$BUILD/default/obj/sim" "$BUILD/default/logs/$test.log" "+test=$test" || failed=1
done
echo "all runs: $((SECONDS - start)) s, logs in $BUILD/default/logs"

# Line-buffer reads per bank, summed over the runs made
for bank in 0 1 2 3 4 5 6 7; do
  total=0
  for test in "${RUNS[@]}"; do
    count=$(awk -v name="above_line_reads_bank$bank" '$1 == "FIGURE" && $2 == name {print $3}' \
      "$BUILD/default/logs/$test.log")
    total=$((total + ${count:-0}))
  done
  echo "FIGURE above_line_reads_bank${bank}_all_runs $total"
done
exit $failed
