# NAMES
# Every cell and net that the functional ECO adds starts with this prefix, except the added registers, which keep
# their RTL names.
set eco_prefix eco_

# BUFFERS IN FRONT OF ADDED LOADS
# A buffer stands beside each released driver whose net takes added loads. Behind buffers placed with the added
# logic, released drivers reached 819 fF.
set load_buffer sg13g2_buf_4

# PLACEMENT OF ADDED CELLS
set seed_rounds 40                   ;# averaging rounds that pull each added cell towards its connections
set seed_net_limit 24                ;# pins above which a net does not pull
set eco_max_displacement {600 150}   ;# um that legalization may move an added cell in x and y

# CLOCK LEAVES
# An added flop takes the nearest leaf of its own branch that has room under the fanout limit. When that leaf is
# more than this much further than the nearest leaf, a new leaf buffer is put beside the flop on the parent net.
set leaf_reach 40.0                  ;# um

# SCAN
# An added flop goes into the shortest chains of its group, so that each group's chains grow evenly.
set chain_slack 1                    ;# flops over the shortest chain of the group that a chain may hold

# ROUTE
# The functional patch of release 1.1 holds 21,000 cells. Routed incrementally it left 6,928 tracks of overflow
# round the added logic, and the detailed router was still at 12,400 violations after ten passes, so every net is
# routed again as in the released layout. A small patch takes the incremental route.
set eco_route full                   ;# full or incremental

# REPAIR OF THE ADDED LOGIC
# One round took the patched layout from -35.12 to -6.02 ns of setup at the slow corner. A second round, in an
# earlier trial, found nothing more to size and spent over seven minutes in detailed routing on 126 buffers.
set eco_setup_margin 0.3
# Setup repair sizes the added cells but adds no buffers. Its 4,392 buffers on paths that run through held cells
# brought the die to 152 % of the routing capacity near the added logic, and global routing failed.
set eco_setup_options {-skip_buffering -skip_gate_cloning}
set eco_hold_margin 0.05
set eco_rounds 1
