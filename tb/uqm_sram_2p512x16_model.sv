`timescale 1ns/1ps

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  wire [15:0] core_a_dout;
  wire [15:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(16),
    .P_ADDR_WIDTH(9)
  ) u_core (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (core_a_dout),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM),
    .B_CLK      (B_CLK),
    .B_MEN      (B_MEN),
    .B_WEN      (B_WEN),
    .B_REN      (B_REN),
    .B_ADDR     (B_ADDR),
    .B_DLY      (B_DLY),
    .B_DIN      (B_DIN),
    .B_DOUT     (core_b_dout),
    .B_BM       (B_BM),
    .B_BIST_CLK (B_BIST_CLK),
    .B_BIST_EN  (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_WEN (B_BIST_WEN),
    .B_BIST_REN (B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN (B_BIST_DIN),
    .B_BIST_BM  (B_BIST_BM)
  );

  // READ ADDRESSES
  // Each port keeps the address of its last read, so that a stuck cell shows in every read of its word while the
  // stored word itself stays right.
  string path;
  wire a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire a_read = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
  wire b_read = B_BIST_EN ? (B_BIST_MEN & B_BIST_REN) : (B_MEN & B_REN);
  logic [8:0] a_read_addr = '0;
  logic [8:0] b_read_addr = '0;

  initial
    path = $sformatf("%m");

  always @(posedge a_clk)
    if (a_read)
      a_read_addr <= A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  always @(posedge b_clk)
    if (b_read)
      b_read_addr <= B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  // CLOCK WATCH
  // The macros must be idle in shift, so the bench watches every clock pin there.
  always @(posedge A_CLK or posedge B_CLK or posedge A_BIST_CLK or posedge B_BIST_CLK)
    if (uqm_fault_pkg::clocks_watched) begin
      uqm_fault_pkg::clock_edges++;
      uqm_fault_pkg::clock_path = path;
    end

  // STUCK CELLS
  assign A_DOUT = uqm_fault_pkg::memory_faults.size() == 0 ? core_a_dout
                : 16'(uqm_fault_pkg::faulty_read(path, int'(a_read_addr), 32'(core_a_dout)));
  assign B_DOUT = uqm_fault_pkg::memory_faults.size() == 0 ? core_b_dout
                : 16'(uqm_fault_pkg::faulty_read(path, int'(b_read_addr), 32'(core_b_dout)));

endmodule
