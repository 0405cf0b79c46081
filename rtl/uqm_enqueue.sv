// Segment allocation, bank, link and descriptor writes, and the append of each packet.
module uqm_enqueue
  import uqm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,
  input  logic                 beat_sop,
  input  logic                 beat_eop,
  input  logic                 beat_abort,
  input  logic [1:0]           beat_bank,
  input  logic [11:0]          beat_length,
  input  logic [4:0]           beat_tcont,
  input  logic [15:0]          beat_port_id,
  output logic                 beat_ready,

  input  logic [NUM_TCONT-1:0] ingress_pending,
  output logic [NUM_TCONT-1:0] enq_pending,
  output logic                 enq_idle,
  output logic [5:0]           enq_spare,

  output logic                 pop_request,
  input  logic                 pop_grant,
  input  logic                 pop_valid,
  input  logic [8:0]           pop_segment,

  output logic [3:0]           wr_valid,
  output logic [8:0]           wr_addr,
  output logic [127:0]         wr_data,
  input  logic [3:0]           wr_ready,
  input  logic [3:0]           wr_retired,

  output logic                 link_we,
  output logic [8:0]           link_addr,
  output logic [15:0]          link_wdata,
  input  logic                 link_wr_grant,

  output logic                 desc_we,
  output logic [8:0]           desc_addr,
  output logic [31:0]          desc_wdata,

  output logic                 app_valid,
  output logic [4:0]           app_tcont,
  output logic [8:0]           app_first_seg,
  output logic [8:0]           app_last_seg,
  output logic [15:0]          app_length,
  output logic [15:0]          app_port_id,

  input  logic                 bist_end
);

  localparam int PREFETCH = 5;

  logic       accept;
  logic       need_segment;
  logic       take;
  logic [8:0] segment;

  // SEGMENT PREFETCH
  // reserved counts prefetched segments plus pops granted and not yet returned.
  logic [PREFETCH-1:0] prefetch_valid;
  logic [8:0]          prefetch_seg [PREFETCH];
  logic [2:0]          reserved;
  logic                take_prefetch;
  logic [PREFETCH-1:0] prefetch_kept;
  logic [PREFETCH-1:0] prefetch_load;

  assign pop_request = reserved < 3'(PREFETCH);

  always_comb begin
    for (int slot = 0; slot < PREFETCH; slot++) begin
      if (slot == PREFETCH - 1) begin
        prefetch_kept[slot] = prefetch_valid[slot] & ~take_prefetch;
      end else begin
        prefetch_kept[slot] = take_prefetch ? prefetch_valid[slot+1] : prefetch_valid[slot];
      end
    end
    for (int slot = 0; slot < PREFETCH; slot++) begin
      if (slot == 0) begin
        prefetch_load[slot] = pop_valid & ~prefetch_kept[slot];
      end else begin
        prefetch_load[slot] = pop_valid & ~prefetch_kept[slot] & prefetch_kept[slot-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= '0;
      reserved <= 3'd0;
    end else if (bist_end) begin
      prefetch_valid <= '0;
      reserved <= 3'd0;
    end else begin
      prefetch_valid <= prefetch_kept | prefetch_load;
      reserved <= reserved + 3'(pop_grant) - 3'(take_prefetch);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PREFETCH; slot++) begin
      if (prefetch_load[slot]) begin
        prefetch_seg[slot] <= pop_segment;
      end else if (take_prefetch && slot < PREFETCH - 1) begin
        prefetch_seg[slot] <= prefetch_seg[slot+1];
      end
    end
  end

  // PACKET SEGMENT LIST
  // The list is a ring of 32. The current packet holds the entries from base up to slot - 1,
  // and the spare entries after them are segments kept from an oversized packet, which are
  // taken again before any new segment from the prefetch. Slot and the spare count are kept
  // in registers to keep the ring decode short.
  logic [8:0] list_seg [32];
  logic [4:0] list_base;
  logic [4:0] list_slot;
  logic [5:0] list_used;
  logic [5:0] list_spare_count;
  logic       list_spare;

  assign list_spare = list_spare_count != 6'd0;
  assign take_prefetch = take & ~list_spare;
  assign segment = list_spare ? list_seg[list_slot] : prefetch_seg[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_base <= 5'd0;
      list_slot <= 5'd0;
      list_used <= 6'd0;
      list_spare_count <= 6'd0;
    end else if (bist_end) begin
      list_base <= 5'd0;
      list_slot <= 5'd0;
      list_used <= 6'd0;
      list_spare_count <= 6'd0;
    end else if (accept) begin
      if (beat_abort) begin
        list_slot <= list_base;
        list_used <= 6'd0;
        list_spare_count <= list_spare_count + list_used;
      end else begin
        list_slot <= list_slot + 5'(take);
        list_used <= beat_eop ? 6'd0 : list_used + 6'(take);
        list_spare_count <= list_spare_count - 6'(take & list_spare);
        if (beat_eop) begin
          list_base <= list_slot + 5'(take);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_prefetch) begin
      list_seg[list_slot] <= prefetch_seg[0];
    end
  end

  assign enq_spare = 6'(reserved) + list_spare_count;

  // CURRENT PACKET
  logic        packet_open;
  logic [8:0]  current_seg;
  logic [8:0]  first_seg;
  logic [4:0]  packet_tcont;
  logic [15:0] packet_port_id;
  logic [8:0]  last_seg;
  logic [8:0]  packet_first;
  logic [15:0] packet_port;

  assign last_seg = need_segment ? segment : current_seg;
  assign packet_first = beat_sop ? segment : first_seg;
  assign packet_port = beat_sop ? beat_port_id : packet_port_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_tcont <= 5'd0;
    end else if (accept) begin
      packet_open <= ~beat_eop & ~beat_abort;
      if (beat_sop) begin
        packet_tcont <= beat_tcont;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && take) begin
      current_seg <= segment;
    end
    if (accept && beat_sop) begin
      first_seg <= segment;
      packet_port_id <= beat_port_id;
    end
  end

  // BANK WRITES
  // A word counts as outstanding from the output register until its retire pulse. At most
  // four per bank keeps a place free in staging for the output register, so wr_ready never
  // stops a write and stays out of the acceptance logic.
  logic       write_leaves;
  logic       write_ok;
  logic [2:0] outstanding [4];

  assign write_leaves = |(wr_valid & wr_ready);
  assign write_ok = outstanding[beat_bank] < 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 4'd0;
    end else if (accept && !beat_abort) begin
      wr_valid <= 4'b0001 << beat_bank;
    end else if (write_leaves) begin
      wr_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !beat_abort) begin
      wr_addr <= last_seg;
      wr_data <= beat_data;
    end
  end

  // Words handed to a bank and not yet written into its macro, counted from the output register.
  logic [3:0] word_issued;

  assign word_issued = (accept && !beat_abort) ? (4'b0001 << beat_bank) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        outstanding[bank] <= 3'd0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        outstanding[bank] <= outstanding[bank] + 3'(word_issued[bank]) - 3'(wr_retired[bank]);
      end
    end
  end

  // LINK WRITES
  // A packet writes the link of each segment but its last when the next one is taken. The last
  // segment's entry is left to the tail link of the next append to the T-CONT, which the walk
  // waits for because it never reads the link of a tail.
  logic [1:0]  link_valid;
  logic [8:0]  link_entry_addr [2];
  logic [8:0]  link_entry_data [2];
  logic        link_done;
  logic        link_inner;
  logic        link_end;
  logic        link_push;
  logic        link_ok;
  logic [1:0]  link_kept;
  logic [1:0]  link_next_valid;
  logic [8:0]  link_next_addr [2];
  logic [8:0]  link_next_data [2];

  assign link_done = link_we & link_wr_grant;
  assign link_inner = need_segment & (list_used != 6'd0);
  assign link_end = beat_eop & ~beat_abort;
  assign link_push = accept & link_inner;
  assign link_ok = ~link_inner | ~link_valid[1];

  always_comb begin
    link_kept[0] = link_done ? link_valid[1] : link_valid[0];
    link_kept[1] = link_valid[1] & ~link_done;
    link_next_addr[0] = link_done ? link_entry_addr[1] : link_entry_addr[0];
    link_next_data[0] = link_done ? link_entry_data[1] : link_entry_data[0];
    link_next_addr[1] = link_entry_addr[1];
    link_next_data[1] = link_entry_data[1];
    link_next_valid = link_kept;

    if (link_push && !link_kept[0]) begin
      link_next_addr[0] = current_seg;
      link_next_data[0] = segment;
      link_next_valid[0] = 1'b1;
    end else if (link_push) begin
      link_next_addr[1] = current_seg;
      link_next_data[1] = segment;
      link_next_valid[1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 2'b00;
      link_we <= 1'b0;
    end else begin
      link_valid <= link_next_valid;
      // The entry waits one cycle after an append, whose tail link goes to the macro then.
      link_we <= link_next_valid[0] & ~app_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_entry_addr <= link_next_addr;
    link_entry_data <= link_next_data;
  end

  assign link_addr = link_entry_addr[0];
  assign link_wdata = {7'd0, link_entry_data[0]};

  // DESCRIPTOR WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_we <= 1'b0;
    end else begin
      desc_we <= accept & link_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && link_end) begin
      desc_addr <= packet_first;
      desc_wdata <= {packet_port, 4'd0, beat_length};
    end
  end

  // APPEND QUEUE
  // A packet waits here until its words have left staging and its link entries are in the
  // macro. Its descriptor is written in the cycle after its last beat, before its last word
  // can retire, so the descriptor needs no count of its own.
  typedef struct packed {
    logic [4:0]  tcont;
    logic [8:0]  first_seg;
    logic [8:0]  last_seg;
    logic [11:0] length;
    logic [15:0] port_id;
  } append_t;

  localparam int APPEND_DEPTH = 3;

  logic [APPEND_DEPTH-1:0] append_valid;
  append_t     append_entry [APPEND_DEPTH];
  logic [2:0]  append_words [APPEND_DEPTH][4];
  logic [1:0]  append_links [APPEND_DEPTH];
  logic        append_ready;
  logic        append_pop;
  logic        append_push;
  logic        append_ok;
  logic [APPEND_DEPTH-1:0] append_kept;
  logic [APPEND_DEPTH-1:0] append_load;
  append_t     append_new;
  logic [2:0]  append_new_words [4];
  logic [1:0]  append_new_links;
  logic [2:0]  append_left_words [APPEND_DEPTH][4];
  logic [1:0]  append_left_links [APPEND_DEPTH];

  assign append_push = accept & link_end;
  assign append_ok = ~append_valid[APPEND_DEPTH-1] | append_pop;
  assign append_new = '{tcont: beat_sop ? beat_tcont : packet_tcont, first_seg: packet_first,
                        last_seg: last_seg, length: beat_length, port_id: packet_port};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      append_new_words[bank] = outstanding[bank] + 3'(word_issued[bank]) - 3'(wr_retired[bank]);
    end
    append_new_links = 2'(link_next_valid[0]) + 2'(link_next_valid[1]);
    for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
      for (int bank = 0; bank < 4; bank++) begin
        append_left_words[entry][bank] = append_words[entry][bank] - 3'(wr_retired[bank] && append_words[entry][bank] != 3'd0);
      end
      append_left_links[entry] = append_links[entry] - 2'(link_done && append_links[entry] != 2'd0);
    end
    append_ready = append_valid[0] & (append_left_links[0] == 2'd0);
    for (int bank = 0; bank < 4; bank++) begin
      append_ready = append_ready & (append_left_words[0][bank] == 3'd0);
    end
    append_pop = append_ready;

    for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
      if (entry == APPEND_DEPTH - 1) begin
        append_kept[entry] = append_valid[entry] & ~append_pop;
      end else begin
        append_kept[entry] = append_pop ? append_valid[entry+1] : append_valid[entry];
      end
    end
    for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
      if (entry == 0) begin
        append_load[entry] = append_push & ~append_kept[entry];
      end else begin
        append_load[entry] = append_push & ~append_kept[entry] & append_kept[entry-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_valid <= '0;
    end else begin
      append_valid <= append_kept | append_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
      if (append_load[entry]) begin
        append_entry[entry] <= append_new;
        append_words[entry] <= append_new_words;
        append_links[entry] <= append_new_links;
      end else if (append_pop && entry < APPEND_DEPTH - 1) begin
        append_entry[entry] <= append_entry[entry+1];
        append_words[entry] <= append_left_words[entry+1];
        append_links[entry] <= append_left_links[entry+1];
      end else begin
        append_words[entry] <= append_left_words[entry];
        append_links[entry] <= append_left_links[entry];
      end
    end
  end

  // APPEND OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
    end else begin
      app_valid <= append_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (append_pop) begin
      app_tcont <= append_entry[0].tcont;
      app_first_seg <= append_entry[0].first_seg;
      app_last_seg <= append_entry[0].last_seg;
      app_length <= 16'(append_entry[0].length);
      app_port_id <= append_entry[0].port_id;
    end
  end

  // BEAT ACCEPTANCE
  logic segment_ok;

  assign need_segment = beat_valid & ~beat_abort & (beat_bank == 2'd0);
  assign segment_ok = ~need_segment | list_spare | prefetch_valid[0];
  assign beat_ready = segment_ok & (beat_abort | write_ok) & link_ok & (~link_end | append_ok);
  assign accept = beat_valid & beat_ready;
  assign take = accept & need_segment;

  // CHECKS
  write_never_refused: assert property (@(posedge clk) disable iff (!rst_n) |wr_valid |-> |(wr_valid & wr_ready));

  // STATUS
  logic [NUM_TCONT-1:0] append_holds;

  always_comb begin
    append_holds = '0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
        append_holds[t] = append_holds[t] | (append_valid[entry] & (append_entry[entry].tcont == 5'(t)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_pending <= '0;
      enq_idle <= 1'b1;
    end else begin
      for (int t = 0; t < NUM_TCONT; t++) begin
        enq_pending[t] <= ingress_pending[t]
                        | (packet_open & (packet_tcont == 5'(t)))
                        | append_holds[t]
                        | (app_valid & (app_tcont == 5'(t)));
      end
      enq_idle <= ~|ingress_pending & ~packet_open & ~|append_valid & ~app_valid & ~|wr_valid & ~|link_valid
                & (outstanding[0] == 3'd0) & (outstanding[1] == 3'd0)
                & (outstanding[2] == 3'd0) & (outstanding[3] == 3'd0);
    end
  end

endmodule
