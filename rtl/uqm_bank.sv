// One 128-bit buffer bank with two 512x64 macros, write staging and dequeue-first access.
module uqm_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data,

  input  logic         wr_valid,
  input  logic [8:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_ready,
  output logic         wr_retired,

  input  logic         bist_en,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  output logic [1:0]   bist_ones,
  output logic [1:0]   bist_zeros
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] stage_valid;
  logic [8:0]       stage_addr [DEPTH];
  logic [127:0]     stage_data [DEPTH];

  logic             drain;
  logic             push;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] load;

  // STAGING QUEUE
  // Entry 0 is always the oldest word, so the macro address and data pins are driven
  // straight from flops and only the address passes the dequeue-first select.
  assign drain = stage_valid[0] & ~rd_valid;
  assign push = wr_valid & wr_ready;
  assign wr_ready = ~stage_valid[DEPTH-1];

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot == DEPTH - 1) begin
        kept[slot] = stage_valid[slot] & ~drain;
      end else begin
        kept[slot] = drain ? stage_valid[slot+1] : stage_valid[slot];
      end
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot == 0) begin
        load[slot] = push & ~kept[slot];
      end else begin
        load[slot] = push & ~kept[slot] & kept[slot-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= kept | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (load[slot]) begin
        stage_addr[slot] <= wr_addr;
        stage_data[slot] <= wr_data;
      end else if (drain && slot < DEPTH - 1) begin
        stage_addr[slot] <= stage_addr[slot+1];
        stage_data[slot] <= stage_data[slot+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_retired <= 1'b0;
    end else begin
      wr_retired <= drain;
    end
  end

  // MACROS
  logic       macro_men;
  logic [8:0] macro_addr;

  assign macro_men = rd_valid | stage_valid[0];
  assign macro_addr = rd_valid ? rd_addr : stage_addr[0];

  uqm_sram_1p512x64 u_low (
    .clk      (clk),
    .scan_en  (scan_en),
    .men      (macro_men),
    .wen      (drain),
    .ren      (rd_valid),
    .addr     (macro_addr),
    .din      (stage_data[0][63:0]),
    .dout     (rd_data[63:0]),
    .bist_en  (bist_en),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  uqm_sram_1p512x64 u_high (
    .clk      (clk),
    .scan_en  (scan_en),
    .men      (macro_men),
    .wen      (drain),
    .ren      (rd_valid),
    .addr     (macro_addr),
    .din      (stage_data[0][127:64]),
    .dout     (rd_data[127:64]),
    .bist_en  (bist_en),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  // BIST READ CHECK
  always_ff @(posedge clk) begin
    bist_ones <= {&rd_data[127:64], &rd_data[63:0]};
    bist_zeros <= {~|rd_data[127:64], ~|rd_data[63:0]};
  end

endmodule
