#!/usr/bin/env bash
# Scan shift check of the mca netlist
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=good
if [ "${1:-}" = --bad ]; then
  variant=bad
  shift
fi
case "${1:-}" in
  -h|--help)
    echo "usage: tests/scan_shift.sh [--bad] [netlist]"
    echo "--bad runs the check on a copy of the netlist with tests/cases/scan_shift_bad.awk applied"
    exit 0 ;;
  -*) echo "unknown argument $1"; exit 2 ;;
esac
netlist=${1:-build/flow/results/asap7/mca/base/6_final.v}
report=${SCAN_REPORT:-build/flow/reports/asap7/mca/base/scan_chains.txt}

fail() {
  echo "scan shift: $*"
  echo "scan shift: FAIL"
  exit 1
}

build=build/scan/shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
sequential=tests/models/asap7_seq.v
rams=("$kit/fakeram_256x64.v" "$kit/fakeram7_256x34.v" tb/models/fakeram7_128x64.v)
start=$(date +%s)

# Check the tools and inputs
for tool in python3 verilator awk; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for f in "$netlist" tests/scan_shift_tb.sv tests/scan_trace.py "$sequential" "${rams[@]}" "$kit/stdcell/empty.v"; do
  [ -f "$f" ] || fail "missing file $f"
done
mkdir -p "$build/kit" "$build/$variant"

# Damage a copy of the netlist for --bad, at chain positions found by a
# trace of the original
if [ "$variant" = bad ]; then
  mkdir -p "$build/bad/original"
  python3 tests/scan_trace.py "$netlist" "$build/bad/original" > "$build/bad/original/trace.log"
  [ $? -le 1 ] || fail "the trace of $netlist did not run"
  echo "scan shift: applying tests/cases/scan_shift_bad.awk to a copy of $netlist"
  awk -f tests/cases/scan_shift_bad.awk "$build/bad/original/chains.txt" "$netlist" "$netlist" \
    > "$build/bad/netlist.v" || fail "the faults do not apply to $netlist"
  netlist=$build/bad/netlist.v
  report=
fi

# Make L and SL copies of the R cell models. The kit's combinational files
# carry unused UDP tables, which Verilator rejects, so they are dropped.
cells=()
for flavour in R L SL; do
  out=$build/kit/cells_$flavour.v
  cat "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit/stdcell/empty.v" "$sequential" \
    | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out" || fail "could not copy the kit cells"
  cells+=("$out")
done

# List the cells that have no model
grep -ohE '^module +[A-Za-z0-9_]+' "${cells[@]}" "${rams[@]}" | awk '{ print $2 }' | sort -u > "$build/kit/modules.txt"
grep -oE '^ +[A-Za-z0-9_]+ +[^ (]+ +\(' "$netlist" | awk '{ print $1 }' | sort -u > "$build/$variant/masters.txt"
missing=$(comm -23 "$build/$variant/masters.txt" "$build/kit/modules.txt" | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for $missing"

# Trace the chains, and simulate them even when the trace fails, as long as
# every chain reaches its output
plusargs=$build/$variant/lengths.args
rm -f "$plusargs"
echo "scan shift: tracing $netlist"
python3 tests/scan_trace.py "$netlist" "$build/$variant" ${report:+"$report"}
case $? in
  0) trace=PASS ;;
  1) trace=FAIL ;;
  *) fail "the trace did not run" ;;
esac
[ -f "$plusargs" ] || fail "trace $trace, no complete chains to simulate"

# Build the testbench with the netlist
objdir=$build/$variant/obj
echo "scan shift: building with Verilator"
if ! verilator --binary --timing -j 4 --threads 1 --top-module scan_shift_tb \
     -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --Mdir "$objdir" -o Vscan_shift_tb \
     "${cells[@]}" "${rams[@]}" "$netlist" tests/scan_shift_tb.sv > "$build/$variant/build.log" 2>&1; then
  grep -E '%Error' "$build/$variant/build.log" | head -n 20
  fail "build failed, see $build/$variant/build.log"
fi
echo "scan shift: built in $(( $(date +%s) - start )) s"

# Run the shift
log=$build/$variant/run.log
timeout 600 "$objdir/Vscan_shift_tb" $(cat "$plusargs") +verilator+seed+11 +verilator+rand+reset+2 2>&1 | tee "$log"
rc=${PIPESTATUS[0]}
simulation=FAIL
if [ "$rc" -eq 0 ] && grep -q '^scan shift: simulation PASS$' "$log"; then
  simulation=PASS
elif ! grep -q '^scan shift: simulation FAIL$' "$log"; then
  echo "scan shift: simulation ended without a result, exit code $rc"
fi

verdict=FAIL
[ "$trace" = PASS ] && [ "$simulation" = PASS ] && verdict=PASS
echo "scan shift: $variant netlist done in $(( $(date +%s) - start )) s, trace $trace, simulation $simulation"
echo "scan shift: $verdict"
[ "$verdict" = PASS ]
