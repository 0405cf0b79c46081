# SCAN CHAINS BY GROUP
# Chains per group follow the flop counts of the groups (5388, 2740, 1570 and 1028 at the last synthesis).
set scan_chains {
    0 {0 1 2 3 4 5 6 7}
    1 {8 9 10 11}
    2 {12 13}
    3 {14 15}
}
