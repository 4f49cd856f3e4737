# Timing model with an open area line

# Drop the semicolon of the cell's area, as write_timing_model leaves it
/^    area : [-+0-9.eE]+;$/ { sub(/;$/, " "); found = 1 }
{ print }
END {
    if (!found) { print "timing_model_area_open.awk: no closed area line to open" > "/dev/stderr"; exit 1 }
}
