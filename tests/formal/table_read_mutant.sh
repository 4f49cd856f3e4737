#!/usr/bin/env bash
# Table read flag mutant proof
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/formal/table_read_mutant.sh [--ports | --bad] [work folder]"
  echo "default: s1_read_q stuck at 1 must match the original wherever mca samples the table outputs"
  echo "--ports: s1_read_q stuck at 1 against every port of mca_table in every cycle"
  echo "--bad: s1_read_q stuck at 0, which must fail"
}

variant=reads
work=
for arg in "$@"; do
  case "$arg" in
    --ports) variant=ports ;;
    --bad) variant=bad ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "unknown argument $arg"; usage; exit 2 ;;
    *) work=$arg ;;
  esac
done
work=${work:-build/formal/table_read_mutant}

fail() {
  echo "table_read_mutant: $*"
  echo "table_read_mutant: FAIL"
  exit 1
}

case "$variant" in
  reads) stuck=1; task=reads ;;
  ports) stuck=1; task=ports ;;
  bad)   stuck=0; task=reads ;;
esac

# Check the tools and inputs
for tool in sby yosys yosys-abc yices-smt2 sed; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
yosys -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no read_slang"
sources="rtl/mca_icg.sv rtl/mca_sram_256x64.sv rtl/mca_sram_256x34.sv rtl/mca_ecc_enc.sv
  rtl/mca_ecc_dec.sv rtl/mca_bank.sv rtl/mca_table.sv tests/models/asap7_seq.v
  tests/formal/sram_cut.sv tests/formal/table_read_mutant.sv tests/formal/table_read_mutant.sby"
for f in $sources; do
  [ -f "$f" ] || fail "missing file $f"
done

# Copy the sources into the work folder
dir=$work/$variant
rm -rf "$dir"
mkdir -p "$dir"
cp $sources "$dir/"
echo "table_read_mutant: work folder $dir"

# Make the mutant with s1_read_q held at the stuck value
# The register keeps its process under another name, so that the value is
# held in every cycle, reset included.
sed -e 's/^module mca_table #(/module mca_table_mutant #(/' \
    -e 's/^\( *\)s1_read_q <= /\1s1_read_free <= /' \
    -e "/^  logic s1_read_q;\$/a\\  logic s1_read_free;\\n  assign s1_read_q = 1'b$stuck;" \
    rtl/mca_table.sv > "$dir/mca_table_mutant.sv"

# Check that every edit took
[ "$(grep -c '^module mca_table_mutant #(' "$dir/mca_table_mutant.sv")" = 1 ] || fail "module not renamed"
[ "$(grep -c 's1_read_free <= ' "$dir/mca_table_mutant.sv")" = 2 ] || fail "s1_read_q drivers not moved"
[ "$(grep -c "assign s1_read_q = 1'b$stuck;" "$dir/mca_table_mutant.sv")" = 1 ] || fail "s1_read_q not tied"
[ "$(grep -c 's1_read_q <= ' "$dir/mca_table_mutant.sv")" = 0 ] || fail "s1_read_q still driven"
echo "table_read_mutant: s1_read_q stuck at $stuck in $dir/mca_table_mutant.sv"
diff rtl/mca_table.sv "$dir/mca_table_mutant.sv"

# Run the proof
echo "table_read_mutant: sby task $task"
start=$(date +%s)
(cd "$dir" && sby -f -d sby table_read_mutant.sby "$task") > "$dir/sby.log" 2>&1
rc=$?
echo "table_read_mutant: sby exit $rc after $(( $(date +%s) - start )) s, log $dir/sby.log"
grep -E 'summary|engine_0: ##.*(failed|Status|Assert|Reached|Trying|proved|PASS|FAIL)|DONE' "$dir/sby.log" | tail -n 20

# Accept only a completed proof
status=$(cat "$dir/sby/status" 2>/dev/null | head -n 1)
[ -n "$status" ] || fail "no sby status"
echo "table_read_mutant: sby status $status"
[ "$rc" = 0 ] && [ "${status%% *}" = PASS ] || fail "the proof does not hold"
grep -q 'abc pdr) returned PASS\|smtbmc yices) returned PASS' "$dir/sby.log" || fail "no engine proved the miter"
echo "table_read_mutant: PASS"
