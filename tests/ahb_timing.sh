#!/usr/bin/env bash
# AHB-Lite wait-state test of mca
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case "${1:-}" in
  "") variant=rtl ;;
  --bad) variant=bad ;;
  -h|--help)
    echo "usage: tests/ahb_timing.sh [--bad]"
    echo "runs the wait-state test on the patched copy in build/src, which make source writes"
    echo "--bad runs it on a copy of mca_ahb.sv with tests/cases/ahb_timing_extra_wait.patch applied"
    exit 0 ;;
  *) echo "unknown argument $1"; exit 2 ;;
esac

fail() {
  echo "FAIL ahb_timing: $*"
  exit 1
}

build=build/ahb_timing
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
design_json=build/src/design.json
pool_model=build/src/tb/models/fakeram7_128x64.v
bench=tests/ahb_timing_tb.sv
sync_models=(tests/models/mca_sync.sv tests/models/mca_rst_sync.sv)
bad_patch=tests/cases/ahb_timing_extra_wait.patch
seeds=($(seq 1 64))
accesses=5000
start=$(date +%s)

# Check the tools and inputs
for tool in verilator jq patch awk; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for f in "$design_json" "$pool_model" "$bench" "${sync_models[@]}" "$bad_patch" \
         "$kit/fakeram_256x64.v" "$kit/fakeram7_256x34.v"; do
  [ -f "$f" ] || fail "missing file $f (make source writes build/src)"
done
echo "ahb_timing: $(verilator --version)"

dir=$build/$variant
rm -rf "$dir"
mkdir -p "$build/kit" "$dir/logs"

# Write the clock gate cell as a plain process, because Verilator has no UDPs
cat > "$build/kit/asap7_cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELLS

# Correct the kit SRAM models so that a write replaces the word
for ram in fakeram_256x64 fakeram7_256x34; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$ram.v" > "$build/kit/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$build/kit/$ram.v" || fail "could not correct the write of $ram"
done

# Take the design files in design.json order, with the synchronizer models
# in place of the RTL's
mapfile -t listed < <(jq -r '.files[]' "$design_json")
[ ${#listed[@]} -gt 0 ] || fail "no design files in $design_json"
sources=()
replaced=0
for f in "${listed[@]}"; do
  [ -f "$f" ] || fail "missing design file $f"
  case "$(basename "$f")" in
    mca_sync.sv) sources+=(tests/models/mca_sync.sv); replaced=$(( replaced + 1 )) ;;
    mca_rst_sync.sv) sources+=(tests/models/mca_rst_sync.sv); replaced=$(( replaced + 1 )) ;;
    mca_ahb.sv)
      if [ "$variant" = bad ]; then
        mkdir -p "$dir/copy/rtl"
        cp "$f" "$dir/copy/rtl/mca_ahb.sv"
        echo "ahb_timing: applying $bad_patch to a copy in $dir/copy"
        patch -p1 --batch --forward --no-backup-if-mismatch -d "$dir/copy" < "$bad_patch" \
          || fail "the bad patch does not apply"
        sources+=("$dir/copy/rtl/mca_ahb.sv")
      else
        sources+=("$f")
      fi ;;
    *) sources+=("$f") ;;
  esac
done
[ $replaced -eq 2 ] || fail "design.json does not list both synchronizers"

# Build
echo "ahb_timing: building the $variant design into $dir/obj"
if ! verilator --binary --timing -j 2 --top-module ahb_timing_tb -Wno-fatal -Wno-lint -Wno-style \
     --x-assign unique --x-initial unique --timescale 1ps/1ps -O2 \
     --Mdir "$dir/obj" -o Vahb_timing \
     "$build/kit/asap7_cells.v" "$build/kit/fakeram_256x64.v" "$build/kit/fakeram7_256x34.v" "$pool_model" \
     "${sources[@]}" "$bench" > "$dir/build.log" 2>&1; then
  tail -n 30 "$dir/build.log"
  fail "build failed, see $dir/build.log"
fi
echo "ahb_timing: built in $(( $(date +%s) - start )) s"

# Run the seeds, four at a time
run_seed() {
  local seed=$1
  local log=$dir/logs/seed_$seed.log
  timeout 120 "$dir/obj/Vahb_timing" +seed="$seed" +accesses="$accesses" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
  echo $? > "$log.rc"
}

report_seed() {
  local seed=$1
  local log=$dir/logs/seed_$seed.log
  local rc
  rc=$(cat "$log.rc" 2> /dev/null || echo missing)
  local summary
  summary=$(grep -m 1 "^seed $seed: [0-9]* accesses" "$log" | sed "s/^seed $seed: //")
  local rows
  rows=$(grep -c '^ROW ' "$log")
  if [ "$rc" = 0 ] && [ "$rows" -eq 31 ] && grep -qx 'RESULT PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "ahb_timing: seed $seed PASS, $summary"
  else
    echo "ahb_timing: seed $seed FAIL, exit code $rc, $rows result rows, ${summary:-no summary}"
    grep -m 5 '^FAIL' "$log"
    return 1
  fi
}

verdict=PASS
for (( i = 0; i < ${#seeds[@]}; i += 4 )); do
  batch=("${seeds[@]:i:4}")
  for seed in "${batch[@]}"; do
    run_seed "$seed" &
  done
  wait
  for seed in "${batch[@]}"; do
    grep -m 1 "^seed $seed: core_clk" "$dir/logs/seed_$seed.log" | sed 's/^/ahb_timing: /'
    report_seed "$seed" || verdict=FAIL
  done
done

# Sum the rows over every seed
# Each ROW line is class, context, count, least, most, and the bound's
# least and most. A row with no accesses fails.
table=$dir/results.txt
cat "$dir"/logs/seed_*.log | awk -v expected=31 '
  $1 == "ROW" && NF == 8 {
    key = $2 " " $3
    if (!(key in count)) { order[++rows] = key; count[key] = 0 }
    if ($4 > 0) {
      if (count[key] == 0 || $5 < least[key]) least[key] = $5
      if (count[key] == 0 || $6 > most[key]) most[key] = $6
    }
    count[key] += $4
    bound[key] = $7 " to " $8
    low[key] = $7
    high[key] = $8
    next
  }
  $1 == "ROW" { print "unparsed " $0; bad = 1 }
  END {
    printf "%-15s %-29s %7s %6s %6s %9s  %s\n", "class", "context", "count", "least", "most", "bound", "verdict"
    for (i = 1; i <= rows; i++) {
      key = order[i]
      split(key, part, " ")
      verdict = "ok"
      if (count[key] == 0) verdict = "FAIL, no accesses"
      else if (least[key] < low[key] || most[key] > high[key]) verdict = "FAIL, out of bound"
      else if (least[key] == low[key] && most[key] == high[key]) verdict = "ok, both ends reached"
      else if (most[key] == high[key]) verdict = "ok, most reached"
      else if (least[key] == low[key]) verdict = "ok, least reached"
      if (count[key] == 0) printf "%-15s %-29s %7d %6s %6s %9s  %s\n", part[1], part[2], 0, "-", "-", bound[key], verdict
      else printf "%-15s %-29s %7d %6d %6d %9s  %s\n", part[1], part[2], count[key], least[key], most[key], bound[key], verdict
    }
    if (rows != expected) { print "unparsed: " rows " rows, expected " expected; bad = 1 }
    for (i = 1; i <= rows; i++) {
      key = order[i]
      if (count[key] == 0 || least[key] < low[key] || most[key] > high[key]) bad = 1
    }
    exit bad
  }' > "$table" || verdict=FAIL
echo "ahb_timing: results of ${#seeds[@]} seeds, wait states per class and context"
cat "$table"

echo "$verdict ahb_timing: $variant design, ${#seeds[@]} seeds in $(( $(date +%s) - start )) s"
[ "$verdict" = PASS ]
