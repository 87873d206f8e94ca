#!/usr/bin/env bash
# Four-state reset check of the RTL and of a netlist: tools/reset_x.sh OUT_DIR [NETLIST]
set -u

out=$1
netlist=${2:-}
rtl_dir=${RESET_X_RTL:-rtl}
testbench=$(realpath "${RESET_X_TB:-tb/reset_x_tb.sv}")
seed=${RESET_X_SEED:-1}
status=0

mkdir -p "$out"
if [ -z "${SRAM_DIR:-}" ]; then
    echo "FAIL rtl: SRAM_DIR must name the kit's SRAM folder"
    exit 1
fi
kit=$(dirname "$SRAM_DIR")

# Kit models
# The SRAM models need FUNCTIONAL, or their timing checks stand in for the
# behaviour. The kit's UDPs must come before the cells that use them.
models=(
    "+define+FUNCTIONAL"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "-v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "-v" "$SRAM_DIR/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "-v" "$SRAM_DIR/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "-v" "$SRAM_DIR/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# One run: its name, then the design's files and options
run() {
    local name=$1
    shift
    local plusargs=("+name=$name")
    printf '%s\n' "$@" "${models[@]}" "$testbench" > "$out/$name.f"
    if [ "$name" = netlist ] && grep -Eq '\(\s*scan_in\s*\[' "$netlist"; then
        plusargs+=("+stitched")
        echo "reset-x: $netlist is scan-stitched, scan_out is not judged"
    fi
    local start=$(date +%s)
    poppy sim -f "$out/$name.f" --top reset_x_tb -nospecify --seed "$seed" --threads 4 "${plusargs[@]}" \
        > "$out/$name.log" 2>&1
    local code=$?
    local seconds=$(( $(date +%s) - start ))
    grep -E '^error at' "$out/$name.log" | head -n 5
    local line
    line=$(grep -E "^(PASS|FAIL) $name:" "$out/$name.log" | tail -n 1)
    if [ $code -eq 0 ] && [[ $line == PASS* ]]; then
        echo "$line (${seconds} s)"
    elif [ -n "$line" ] && [[ $line == FAIL* ]]; then
        echo "$line (exit $code, see $out/$name.log)"
        status=1
    else
        echo "FAIL $name: the simulation ended with exit $code and no result (see $out/$name.log)"
        status=1
    fi
}

# RTL
# The files of design.json, taken from RESET_X_RTL where that names a copy
mapfile -t sources < <(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.abspath(os.path.join(sys.argv[1], os.path.relpath(name, "rtl"))))' "$rtl_dir")
run rtl "-I" "$(realpath "$rtl_dir")" "${sources[@]}"

# Netlist
if [ -n "$netlist" ]; then
    if [ -f "$netlist" ]; then
        run netlist "$(realpath "$netlist")"
    else
        echo "FAIL netlist: $netlist does not exist"
        status=1
    fi
fi

exit $status
