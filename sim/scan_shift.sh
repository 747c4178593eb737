#!/bin/bash
# usage: sim/scan_shift.sh OUT_DIR TOP NETLIST...
set -u
out=$1
top=$2
shift 2
limit=${SIM_TIMEOUT:-3600}
start=$SECONDS

fail() {
    echo "scan_shift $top: FAIL $*"
    exit 1
}

for netlist in "$@"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
done
mkdir -p "$out" || fail "cannot create $out"

# cell models and the chains as the netlist gives them
python3 -B sim/cell_library.py --kit "${PLATFORM_DIR:?}/verilog/stdcell" --out "$out/cells.v" || fail "no cell library"
python3 -B sim/scan_chains.py --top "$top" --out "$out" "$@" > "$out/chains.txt" 2>&1
trace=$?
cat "$out/chains.txt"
[ -s "$out/scan_chains.vh" ] || fail "chain trace stopped early"

# the netlists take the bench's time scale
iverilog -g2005 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" sim/scan_shift_tb.v "$@" \
    tb/models/fakeram7_256x32.v "$out/cells.v" > "$out/compile.log" 2>&1 \
    || { tail -n 20 "$out/compile.log"; fail "compile, see $out/compile.log"; }

timeout "$limit" vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation exit $status"
grep -q '^scan_shift: pass' "$out/sim.log" || fail "chains do not shift, see $out/sim.log"
[ $trace -eq 0 ] || fail "chain trace, see $out/chains.txt"
echo "scan_shift $top: pass in $((SECONDS - start)) s"
