`timescale 1ns/1ps

module uqm_scan_shift_tb;

  localparam real TEST_CLK_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 4;         // test_rst_n low
  localparam int GROUPS = 4;

  `include "chains.svh"

  // PINS
  logic test_clk = 1'b0;
  logic test_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(TEST_CLK_PERIOD_NS / 2.0) test_clk = ~test_clk;

  // Functional inputs are held at 0 and the core clock is stopped. The group clock muxes select the shift clocks.
  uqm dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_data    (128'd0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_empty   (4'd0),
    .in_tcont   (5'd0),
    .in_port_id (16'd0),
    .in_ready   (),
    .eg_valid   (),
    .eg_data    (),
    .eg_keep    (),
    .eg_start   (),
    .eg_end     (),
    .al_valid   (1'b0),
    .al_alloc_id(14'd0),
    .al_size    (14'd0),
    .al_dbru    (1'b0),
    .dbru_valid (),
    .dbru_data  (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  ()
  );

  // PATTERNS
  logic pattern [CHAINS][SHIFTS];          // scan_in before each shift
  logic unloaded [CHAINS][SHIFTS];         // scan_out after each shift
  int probe_errors [CHAINS];
  string probe_first [CHAINS];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  endfunction

  // After shift s, the flop at position p holds the bit that entered before shift s - p.
  task automatic probe(int chain, int position, int shift, logic value);
    logic expected;
    if (shift < position) begin
      return;
    end
    expected = pattern[chain][shift - position];
    if (value !== expected) begin
      if (probe_errors[chain] == 0) begin
        probe_first[chain] = $sformatf("%s holds %b after shift %0d, expected %b", flop_name(chain, position), value,
                                       shift, expected);
      end
      probe_errors[chain]++;
    end
  endtask

  function automatic int unload_errors(int chain, int length);
    int errors = 0;
    for (int shift = length - 1; shift < SHIFTS; shift++) begin
      if (unloaded[chain][shift] !== pattern[chain][shift - length + 1]) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int measured_length(int chain);
    for (int length = 1; length <= SHIFTS - PROBED_SHIFTS; length++) begin
      if (unload_errors(chain, length) == 0) begin
        return length;
      end
    end
    return -1;
  endfunction

  // SHIFT
  // The sequencer gives group g the test-clock edges 4k + g after test_rst_n rises. Each group's scan inputs change
  // on the falling edge before its own edge, and its scan outputs are read on the falling edge after it.
  initial begin
    automatic int failures = 0;

    make_patterns();
    repeat (RESET_CYCLES) @(negedge test_clk);
    test_rst_n = 1'b1;

    for (int edge_count = 0; edge_count < GROUPS * SHIFTS; edge_count++) begin
      automatic int group = edge_count % GROUPS;
      automatic int shift = edge_count / GROUPS;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP[chain] == group) begin
          scan_in[chain] = pattern[chain][shift];
        end
      end
      @(posedge test_clk);
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP[chain] == group) begin
          unloaded[chain][shift] = scan_out[chain];
        end
      end
      if (shift >= SHIFTS - PROBED_SHIFTS) begin
        probe_group(group, shift);
      end
    end

    // RESULTS
    $display("%0d shifts per group, flops probed on the last %0d", SHIFTS, PROBED_SHIFTS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = unload_errors(chain, LENGTH[chain]);
      automatic int measured = (errors == 0) ? LENGTH[chain] : measured_length(chain);
      automatic logic passed = (errors == 0) && (probe_errors[chain] == 0);
      $display("chain %0d group %0d length %0d measured %0d unload errors %0d probe errors %0d %s", chain,
               GROUP[chain], LENGTH[chain], measured, errors, probe_errors[chain], passed ? "PASS" : "FAIL");
      if (probe_errors[chain] != 0) begin
        $display("  first: %s", probe_first[chain]);
      end
      if (!passed) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
