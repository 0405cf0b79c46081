// Free-segment FIFO held in a two-port macro, with its initialisation.
module uqm_freelist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pop_request,
  output logic        pop_grant,
  output logic        pop_valid,
  output logic [8:0]  pop_segment,

  input  logic        free_push,
  input  logic [8:0]  free_push_seg,

  output logic [9:0]  free_count,
  output logic        free_init_busy,

  input  logic        bist_busy,
  input  logic        bist_end,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [15:0] bist_rd_data
);

  logic [8:0] init_index;
  logic [8:0] read_pointer;
  logic [8:0] write_pointer;
  logic       read_valid;
  logic       read_delay;
  logic       write_valid;
  logic [8:0] write_addr;
  logic [8:0] write_data;
  logic [15:0] read_data;

  // INITIALISATION
  // The list is filled with 0..511 through the push port, after reset and after every BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_init_busy <= 1'b1;
      init_index <= 9'd0;
    end else if (bist_end) begin
      free_init_busy <= 1'b1;
      init_index <= 9'd0;
    end else if (free_init_busy) begin
      init_index <= init_index + 9'd1;
      if (init_index == 9'd511) begin
        free_init_busy <= 1'b0;
      end
    end
  end

  // PUSH PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pointer <= 9'd0;
    end else if (bist_end) begin
      write_valid <= 1'b0;
      write_pointer <= 9'd0;
    end else begin
      write_valid <= free_init_busy | free_push;
      if (!free_init_busy && free_push) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= free_init_busy ? init_index : write_pointer;
    write_data <= free_init_busy ? init_index : free_push_seg;
  end

  // POP PORT
  assign pop_grant = pop_request & (free_count != 10'd0) & ~free_init_busy & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_delay <= 1'b0;
      pop_valid <= 1'b0;
      read_pointer <= 9'd0;
    end else if (bist_end) begin
      read_valid <= 1'b0;
      read_delay <= 1'b0;
      pop_valid <= 1'b0;
      read_pointer <= 9'd0;
    end else begin
      read_valid <= pop_grant;
      read_delay <= read_valid;
      pop_valid <= read_delay;
      if (read_valid) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  assign pop_segment = read_data[8:0];
  assign bist_rd_data = read_data;

  // FREE COUNT
  // A pushed segment counts from the cycle its write is issued, because a pop granted
  // then reads the macro one edge after that write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 10'd0;
    end else if (bist_end) begin
      free_count <= 10'd0;
    end else if (free_init_busy) begin
      if (init_index == 9'd511) begin
        free_count <= 10'd512;
      end
    end else begin
      free_count <= free_count + {9'd0, free_push} - {9'd0, pop_grant};
    end
  end

  // MACRO
  uqm_sram_2p512x16 u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .a_men     (read_valid),
    .a_wen     (1'b0),
    .a_ren     (read_valid),
    .a_addr    (read_pointer),
    .a_din     (16'd0),
    .a_dout    (read_data),
    .b_men     (write_valid),
    .b_wen     (write_valid),
    .b_ren     (1'b0),
    .b_addr    (write_addr),
    .b_din     ({7'd0, write_data}),
    .b_dout    (),
    .bist_en   (bist_en),
    .bist_a_wen(1'b0),
    .bist_a_ren(bist_ren),
    .bist_b_wen(bist_wen),
    .bist_b_ren(1'b0),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

endmodule
