# EXTRACTION
# The kit's rules and cut resistances, with the wire capacitance scaled for the slow and fast corners as sign-off
# does, since the platform's values read setup 0.7 ns and slews 1.4 ns better than sign-off.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} ;# ohms per cut
set capacitance_scales {slow 1.12 fast 0.88}

# REPAIR ON EXTRACTED WIRES
# Sign-off times the slow corner with 1.12 times the nominal wire capacitance extracted here. The first routed
# layout met setup by 0.165 ns here and missed it there by 0.52 ns, and its slew and capacitance limits failed
# there on nets that met them here.
set setup_margin 0.4
set hold_margin 0.05
set slew_margin 20                   ;# percent
set cap_margin 20                    ;# percent
set case_controls {test_mode 0 scan_en 0} ;# the first repair mode's case analysis, freed for the limits
set library_max_slew 2.5074           ;# ns, the cells' default_max_transition
set detour_buffer sg13g2_buf_8
set detour_reach 150.0               ;# um that a route may stray beyond its pins before it is cut
set detour_inset 20.0                ;# um from the far edge of the route to the corner buffers
set route_time_limit 1200            ;# seconds for each reroute of the repaired nets
set eco_rounds 4

# FILL
# Decap cells break rule M1.b of the kit's deck, so the rows are filled with plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
