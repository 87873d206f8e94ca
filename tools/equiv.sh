#!/usr/bin/env bash
# Equivalence of a netlist to the RTL of design.json (or BICM_DESIGN): tools/equiv.sh NETLIST OUT_DIR
set -u

netlist=$1
out=$2
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}

fail() {
    echo "FAIL netlist: $*"
    exit 1
}

[ -f "$netlist" ] || fail "$netlist does not exist"
[ -n "${PLATFORM_DIR:-}" ] && [ -n "${SRAM_DIR:-}" ] || fail "PLATFORM_DIR and SRAM_DIR must name the kit"

# Work folder
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# in its own folder, so it runs in the resolved folder with the inputs in in/.
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"

design=${BICM_DESIGN:-design.json}
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
include=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inc"][0])' "$design")
sources=("${sources[@]/#/$PWD/}")

# Scan ports
# A stitched netlist reads scan_in, and its scan_out carries the chains in
# place of the RTL's tie, so scan_out leaves both designs.
removed=""
if grep -Eq '\(\s*scan_in\s*\[' "$netlist"; then
    removed=scan_out
    echo "equiv: $netlist is scan-stitched: scan_out is left out of both designs, scan_en is held at 0"
fi

python3 - "$netlist" "$work/in/net.v" "$removed" <<'EOF'
import re
import sys

source, target, removed = sys.argv[1:]
text = open(source).read()
if removed:
    header = re.search(r"module\s+bicm\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != removed]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[31:0\]\s+" + removed + r"\s*;)", r"wire\1", text, count=1)
    if count != 1:
        sys.exit(f"no declaration of output {removed} in {source}")

# Copies of a clock gate
# The clock trunk script copies an inner clock gate whose registers spread
# far (NAME_partK, with the original's clock and enables), and eqcheck finds
# no partner for a copy. Each copy must have the original's enable, and its
# clock and test enable must come from the original's through buffers and
# delay cells only, since the tree and the repairs buffer them apart; its
# clock output net then joins the original's.
def pins(body):
    return {k: v.strip() for k, v in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S)}

buffered = {}
for cell in re.finditer(r"\n\s*sg13g2_(?:buf_\d+|dlygate4sd\d_1)\s+\S+\s+\((.*?)\);", text, re.S):
    connections = pins(cell.group(1))
    if "A" in connections and "X" in connections:
        buffered[connections["X"]] = connections["A"]

def source_of(net):
    seen = set()
    while net in buffered and net not in seen:
        seen.add(net)
        net = buffered[net]
    return net

for copy in list(re.finditer(r"\n\s*sg13g2_slgcp_1\s+(\\\S+?)_part\d+\s+\((.*?)\);", text, re.S)):
    name, body = copy.groups()
    original = re.search(r"\n\s*sg13g2_slgcp_1\s+" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not original:
        sys.exit(f"copy of clock gate {name} without its original")
    kept, copied = pins(original.group(1)), pins(body)
    if kept["GATE"] != copied["GATE"]:
        sys.exit(f"copy of clock gate {name} has enable {copied['GATE']}, the original {kept['GATE']}")
    for pin in ("CLK", "SCE"):
        if source_of(kept[pin]) != source_of(copied[pin]):
            sys.exit(f"copy of clock gate {name} has {pin} from {source_of(copied[pin])}, the original from {source_of(kept[pin])}")
    text = text.replace(copy.group(0), "", 1)
    net = copied["GCLK"]
    text = re.sub(r"\n\s*wire\s+" + re.escape(net) + r"\s*;", "", text)
    text = re.sub(r"(?<![\w\\])" + re.escape(net) + r"(?=[\s,;)])", lambda _: kept["GCLK"], text)
    print(f"equiv: clock gate copy of {name} joined to it")
open(target, "w").write(text)
EOF
[ $? -eq 0 ] || fail "could not copy $netlist"

# Reference
gatesyn "$PWD/tools/equiv_ref.tcl" "$work/in/ref.v" "$work/findings.txt" "$PWD/$include" "$removed" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || fail "the reference was not written (see $work/ref.log)"
if grep -q '^stop' "$work/findings.txt"; then
    fail "the reference was refused (see $work/findings.txt)"
fi

# Cells without logic
# Fill, decap and antenna cells of a layout netlist have no outputs.
physical=$(grep -Eo '^\s*sg13g2_(fill|decap|antennanp)[a-z0-9_]*' "$work/in/net.v" | sort -u | tr -d ' ' | paste -sd, -)

# Job
# The RTL reads past the end of two vectors (findings x), which the netlist
# may fill with any value, so an x of the reference is a don't-care.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bicm'
verilog_design2_top: 'bicm'
liberty_files:
  - '$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib'
  - '$SRAM_DIR/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib'
  - '$SRAM_DIR/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib'
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, ring_clk, scan_clk]
control_rule: off
constants: {test_mode: 0, scan_en: 0}
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
EOF
if [ -n "$physical" ]; then
    echo "ignored_cells: [$physical]" >> "$work/job.yaml"
fi

# Proof
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
code=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -n 1)
echo "equiv: $verdict"

if [ $code -eq 0 ]; then
    echo "PASS netlist: $netlist is equivalent to the RTL (exit 0 in $seconds s, scan_en and test_mode at 0, 13 macros at their pins)"
    exit 0
fi
case $code in
    1) reason="not equivalent" ;;
    2) reason="no answer" ;;
    *) reason="no check" ;;
esac
fail "$netlist against the RTL: $reason (exit $code in $seconds s, see $work/run.log)"
