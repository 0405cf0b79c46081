# SCAN CHAINS BY GROUP
# Chains per group follow the flop counts of the groups (4607, 2740, 1486 and 904 at NUM_TCONT 16), so that every
# chain comes within 5% of the mean of 304 flops. Chain k always uses scan_in[k] and scan_out[k].
set scan_chains {
    0 {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    1 {15 16 17 18 19 20 21 22 23}
    2 {24 25 26 27 28}
    3 {29 30 31}
}
