# Abstract with in_valid moved

# Shift in_valid 2.16 um north along the west edge, past in_desc[0] and the
# next bits, so that it differs from both the final DEF and the pin order
/^  PIN in_valid$/ { inside = 1 }
inside && $1 == "RECT" {
    printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 2.16, $4, $5 + 2.16
    next
}
/^  END in_valid$/ { inside = 0 }
{ print }
