# CORNERS AND MODES
# Repair sees the functional and the shift constraints at both corners, so that scan hops and paths between
# groups get their hold cells here and not at sign-off.
set repair_modes {func shift}

# MACRO PIN SIDE
set pin_side_offset 15.0             ;# um from the pin edge, beyond the 10 um halo
set pin_side_reach 40.0              ;# um, a cell nearer than this to its place beside the pin stays

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8             ;# the library's fanout limit holds on clock nets too
set clock_cluster_diameter 60.0
# The tree builder spends skew on data paths unless it is bounded. The limit of 0.6 ns is shared between the
# register tree (0.4 ns) and the advance that the macro clocks may take on their registers.
set clock_max_skew 0.4
set macro_clock_lead_target 0.15     ;# a macro clock pin may lead the mean register by 0 to 0.2 ns
set macro_clock_buffers_max 6

# REPAIR
# Placed wires do not show the detours round the macro rows, and the first routed layouts lost 0.6 to 0.8 ns of
# setup against the estimate after the tree.
set setup_margin 0.3
# The SRAM inputs ask up to 1 ns of hold at the slow corner, and hold there was short at sign-off with a margin
# under 0.1 ns.
set hold_margin 0.1
set hold_buffer_percent 8            ;# of the cell area, the limit on hold buffers
