#!/bin/bash
# Usage: [JD_DESIGN=design.json] scripts/four_state.sh [-o FOLDER] [NETLIST|DATABASE]
set -u
cd "$(dirname "$0")/.."

out=build/checks/four_state
if [ "${1:-}" = "-o" ]; then
    out=$2
    shift 2
fi
netlist=${1:-}
mkdir -p "$out"

# KIT MODELS
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# The kit's flip-flops switch Q in zero time, so a flip-flop a few buffers down a clock tree samples the new
# value of its neighbour. A run-time copy of the models gives every Q and Q_N 0.1 ns instead.
sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
if ! grep -q 'buf #0.1 (Q, ' "$out/sg13g2_stdcell_q_delay.v"; then
    echo "four_state: FAIL, no flip-flop output found in $cells/sg13g2_stdcell.v"
    exit 1
fi
models="$out/sg13g2_stdcell_q_delay.v $cells/sg13g2_udp.v $macros"

# RUNS
summary=()
failed=0
run() {
    local name=$1
    shift
    local status=FAIL
    echo "four_state: $name"
    if iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/$name.vvp" scripts/four_state_tb.v "$@" $models \
            2> >(grep -v 'sorry: ifnone with an edge-sensitive path' > "$out/$name.compile.log"); then
        timeout 900 vvp -n "$out/$name.vvp" +ce=tests/cases/small.ce.hex > "$out/$name.log" 2>&1
        local code=$?
        grep '^four_state:' "$out/$name.log"
        if [ $code -eq 0 ] && grep -q '^four_state: PASS' "$out/$name.log"; then status=PASS; fi
    else
        cat "$out/$name.compile.log"
    fi
    summary+=("$(printf '%-10s %s  %s' "$name" "$status" "$(grep -o '[0-9]* clk_jd cycles.*' "$out/$name.log" 2>/dev/null)")")
    [ $status = PASS ] || failed=$((failed + 1))
}

# The RTL of the revision being checked: make exports JD_DESIGN (build/qam64/design.json for the 64QAM revision).
design=${JD_DESIGN:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    { echo "four_state: FAIL, cannot read $design"; exit 1; }
echo "four_state: RTL of $design"
run rtl $rtl
if [[ $netlist == *.odb ]] && [ -f "$netlist" ]; then
    echo "read_db $netlist
write_verilog $out/netlist.v" > "$out/write_netlist.tcl"
    openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || rm -f "$out/netlist.v"
    database=$netlist
    netlist=$out/netlist.v
fi
if [ -n "$netlist" ]; then
    if [ -s "$netlist" ]; then
        run netlist "$netlist"
    else
        summary+=("$(printf '%-10s %s  %s' netlist FAIL "no netlist ${database:-$netlist}")")
        failed=$((failed + 1))
    fi
fi

printf '%s\n' "${summary[@]}"
echo "four_state: $failed failed${netlist:+, netlist ${database:-$netlist}}"
exit $((failed > 0))
