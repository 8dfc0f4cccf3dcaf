#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$PWD
out=build/mutants/proofs
jobs=4
source_root=$root
while getopts "o:j:r:" option; do
    case $option in
        o) out=$OPTARG ;;
        j) jobs=$OPTARG ;;
        r) source_root=$(cd "$OPTARG" && pwd) || exit 2 ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(bank_enable mf0_enable hold_writing sc_third clear_scaled op_half stream_pattern stream_pattern_r2 input_diagonal)
command -v yosys >/dev/null || { echo "prove: FAIL, no yosys"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# One case: the invariant on the RTL, then the mutant against the RTL under that invariant
prove_case() {
    local case=$1 folder=$out/$1 step
    rm -rf "$folder"
    python3 scripts/mutants/edit.py "$case" "$folder" --root "$source_root" > "$out/$case.edit.log" 2>&1 ||
        { echo "$case edit FAIL"; return; }
    for step in $(cat "$folder/steps"); do
        if (cd "$folder" && timeout 1800 yosys -q -l $step.log -s "$root/scripts/mutants/$step.ys" > /dev/null 2>&1); then
            echo "$case $step PASS"
        else
            echo "$case $step FAIL"
        fi
    done
}
export -f prove_case
export out root source_root

printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'prove_case {}' | sort > "$out/summary.txt"
cat "$out/summary.txt"

expected=0
for case in "${cases[@]}"; do
    steps=$(cat "$out/$case/steps" 2>/dev/null | wc -l)
    expected=$((expected + (steps > 0 ? steps : 1)))
done
passed=$(grep -c ' PASS$' "$out/summary.txt")
if [ "$passed" -eq "$expected" ]; then
    echo "mutant-proofs: PASS, $passed of $expected proofs"
    exit 0
fi
echo "mutant-proofs: FAIL, $passed of $expected proofs passed (logs in $out)"
exit 1
