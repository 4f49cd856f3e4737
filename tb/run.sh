#!/usr/bin/env bash
# mca testbench runner
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

all_tests="workload backpressure loop prune poolfull ecc extremes ahb core_reset short_reset fab_reset"
design=rtl
design_files=()
defines=()
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --design) shift; design=custom; design_files+=("$1") ;;
    --define) shift; defines+=("-D$1") ;;
    -h|--help)
      echo "usage: tb/run.sh [--design FILE]... [--define NAME]... [test ...]"
      echo "runs every test when none is named; the design comes from design.json unless --design is given"
      exit 0 ;;
    -*) echo "unknown option $1"; exit 1 ;;
    *) tests+=("$1") ;;
  esac
  shift
done
[ ${#tests[@]} -eq 0 ] && tests=($all_tests)

mkdir -p "$build/kit" "$build/logs"

# Kit cells as plain behavioral modules, because Verilator has no UDPs
cat > "$build/kit/asap7_cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
CELLS

# Kit SRAM models with the write corrected to replace the word
for ram in fakeram_256x64 fakeram7_256x34; do
  src="$kit/$ram.v"
  if [ ! -f "$src" ]; then
    echo "missing kit model $src"
    exit 1
  fi
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$src" > "$build/kit/$ram.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/kit/$ram.v"; then
    echo "could not correct the write of $ram"
    exit 1
  fi
done

# Design sources
if [ "$design" = custom ]; then
  sources=("${design_files[@]}")
elif [ -f design.json ] && jq -e '.files | length > 0' design.json > /dev/null 2>&1; then
  mapfile -t sources < <(jq -r '.files[]' design.json)
else
  mapfile -t sources < <(ls rtl/*.sv rtl/*.v 2> /dev/null | sort)
fi
if [ ${#sources[@]} -eq 0 ]; then
  echo "no design sources"
  exit 1
fi
for f in "${sources[@]}"; do
  if [ ! -f "$f" ]; then
    echo "missing design source $f"
    exit 1
  fi
done

bench=(tb/mca_model.sv tb/mca_tb.sv)
kit_models=("$build/kit/asap7_cells.v" "$build/kit/fakeram_256x64.v" "$build/kit/fakeram7_256x34.v" tb/models/fakeram7_128x64.v)
objdir="$build/obj_$design"
tag=$(printf '%s\n' "${defines[@]:-}" | tr -d '\n' | tr -c 'A-Za-z0-9_' '_')
[ -n "$tag" ] && objdir="${objdir}_$tag"

echo "building $design into $objdir"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module mca_tb -Wno-fatal -Wno-lint -Wno-style \
     --x-assign unique --x-initial unique --timescale 1ns/1ps -O2 "${defines[@]}" \
     --Mdir "$objdir" -o Vmca_tb "${kit_models[@]}" "${sources[@]}" "${bench[@]}" \
     > "$build/logs/build_$design.log" 2>&1; then
  tail -40 "$build/logs/build_$design.log"
  echo "build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

passed=0
failed=0
total_ms=0
for t in "${tests[@]}"; do
  log="$build/logs/${design}_$t.log"
  t0=$(date +%s%N)
  timeout 300 "$objdir/Vmca_tb" "+test=$t" +verilator+rand+reset+2 +verilator+seed+7 +period_ns=1 > "$log" 2>&1
  rc=$?
  ms=$(( ($(date +%s%N) - t0) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  # Verilator's own report follows $finish, each line starting with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$(( passed + 1 ))
    result=PASS
  else
    failed=$(( failed + 1 ))
    result=FAIL
  fi
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-12s %s %6d ms %s\n' "$t" "$result" "$ms" "$figures"
  [ "$result" = FAIL ] && grep -m 5 'ERROR' "$log" | sed 's/^/    /'
done
echo "total $total_ms ms"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
