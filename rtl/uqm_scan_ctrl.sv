// Staggered shift clocks for the four scan groups.
module uqm_scan_ctrl (
  input  logic       test_clk,
  input  logic       test_rst_n,
  input  logic       shift_mode,
  output logic [3:0] shift_clk
);

  logic [1:0] phase;

  // PHASE COUNTER
  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // SHIFT CLOCK GATES
  // Group g gets the test-clock pulse of cycles 4k + g. Each gate latches its enable while
  // test_clk is low, so the phase decode cannot glitch onto a shift clock.
  logic [3:0] phase_enable;

  assign phase_enable[0] = shift_mode & (phase == 2'd0);
  assign phase_enable[1] = shift_mode & (phase == 2'd1);
  assign phase_enable[2] = shift_mode & (phase == 2'd2);
  assign phase_enable[3] = shift_mode & (phase == 2'd3);

  uqm_clock_gate u_shift_gate0 (
    .clk        (test_clk),
    .enable     (phase_enable[0]),
    .test_enable(1'b0),
    .gated_clk  (shift_clk[0])
  );

  uqm_clock_gate u_shift_gate1 (
    .clk        (test_clk),
    .enable     (phase_enable[1]),
    .test_enable(1'b0),
    .gated_clk  (shift_clk[1])
  );

  uqm_clock_gate u_shift_gate2 (
    .clk        (test_clk),
    .enable     (phase_enable[2]),
    .test_enable(1'b0),
    .gated_clk  (shift_clk[2])
  );

  uqm_clock_gate u_shift_gate3 (
    .clk        (test_clk),
    .enable     (phase_enable[3]),
    .test_enable(1'b0),
    .gated_clk  (shift_clk[3])
  );

endmodule
