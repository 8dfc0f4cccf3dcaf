#!/bin/bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
out=build/compare/rtl
jobs=4
reference=$root
revision=
reference_netlist=
revision_netlist=
enable_bit=
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
usage="usage: regression_compare.sh [-o OUT] [-j JOBS] [-e BIT] [-r ROOT] [-R NETLIST] [-S NETLIST] -s ROOT"
while getopts "o:j:e:r:s:R:S:" option; do
    case $option in
        o) out=$OPTARG ;;
        j) jobs=$OPTARG ;;
        e) enable_bit=$OPTARG ;;
        r) reference=$OPTARG ;;
        s) revision=$OPTARG ;;
        R) reference_netlist=$OPTARG ;;
        S) revision_netlist=$OPTARG ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
[ -n "$revision" ] || { echo "$usage"; exit 2; }

fail() {
    echo "regression-compare: FAIL, $*"
    exit 1
}

# TOOLS AND INPUTS
for tool in verilator python3; do
    command -v $tool > /dev/null || fail "no $tool"
done
for file in "$reference/design.json" "$revision/design.json" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        ${reference_netlist:+"$reference_netlist"} ${revision_netlist:+"$revision_netlist"}; do
    [ -f "$file" ] || fail "missing $file"
done
[ -z "$reference_netlist$revision_netlist" ] || [ -f "$liberty" ] || fail "missing $liberty"
reference=$(cd "$reference" && pwd)
revision=$(cd "$revision" && pwd)
[ -z "$reference_netlist" ] || reference_netlist=$(readlink -f "$reference_netlist")
[ -z "$revision_netlist" ] || revision_netlist=$(readlink -f "$revision_netlist")
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/reference "$out"/revision "$out"/compare "$out"/summary.txt

# The runs and the clock period are the reference's, so both sides repeat the base regression.
python3 - "$reference/design.json" > "$out/runs.txt" << 'EOF' || fail "cannot read the runs of $reference/design.json"
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    print(f"{name}\t{plusargs} +period_ns={period}")
EOF
[ -s "$out/runs.txt" ] || fail "no bench run in $reference/design.json"

# Both sides must read the same case files, or the comparison would not be of the same inputs.
for file in "$reference"/tests/cases/*; do
    cmp -s "$file" "$revision/tests/cases/$(basename "$file")" ||
        fail "case file $(basename "$file") differs or is missing in $revision/tests/cases"
done

# BUILD
# One simulator for each side: its own RTL (or a netlist with cell models from the kit's Liberty), its own
# bench, the kit's SRAM models and the word tap, which is bound into jd_tb and leaves the bench unchanged.
if [ -n "$reference_netlist$revision_netlist" ]; then
    python3 scripts/regression_cells.py "$liberty" -o "$out/cells.v" > "$out/cells.log" || fail "cell models"
else
    python3 scripts/regression_cells.py "$liberty" --cells sg13g2_slgcp_1 -o "$out/cells.v" > "$out/cells.log" ||
        fail "cell models"
fi

build_side() {
    local side=$1 source=$2 netlist=$3
    local folder=$out/$side
    mkdir -p "$folder"
    python3 - "$source/design.json" "$source" "$netlist" > "$folder/files.txt" << 'EOF' || return 1
import json, os, sys
design = json.load(open(sys.argv[1]))
source, netlist = sys.argv[2], sys.argv[3]
files = [netlist] if netlist else [os.path.join(source, name) for name in design["files"]]
files += [os.path.join(source, name) for name in design["bench"]["files"]]
print("\n".join(files))
print("TOP " + design["bench"]["top"])
EOF
    local top
    top=$(sed -n 's/^TOP //p' "$folder/files.txt")
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique \
        -j "$jobs" --Mdir "$folder/obj" --top-module "$top" -o bench -I"$source/rtl" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$out/cells.v" $(grep -v '^TOP ' "$folder/files.txt") "$root/scripts/llr_tap.sv" \
        > "$folder/build.log" 2>&1
}

build_side reference "$reference" "$reference_netlist" || fail "reference build, see $out/reference/build.log"
build_side revision "$revision" "$revision_netlist" || fail "revision build, see $out/revision/build.log"

# RUNS
# Each run starts in its side's root, where the bench finds tests/cases.
run_one() {
    local side source name plusargs
    IFS=$'\t' read -r side source name plusargs <<< "$1"
    cd "$source" || exit 1
    timeout 3600 "$out/$side/obj/bench" +verilator+seed+1 $plusargs +llr_file="$out/$side/$name.words" \
        > "$out/$side/$name.log" 2>&1
    if [ "$(grep -v '^- ' "$out/$side/$name.log" | tail -n 1)" = "BENCH PASS" ] &&
            ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/$side/$name.log"; then
        echo "$side $name PASS"
    else
        echo "$side $name FAIL"
    fi
}
export -f run_one
export out

while IFS=$'\t' read -r name plusargs; do
    printf 'reference\t%s\t%s\t%s\n' "$reference" "$name" "$plusargs"
    printf 'revision\t%s\t%s\t%s\n' "$revision" "$name" "$plusargs"
done < "$out/runs.txt" | xargs -P "$jobs" -d '\n' -n 1 bash -c 'run_one "$0"' > "$out/benches.txt"

# COMPARISON
mkdir -p "$out/compare"
runs=0
passed=0
words=0
while IFS=$'\t' read -r name plusargs; do
    runs=$((runs + 1))
    reference_bench=$(sed -n "s/^reference $name //p" "$out/benches.txt")
    revision_bench=$(sed -n "s/^revision $name //p" "$out/benches.txt")
    python3 scripts/compare_llr.py --name "$name" --cases "$reference/tests/cases" \
        ${enable_bit:+--enable-bit "$enable_bit"} \
        "$out/reference/$name.words" "$out/revision/$name.words" > "$out/compare/$name.txt"
    result=$?
    count=$(sed -n 's/^compare_llr: [A-Z]* [^:]*: \([0-9]*\) words compared.*/\1/p' "$out/compare/$name.txt")
    words=$((words + ${count:-0}))
    verdict=FAIL
    [ $result -eq 0 ] && [ "$reference_bench" = PASS ] && [ "$revision_bench" = PASS ] && verdict=PASS
    [ $verdict = PASS ] && passed=$((passed + 1))
    printf '%-28s %-4s  benches %s/%s  %s\n' "$name" "$verdict" "${reference_bench:-none}" \
        "${revision_bench:-none}" "$(tail -n 1 "$out/compare/$name.txt" | sed 's/^compare_llr: [A-Z]* [^:]*: //')" |
        tee -a "$out/summary.txt"
    grep '^  ' "$out/compare/$name.txt" | head -n 8
done < "$out/runs.txt"

if [ $runs -gt 0 ] && [ $passed -eq $runs ]; then
    echo "regression-compare: PASS, $passed of $runs runs, $words words compared" | tee -a "$out/summary.txt"
    exit 0
fi
echo "regression-compare: FAIL, $passed of $runs runs pass, $words words compared (logs in $out)" |
    tee -a "$out/summary.txt"
exit 1
