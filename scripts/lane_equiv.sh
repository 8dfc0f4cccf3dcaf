#!/bin/bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
out=build/compare/lane_equiv
limit=1200
threads=4
lane=rtl/jd_mac_lane.v
reference=d2e350c
usage="usage: lane_equiv.sh [-o OUT] [-t SECONDS] [-j THREADS] [-l LANE] [-r COMMIT]"
while getopts "o:t:j:l:r:" option; do
    case $option in
        o) out=$OPTARG ;;
        t) limit=$OPTARG ;;
        j) threads=$OPTARG ;;
        l) lane=$OPTARG ;;
        r) reference=$OPTARG ;;
        *) echo "$usage"; exit 2 ;;
    esac
done

fail() {
    echo "lane-equiv: FAIL, $*"
    exit 1
}

undecided() {
    echo "lane-equiv: UNDECIDED, $*"
    exit 1
}

for tool in git python3 verilator yosys; do
    command -v $tool > /dev/null || undecided "no $tool"
done
[ -f "$lane" ] || undecided "missing $lane"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/booth" "$out"/*.log "$out"/*.v "$out"/*.vh "$out"/*.txt "$out/yosys.out"

# INPUTS
git show "$reference:rtl/jd_mac_lane.v" > "$out/reference.v" 2> "$out/git.log" ||
    undecided "no rtl/jd_mac_lane.v at $reference"
cp "$lane" "$out/lane.v"

python3 - "$out" << 'EOF_PY' || undecided "no Booth functions or products in $lane"
import re, sys
out = sys.argv[1]
reference = open(f"{out}/reference.v").read()
lane = open(f"{out}/lane.v").read()

functions = "".join(re.findall(r"^[ \t]*function\b.*?^[ \t]*endfunction\b[^\n]*\n", lane, re.S | re.M))
if not re.search(r"function\s.*\bbooth_digits;", functions) or not re.search(r"function\s.*\bbooth_product;", functions):
    sys.exit("no booth_digits or booth_product")
open(f"{out}/booth_functions.vh", "w").write(functions)

# gold' is the reference with each product a * b written booth_product(a, booth_digits(b)), the digits
# on a wire named after the register that holds them in the lane.
products = {name: (a, digits) for name, a, digits in
            re.findall(r"\b(p_\w+)\s*<=\s*booth_product\((\w+),\s*(\w+)\)", lane)}
sources = {}
copies = {}
# A product may read a copy of the reference's multiplicand register, named after it with a suffix; gold' gets a
# wire of that name on the register.
def rewrite(match):
    name, a, b = match.groups()
    multiplicand = products.get(name, ("",))[0]
    if multiplicand != a and not multiplicand.startswith(a + "_"):
        sys.exit(f"no product {name} of {a} in the lane")
    if multiplicand != a and copies.setdefault(multiplicand, a) != a:
        sys.exit(f"{multiplicand} is a copy of both {copies[multiplicand]} and {a}")
    digits = products[name][1]
    if sources.setdefault(digits, b) != b:
        sys.exit(f"{digits} are the digits of both {sources[digits]} and {b}")
    return f"{name} <= booth_product({multiplicand}, {digits});"

text, count = re.subn(r"\b(p_\w+)\s*<=\s*(\w+)\s*\*\s*(\w+)\s*;", rewrite, reference)
if count == 0 or count != len(products):
    sys.exit(f"{count} products in the reference, {len(products)} in the lane")
start = text.rindex("always", 0, text.index("booth_product("))
start = text.rindex("\n", 0, start) + 1
wires = "".join(f"    wire [23:0] {digits} = booth_digits({b});\n" for digits, b in sources.items())
wires += "".join(f"    wire signed [15:0] {copy} = {a};\n" for copy, a in copies.items())
open(f"{out}/gold_prime.v", "w").write(text[:start] + functions + "\n" + wires + "\n" + text[start:])
EOF_PY

# PRODUCTS
# gold equals gold' when booth_product(a, booth_digits(b)) is a * b for every signed 16-bit pair.
timeout "$limit" verilator -O3 --binary -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_booth_tb -I"$out" -Mdir "$out/booth" "$root/scripts/lane_booth_tb.v" > "$out/booth_build.log" 2>&1
result=$?
[ $result -eq 124 ] && undecided "booth testbench build stopped after $limit s"
[ $result -eq 0 ] || undecided "booth testbench does not build (log in $out/booth_build.log)"
start=$(date +%s)
pids=()
for ((part = 0; part < threads; part++)); do
    first=$((-32768 + part * 65536 / threads))
    last=$((-32768 + (part + 1) * 65536 / threads - 1))
    timeout "$limit" "$out/booth/Vlane_booth_tb" +first=$first +last=$last > "$out/booth_$part.log" 2>&1 &
    pids+=($!)
done
checked=0
mismatch=
for ((part = 0; part < threads; part++)); do
    wait "${pids[part]}"
    result=$?
    [ $result -eq 124 ] && undecided "booth part $part stopped after $limit s"
    if grep -q MISMATCH "$out/booth_$part.log"; then
        mismatch=$(grep -m 1 -o 'MISMATCH.*' "$out/booth_$part.log")
    elif [ $result -ne 0 ]; then
        undecided "booth part $part exit $result (log in $out/booth_$part.log)"
    else
        count=$(sed -n 's/^booth: \([0-9]*\) pairs checked.*/\1/p' "$out/booth_$part.log")
        checked=$((checked + ${count:-0}))
    fi
done
booth_seconds=$(($(date +%s) - start))
[ -n "$mismatch" ] && fail "booth_product differs from a * b, $mismatch"
[ $checked -eq $((1 << 32)) ] || undecided "$checked pairs checked, not 4294967296"
echo "lane-equiv: booth_product(a, booth_digits(b)) equals a * b for $checked pairs in $booth_seconds s on $threads threads"

# EQUIVALENCE
start=$(date +%s)
(cd "$out" && timeout "$limit" yosys -q -l lane_equiv.log -s "$root/scripts/lane_equiv.ys" > yosys.out 2>&1)
result=$?
seconds=$(($(date +%s) - start))
counts=$(grep -E 'Of those cells [0-9]+ are proven' "$out/lane_equiv.log" |
    sed 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven./\1 proven and \2 unproven/')
summary="\$equiv cells: $(echo "$counts" | head -n 1) of the operands"
[ "$(echo "$counts" | wc -l)" -gt 1 ] && summary="$summary, $(echo "$counts" | tail -n 1) of the rest"
if [ $result -eq 0 ]; then
    echo "lane-equiv: PASS, gold' and the lane equivalent in $seconds s ($summary)"
    exit 0
elif [ $result -eq 124 ]; then
    undecided "yosys stopped after $limit s (log in $out)"
fi
grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$out/lane_equiv.log" ||
    undecided "yosys exit $result after $seconds s (log in $out)"
grep 'Unproven \$equiv' "$out/lane_equiv.log" | sort -u | head -n 20 | sed 's/^ */  /'
fail "not equivalent after $seconds s ($summary, log in $out)"
