# CLOCK OFFSETS AT CAPTURE-ONLY ENDS (flow/eco_skew.tcl)
# In the repair round skew_round, registers that miss setup while the paths that they launch have time to spare take
# their clock through one delay cell. The nominal delays are those of each cell at the slow corner with one flop's
# clock pin as load, and pick the cell; the timing after the insertion is what counts. Round 0 leaves the step out.
# In round 3 (run AF), after two rounds have settled the added logic, the offsets took the worst slack on the stage's
# extraction from -0.468 to -0.445 ns and the repair's total from -113 to -44 ns, but the core clock's spread at the
# slow corner rose to 0.617 ns, over the 0.6 ns limit: the budget below counts from the latest arrival with the late
# derates, while the limit holds the spread without them. Until the budget follows the limit's own figure, the step
# stays out and the stage gives run T's layout.
set skew_round 0
set skew_scene func_slow
set skew_clock clk
set skew_target 0.1                  ;# ns of setup slack that an offset aims for
set skew_launch_margin 0.3           ;# ns that the paths launched by the register keep
set skew_balance 1                   ;# a register whose outputs are late too splits the difference of its two sides
set skew_spread 0.15                 ;# ns over the latest clock arrival of the core clock that a register may reach
set skew_max_ends 2000
set skew_cells {sg13g2_buf_1 0.13 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd3_1 0.60}
# From the round of the offsets on, the setup repair only sizes cells: with buffering, the repair after run AE's
# offsets inserted 5,300 buffers, and the round's detailed route of 6,061 nets did not converge in its time limit.
set skew_setup_options {-skip_buffering}
set skew_port_inputs {in_* al_* reg_req reg_we reg_addr* reg_wdata*}
set skew_port_outputs {in_ready eg_* dbru_* reg_ack reg_rdata*}
