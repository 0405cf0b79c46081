`timescale 1ns/1ps

module uqm_xcheck_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real TEST_CLK_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 8;         // rst_n low
  localparam int FIRST_CHECKED = 3;        // reset cycles that may still settle
  localparam int RELEASED_CYCLES = 16;     // checked after rst_n rises

  // PINS
  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;

  wire [31:0] scan_out;
  wire in_ready;
  wire eg_valid;
  wire [127:0] eg_data;
  wire [3:0] eg_keep;
  wire eg_start;
  wire eg_end;
  wire dbru_valid;
  wire [31:0] dbru_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(TEST_CLK_PERIOD_NS / 2.0) test_clk = ~test_clk;

  uqm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_clk   (test_clk),
    .test_rst_n (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_data    (128'd0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_empty   (4'd0),
    .in_tcont   (5'd0),
    .in_port_id (16'd0),
    .in_ready   (in_ready),
    .eg_valid   (eg_valid),
    .eg_data    (eg_data),
    .eg_keep    (eg_keep),
    .eg_start   (eg_start),
    .eg_end     (eg_end),
    .al_valid   (1'b0),
    .al_alloc_id(14'd0),
    .al_size    (14'd0),
    .al_dbru    (1'b0),
    .dbru_valid (dbru_valid),
    .dbru_data  (dbru_data),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // CONTROL OUTPUTS
  // scan_out is not among them: in functional mode each bit shows the last flop of a chain, which may be a data
  // register without reset.
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"in_ready", "eg_valid", "eg_start", "eg_end", "eg_keep", "dbru_valid",
                                        "reg_ack"};

  int first_bad [OUTPUTS];
  string first_value [OUTPUTS];
  int failures = 0;

  function automatic logic unknown(int index);
    case (index)
      0: return $isunknown(in_ready);
      1: return $isunknown(eg_valid);
      2: return $isunknown(eg_start);
      3: return $isunknown(eg_end);
      4: return $isunknown(eg_keep);
      5: return $isunknown(dbru_valid);
      default: return $isunknown(reg_ack);
    endcase
  endfunction

  function automatic string shown(int index);
    case (index)
      0: return $sformatf("%b", in_ready);
      1: return $sformatf("%b", eg_valid);
      2: return $sformatf("%b", eg_start);
      3: return $sformatf("%b", eg_end);
      4: return $sformatf("%b", eg_keep);
      5: return $sformatf("%b", dbru_valid);
      default: return $sformatf("%b", reg_ack);
    endcase
  endfunction

  task automatic sample(int cycle);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown(i) && first_bad[i] < 0) begin
        first_bad[i] = cycle;
        first_value[i] = shown(i);
      end
    end
  endtask

  // SEQUENCE
  // Outputs are sampled in the middle of each core-clock cycle, away from both clock edges.
  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_bad[i] = -1;
    end

    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= FIRST_CHECKED) begin
        sample(cycle);
      end
    end

    @(posedge clk);
    #1 rst_n = 1'b1;
    for (int cycle = RESET_CYCLES; cycle < RESET_CYCLES + RELEASED_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    // RESULTS
    $display("reset low in cycles 0 to %0d, outputs checked from cycle %0d to %0d", RESET_CYCLES - 1, FIRST_CHECKED,
             RESET_CYCLES + RELEASED_CYCLES - 1);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_bad[i] < 0) begin
        $display("%s known", NAMES[i]);
      end else begin
        $display("%s unknown from cycle %0d (%s)", NAMES[i], first_bad[i], first_value[i]);
        failures++;
      end
    end
    if (failures > 0) begin
      $error("XCHECK FAIL: %0d control outputs unknown", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
