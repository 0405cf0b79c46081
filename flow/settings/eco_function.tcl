# NAMES
# Every cell and net that the functional ECO adds starts with this prefix, except the added registers, which keep
# their RTL names.
set eco_prefix eco_

# PLACEMENT OF ADDED CELLS
set seed_rounds 40                   ;# averaging rounds that pull each added cell towards its connections
set seed_net_limit 24                ;# pins above which a net does not pull
set eco_max_displacement {600 150}   ;# sites and rows that legalization may move an added cell

# CLOCK LEAVES
# An added flop takes the nearest leaf of its own branch that has room under the fanout limit. When that leaf is
# more than this much further than the nearest leaf, a new leaf buffer is put beside the flop on the parent net.
set leaf_reach 40.0                  ;# um

# SCAN
# An added flop goes into the shortest chains of its group, so that each group's chains grow evenly.
set chain_slack 1                    ;# flops over the shortest chain of the group that a chain may hold

# REPAIR OF THE ADDED LOGIC
# The added logic is sized and buffered on global routes, before any detailed route is spent on it. Buffers go only
# on nets that reach added cells.
set eco_setup_margin 0.3
set eco_setup_options {-skip_gate_cloning}
set eco_hold_margin 0.05
set eco_rounds 4
# On extracted wires the setup repair stopped where a step cost more cell area than it gained, at a price near 1.2 %
# of the area for 1 % of the period. The rounds may pay this many percent of the area for 1 % of the period.
set eco_area_price 20
set route_calls 3                    ;# detailed routes of one round, while violations remain

# RELEASED CELLS SIZED IN PLACE
# Each repair round offers the released gates on the worst path of this many late ends a stronger cell of their
# function, where the sites to their right are free (flow/eco_sizes.tcl).
set released_sizing_paths 400
