#!/usr/bin/env bash
# Builds and runs the unit testbenches of the shared logic in Verilator.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="${BUILD_DIR:-$root/build/unit_top}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
threads="${THREADS:-4}"
seed="${SEED:-1}"
mkdir -p "$out"

python3 "$here/desc_expect.py" "$out/desc_expect.hex"

build() {
    local top="$1"
    shift
    verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -I"$root/rtl" --top-module "$top" -Mdir "$out/$top" \
        "$here/kit.vlt" "$@" > "$out/$top.build.log" 2>&1 \
        || { tail -40 "$out/$top.build.log"; return 1; }
}

run() {
    local top="$1"
    shift
    "$out/$top/V$top" +verilator+seed+"$seed" "$@" | tee "$out/$top.log"
}

status=0

build tb_stream "$here/tb_stream.sv" "$root/rtl/bicm_enc_rx.v" "$root/rtl/bicm_dispatch.v"
run tb_stream +desc="$out/desc_expect.hex" || status=1

if [ -f "$here/tb_ring.sv" ]; then
    build tb_ring "$here/tb_ring.sv" "$root/rtl/bicm_ring.v" "$root/rtl/bicm_ring_cdc.v" \
        "$root/rtl/bicm_tables.v" "$root/rtl/bicm_sync.v" "$root/rtl/table_ram.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    run tb_ring || status=1
fi

exit $status
