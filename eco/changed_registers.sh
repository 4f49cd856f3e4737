#!/usr/bin/env bash
# Registers whose next state an ECO changes
set -euo pipefail

old_dir=$1
new_dir=$2
out=$3
work=$(dirname "$out")/changed_registers
mkdir -p "$work"

# Find the changed modules, one module per file
modules=()
for file in "$new_dir"/*.sv; do
  name=$(basename "$file" .sv)
  if [ ! -f "$old_dir/$name.sv" ]; then
    echo "changed_registers: $name.sv is new, which this script does not handle"
    exit 1
  fi
  if ! cmp -s "$file" "$old_dir/$name.sv"; then
    modules+=("$name")
  fi
done
if [ ${#modules[@]} -eq 0 ]; then
  echo "changed_registers: no RTL file differs"
  exit 1
fi
echo "changed_registers: changed modules ${modules[*]}"

# Model the kit cells that the RTL instantiates. The clock gate passes the
# clock, and its enable stays a named wire, so that a change in one shows as
# an unproven wire. The SRAMs are black boxes, the same in both designs.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
cat > "$work/cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK;
endmodule

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN)
    if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
CELLS
sources_old="$work/cells.v $kit/fakeram_256x64.v $kit/fakeram7_256x34.v tb/models/fakeram7_128x64.v $old_dir/*.sv"
sources_new="$work/cells.v $kit/fakeram_256x64.v $kit/fakeram7_256x34.v tb/models/fakeram7_128x64.v $new_dir/*.sv"

# List the elaborated instances of the whole design
yosys -q -p "read_slang --keep-hierarchy --top mca $sources_old; hierarchy -top mca; tee -q -o $work/modules.txt ls" > /dev/null

: > "$out"
for module in "${modules[@]}"; do
  mapfile -t instances < <(sed -n "s/^ *$module\\\$mca\.//p" "$work/modules.txt")
  if [ ${#instances[@]} -eq 0 ]; then
    echo "changed_registers: $module has no instance"
    exit 1
  fi

  for instance in "${instances[@]}"; do
    # Prove the old and new instance equal, wire by wire, by induction
    elaborated="\\$module\$mca.$instance"
    name=$module.$instance
    cat > "$work/$name.ys" <<YS
read_slang --keep-hierarchy --top mca $sources_old
hierarchy -top $elaborated
proc
flatten
opt_clean
rename $elaborated gold
design -stash gold
read_slang --keep-hierarchy --top mca $sources_new
hierarchy -top $elaborated
proc
flatten
opt_clean
rename $elaborated gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
equiv_status
YS
    yosys -q -l "$work/$name.log" "$work/$name.ys" > /dev/null
    if ! grep -q "^Found a total of [0-9]* unproven" "$work/$name.log" && ! grep -q "are proven and 0 are unproven" "$work/$name.log"; then
      echo "changed_registers: no equivalence summary for $instance"
      exit 1
    fi

    # Keep the unproven wires, one bit a line
    sed -n 's/^ *Unproven \$equiv [^ ]* \\\(.*\)_gold \[\([0-9]*\)\] .*/\1[\2]/p; s/^ *Unproven \$equiv [^ ]* \\\([^ ]*\)_gold \\.*/\1/p' \
      "$work/$name.log" | sort -u | sed "s#^#$instance.#" > "$work/$name.unproven"
    cat "$work/$name.unproven" >> "$out"
    echo "changed_registers: $instance: $(wc -l < "$work/$name.unproven") unproven wire bits"
  done
done
