// Single-port 512x64 SRAM with its clock gate and read capture register.
module uqm_sram_1p512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  logic        macro_clk;
  logic [63:0] macro_dout;

  // The macro stays idle during shift, so its clock is held off while scan_en is high.
  uqm_clock_gate u_gate (
    .clk        (clk),
    .enable     (~scan_en),
    .test_enable(1'b0),
    .gated_clk  (macro_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_wen | bist_ren),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({64{bist_data}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
