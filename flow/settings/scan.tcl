# GROUPS
set group_clock_muxes {
    0 u_clock_mux0.u_cell
    1 u_clock_mux1.u_cell
    2 u_clock_mux2.u_cell
    3 u_clock_mux3.u_cell
}
set clock_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

# SCAN FLOPS
set scan_equivalents {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_data_pin SCD
set scan_enable_pin SCE
set flop_clock_pin CLK

# CHAINS
set balance_limit 0.05               ;# every chain within this share of the mean length
set synchronizer_first_stage {*.first$*} ;# no chain may end on one of these
set strip_height 40.0                ;# chains follow a serpentine over strips of this height
