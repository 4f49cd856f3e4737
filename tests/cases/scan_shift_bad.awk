# Scan faults for the shift check

# Read the traced chain order, then the netlist twice:
#   awk -f scan_shift_bad.awk chains.txt netlist netlist
# Flop 300 of chain 2 is skipped, with its SI tied low and its SI net moved
# to flop 301. Flop 500 of chain 4 gets its SE tied low, so it captures D in
# shift. The chain 5 output gate gets its scan_en input tied high.
FNR == 1 { file++ }

file == 1 {
  if ($1 == 2 && $2 == 300) skipped = $3
  if ($1 == 2 && $2 == 301) successor = $3
  if ($1 == 4 && $2 == 500) unscanned = $3
  next
}

/^ [A-Za-z0-9_]+ / && /\(/ {
  instance = $2
  sub(/^\\/, "", instance)
}

# Find the SI net of the skipped flop
file == 2 {
  if (instance == skipped && match($0, /\.SI\([^)]*\)/))
    skipped_net = substr($0, RSTART + 4, RLENGTH - 5)
  next
}

instance == skipped && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'b0)"); edits++ }
instance == successor && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(" skipped_net ")"); edits++ }
instance == unscanned && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'b0)"); edits++ }
instance == "scan_out_gate_5" && /\.A\(/ { sub(/\.A\([^)]*\)/, ".A(1'b1)"); edits++ }
{ print }

END {
  if (skipped_net == "" || edits != 4) {
    print "scan_shift_bad.awk: made " edits + 0 " of 4 edits" > "/dev/stderr"
    exit 1
  }
}
