// Ingress port, skid buffer, packet framing and admission.
module uqm_ingress
  import uqm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [3:0]           in_empty,
  input  logic [4:0]           in_tcont,
  input  logic [15:0]          in_port_id,
  output logic                 in_ready,

  input  logic [NUM_TCONT-1:0] cfg_enable,
  input  logic [NUM_TCONT-1:0] over_threshold,
  input  logic [9:0]           free_count,
  input  logic [5:0]           enq_spare,
  input  logic                 free_init_busy,
  input  logic                 bist_busy,

  output logic                 beat_valid,
  output logic [127:0]         beat_data,
  output logic                 beat_sop,
  output logic                 beat_eop,
  output logic                 beat_abort,
  output logic [1:0]           beat_bank,
  output logic [11:0]          beat_length,
  output logic [4:0]           beat_tcont,
  output logic [15:0]          beat_port_id,
  input  logic                 beat_ready,

  output logic                 drop_packet,
  output logic [NUM_TCONT-1:0] ingress_pending
);

  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   empty;
    logic [4:0]   tcont;
    logic [15:0]  port_id;
  } beat_t;

  // PORT REGISTERS
  logic  port_valid;
  beat_t port_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= '{data: in_data, sop: in_sop, eop: in_eop, empty: in_empty, tcont: in_tcont, port_id: in_port_id};
  end

  // SKID BUFFER
  // The port beat bypasses the buffer when the buffer is empty. in_ready is a register, so it is
  // lowered while two more beats can still arrive: the one in the port register and the one on
  // the pins in this cycle.
  logic [1:0] skid_valid;
  beat_t      skid_beat [2];
  logic       head_valid;
  beat_t      head;
  logic       pop;
  logic       push;
  logic [1:0] kept;
  logic [1:0] load;
  logic [1:0] occupancy;

  assign head_valid = skid_valid[0] | port_valid;
  assign head = skid_valid[0] ? skid_beat[0] : port_beat;
  assign push = port_valid & ~(pop & ~skid_valid[0]);

  always_comb begin
    kept[0] = (pop & skid_valid[0]) ? skid_valid[1] : skid_valid[0];
    kept[1] = skid_valid[1] & ~(pop & skid_valid[0]);
    load[0] = push & ~kept[0];
    load[1] = push & kept[0] & ~kept[1];
    occupancy = 2'(kept[0]) + 2'(kept[1]) + 2'(load[0]) + 2'(load[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= kept | load;
      in_ready <= ~free_init_busy & ~bist_busy & ((occupancy + 2'(in_ready)) <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      skid_beat[0] <= port_beat;
    end else if (pop && skid_valid[0]) begin
      skid_beat[0] <= skid_beat[1];
    end
    if (load[1]) begin
      skid_beat[1] <= port_beat;
    end
  end

  // FRAMING
  logic       packet_open;
  logic       packet_keep;
  logic [4:0] packet_tcont;
  logic [7:0] next_word;

  logic       start;
  logic       continuing;
  logic [7:0] word;
  logic       oversize;
  logic       admit;
  logic       forward;
  logic       abort;
  logic       drop;
  logic       out_free;

  assign start = head.sop;
  assign continuing = packet_open & ~head.sop;
  assign word = start ? 8'd0 : next_word;
  assign oversize = continuing & packet_keep & (next_word == 8'(MAX_PACKET_BYTES / 16));
  assign abort = oversize;
  assign forward = (start & admit) | (continuing & packet_keep);
  assign drop = (start & ~admit) | oversize;
  assign out_free = ~beat_valid | beat_ready;

  // An SOP beat waits for a free output register whether or not it is admitted, which keeps
  // the admission sum out of the skid buffer and in_ready logic.
  assign pop = head_valid & (out_free | (~start & ~(continuing & packet_keep)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_keep <= 1'b0;
      packet_tcont <= 5'd0;
      next_word <= 8'd0;
    end else if (pop) begin
      if (start) begin
        packet_open <= ~head.eop;
        packet_keep <= admit & ~head.eop;
        packet_tcont <= head.tcont;
        next_word <= 8'd1;
      end else if (continuing) begin
        packet_open <= ~head.eop;
        packet_keep <= packet_keep & ~head.eop & ~oversize;
        if (packet_keep) begin
          next_word <= next_word + 8'd1;
        end
      end
    end
  end

  // ADMISSION
  // The free test counts the segments that the enqueue holds. A segment-starting beat still in
  // the output register has not been taken yet, and an abort there still holds the 32 segments
  // that it is about to give back.
  logic        tcont_known;
  logic        tcont_enabled;
  logic        tcont_full;
  logic [10:0] free_total;
  logic [10:0] free_ready;
  logic        free_enough;

  assign tcont_known = 6'(head.tcont) < 6'(NUM_TCONT);

  always_comb begin
    tcont_enabled = 1'b0;
    tcont_full = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (head.tcont == 5'(t)) begin
        tcont_enabled = cfg_enable[t];
        tcont_full = over_threshold[t];
      end
    end
  end

  assign free_total = 11'(free_count) + 11'(enq_spare) + ((beat_valid && beat_abort) ? 11'd32 : 11'd0);
  assign free_ready = free_total - {10'd0, beat_valid & ~beat_abort & (beat_bank == 2'd0)};
  assign free_enough = free_ready >= 11'd32;
  assign admit = tcont_known & tcont_enabled & ~tcont_full & free_enough;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      drop_packet <= 1'b0;
    end else begin
      drop_packet <= pop & drop;
      if (head_valid && out_free) begin
        beat_valid <= forward;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // The fields load with every beat that meets a free register, so that the admission
  // result only reaches beat_valid.
  always_ff @(posedge clk) begin
    if (head_valid && out_free) begin
      beat_data <= head.data;
      beat_sop <= start;
      beat_eop <= head.eop;
      beat_abort <= abort;
      beat_bank <= word[1:0];
      beat_length <= {word + 8'd1, 4'd0} - 12'(head.empty);
      beat_tcont <= start ? head.tcont : packet_tcont;
      beat_port_id <= head.port_id;
    end
  end

  // PENDING PACKETS
  always_comb begin
    for (int t = 0; t < NUM_TCONT; t++) begin
      ingress_pending[t] = (packet_keep & (packet_tcont == 5'(t)))
                         | (beat_valid & ~beat_abort & (beat_tcont == 5'(t)));
    end
  end

endmodule
