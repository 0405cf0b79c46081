# LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# GLOBAL PLACEMENT
set place_density 0.60
set random_seed 1
set pin_side_gap 12.0                 ;# from a macro's pin edge to the cells moved there, past its 10 um halo
set pin_side_reach 40.0               ;# along the edge beyond the pins served, and away from it

# DETAILED PLACEMENT AND REPAIR
set dont_use_cells {sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
set port_buffer sg13g2_buf_4
set setup_margin 0.05

