#!/usr/bin/env bash
# Four-state reset check of mca
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case "${1:-}" in
  "") variant=rtl ;;
  --bad) variant=bad ;;
  -h|--help)
    echo "usage: tests/xreset.sh [--bad]"
    echo "--bad runs the check on a copy of the design with tests/cases/xreset_bad.patch applied"
    exit 0 ;;
  *) echo "unknown argument $1"; exit 2 ;;
esac

fail() {
  echo "xreset: $*"
  echo "xreset: FAIL"
  exit 1
}

build=build/xreset
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/xreset_tb.sv
pool_model=tb/models/fakeram7_128x64.v

# XRESET_DESIGN names another design file, such as the ECO's patched copy
design_json=${XRESET_DESIGN:-design.json}

# Check the tools and inputs
for tool in iverilog vvp jq patch; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for f in "$design_json" "$bench" "$pool_model" "$cells" "$kit/fakeram_256x64.v" "$kit/fakeram7_256x34.v"; do
  [ -f "$f" ] || fail "missing file $f"
done
version=$(iverilog -V 2>&1 | head -n 1)
echo "xreset: $version"

# Require Icarus 13, because 12 can't elaborate the ECC functions
major=$(echo "$version" | sed -nE 's/^Icarus Verilog version ([0-9]+)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "needs Icarus Verilog 13 or later"

mkdir -p "$build/kit" "$build/$variant"

# Take the design, or a patched copy of it for --bad
design=.
if [ "$variant" = bad ]; then
  design=$build/bad
  rm -rf "$design"
  mkdir -p "$design"
  cp -r rtl design.json "$design/"
  echo "xreset: applying tests/cases/xreset_bad.patch to a copy in $design"
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$design" < tests/cases/xreset_bad.patch \
    || fail "the bad patch does not apply"
fi

if [ "$variant" = bad ]; then
  design_json=$design/design.json
fi
echo "xreset: design from $design_json"
mapfile -t sources < <(jq -r '.files[]' "$design_json")
[ ${#sources[@]} -gt 0 ] || fail "no design sources in design.json"
for i in "${!sources[@]}"; do
  sources[$i]=$design/${sources[$i]}
  [ -f "${sources[$i]}" ] || fail "missing design source ${sources[$i]}"
done

# Read the kit cells in place when Icarus compiles them
# The cells clock their UDPs from the delayed nets of their timing checks.
# Icarus connects those nets only with -gspecify, and older releases leave
# them undriven, which the probe log reports.
if iverilog -g2012 -gspecify -o "$build/kit/cells_probe.vvp" "$cells" > "$build/kit/cells_probe.log" 2>&1 \
   && ! grep -q 'will not be driven' "$build/kit/cells_probe.log"; then
  echo "xreset: kit cells from $cells"
else
  echo "xreset: kit cells unusable in this Icarus, using behavioral stand-ins"
  cells=$build/kit/cells.v
  cat > "$cells" <<'CELLS'
`timescale 1ns/10ps
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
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
fi

# Make a second set whose clock gates give no edge for an unknown enable
# A gate with an unknown enable drives X on its clock, and an RTL flop takes
# 0 to X as a rising edge, so its reset acts even where the gate would stay
# shut. The renamed kit gate sits inside a wrapper that passes only a known
# high clock, which shows a register left out of reset as X.
strict_cells=$build/kit/cells_strict.v
sed -E 's/^module (ICG[A-Za-z0-9]*_ASAP7_75t_R) /module \1_inner /' "$cells" > "$strict_cells"
for gate in ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R; do
  grep -q "^module ${gate}_inner " "$strict_cells" || fail "no $gate in $cells"
  cat >> "$strict_cells" <<GATE

\`timescale 1ns/10ps
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  wire inner_gclk;
  ${gate}_inner u_inner (.GCLK(inner_gclk), .ENA(ENA), .SE(SE), .CLK(CLK));
  assign GCLK = inner_gclk === 1'b1;
endmodule
GATE
done

# Read the kit SRAM models in place when Icarus compiles them and their
# write replaces the word
# The installed models OR the write data into the old word. On a power-up
# word of X that leaves every written zero unknown, so a group written by
# software would still read as X. The stand-in drops the specify block and
# replaces the word, as the macro does.
rams=()
for ram in fakeram_256x64 fakeram7_256x34; do
  src=$kit/$ram.v
  if iverilog -g2012 -o "$build/kit/${ram}_probe.vvp" "$src" > "$build/kit/${ram}_probe.log" 2>&1 \
     && ! grep -q '<= (wd_in) | (mem\[addr_in\])' "$src"; then
    echo "xreset: $ram from $src"
    rams+=("$src")
    continue
  fi
  out=$build/kit/$ram.v
  sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$src" > "$out"
  if grep -q 'specify' "$out" || ! grep -q 'mem\[addr_in\] <= wd_in;' "$out"; then
    fail "could not make a stand-in of $src"
  fi
  iverilog -g2012 -o "$build/kit/${ram}_probe.vvp" "$out" > "$build/kit/${ram}_probe.log" 2>&1 \
    || fail "the stand-in of $ram does not compile, see $build/kit/${ram}_probe.log"
  echo "xreset: $ram stand-in $out"
  rams+=("$out")
done
rams+=("$pool_model")

# Build and run with the plain gates, then with the strict ones
verdict=PASS
for gates in plain strict; do
  dir=$build/$variant/$gates
  mkdir -p "$dir"
  gate_cells=$cells
  [ "$gates" = strict ] && gate_cells=$strict_cells

  echo "xreset: building the $variant design with $gates clock gates"
  start=$(date +%s)
  if ! iverilog -g2012 -gspecify -Wall -Wno-timescale -Wno-implicit-dimensions -Wno-portbind \
       -s xreset_tb -o "$dir/xreset.vvp" "$bench" "${sources[@]}" "$gate_cells" "${rams[@]}" \
       > "$dir/build.log" 2>&1; then
    grep -v 'Timing checks are not supported' "$dir/build.log" | tail -n 30
    fail "build failed, see $dir/build.log"
  fi

  echo "xreset: running"
  vvp -n "$dir/xreset.vvp" 2>&1 | tee "$dir/run.log"
  rc=${PIPESTATUS[0]}
  echo "xreset: $gates gates done in $(( $(date +%s) - start )) s"

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "xreset: $variant, $gates gates: no summary line in $dir/run.log"
    verdict=FAIL
    continue
  fi
  failures=$(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')
  if [ "$rc" -ne 0 ] || [ "$failures" -ne 0 ] || grep -q ' FAIL ' "$dir/run.log"; then
    echo "xreset: $variant, $gates gates: $summary, exit code $rc"
    verdict=FAIL
  else
    echo "xreset: $variant, $gates gates: $summary"
  fi
done

echo "xreset: $verdict"
[ "$verdict" = PASS ]
