#!/usr/bin/env bash
# usage: run.sh WORK DESIGN_FILES...
set -euo pipefail
work=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=$kit/sg13g2_sram/verilog
here=$(dirname "$0")
mkdir -p "$work"

python3 "$here/../scan/cell_models.py" "$work/cells.v"
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "$@" "$here/reset_x_tb.sv" "$work/cells.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
vvp -n "$work/reset_x.vvp" | tee "$work/reset_x.log"
grep -q "^PASS" "$work/reset_x.log"
