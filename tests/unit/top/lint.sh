#!/usr/bin/env bash
# Lints the whole block in Verilator with every warning enabled.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

for engines in 4 3 2; do
    verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL -GENGINES="$engines" \
        -I"$root/rtl" --top-module bicm "$here/kit.vlt" "$root"/rtl/*.v \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "bicm with ENGINES=$engines: lint clean"
done
