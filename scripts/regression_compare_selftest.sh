#!/bin/bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
out=build/compare/selftest
jobs=4
while getopts "o:j:" option; do
    case $option in
        o) out=$OPTARG ;;
        j) jobs=$OPTARG ;;
        *) exit 2 ;;
    esac
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
failures=0

# BAD SOURCE
# A copy of this tree whose demapper writes -16 instead of -15 for a negative saturated field, one bit of
# one LLR field.
bad=$out/bad_source
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl tb design.json "$bad"/
ln -s "$root/tests" "$bad/tests"
python3 - "$bad/rtl/jd_demapper.v" << 'EOF' || { echo "selftest: FAIL, the demapper edit did not apply"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
old = "llr_field = 5'b10001;"
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, "llr_field = 5'b10000;"))
EOF

# RTL WITH ONE BIT CHANGED
scripts/regression_compare.sh -o "$out/bad_rtl" -j "$jobs" -e 1 -s "$bad" > "$out/bad_rtl.log" 2>&1
result=$?
differing=$(grep -c ' FAIL .* [1-9][0-9]* differ' "$out/bad_rtl/summary.txt" 2>/dev/null)
if [ $result -eq 1 ] && [ "${differing:-0}" -gt 0 ]; then
    echo "selftest: one-bit RTL change fails as it must, $differing runs with differing words"
else
    echo "selftest: FAIL, the one-bit RTL change gave exit $result and ${differing:-0} runs with differing words"
    failures=$((failures + 1))
fi

# WORD FILE WITH ONE BIT FLIPPED
# Bit 7 of the 1000th word of the traffic run is flipped in a copy of the reference's file.
words=$out/bad_rtl/reference/test=traffic,seed=1.words
python3 - "$words" "$out/flipped.words" << 'EOF' || { echo "selftest: FAIL, no word file to flip"; exit 1; }
import sys
lines = open(sys.argv[1]).read().split("\n")
index = [number for number, line in enumerate(lines) if line.startswith("W ")][999]
fields = lines[index].split()
fields[4] = f"{int(fields[4], 16) ^ 0x80:08x}"
lines[index] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines))
EOF
python3 scripts/compare_llr.py --name flipped "$words" "$out/flipped.words" > "$out/flipped.txt"
result=$?
if [ $result -eq 1 ] && grep -q ' 1 differ,' "$out/flipped.txt"; then
    echo "selftest: flipped bit fails as it must: $(tail -n 1 "$out/flipped.txt")"
else
    echo "selftest: FAIL, the flipped bit gave exit $result: $(tail -n 1 "$out/flipped.txt")"
    failures=$((failures + 1))
fi

# UNCHANGED WORD FILE
python3 scripts/compare_llr.py --name same "$words" "$words" > "$out/same.txt"
result=$?
if [ $result -eq 0 ]; then
    echo "selftest: a file against itself passes: $(tail -n 1 "$out/same.txt")"
else
    echo "selftest: FAIL, a file against itself gave exit $result"
    failures=$((failures + 1))
fi

# TRUNCATED WORD FILE
head -n 200 "$words" > "$out/truncated.words"
python3 scripts/compare_llr.py --name truncated "$words" "$out/truncated.words" > "$out/truncated.txt"
result=$?
if [ $result -eq 1 ] && grep -q 'no end line' "$out/truncated.txt"; then
    echo "selftest: a file without its end line fails as it must"
else
    echo "selftest: FAIL, a truncated file gave exit $result"
    failures=$((failures + 1))
fi

if [ $failures -eq 0 ]; then
    echo "regression-compare-selftest: PASS"
    exit 0
fi
echo "regression-compare-selftest: FAIL, $failures cases (logs in $out)"
exit 1
