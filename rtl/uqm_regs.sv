// Register port, configuration, status and counters.
module uqm_regs
  import uqm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [11:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  output logic [NUM_TCONT-1:0]      cfg_enable,
  output logic [NUM_TCONT*14-1:0]   cfg_alloc_id,
  output logic [NUM_TCONT*16-1:0]   cfg_threshold,
  output logic                      cmd_flush,
  output logic [4:0]                cmd_flush_tcont,
  output logic                      cmd_bist,
  output logic                      cmd_bist_flush,

  input  logic [NUM_TCONT*16-1:0]   st_queued,
  input  logic [NUM_TCONT*16-1:0]   st_committed,
  input  logic [NUM_TCONT*10-1:0]   st_packets,
  input  logic                      flush_busy,
  input  logic                      flush_done,
  input  logic                      alloc_overflow,
  input  logic                      size1_error,
  input  logic                      unknown_alloc,
  input  logic                      dq_idle,
  output logic                      status_dq_idle,
  input  logic                      drop_packet,
  input  logic                      enq_idle,
  input  logic [9:0]                free_count,
  input  logic [5:0]                enq_spare,
  input  logic                      free_init_busy,
  input  logic                      bist_busy,
  input  logic                      bist_done,
  input  logic                      bist_refused,
  input  logic [MACROS-1:0]         bist_fail
);

  // PORT REGISTERS
  logic        req_port;
  logic        req_seen;
  logic        we_port;
  logic [11:0] addr_port;
  logic [31:0] wdata_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_port <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_port <= reg_req;
      req_seen <= req_port;
    end
  end

  always_ff @(posedge clk) begin
    we_port <= reg_we;
    addr_port <= reg_addr;
    wdata_port <= reg_wdata;
  end

  // ACCESS PIPELINE
  // The cycle after the rise of reg_req selects the read word, and the next one writes and
  // acknowledges. The master holds the request fields until the acknowledge, so both stages
  // use the port registers.
  logic        access;
  logic [4:0]  tcont;
  logic        tcont_valid;
  logic [31:0] read_word;

  assign tcont = addr_port[4:0];
  assign tcont_valid = ~addr_port[5] & (6'(tcont) < 6'(NUM_TCONT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= req_port & ~req_seen;
    end
  end

  // CONFIGURATION
  logic [NUM_TCONT-1:0]    enable_bit;
  logic [13:0]             alloc_id [NUM_TCONT];
  logic [15:0]             threshold [NUM_TCONT];
  logic                    write_cfg;
  logic                    write_threshold;

  assign write_cfg = access & we_port & tcont_valid & (addr_port[11:6] == ADDR_TCONT_CFG[11:6]);
  assign write_threshold = access & we_port & tcont_valid & (addr_port[11:6] == ADDR_TCONT_THRESHOLD[11:6]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_bit <= '0;
      for (int t = 0; t < NUM_TCONT; t++) begin
        alloc_id[t] <= 14'd0;
        threshold[t] <= THRESHOLD_RESET;
      end
    end else begin
      for (int t = 0; t < NUM_TCONT; t++) begin
        if (write_cfg && tcont == 5'(t)) begin
          enable_bit[t] <= wdata_port[31];
          alloc_id[t] <= wdata_port[13:0];
        end
        if (write_threshold && tcont == 5'(t)) begin
          threshold[t] <= wdata_port[15:0];
        end
      end
    end
  end

  // COMMANDS
  logic write_status_clear;
  logic write_command;
  logic flush_pending;
  logic flush_active;
  logic flush_target_enabled;
  logic [NUM_TCONT-1:0] flush_mask;

  assign write_status_clear = access & we_port & (addr_port == ADDR_STATUS_CLEAR);
  assign write_command = access & we_port & (addr_port == ADDR_COMMAND);

  // A flushed T-CONT reads as disabled from the command until flush_done, also across the
  // cycles before the dequeue raises flush_busy.
  assign flush_active = flush_pending | flush_busy;

  // A flush during BIST would follow the March patterns in the link memory into the free list,
  // so flush_start is ignored while BIST runs, and a bist_start written with a flush_start is refused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_bist <= 1'b0;
      cmd_bist_flush <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_flush_tcont <= 5'd0;
      flush_pending <= 1'b0;
    end else begin
      cmd_bist <= write_command & wdata_port[0];
      cmd_bist_flush <= write_command & wdata_port[1];
      cmd_flush <= 1'b0;
      if (write_command && wdata_port[1] && !flush_active && !bist_busy
          && 6'(wdata_port[12:8]) < 6'(NUM_TCONT) && !flush_target_enabled) begin
        cmd_flush <= 1'b1;
        cmd_flush_tcont <= wdata_port[12:8];
        flush_pending <= 1'b1;
      end else if (flush_done) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    flush_target_enabled = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (wdata_port[12:8] == 5'(t)) begin
        flush_target_enabled = enable_bit[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TCONT; t++) begin
      flush_mask[t] = flush_active & (cmd_flush_tcont == 5'(t));
    end
  end

  assign cfg_enable = enable_bit & ~flush_mask;

  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_cfg
    assign cfg_alloc_id[14*t +: 14] = alloc_id[t];
    assign cfg_threshold[16*t +: 16] = threshold[t];
  end

  // STICKY STATUS
  logic bist_done_seen;
  logic bist_refused_seen;
  logic flush_done_seen;
  logic overflow_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_seen <= 1'b0;
      bist_refused_seen <= 1'b0;
      flush_done_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      bist_done_seen <= bist_done | (bist_done_seen & ~(write_status_clear & wdata_port[2]));
      bist_refused_seen <= bist_refused | (bist_refused_seen & ~(write_status_clear & wdata_port[3]));
      flush_done_seen <= flush_done | (flush_done_seen & ~(write_status_clear & wdata_port[5]));
      overflow_seen <= alloc_overflow | (overflow_seen & ~(write_status_clear & wdata_port[6]));
    end
  end

  // EVENT COUNTERS
  logic [31:0] drop_count;
  logic [31:0] error_count;
  logic [31:0] unknown_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
      error_count <= 32'd0;
      unknown_count <= 32'd0;
    end else begin
      if (drop_packet && drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end
      if (size1_error && error_count != '1) begin
        error_count <= error_count + 32'd1;
      end
      if (unknown_alloc && unknown_count != '1) begin
        unknown_count <= unknown_count + 32'd1;
      end
    end
  end

  // IDLE STATUS
  // The dequeue's dq_idle sees only the flush engine, which is still idle in the cycle of cmd_flush and idle again
  // in the cycle of flush_done, so the pending command is masked in here, for STATUS and for the BIST start.
  assign status_dq_idle = dq_idle & ~flush_active;

  // READ SELECT
  logic [31:0] status_word;
  logic [9:0]  free_total;
  logic [31:0] tcont_fields [4];   // CFG, THRESHOLD, BYTES, PACKETS of the addressed T-CONT

  assign status_word = {23'd0, enq_idle, status_dq_idle, overflow_seen, flush_done_seen, flush_active,
                        bist_refused_seen, bist_done_seen, bist_busy, free_init_busy};
  assign free_total = free_count + 10'(enq_spare);

  always_comb begin
    tcont_fields = '{default: 32'd0};
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (tcont == 5'(t)) begin
        tcont_fields[0] = {enable_bit[t], 17'd0, alloc_id[t]};
        tcont_fields[1] = {16'd0, threshold[t]};
        tcont_fields[2] = {st_committed[16*t +: 16], st_queued[16*t +: 16]};
        tcont_fields[3] = {22'd0, st_packets[10*t +: 10]};
      end
    end
  end

  always_ff @(posedge clk) begin
    read_word <= 32'd0;
    if (addr_port[11:8] == 4'h1) begin
      if (tcont_valid) begin
        read_word <= tcont_fields[addr_port[7:6]];
      end
    end else begin
      unique case (addr_port)
        ADDR_ID: read_word <= ID_VALUE;
        ADDR_STATUS: read_word <= status_word;
        ADDR_FREE_COUNT: read_word <= {22'd0, free_total};
        ADDR_DROP_COUNT: read_word <= drop_count;
        ADDR_ERROR_COUNT: read_word <= error_count;
        ADDR_UNKNOWN_COUNT: read_word <= unknown_count;
        ADDR_BIST_FAIL: read_word <= {21'd0, bist_fail};
        ADDR_CONFIG: read_word <= 32'(NUM_TCONT);
        default: read_word <= 32'd0;
      endcase
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= (access && !we_port) ? read_word : 32'd0;
    end
  end

endmodule
