# Damaged timing model for the timing model check: the clock-to-output arc
# of in_ready, its only timing group, is left out
/^    pin\("in_ready"\) \{$/ { inside = 1 }
inside && /^      timing\(\) \{$/ { skipping = 1; depth = 0 }
skipping {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) { skipping = 0; inside = 0 }
    next
}
{ print }
