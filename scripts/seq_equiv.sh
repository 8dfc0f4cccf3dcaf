#!/bin/bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
out=build/compare/seq_equiv
limit=1800
gold=$root
gate=
tie="u_ring.staged_qam64"
cut=
same=
usage="usage: seq_equiv.sh [-o OUT] [-t SECONDS] [-r GOLD_ROOT] [-n] [-c MODULE] [-i FILE] -s GATE_ROOT"
while getopts "o:t:r:s:nc:i:" option; do
    case $option in
        o) out=$OPTARG ;;
        t) limit=$OPTARG ;;
        r) gold=$OPTARG ;;
        s) gate=$OPTARG ;;
        n) tie= ;;
        c) cut="$cut $OPTARG" ;;
        i) same="$same $OPTARG" ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
[ -n "$gate" ] || { echo "$usage"; exit 2; }
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

undecided() {
    echo "seq-equiv: UNDECIDED, $*"
    exit 1
}

command -v yosys > /dev/null || undecided "no yosys"
for file in "$gold/design.json" "$gate/design.json" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$liberty"; do
    [ -f "$file" ] || undecided "missing $file"
done
gold=$(cd "$gold" && pwd)
gate=$(cd "$gate" && pwd)

# -i FILE cuts the module of FILE (rtl/NAME.v holds module NAME) in both copies, which is sound only while FILE is
# the same in both trees; a file that differs fails the proof before it starts.
for file in $same; do
    cmp -s "$gold/$file" "$gate/$file" ||
        { echo "seq-equiv: FAIL, $file differs between $gold and $gate, so its module cannot be cut"; exit 1; }
    cut="$cut $(basename "$file" .v)"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.ys "$out"/*.log "$out"/*.txt

# INPUTS
python3 scripts/regression_cells.py "$liberty" --cells sg13g2_slgcp_1 -o "$out/cells.v" > /dev/null ||
    undecided "no clock-gate model"
# Yosys does not read the timing checks of the kit's macro models, so the macros enter as black boxes
# with the port declarations of those models.
python3 - "$sram" >> "$out/cells.v" << 'EOF' || undecided "no macro ports"
import re, sys
for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"):
    text = open(f"{sys.argv[1]}/{name}.v").read()
    header = re.search(r"module\s+" + name + r"\s*\((.*?)\);", text, re.S).group(1)
    body = text[text.index(header) + len(header):text.index("`ifdef")]
    declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", body, re.M)
    print(f"(* blackbox *)\nmodule {name} ({header.strip()});")
    print("\n".join(declarations))
    print("endmodule")
EOF

for side in gold gate; do
    source=${!side}
    python3 - "$source/design.json" "$source" "$sram" "$out/cells.v" > "$out/${side}_read.ys" << 'EOF' ||
import json, os, sys
design = json.load(open(sys.argv[1]))
source, sram, cells = sys.argv[2:]
print(f"read_verilog -lib -sv {cells}")
files = " ".join(os.path.join(source, name) for name in design["files"])
print(f"read_verilog -formal -mem2reg {files}")
EOF
        undecided "cannot read $source/design.json"
done

# The enable is tied where the ring stages it, so the committed bit, the snapshot and every reader see 0.
if [ -n "$tie" ]; then
    printf 'connect -set %s 1%s0\n' "$tie" "'b" > "$out/gate_tie.ys"
else
    : > "$out/gate_tie.ys"
fi

# A cut module stays a cell in both copies and is opened like the macros, so that its instances are compared at
# their pins only. Its own equivalence is proved apart (the MAC lane: make lane-equiv).
: > "$out/keep.ys"
: > "$out/cut.ys"
: > "$out/evert.ys"
for module in $cut; do
    echo "setattr -mod -set keep_hierarchy 1 $module" >> "$out/keep.ys"
    echo "blackbox $module" >> "$out/cut.ys"
    echo "design -copy-from gold =$module" >> "$out/evert.ys"
    echo "expose -evert gold/t:$module gate/t:$module" >> "$out/evert.ys"
done

# The ring's read data differs by design (REVISION reads 0x0002), so it is neither matched nor compared.
printf '%s\n' ring_out_data u_ring.ring_out_data u_ring.read_value > "$out/blacklist.txt"

# PROOF
start=$(date +%s)
(cd "$out" && timeout "$limit" yosys -q -l seq_equiv.log -s "$root/scripts/seq_equiv.ys" > yosys.out 2>&1)
result=$?
seconds=$(($(date +%s) - start))
summary=$(grep -E 'Found [0-9]+ \$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven' \
    "$out/seq_equiv.log" | tail -n 2 | sed 's/^ *//' | tr '\n' ' ')
if [ $result -eq 0 ]; then
    echo "seq-equiv: PASS in $seconds s, $summary"
    exit 0
elif [ $result -eq 124 ]; then
    undecided "stopped after $limit s (log in $out)"
fi
grep -m 20 'Unproven \$equiv' "$out/seq_equiv.log" | sed 's/^ */  /'
undecided "yosys exit $result after $seconds s, $summary(log in $out)"
