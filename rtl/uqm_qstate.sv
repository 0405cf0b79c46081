// Per-T-CONT queue state with same-cycle append, dequeue and commit updates.
module uqm_qstate #(
  parameter int NUM_TCONT = uqm_pkg::NUM_TCONT
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     qs_clear,

  // APPEND FROM ENQUEUE
  input  logic                     app_valid,
  input  logic [4:0]               app_tcont,
  input  logic [8:0]               app_first_seg,
  input  logic [8:0]               app_last_seg,
  input  logic [15:0]              app_length,
  input  logic [15:0]              app_port_id,

  // TAIL LINK WRITE
  output logic                     qs_link_we,
  output logic [8:0]               qs_link_addr,
  output logic [15:0]              qs_link_wdata,

  // THRESHOLDS
  input  logic [NUM_TCONT*16-1:0]  cfg_threshold,
  output logic [NUM_TCONT-1:0]     over_threshold,

  // COMMIT
  input  logic                     cm_valid,
  input  logic [NUM_TCONT-1:0]     cm_select,        // one-hot
  input  logic [15:0]              cm_bytes,

  // DEQUEUE UPDATE
  input  logic                     dq_valid,
  input  logic [NUM_TCONT-1:0]     dq_select,        // one-hot
  input  logic [15:0]              dq_queued_dec,
  input  logic [15:0]              dq_committed_dec,
  input  logic                     dq_packet_dec,

  // HEAD READ
  input  logic [4:0]               hd_tcont,
  output logic [8:0]               hd_seg,
  output logic [3:0]               hd_offset,        // 4-byte lane within the segment
  output logic [8:0]               hd_next,
  output logic [11:0]              hd_remain,
  output logic [15:0]              hd_port_id,
  output logic [9:0]               hd_packets,
  output logic [8:0]               hd_tail,
  output logic                     hd_appending,     // a packet is appended to hd_tcont in this cycle

  // HEAD WRITE-BACK
  input  logic                     hw_valid,
  input  logic [4:0]               hw_tcont,
  input  logic [8:0]               hw_seg,
  input  logic [3:0]               hw_offset,
  input  logic [8:0]               hw_next,
  input  logic [11:0]              hw_remain,
  input  logic [15:0]              hw_port_id,

  // FLUSH
  input  logic [4:0]               fl_tcont,
  input  logic                     fl_clear,
  output logic [8:0]               fl_head_seg,
  output logic [8:0]               fl_tail_seg,
  output logic [9:0]               fl_packets,

  // STATUS
  output logic [NUM_TCONT*16-1:0]  st_queued,
  output logic [NUM_TCONT*16-1:0]  st_committed,
  output logic [NUM_TCONT*10-1:0]  st_packets
);

  localparam int INDEX_BITS = $clog2(NUM_TCONT);   // T-CONT fields are 5 bits wide

  logic [15:0] queued [NUM_TCONT];
  logic [15:0] committed [NUM_TCONT];
  logic [9:0]  packets [NUM_TCONT];
  logic [8:0]  head_seg [NUM_TCONT];
  logic [3:0]  head_offset [NUM_TCONT];
  logic [8:0]  head_next [NUM_TCONT];
  logic [11:0] head_remain [NUM_TCONT];
  logic [15:0] head_port_id [NUM_TCONT];
  logic [8:0]  tail_seg [NUM_TCONT];

  logic [NUM_TCONT-1:0] append_hit;
  logic [NUM_TCONT-1:0] dequeue_hit;
  logic [NUM_TCONT-1:0] commit_hit;
  logic [NUM_TCONT-1:0] write_hit;
  logic [NUM_TCONT-1:0] flush_hit;
  logic [NUM_TCONT-1:0] append_empty;          // append finds no packet once this cycle's dequeue is counted

  // UPDATE DECODE
  always_comb begin
    for (int t = 0; t < NUM_TCONT; t++) begin
      append_hit[t] = app_valid && (app_tcont == 5'(t));
      dequeue_hit[t] = dq_valid && dq_select[t];
      commit_hit[t] = cm_valid && cm_select[t];
      write_hit[t] = hw_valid && (hw_tcont == 5'(t));
      flush_hit[t] = fl_clear && (fl_tcont == 5'(t));
      append_empty[t] = (packets[t] == 10'(dequeue_hit[t] && dq_packet_dec));
    end
  end

  // COUNTER DELTAS
  // The ports that meet on one T-CONT are combined once here, so each counter needs a single adder.
  // The sums wrap modulo 2^16, which the counters never leave.
  logic [15:0] queued_both;
  logic [15:0] committed_both;
  logic [15:0] queued_deq;
  logic [15:0] committed_deq;

  assign queued_both = app_length - dq_queued_dec;
  assign committed_both = cm_bytes - dq_committed_dec;
  assign queued_deq = 16'd0 - dq_queued_dec;
  assign committed_deq = 16'd0 - dq_committed_dec;

  // COUNTERS
  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_tcont
    logic [15:0] queued_delta;
    logic [15:0] committed_delta;

    always_comb begin
      queued_delta = 16'd0;
      if (append_hit[t] && dequeue_hit[t]) begin
        queued_delta = queued_both;
      end else if (append_hit[t]) begin
        queued_delta = app_length;
      end else if (dequeue_hit[t]) begin
        queued_delta = queued_deq;
      end
      committed_delta = 16'd0;
      if (commit_hit[t] && dequeue_hit[t]) begin
        committed_delta = committed_both;
      end else if (commit_hit[t]) begin
        committed_delta = cm_bytes;
      end else if (dequeue_hit[t]) begin
        committed_delta = committed_deq;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queued[t] <= 16'd0;
        committed[t] <= 16'd0;
        packets[t] <= 10'd0;
        over_threshold[t] <= 1'b0;
      end else if (qs_clear || flush_hit[t]) begin
        queued[t] <= 16'd0;
        committed[t] <= 16'd0;
        packets[t] <= 10'd0;
        over_threshold[t] <= 1'b0;
      end else begin
        queued[t] <= queued[t] + queued_delta;
        committed[t] <= committed[t] + committed_delta;
        packets[t] <= packets[t] + 10'(append_hit[t]) - 10'(dequeue_hit[t] && dq_packet_dec);
        over_threshold[t] <= (queued[t] >= cfg_threshold[t*16 +: 16]);
      end
    end

    // Head and tail are pure data: packets tells whether they mean anything. A head whose next segment is
    // itself has no known next segment.
    always_ff @(posedge clk) begin
      if (append_hit[t]) begin
        tail_seg[t] <= app_last_seg;
      end
      if (append_hit[t] && append_empty[t]) begin
        head_seg[t] <= app_first_seg;
        head_offset[t] <= 4'd0;
        head_next[t] <= app_first_seg;
        head_remain[t] <= app_length[11:0];
        head_port_id[t] <= app_port_id;
      end else if (write_hit[t]) begin
        head_seg[t] <= hw_seg;
        head_offset[t] <= hw_offset;
        head_next[t] <= hw_next;
        head_remain[t] <= hw_remain;
        head_port_id[t] <= hw_port_id;
      end
    end

    assign st_queued[t*16 +: 16] = queued[t];
    assign st_committed[t*16 +: 16] = committed[t];
    assign st_packets[t*10 +: 10] = packets[t];
  end

  // TAIL LINK
  // The link from the old tail to the appended packet is written in the cycle after the append, so a reader
  // that sees the new tail one cycle later reads the link after it has been written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qs_link_we <= 1'b0;
    end else begin
      qs_link_we <= app_valid && !append_empty[app_tcont[INDEX_BITS-1:0]] && !qs_clear;
    end
  end

  always_ff @(posedge clk) begin
    qs_link_addr <= tail_seg[app_tcont[INDEX_BITS-1:0]];
    qs_link_wdata <= {6'd0, 1'b1, app_first_seg};
  end

  // HEAD AND FLUSH READ
  // A head written in this cycle is passed through, because the dequeue may start the next burst of the same
  // T-CONT in the cycle that it writes the head back.
  logic head_through;

  assign head_through = hw_valid && (hw_tcont == hd_tcont);
  assign hd_seg = head_through ? hw_seg : head_seg[hd_tcont[INDEX_BITS-1:0]];
  assign hd_offset = head_through ? hw_offset : head_offset[hd_tcont[INDEX_BITS-1:0]];
  assign hd_next = head_through ? hw_next : head_next[hd_tcont[INDEX_BITS-1:0]];
  assign hd_remain = head_through ? hw_remain : head_remain[hd_tcont[INDEX_BITS-1:0]];
  assign hd_port_id = head_through ? hw_port_id : head_port_id[hd_tcont[INDEX_BITS-1:0]];
  assign hd_packets = packets[hd_tcont[INDEX_BITS-1:0]];
  assign hd_tail = tail_seg[hd_tcont[INDEX_BITS-1:0]];
  assign hd_appending = app_valid && (app_tcont == hd_tcont);

  assign fl_head_seg = head_seg[fl_tcont[INDEX_BITS-1:0]];
  assign fl_tail_seg = tail_seg[fl_tcont[INDEX_BITS-1:0]];
  assign fl_packets = packets[fl_tcont[INDEX_BITS-1:0]];

  // CHECKS
  // A burst sends no more than its commit, so the committed bytes never pass the queued bytes.
  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_check
    committed_in_queued: assert property (@(posedge clk) disable iff (!rst_n) committed[t] <= queued[t]);
  end

endmodule
