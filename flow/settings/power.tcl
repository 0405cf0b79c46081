# RAILS AND STRAPS
set rail_width 0.44                  ;# Metal1, along the rows
set top_strap_width 10.0             ;# TopMetal1, vertical
set top_strap_pitch 50.0             ;# per rail
set mid_strap_width 3.0              ;# Metal5, horizontal
set mid_strap_pitch 30.24            ;# per rail, four rail pairs

# A Metal5 strap must not cover a Metal1 rail of the other net, or that rail loses its vias to TopMetal1. VDD straps
# are centred on the VDD rail of row 0 (3.78 um up) and VSS straps on the VSS rail 11.34 um above that.
set mid_strap_vdd 3.78
set mid_strap_vss 15.12
set mid_strap_halo 10.0              ;# the core straps stop this far from a macro, whose own grid takes over

# TAPS
# Each rail is fed at five points on its TopMetal1 straps: three near the north edge and two near the south edge,
# at these shares of the core width.
set tap_inset 10.0
set tap_size 10.0
set north_taps {0.16667 0.5 0.83333}
set south_taps {0.33333 0.66667}
