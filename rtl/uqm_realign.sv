// Egress beat assembly from bank words, headers and zero fill.
module uqm_realign #(
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // BANK READ DATA
  input  logic [3:0][127:0]    bank_rd_data,

  // PIECES FROM THE WALK
  input  logic [63:0]          xg_header,
  input  logic [2:0]           rl_valid,
  input  logic [8:0]           rl_kind,          // per piece: 1 header, 2 bank lanes, 3 idle header, 4 zero lanes
  input  logic [5:0]           rl_bank,
  input  logic [5:0]           rl_lane,
  input  logic [8:0]           rl_count,
  input  logic [5:0]           rl_bytes,         // bytes kept in the last bank lane, 0 for all four
  input  logic                 rl_first,
  input  logic                 rl_last,
  output logic                 rl_busy,

  // EGRESS PORT
  output logic                 eg_valid,
  output logic [127:0]         eg_data,
  output logic [3:0]           eg_keep,
  output logic                 eg_start,
  output logic                 eg_end
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam logic [2:0] KIND_HEADER = 3'd1;
  localparam logic [2:0] KIND_BANK = 3'd2;
  localparam logic [2:0] KIND_IDLE = 3'd3;

  // STEP REGISTER
  logic [2:0]  step_valid;
  logic [8:0]  step_kind;
  logic [5:0]  step_bank;
  logic [5:0]  step_lane;
  logic [8:0]  step_count;
  logic [5:0]  step_bytes;
  logic        step_first;
  logic        step_last;
  logic [63:0] step_header;
  logic [63:0] idle_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 3'd0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= rl_valid;
      step_first <= rl_first;
      step_last <= rl_last;
    end
  end

  always_ff @(posedge clk) begin
    step_kind <= rl_kind;
    step_bank <= rl_bank;
    step_lane <= rl_lane;
    step_count <= rl_count;
    step_bytes <= rl_bytes;
    step_header <= xg_header;
  end

  uqm_xgem u_idle_header (
    .xg_pli     (14'd0),
    .xg_port_id (16'hFFFF),
    .xg_last    (1'b1),
    .xg_header  (idle_header)
  );

  // PIECE LANES
  // Every piece is turned into up to four lanes starting at lane 0. Bank lanes past the packet end are zeroed.
  logic [3:0][31:0] piece_lanes [3];
  logic [2:0]       piece_size [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic [127:0] word;
      logic [127:0] shifted;
      logic [2:0]   count;
      logic [1:0]   bytes;
      count = step_count[p*3 +: 3];
      bytes = step_bytes[p*2 +: 2];
      word = bank_rd_data[step_bank[p*2 +: 2]];
      shifted = word << (32 * step_lane[p*2 +: 2]);
      piece_lanes[p] = '0;
      piece_size[p] = 3'd0;
      if (step_valid[p]) begin
        case (step_kind[p*3 +: 3])
          KIND_HEADER: begin
            piece_lanes[p][0] = step_header[63:32];
            piece_lanes[p][1] = step_header[31:0];
            piece_size[p] = 3'd2;
          end
          KIND_BANK: begin
            for (int i = 0; i < 4; i++) begin
              if (3'(i) < count) begin
                piece_lanes[p][i] = shifted[127 - 32*i -: 32];
              end
            end
            if (bytes != 2'd0) begin
              piece_lanes[p][2'(count - 3'd1)] = piece_lanes[p][2'(count - 3'd1)] & ~(32'hFFFFFFFF >> (8 * bytes));
            end
            piece_size[p] = count;
          end
          KIND_IDLE: begin
            piece_lanes[p][0] = idle_header[63:32];
            piece_lanes[p][1] = idle_header[31:0];
            piece_size[p] = 3'd2;
          end
          default: begin
            piece_size[p] = count;
          end
        endcase
      end
    end
  end

  // LANE PACKING
  logic [1:0]        carry_count;
  logic [2:0][31:0]  carry_lanes;
  logic              carry_first;               // the carried lanes begin a burst
  logic              flush_pending;
  logic [31:0]       packed_lanes [16];         // 12 lanes at most, the rest read as zeros
  logic [3:0]        total_count;
  logic              burst_first;

  always_comb begin
    logic [3:0] position;
    for (int i = 0; i < 16; i++) begin
      packed_lanes[i] = 32'd0;
    end
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < carry_count) begin
        packed_lanes[i] = carry_lanes[i];
      end
    end
    position = 4'(carry_count);
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < piece_size[p]) begin
          packed_lanes[position + 4'(i)] = piece_lanes[p][i];
        end
      end
      position = position + 4'(piece_size[p]);
    end
    total_count = position;
  end

  assign burst_first = (carry_count == 2'd0) ? step_first : carry_first;

  // BEAT FIFO
  logic [127:0]        fifo_data [DEPTH];
  logic [3:0]          fifo_keep [DEPTH];
  logic [DEPTH-1:0]    fifo_start;
  logic [DEPTH-1:0]    fifo_end;
  logic [PTR_BITS:0]   write_ptr;
  logic [PTR_BITS:0]   read_ptr;
  logic [1:0]          write_count;
  logic [127:0]        write_data [2];
  logic [3:0]          write_keep [2];
  logic [1:0]          write_start;
  logic [1:0]          write_end;
  logic                fifo_empty;

  // Full beats go out at once. The last, partial beat of a burst goes in the next cycle when two full beats
  // were written, which is free because the walk starts every burst with a cycle that carries no piece.
  always_comb begin
    logic [3:0] full_beats;
    logic [1:0] rest;
    full_beats = {2'b00, total_count[3:2]};
    rest = total_count[1:0];
    write_count = 2'd0;
    for (int b = 0; b < 2; b++) begin
      write_data[b] = 128'd0;
      write_keep[b] = 4'b1111;
    end
    write_start = 2'b00;
    write_end = 2'b00;
    if (flush_pending) begin
      write_count = 2'd1;
      for (int i = 0; i < 3; i++) begin
        write_data[0][127 - 32*i -: 32] = carry_lanes[i];
      end
      write_keep[0] = 4'((5'd1 << carry_count) - 5'd1);
      write_start[0] = carry_first;
      write_end[0] = 1'b1;
    end else if (step_valid[0]) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 4; i++) begin
          write_data[b][127 - 32*i -: 32] = packed_lanes[4*b + i];
        end
      end
      if (full_beats >= 4'd2) begin
        write_count = 2'd2;
        write_end[1] = step_last && (rest == 2'd0);
      end else if (full_beats == 4'd1) begin
        write_count = 2'd1;
        write_end[0] = step_last && (rest == 2'd0);
        if (step_last && (rest != 2'd0)) begin
          write_count = 2'd2;
          write_keep[1] = 4'((5'd1 << rest) - 5'd1);
          write_end[1] = 1'b1;
        end
      end else if (step_last) begin
        write_count = 2'd1;
        write_keep[0] = 4'((5'd1 << rest) - 5'd1);
        write_end[0] = 1'b1;
      end
      write_start[0] = burst_first && (write_count != 2'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_count <= 2'd0;
      carry_first <= 1'b0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      carry_count <= 2'd0;
      carry_first <= 1'b0;
      flush_pending <= 1'b0;
    end else if (step_valid[0]) begin
      if (step_last && (total_count[3:2] != 2'd2 || total_count[1:0] == 2'd0)) begin
        carry_count <= 2'd0;
        carry_first <= 1'b0;
      end else begin
        carry_count <= total_count[1:0];
        carry_first <= burst_first && (total_count[3:2] == 2'd0);
        flush_pending <= step_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[0]) begin
      for (int i = 0; i < 3; i++) begin
        carry_lanes[i] <= packed_lanes[4*total_count[3:2] + 4'(i)];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (2'(b) < write_count) begin
        fifo_data[PTR_BITS'(write_ptr + (PTR_BITS+1)'(b))] <= write_data[b];
        fifo_keep[PTR_BITS'(write_ptr + (PTR_BITS+1)'(b))] <= write_keep[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_start <= '0;
      fifo_end <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (2'(b) < write_count) begin
          fifo_start[PTR_BITS'(write_ptr + (PTR_BITS+1)'(b))] <= write_start[b];
          fifo_end[PTR_BITS'(write_ptr + (PTR_BITS+1)'(b))] <= write_end[b];
        end
      end
      write_ptr <= write_ptr + (PTR_BITS+1)'(write_count);
      if (!fifo_empty) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign fifo_empty = (write_ptr == read_ptr);

  // EGRESS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_keep <= 4'd0;
      eg_start <= 1'b0;
      eg_end <= 1'b0;
    end else begin
      eg_valid <= !fifo_empty;
      eg_keep <= fifo_empty ? 4'd0 : fifo_keep[PTR_BITS'(read_ptr)];
      eg_start <= !fifo_empty && fifo_start[PTR_BITS'(read_ptr)];
      eg_end <= !fifo_empty && fifo_end[PTR_BITS'(read_ptr)];
    end
  end

  always_ff @(posedge clk) begin
    eg_data <= fifo_data[PTR_BITS'(read_ptr)];
  end

  assign rl_busy = (step_valid != 3'd0) || (carry_count != 2'd0) || flush_pending || !fifo_empty || eg_valid;

  // CHECKS
  fifo_bounded: assert property (@(posedge clk) disable iff (!rst_n) (write_ptr - read_ptr) <= (PTR_BITS+1)'(DEPTH));
  flush_alone: assert property (@(posedge clk) disable iff (!rst_n) !(flush_pending && step_valid[0]));

endmodule
