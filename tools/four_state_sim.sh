#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 TOP LOG FILE... [+PLUSARG...]" >&2
    exit 2
fi
top=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Four states from an unknown start. Cell models run without their specify
# blocks, so a netlist simulates with zero delay.
${SIM_TOOL:-poppy} sim --seed 1 --timescale 1ns/1ps -nospecify --top "$top" "$@" > "$log" 2>&1
