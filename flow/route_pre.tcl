# Before global routing

# Clock nets at double spacing
# The kit's width tables allow no double width on M5 and M6, whose next widths
# are 0.12 and 0.16 um, so the rule keeps the width and doubles the spacing.
create_ndr -name clock_spaced -spacing {M5:M6 *2}
assign_ndr -ndr clock_spaced -all_clocks
