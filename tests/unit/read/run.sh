#!/usr/bin/env bash
# Read-side unit bench: model vectors, simulator build, and the runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/read
build=${READ_BUILD:-$root/build/unit_read}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

cd "$root"
python3 "$bench/gen_read.py" "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-SPECIFYIGN \
    -Irtl --top-module tb_read --Mdir "$build/obj" -o tb_read \
    "$bench/kit.vlt" "$bench/tb_read.sv" tb/read_tail_check.sv \
    rtl/eng_read.v rtl/eng_tables.v rtl/eng_map.v rtl/bicm_clock_gate.v \
    "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

status=0
run() {
    local name=$1
    shift
    echo "== $name"
    "$build/obj/tb_read" "$@" | tee "$build/$name.log" | grep -v '^- ' || status=1
}

run modes +dir="$build/modes" +frames="$(wc -l < "$build/modes/names.txt")"
run every +dir="$build/every" +frames="$(wc -l < "$build/every/names.txt")"
run tails +dir="$build/tails" +frames="$(wc -l < "$build/tails/names.txt")"
run wide +dir="$build/wide" +frames="$(wc -l < "$build/wide/names.txt")"
run wide_pressure +dir="$build/wide" +frames="$(wc -l < "$build/wide/names.txt")" +ready=60 +jitter=1 +seed=11
run type_a_tails +dir="$build/type_a_tails" +frames="$(wc -l < "$build/type_a_tails/names.txt")"
run type_a_pressure +dir="$build/type_a_tails" +frames="$(wc -l < "$build/type_a_tails/names.txt")" +ready=60 +jitter=1 +seed=5
run pressure +dir="$build/pressure" +frames="$(wc -l < "$build/pressure/names.txt")" +ready=60 +jitter=1 +seed=7
run pressure_slow +dir="$build/pressure" +frames="$(wc -l < "$build/pressure/names.txt")" +ready=15 +jitter=1 +seed=99
exit $status
