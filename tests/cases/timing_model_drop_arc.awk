# Timing model without the in_ready arc

# Skip the only timing group of in_ready, its clock-to-output arc
/^    pin\("in_ready"\) \{$/ { inside = 1 }
inside && /^      timing\(\) \{$/ { skipping = 1; depth = 0 }
skipping {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) { skipping = 0; inside = 0 }
    next
}
{ print }
