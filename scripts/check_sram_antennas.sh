#!/usr/bin/env bash
set -euo pipefail

usage() {
    echo "usage: $0 [-o WORK_DIR] [-r RESULT] [-j THREADS] [-t MINUTES] [-a ALLOWED_RATIO] GDS TOP_CELL" >&2
    exit 2
}

work=""
result=""
threads=2
minutes=90
allowed=220
while getopts "o:r:j:t:a:" option; do
    case $option in
        o) work=$OPTARG ;;
        r) result=$OPTARG ;;
        j) threads=$OPTARG ;;
        t) minutes=$OPTARG ;;
        a) allowed=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[[ $# -eq 2 ]] || usage
gds=$1
top=$2
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
work=${work:-$(dirname "$gds")/sram_antennas}
result=${result:-$(dirname "$gds")/sram_antennas.txt}

# A failed run leaves a FAIL line in the result, never an older PASS.
fail() {
    echo "sram-antennas: FAIL, $*" | tee "$result" >&2
    exit 1
}

mkdir -p "$work" "$(dirname "$result")"
rm -f "$result"
# KLayout takes a relative report path from the GDS's folder (run s14 lost its report so), so paths are made absolute.
work=$(cd "$work" && pwd)
[[ $gds = /* ]] || gds=$PWD/$gds

# INPUTS
for tool in klayout python3 sed timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $decks/antenna.drc ]] || fail "no $decks/antenna.drc"
[[ -f $decks/sg13g2_tech_default.json ]] || fail "no $decks/sg13g2_tech_default.json"
[[ -s $gds ]] || fail "no GDS $gds"

# STRICT DECK
# The kit's deck takes any diffusion on the finished net as a diode, so a driver that joins a gate only on a higher
# metal hides the gate's antenna on the lower ones. The copy counts no diode for the whole net, and counts a layer's
# area only while no diffusion is joined at that layer. Its rule values stay in the kit's folder.
deck=$work/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" >"$deck"

expect_once() {
    local count
    count=$(grep -cF -- "$1" "$deck" || true)
    [[ $count -eq 1 ]] || fail "the strict deck has $count lines with '$1', 1 expected (kit deck changed?)"
}
expect_once "diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")"
expect_once '{ "d" => diode, var => eval(layer.to_s) },'
expect_once "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""
expect_once "script_dir = '$decks'"
changed=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>' || true)
[[ $changed -eq 4 ]] || fail "the sed changed $changed lines of the kit's deck, 4 expected"

# KLAYOUT
report=$work/antenna.lyrdb
log=$work/klayout.log
rm -f "$report"
start=$(date +%s)
status=0
timeout --kill-after=120 "${minutes}m" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
    -rd report="$report" -rd threads="$threads" >"$log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
[[ $status -ne 124 ]] || fail "KLayout timed out after $minutes min (see $log)"
[[ $status -ne 137 ]] || fail "KLayout was killed after $seconds s, by the time-out or for memory (see $log)"
[[ $status -eq 0 ]] || fail "KLayout exit status $status after $seconds s (see $log)"
! grep -q '^ERROR' "$log" || fail "KLayout reported an error (see $log)"
grep -q 'Executing rule Ant.i' "$log" || fail "the deck did not reach its last rule (see $log)"
[[ -s $report ]] || fail "no report $report"

# REPORT
# Ratios are the properties that the deck puts on each marked gate (m1_ratio, sum_m1_m2 and so on).
status=0
python3 "$here/sram_antenna_report.py" --allowed "$allowed" "$report" "$top" >"$work/summary.txt" || status=$?
{
    echo "gds $gds"
    echo "top $top"
    echo "deck $deck (from $decks/antenna.drc)"
    echo "klayout_seconds $seconds"
    echo
    cat "$work/summary.txt"
} >"$result"
cat "$result"
case $status in
    0) exit 0 ;;
    1) exit 1 ;;
    *) fail "report unread: $(tail -n 1 "$work/summary.txt")" ;;
esac
