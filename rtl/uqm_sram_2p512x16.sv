// Two-port 512x16 SRAM with its clock gate and a read capture register per port.
module uqm_sram_2p512x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_din,
  output logic [15:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  logic        macro_clk;
  logic [15:0] macro_a_dout;
  logic [15:0] macro_b_dout;

  // The macro stays idle during shift, so its clock is held off while scan_en is high.
  uqm_clock_gate u_gate (
    .clk        (clk),
    .enable     (~scan_en),
    .test_enable(1'b0),
    .gated_clk  (macro_clk)
  );

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (a_men),
    .A_WEN      (a_wen),
    .A_REN      (a_ren),
    .A_ADDR     (a_addr),
    .A_DIN      (a_din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_a_dout),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_a_wen | bist_a_ren),
    .A_BIST_WEN (bist_a_wen),
    .A_BIST_REN (bist_a_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({16{bist_data}}),
    .A_BIST_BM  ({16{1'b1}}),
    .B_CLK      (macro_clk),
    .B_MEN      (b_men),
    .B_WEN      (b_wen),
    .B_REN      (b_ren),
    .B_ADDR     (b_addr),
    .B_DIN      (b_din),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_b_dout),
    .B_BM       ({16{1'b1}}),
    .B_BIST_CLK (macro_clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_b_wen | bist_b_ren),
    .B_BIST_WEN (bist_b_wen),
    .B_BIST_REN (bist_b_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN ({16{bist_data}}),
    .B_BIST_BM  ({16{1'b1}})
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    a_dout <= macro_a_dout;
    b_dout <= macro_b_dout;
  end

endmodule
