# CORE SIZE
# The outline is fixed at RTL freeze. The estimate below is still computed and printed beside it, so that a change
# of the logic that would move the outline shows in the floorplan report.
set core_width 3288.48               ;# 6,851 sites
set core_height 1644.30              ;# 435 rows
set utilization 0.52                 ;# cells and macros over the core, routed
set growth 0.15                      ;# buffers, ties and clock tree over the synthesized cells and their scan twins
set aspect 2.0                       ;# core width over height
set core_margin_x 10.08              ;# core to die, 21 sites
set core_margin_y 11.34              ;# core to die, three rows
set site CoreSite

# MACRO ROWS
set bank_gap 30.0                    ;# between the low and high half of a bank row
set back_to_back_gap 3.78            ;# between rows 1 and 2, whose pins face away from each other
set south_strip 80.0                 ;# below row 3, for the register port, BIST and the sequencer
set west_share [expr {690.0 / 1440.0}] ;# of the width beside the bank array
set macro_halo 10.0                  ;# rows cut around every macro
# Rows 0 and 2 keep their pins at the bottom edge and rows 1 and 3 are mirrored, so that each channel sees the pin
# edges of the two rows around it. The free list and the link face south, the descriptor macro north.
set macro_orientation {
    bank0 R0 bank1 MX bank2 R0 bank3 MX
    freelist R0 link R0 descriptor MX
}
set row_min_width 20.0               ;# shorter row pieces between macros are dropped

# TRACKS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins {in_*}
set east_pins {eg_* al_* dbru_*}
set south_pins {reg_* scan_* test_* clk rst_n}
