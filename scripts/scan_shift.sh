#!/bin/bash
# Usage: scripts/scan_shift.sh [-o FOLDER] [-s verilator|icarus] NETLIST|DATABASE CHAINS
set -u
cd "$(dirname "$0")/.."

out=build/checks/scan_shift
simulator=verilator
while [ $# -gt 2 ]; do
    case $1 in
        -o) out=$2 ;;
        -s) simulator=$2 ;;
        *) break ;;
    esac
    shift 2
done
if [ $# -ne 2 ] || ! [[ $simulator =~ ^(verilator|icarus)$ ]]; then
    echo "scan_shift: FAIL, usage: scripts/scan_shift.sh [-o FOLDER] [-s verilator|icarus] NETLIST|DATABASE CHAINS"
    exit 1
fi
netlist=$1
chains=$2
mkdir -p "$out"
for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: FAIL, no file $file"
        exit 1
    fi
done

# NETLIST
# A database is written out as Verilog first, with its fill cells, which the models know.
if [[ $netlist == *.odb ]]; then
    echo "read_db $netlist
write_verilog $out/netlist.v" > "$out/write_netlist.tcl"
    if ! openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || [ ! -s "$out/netlist.v" ]; then
        echo "scan_shift: FAIL, no netlist from $netlist"
        exit 1
    fi
    netlist=$out/netlist.v
fi

# CHAIN LIST
# Every line is "chain INDEX CLOCK LENGTH" and the LENGTH register names, for chains 0 to 7 once each.
arguments=$(awk '
    NF == 0 { next }
    $1 != "chain" || $2 !~ /^[0-7]$/ || $4 !~ /^[0-9]+$/ || NF != $4 + 4 || seen[$2]++ {
        print "unparsed line " NR > "/dev/stderr"; bad = 1; next
    }
    { printf "+length%d=%d +clock%d=%s ", $2, $4, $2, $3; count++ }
    END { if (count != 8) { print count + 0 " chains, not 8" > "/dev/stderr"; bad = 1 } exit bad }
' "$chains" 2> "$out/chains.err")
if [ $? -ne 0 ]; then
    echo "scan_shift: FAIL, $chains: $(tr '\n' ' ' < "$out/chains.err")"
    exit 1
fi

# KIT MODELS
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
start=$(date +%s)

# VERILATOR
# Two-state, with the cells built from the kit's Liberty functions. It took about 2 minutes at 100,000 cells,
# where Icarus took 8.
if [ "$simulator" = verilator ]; then
    yosys -q -p "read_liberty -ignore_miss_func $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/sg13g2_stdcell_liberty.v" \
        > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; echo "scan_shift: FAIL, no cell models"; exit 1; }
    if ! verilator --binary --timing -j 3 --build-jobs 3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift scripts/scan_shift_tb.v "$netlist" \
            "$out/sg13g2_stdcell_liberty.v" scripts/scan_shift_cells.v $macros > "$out/compile.log" 2>&1; then
        grep -E '%Error' "$out/compile.log" | head -5
        echo "scan_shift: FAIL, $netlist does not build"
        exit 1
    fi
    command="$out/obj/scan_shift"
fi

# ICARUS
# Four-state, with the kit's models. Their flip-flops switch Q in zero time, so a flip-flop a few buffers down
# a clock tree samples the new value of its neighbour. A run-time copy gives every Q and Q_N 0.1 ns instead.
if [ "$simulator" = icarus ]; then
    sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' "$cells/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
    if ! grep -q 'buf #0.1 (Q, ' "$out/sg13g2_stdcell_q_delay.v"; then
        echo "scan_shift: FAIL, no flip-flop output found in $cells/verilog/sg13g2_stdcell.v"
        exit 1
    fi
    if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" scripts/scan_shift_tb.v "$netlist" \
            "$out/sg13g2_stdcell_q_delay.v" "$cells/verilog/sg13g2_udp.v" $macros \
            2> >(grep -v 'sorry: ifnone with an edge-sensitive path' > "$out/compile.log"); then
        cat "$out/compile.log"
        echo "scan_shift: FAIL, $netlist does not compile"
        exit 1
    fi
    command="vvp -n $out/scan_shift.vvp"
fi

# SHIFT
timeout 1200 $command $arguments > "$out/scan_shift.log" 2>&1
code=$?
grep '^scan_shift:' "$out/scan_shift.log"
echo "scan_shift: $simulator, $(( $(date +%s) - start )) s, netlist $netlist, chains $chains"
if [ $code -ne 0 ] || ! grep -q '^scan_shift: PASS' "$out/scan_shift.log"; then
    grep -v '^scan_shift:' "$out/scan_shift.log" | tail -5
    [ $code -eq 124 ] && echo "scan_shift: FAIL, time-out"
    exit 1
fi
