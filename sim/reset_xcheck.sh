#!/bin/bash
# usage: sim/reset_xcheck.sh OUT_DIR rtl RTL_DIR
#        sim/reset_xcheck.sh OUT_DIR netlist TOP_NETLIST SLICE_NETLIST
set -u
out=$1
source=$2
shift 2
limit=${SIM_TIMEOUT:-1800}
start=$SECONDS

fail() {
    echo "reset_xcheck $source: FAIL $*"
    exit 1
}

mkdir -p "$out" || fail "cannot create $out"
case $source in
rtl)
    # the top's file list, taken from the given copy of rtl/
    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name.split("/")[-1]
        for name in json.load(open(sys.argv[1]))["files"]))' designs/rob_top.json "$1") || fail "no file list"
    models="sim/cells/ICGx1_ASAP7_75t_R.v"
    ;;
netlist)
    [ $# -eq 2 ] || fail "two netlists needed, the top's and the slice's"
    files="$*"
    python3 -B sim/cell_library.py --kit "${PLATFORM_DIR:?}/verilog/stdcell" --out "$out/cells.v" \
        || fail "no cell library"
    models="$out/cells.v"
    ;;
*)
    fail "unknown source $source"
    ;;
esac
for file in $files; do
    [ -s "$file" ] || fail "no file $file"
done

iverilog -g2005 -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" sim/reset_xcheck_tb.v $files \
    tb/models/fakeram7_256x32.v $models > "$out/compile.log" 2>&1 \
    || { tail -n 20 "$out/compile.log"; fail "compile, see $out/compile.log"; }

timeout "$limit" vvp -n "$out/reset_xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation exit $status"
grep -q '^reset_xcheck: pass' "$out/sim.log" || fail "unknown or late control signals, see $out/sim.log"
echo "reset_xcheck $source: pass in $((SECONDS - start)) s"
