# EXTRACTION
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
set setup_margin 0.0
set hold_margin 0.05
set route_time_limit 1200            ;# seconds for each reroute of the repaired nets
set eco_rounds 2

# FILL
# Decap cells break rule M1.b of the kit's deck, so the rows are filled with plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
