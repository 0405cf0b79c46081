// List walk that reads a T-CONT's words and plans the frames and fill of each burst.
module uqm_walk #(
  parameter int NUM_TCONT = uqm_pkg::NUM_TCONT,
  parameter int LEAD_LIMIT = 20
) (
  input  logic              clk,
  input  logic              rst_n,

  // JOBS
  input  logic              job_valid,
  input  logic [4:0]        job_tcont,
  input  logic              job_known,
  input  logic [13:0]       job_size,
  output logic              job_take,
  input  logic [15:0]       job_commit,
  output logic              job_done,
  output logic [15:0]       job_unspent,

  // HEAD STATE
  output logic [4:0]        hd_tcont,
  input  logic [8:0]        hd_seg,
  input  logic [3:0]        hd_offset,
  input  logic [8:0]        hd_next,
  input  logic [11:0]       hd_remain,
  input  logic [15:0]       hd_port_id,
  input  logic [9:0]        hd_packets,
  input  logic [8:0]        hd_tail,
  input  logic              hd_appending,
  input  logic [8:0]        app_first_seg,
  input  logic [11:0]       app_length,
  input  logic [15:0]       app_port_id,
  output logic              hw_valid,
  output logic [4:0]        hw_tcont,
  output logic [8:0]        hw_seg,
  output logic [3:0]        hw_offset,
  output logic [8:0]        hw_next,
  output logic [11:0]       hw_remain,
  output logic [15:0]       hw_port_id,

  // COUNTER UPDATE
  output logic              dq_valid,
  output logic [NUM_TCONT-1:0] dq_select,
  output logic [15:0]       dq_bytes,
  output logic              dq_packet_dec,

  // BANK, LINK AND DESCRIPTOR READS
  output logic [3:0]        bank_rd_valid,
  output logic [3:0][8:0]   bank_rd_addr,
  output logic              link_req,
  output logic [8:0]        link_addr,
  output logic              link_follow,      // the read in the next cycle takes its address from link_rd_data
  input  logic              link_grant,
  input  logic [9:0]        link_rd_data,
  output logic              desc_rd_valid,
  output logic [8:0]        desc_rd_addr,
  output logic              desc_rd_follow,   // the read takes its address from link_rd_data
  input  logic [31:0]       desc_rd_data,

  // FREED SEGMENTS
  output logic              free_req,
  output logic [8:0]        free_seg,
  input  logic              free_grant,

  // PIECES
  output logic [13:0]       xg_pli,
  output logic [15:0]       xg_port_id,
  output logic              xg_last,
  output logic [2:0]        rl_valid,
  output logic [8:0]        rl_kind,
  output logic [5:0]        rl_bank,
  output logic [5:0]        rl_lane,
  output logic [8:0]        rl_count,
  output logic [5:0]        rl_bytes,
  output logic              rl_first,
  output logic              rl_last,

  // STATE
  output logic              walk_busy,
  output logic [4:0]        walk_tcont,
  output logic              finish_busy,
  output logic [4:0]        finish_tcont
);

  localparam logic [2:0] KIND_HEADER = 3'd1;
  localparam logic [2:0] KIND_BANK = 3'd2;
  localparam logic [2:0] KIND_IDLE = 3'd3;
  localparam logic [2:0] KIND_ZERO = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    PLAN,
    FILL,
    WRAP
  } mode_t;

  typedef enum logic [1:0] {
    HEAD_VALID,                                  // inside a packet at head_seg, head_offset
    HEAD_ADVANCE,                                // at offset 0 of the segment after head_seg
    HEAD_PACKET_END,                             // at the start of the packet after the last one sent
    HEAD_EMPTY
  } head_t;

  mode_t        mode;
  logic [4:0]   job_tcont_q;
  logic         first_step;
  logic         first_lead_low;                  // the first step will find a lead below 5 lanes
  logic [13:0]  room;                            // lanes of the burst not yet planned
  logic [13:0]  room_limit;                      // the same less a header, kept beside it
  logic [15:0]  commit_left;
  logic [11:0]  frame_left;                      // payload bytes of the current frame not yet planned
  logic         frame_last;
  logic [11:0]  frame_rest;                      // packet bytes left after the current frame
  logic [15:0]  frame_port_id;
  logic [11:0]  fill_zeros;                      // zero lanes still owed to the current fill frame
  logic [15:0]  lead;                            // lanes planned ahead of the egress schedule
  logic         frame_over;                      // no data frame follows the current one
  logic [1:0]   carry;                           // lanes of the burst planned, modulo 4
  logic         data_over;

  head_t        head_kind;
  logic         head_dirty;
  logic [8:0]   head_seg;
  logic [3:0]   head_offset;
  logic [8:0]   head_next;
  logic         head_next_ok;
  logic [11:0]  head_remain;
  logic [15:0]  head_port_id;
  logic         head_parity;
  logic         head_next_packet_ok;
  logic         head_written;
  logic         head_ready;
  logic         head_done;
  logic         head_need_next;
  logic         head_link_now;                   // the link of head_seg returns in this cycle
  logic         head_link_next;                  // in the next cycle
  logic         head_link_later;                 // in the one after
  logic         head_link_soon;
  logic         head_read;                       // the wrap-up reads that link itself
  logic         head_read_asked;
  logic         wrap_done;
  logic         append_take;                     // the packet appended now follows the last one not yet planned
  logic         append_near;                     // it follows the last two
  logic         append_fresh;                    // append_take of the previous cycle
  logic         append_waiting;                  // such a packet waits for the step that ends the first of the two
  logic         append_late;                     // the previous step ended it
  logic         append_new;                      // the packet appended in the previous cycle is taken
  logic         append_kept;                     // such a packet was appended earlier in the burst
  logic         append_next;                     // the head was left in front of it in the previous cycle
  logic [8:0]   append_in_seg;                   // packet appended in the previous cycle, or the waiting one
  logic [11:0]  append_in_remain;
  logic [15:0]  append_in_port_id;
  logic [8:0]   append_seg;
  logic [11:0]  append_remain;
  logic [15:0]  append_port_id;
  logic [8:0]   append_head_seg;
  logic [11:0]  append_head_remain;
  logic [15:0]  append_head_port_id;
  logic         append_head;
  logic [1:0]   link_last;                       // link reads of this burst that returned one and two cycles ago
  logic [8:0]   link_last_seg [2];
  logic [8:0]   link_last_next [2];
  logic [1:0]   link_last_hit;
  logic         head_link_last;                  // one of them is the link of head_seg
  logic         head_write;
  logic [8:0]   head_write_seg;
  logic [3:0]   head_write_offset;
  logic [8:0]   head_write_next;
  logic [11:0]  head_write_remain;
  logic [15:0]  head_write_port_id;
  logic         finish_handover;
  logic         finish_asked;
  logic [2:0]   finish_pipe;
  logic         finish_request;
  logic         finish_read;                     // the finisher's request goes to the port
  logic         finish_write;
  logic         finish_free;                     // the finisher frees its segment once the link is read
  logic         finish_free_push;
  logic [8:0]   finish_seg;
  logic [3:0]   finish_offset;
  logic [11:0]  finish_remain;
  logic [15:0]  finish_port_id;
  logic         finish_advance;                  // the head is word 0 of the segment after finish_seg
  logic         done_sent;
  logic         planner_stop;

  logic [8:0]   free_queue [4];
  logic [2:0]   free_count;
  logic         free_almost_full;
  logic         free_pop;
  logic [1:0]   free_pushes;
  logic [8:0]   free_push_seg [3];

  // READER STATE
  // The reader position is the next word to read. When it has passed the end of its segment or of its packet,
  // the position is word 0 of the first chain entry.
  localparam int CHAIN = 4;

  logic         reading;
  logic         fetching;                        // the burst reads the T-CONT's list
  logic [8:0]   reader_seg;
  logic [1:0]   reader_word;
  logic [1:0]   reader_lane;
  logic [11:0]  reader_remain;                   // packet bytes from the position
  logic [15:0]  reader_port_id;
  logic         reader_advance;                  // position is word 0 of the next segment of the packet
  logic         reader_packet_read;              // every word of the packet has been read
  logic         reader_parity;                   // toggles when the reader enters a new packet
  logic [8:0]   reader_last_seg;                 // segment the reader left last, whose successor is reader_seg
  logic         reader_last_ok;

  // SEGMENT CHAIN
  // Segments that follow the reader's segment in list order. The end flag of each link tells whether the next
  // segment starts a packet, whose descriptor is then read. Followed reads move the chain one segment per two
  // cycles, ahead of the reader for packets of two segments or more.
  logic [8:0]   chain_seg [CHAIN];
  logic [CHAIN-1:0] chain_start;
  logic [CHAIN-1:0] chain_desc_ok;
  logic [11:0]  chain_length [CHAIN];
  logic [15:0]  chain_port_id [CHAIN];
  logic [2:0]   chain_count;
  logic [8:0]   front_seg;                       // newest segment of the chain, or the reader's

  // TAG OF THE WORDS READ IN THE PREVIOUS CYCLE
  logic         tag_valid;
  logic         tag_two;
  logic [8:0]   tag_seg;
  logic [1:0]   tag_word;
  logic [1:0]   tag_lane;
  logic [11:0]  tag_remain;
  logic [15:0]  tag_port_id;
  logic [8:0]   tag_next;
  logic         tag_next_ok;
  logic [8:0]   tag_second_next;                 // segment after the second word's segment
  logic         tag_second_next_ok;
  logic         tag_parity;

  // LINK AND DESCRIPTOR PIPELINES
  logic         generation;                      // toggles at every burst start; older reads are dropped
  logic [2:0]   link_busy;
  logic [2:0]   link_gen;
  logic [2:0]   link_chain;                      // the read extends the chain
  logic [8:0]   link_seg [3];
  logic [2:0]   desc_busy;
  logic [2:0]   desc_gen;
  logic [8:0]   desc_seg [3];
  logic         link_result;                     // a read of this burst returns
  logic         desc_result;
  logic         chain_pending;
  logic         chain_result;
  logic         result_start;                    // the segment read starts a packet
  logic [2:0]   chain_count_after;
  logic         chain_pop;
  logic         chain_granted;
  logic         chain_wanted;                    // after the data, only a head at a packet end needs the chain
  logic [8:0]   request_seg;
  logic         request_chain;
  logic         request_desc;
  logic         follow_request;                  // ask for a followed read in the next cycle
  logic         follow_now;                      // the port reads the link of the segment in link_rd_data
  logic         follow_keep;                     // and that read extends the chain
  logic         follow_drop;
  logic         desc_follow_request;             // ask for a descriptor read of the next chain result
  logic         desc_follow_keep;                // that segment starts a packet
  logic         desc_follow_drop;
  logic [8:0]   tail_last;                       // hd_tail of the previous cycle

  assign chain_pending = |(link_busy & link_chain & ~(link_gen ^ {3{generation}}));
  assign link_result = link_busy[2] && (link_gen[2] == generation);
  assign desc_result = desc_busy[2] && (desc_gen[2] == generation);

  // JOB START
  // The next job also starts in the cycle that ends the wrap-up, so that short bursts follow each other without
  // a gap. The wrap-up already runs during the fill steps, which move neither the head nor the commit, and a job
  // may start in the cycle of the last fill step. The head port then already shows the next job's T-CONT, except
  // while the old head still waits for the chain, which needs the old T-CONT's tail. The queue state passes a
  // head written in the same cycle through, and the packet that the last step has taken off is not counted yet.
  logic start;
  logic wrapping;                                // the wrap-up may act in this cycle
  logic fill_last;                               // this cycle plans the burst's last fill step
  logic fill_start;                              // and the next job may start in it
  logic [1:0] beat_lanes;                        // lanes planned into the burst's open beat before this step
  logic [3:0] fill_end;                          // lanes of the burst's last beat or two after that step
  logic [3:0] last_fill_lanes;                   // lanes of the last fill step with the padding of its beat
  logic open_step;                               // a start over the wrap-up opens its burst with underrun frames
  logic open_two;                                // with two of them
  logic opened;
  logic [2:0] open_lanes;
  logic start_reads;
  logic start_keep;                              // the start keeps the chain of the job before it
  logic start_pop;                               // and takes its first entry from the head
  logic start_early;
  logic wrap_chain;                              // the old head waits for the chain at a packet end
  logic chain_head_ready;                        // the chain front gives the next packet's head
  logic same_tcont;
  logic [9:0] start_packets;

  // The old head stops waiting once it is written, and also in the cycle that writes it from the tag, the chain
  // front or the append registers, so the next T-CONT's head may then be shown at once.
  assign wrap_chain = (head_kind == HEAD_PACKET_END) && !head_next_packet_ok && !head_written && !append_next
                      && !(tag_valid && (tag_parity == head_parity)) && !chain_head_ready;
  assign same_tcont = (job_tcont == job_tcont_q);
  assign wrapping = (mode == WRAP) || (mode == FILL);
  assign start_early = ((mode == WRAP) || fill_start) && wrap_done && (!wrap_chain || same_tcont)
                       && !(finish_handover && same_tcont);
  assign start = ((mode == IDLE) || start_early) && job_valid && (lead < 16'(LEAD_LIMIT)) && !free_almost_full
                 && !(finish_busy && (finish_tcont == job_tcont));
  // A cycle of wrap-up plans no lanes, so a start in it opens the burst with underrun frames when the egress
  // has less than a beat in hand. This keeps bursts of 8 beats or more back to back while short packets hold
  // the walk at its reads. Such a start always follows a burst, so the first-beat rule for bursts without
  // contention is not touched.
  assign open_step = start && (mode == WRAP) && (lead < 16'd4) && (job_size >= 14'd29);
  assign open_two = (lead < 16'd2);
  assign open_lanes = !open_step ? 3'd0 : open_two ? 3'd4 : 3'd2;
  assign start_packets = hd_packets - 10'(dq_valid && dq_packet_dec && same_tcont);
  assign start_reads = start && job_known && (start_packets != 10'd0);
  assign job_take = start;
  assign hd_tcont = ((mode == IDLE) || (wrapping && !wrap_chain)) ? job_tcont : job_tcont_q;
  assign walk_busy = (mode != IDLE);
  assign walk_tcont = job_tcont_q;

  // START POSITION
  // The first read takes words w and w + 1, so a resume at any lane still fills the first beat. A head with a
  // nonzero offset always carries its next segment.
  logic [11:0] start_bytes_first;
  logic        start_two;
  logic        start_cross;                      // word w + 1 is in the next segment
  logic [11:0] start_seg_remain;                 // packet bytes from the start of the head segment
  logic        start_seed;                       // the head carries its next segment
  logic        start_seed_start;                 // and that segment starts the next packet
  logic [8:0]  start_second_seg;

  assign start_bytes_first = 12'd16 - {8'd0, hd_offset[1:0], 2'b00};
  assign start_two = (hd_remain > start_bytes_first);
  assign start_cross = (hd_offset[3:2] == 2'd3);
  assign start_seg_remain = hd_remain + {6'd0, hd_offset, 2'b00};
  assign start_seed = (hd_next != hd_seg);
  assign start_seed_start = (start_seg_remain <= 12'd64);
  assign start_second_seg = start_cross ? hd_next : hd_seg;

  // A job that goes on with the T-CONT of the one before it keeps the chain and its reads in flight when the
  // start leaves the reader in the segment where the old reader stands. The chain holds the segments after
  // reader_seg, so it stays valid, and the next packets are not looked up again. A segment number alone does not
  // tell that the reader's segment is still in the list: once it is freed it may come back as the head of a new
  // packet. chain_live therefore drops when the walk frees reader_seg and at every start without reads. A start
  // with reads and every word read set it again, because a segment with a word just read is still unsent.
  logic chain_live;                              // reader_seg and the chain are still in the list of job_tcont_q
  logic reader_freed;

  // A head at word 0 of chain entry 0 is the next packet that the old reader had not yet entered. The start
  // reads it from the head and pops that entry, so the link and descriptor reads behind it go on.
  assign start_pop = start_reads && (mode != IDLE) && fetching && same_tcont && reader_packet_read
                     && (chain_count != 3'd0) && chain_start[0] && (hd_seg == chain_seg[0]) && (hd_offset == 4'd0);
  assign start_keep = start_pop || (start_reads && (mode != IDLE) && fetching && same_tcont && chain_live
                                    && ((start_two && start_cross) ? (hd_next == reader_seg) : (hd_seg == reader_seg)));

  // READ POSITION
  logic        use_entry;                        // the read takes word 0 of chain entry 0
  logic        lead_enough;
  logic        stall_now;                        // no word to plan at a frame boundary
  logic [1:0]  stall_frames;                     // underrun frames that bring the lead back to 1 or more
  logic        entry_seg_now;
  logic        entry_desc_now;
  logic        can_read;
  logic        read_word;
  logic [8:0]  read_seg;
  logic [1:0]  read_word_index;
  logic [1:0]  read_lane;
  logic [11:0] read_remain;
  logic [15:0] read_port_id;
  logic        read_new_packet;
  logic [11:0] read_bytes;
  logic        read_ends_packet;
  logic [8:0]  read_next;
  logic        read_next_ok;
  logic        read_two;                         // a second word of the same packet is read with it
  logic        second_cross;                     // the second word is in the next segment
  logic [8:0]  second_seg;
  logic [11:0] two_remain;                       // packet bytes left after both words
  logic [8:0]  second_next;
  logic        second_next_ok;

  // A chain segment or descriptor that arrives in this cycle is used at once.
  assign entry_seg_now = (chain_count == 3'd0) && chain_result && !result_start;
  assign entry_desc_now = desc_result && (desc_seg[2] == chain_seg[0]) && !chain_desc_ok[0];
  assign use_entry = reader_advance || reader_packet_read;
  assign can_read = !use_entry
                    || (reader_advance && ((chain_count != 3'd0) || entry_seg_now))
                    || (reader_packet_read && (chain_count != 3'd0) && chain_start[0]
                        && (chain_desc_ok[0] || entry_desc_now));
  assign read_word = reading && can_read && (lead < 16'(LEAD_LIMIT)) && (!reader_packet_read || lead_enough);

  // A stalled step plans only the underrun frames that keep the egress fed, because each frame too many may
  // leave a beat without data. A room of less than 3 lanes is used up at once, since no data frame fits in it.
  assign stall_frames = (lead > 16'd2) ? 2'd1 : (lead > 16'd0) ? 2'd2 : 2'd3;

  // A word that starts a packet is read only if the lead in the cycle that plans it will be 1 or more. Such a
  // frame starts at lane 0, so its first step plans at least 3 lanes, or a header and a full word and later
  // at least 1 more lane per step. The lanes of this cycle's step are taken at their least, and a stalled step
  // counts the underrun frames that it inserts.
  always_comb begin
    logic [9:0]  lanes_left;
    logic [15:0] least;
    lanes_left = 10'((frame_left + 12'd3) >> 2);
    least = 16'd0;
    if ((mode == PLAN) && tag_valid) begin
      least = (frame_left == 12'd0) ? 16'd3 : (lanes_left < 10'd4) ? 16'(lanes_left) : 16'd4;
    end else if (stall_now && (lead < 16'd5)) begin
      least = ((room < 14'({stall_frames, 1'b0}) + 14'd3)) ? 16'(room) : 16'({stall_frames, 1'b0});
    end
    lead_enough = (lead + least >= 16'd5);
  end
  assign read_new_packet = reader_packet_read;
  assign read_seg = !use_entry ? reader_seg : entry_seg_now ? link_rd_data[8:0] : chain_seg[0];
  assign read_word_index = use_entry ? 2'd0 : reader_word;
  assign read_lane = use_entry ? 2'd0 : reader_lane;
  assign read_remain = !reader_packet_read ? reader_remain : entry_desc_now ? desc_rd_data[11:0] : chain_length[0];
  assign read_port_id = !reader_packet_read ? reader_port_id : entry_desc_now ? desc_rd_data[31:16] : chain_port_id[0];
  assign read_bytes = 12'd16 - {8'd0, read_lane, 2'b00};
  assign read_ends_packet = (read_remain <= read_bytes);

  // SECOND WORD
  // Inside a packet the reader takes two words while the lead is below its limit less two words, so the walk
  // gets ahead of the egress also in long frames and the next burst can start before this one leaves. The
  // limit of 20 lanes keeps about 5 beats in hand for the stalls at a burst start. Near the limit the reader
  // takes single words, which keeps the beat FIFO within its 8 beats.
  assign second_cross = (read_word_index == 2'd3);
  assign second_seg = second_cross ? chain_seg[0] : read_seg;
  assign two_remain = read_remain - read_bytes - 12'd16;
  assign second_next = second_cross ? chain_seg[1] : read_next;
  assign second_next_ok = second_cross ? (chain_count > 3'd1) : read_next_ok;
  assign read_two = read_word && !reader_packet_read && !read_ends_packet && (lead < 16'(LEAD_LIMIT - 8))
                    && (!second_cross || (!use_entry && (chain_count != 3'd0) && !chain_start[0]));

  // Next segment of the segment read, when the chain knows it.
  always_comb begin
    read_next = chain_seg[0];
    read_next_ok = 1'b0;
    if (use_entry) begin
      read_next = chain_seg[1];
      read_next_ok = (chain_count > 3'd1);
    end else begin
      read_next_ok = (chain_count != 3'd0);
    end
  end

  // CHAIN REQUESTS
  assign chain_result = link_result && link_chain[2];
  assign chain_wanted = (mode == PLAN) || ((mode != IDLE) && wrap_chain) || start_keep;
  assign result_start = link_rd_data[9];
  assign chain_pop = (read_word && (use_entry || (read_two && second_cross))) || start_pop;
  assign chain_count_after = chain_count + 3'(chain_result) - 3'(chain_pop);

  always_comb begin
    request_chain = 1'b0;
    request_desc = 1'b0;
    request_seg = front_seg;
    if (start_reads && !start_keep) begin
      request_seg = start_seed ? hd_next : hd_seg;
      request_chain = (request_seg != hd_tail);
      request_desc = start_seed && start_seed_start;
    end else if (fetching && chain_result && chain_wanted) begin
      request_seg = link_rd_data[8:0];
      request_desc = result_start && !desc_rd_follow;
      request_chain = (link_rd_data[8:0] != hd_tail) && (chain_count_after < 3'(CHAIN)) && !follow_keep;
    end else if (fetching && chain_result) begin
      // A packet start that enters the chain while it is not wanted still gets its descriptor, because the next
      // job of the T-CONT may keep the chain.
      request_seg = link_rd_data[8:0];
      request_desc = result_start && !desc_rd_follow;
    end else if (fetching && !chain_pending && chain_wanted) begin
      request_chain = (front_seg != hd_tail) && (chain_count_after < 3'(CHAIN));
    end
  end

  // LINK FOLLOW
  // A chain read that returns in the next cycle is followed: the port then reads the link of the segment that
  // the capture register holds. The read is asked for one cycle ahead and is dropped from the chain when that
  // segment turns out to be unwanted. It is also dropped when the segment was the tail in the previous cycle,
  // because the queue state may write its link in this one, and is then asked for again the usual way.
  assign follow_request = fetching && ((mode == PLAN) || start_keep) && link_busy[1] && link_chain[1]
                          && (link_gen[1] == generation) && (chain_count_after < 3'(CHAIN - 1)) && !finish_read
                          && !head_read && !request_chain;
  assign follow_keep = follow_now && fetching && chain_result && chain_wanted && (link_rd_data[8:0] != hd_tail)
                       && (link_rd_data[8:0] != tail_last) && (chain_count_after < 3'(CHAIN));
  assign follow_drop = follow_now && !follow_keep;

  // The descriptor port follows a chain result in the same way, so that the length and port ID of a new packet
  // arrive with the next link, also for a wrap-up that waits for the next packet. The read is made for every
  // result and kept only for one that starts a packet.
  assign desc_follow_request = fetching && chain_wanted && link_busy[1] && link_chain[1]
                               && (link_gen[1] == generation) && !(chain_result && result_start);
  assign desc_follow_keep = desc_rd_follow && fetching && chain_result && result_start;
  assign desc_follow_drop = desc_rd_follow && !desc_follow_keep;

  // The finisher's single read goes first, except in a start cycle, where the new burst's first chain read must
  // return in time for its first frame. A chain read that loses is asked again in the next cycle.
  assign finish_read = finish_request && !start;
  assign link_req = finish_read || head_read || request_chain || follow_request;
  assign link_addr = (finish_read || head_read) ? (finish_read ? finish_seg : head_seg) : request_seg;
  assign link_follow = follow_request;
  assign chain_granted = request_chain && !finish_read && !head_read;

  // READER AND CHAIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      fetching <= 1'b0;
      reader_advance <= 1'b0;
      reader_packet_read <= 1'b0;
      reader_parity <= 1'b0;
      reader_last_ok <= 1'b0;
      chain_count <= 3'd0;
      chain_start <= '0;
      chain_desc_ok <= '0;
      generation <= 1'b0;
      follow_now <= 1'b0;
      link_busy <= 3'd0;
      link_gen <= 3'd0;
      link_chain <= 3'd0;
      desc_busy <= 3'd0;
      desc_gen <= 3'd0;
      desc_rd_valid <= 1'b0;
      desc_rd_follow <= 1'b0;
    end else begin
      link_busy <= {link_busy[1], link_busy[0] && !follow_drop,
                    (chain_granted || follow_request || head_read) && link_grant};
      link_gen <= {link_gen[1:0], generation ^ (start && !start_keep)};
      link_chain <= {link_chain[1], link_chain[0] && !follow_drop, (chain_granted || follow_request) && link_grant};
      follow_now <= follow_request && link_grant;
      desc_busy <= {desc_busy[1], desc_busy[0] && !desc_follow_drop, request_desc || desc_follow_request};
      desc_gen <= {desc_gen[1:0], generation ^ (start && !start_keep)};
      desc_rd_valid <= request_desc || desc_follow_request;
      desc_rd_follow <= desc_follow_request;
      if (start && !start_keep) begin
        generation <= !generation;
      end

      if (start) begin
        reading <= start_reads;
        fetching <= start_reads;
        reader_advance <= 1'b0;
        reader_packet_read <= 1'b0;
        reader_last_ok <= 1'b0;
        if (!start_keep) begin
          chain_count <= 3'd0;
          chain_start <= '0;
          chain_desc_ok <= '0;
        end
        if (start_reads) begin
          if (!start_keep) begin
            chain_count <= 3'(start_seed);
            chain_start <= {3'd0, start_seed_start};
          end
          if (!start_two) begin
            reader_packet_read <= 1'b1;
          end else if (hd_remain <= start_bytes_first + 12'd16) begin
            reader_packet_read <= 1'b1;
            if (!start_keep) begin
              chain_count <= 3'(start_seed && !start_cross);
            end
          end else if (start_cross) begin
            if (!start_keep) begin
              chain_count <= 3'd0;
            end
          end else if (hd_offset[3:2] == 2'd2) begin
            reader_advance <= 1'b1;
          end
        end
      end else begin
        if (planner_stop || (mode == IDLE)) begin
          reading <= 1'b0;
        end
        if ((mode == IDLE) || (mode == WRAP && wrap_done)) begin
          fetching <= 1'b0;
        end

        if (read_two) begin
          reader_packet_read <= (read_remain <= read_bytes + 12'd16);
          reader_advance <= (read_remain > read_bytes + 12'd16) && (read_word_index == 2'd2);
        end else if (read_word) begin
          reader_packet_read <= read_ends_packet;
          reader_advance <= !read_ends_packet && (read_word_index == 2'd3);
          if (read_new_packet) begin
            reader_parity <= !reader_parity;
          end
        end

        if (chain_pop) begin
          reader_last_ok <= 1'b1;
        end
      end

      // chain queue: pop at the reader, push at a link result
      if (!start || start_keep) begin
        if (chain_pop) begin
          for (int i = 0; i < CHAIN - 1; i++) begin
            chain_start[i] <= chain_start[i + 1];
            chain_desc_ok[i] <= chain_desc_ok[i + 1];
          end
        end
        if (chain_result) begin
          chain_start[2'(chain_count_after - 3'd1)] <= result_start;
          chain_desc_ok[2'(chain_count_after - 3'd1)] <= 1'b0;
        end
        chain_count <= chain_count_after;

        // descriptor of a packet's first segment
        if (desc_result) begin
          for (int i = 0; i < CHAIN; i++) begin
            if ((3'(i) < chain_count) && chain_start[i] && !chain_desc_ok[i] && (chain_seg[i] == desc_seg[2])) begin
              if (!chain_pop) begin
                chain_desc_ok[i] <= 1'b1;
              end else if (i > 0) begin
                chain_desc_ok[i - 1] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reader_seg <= hd_seg;
      reader_word <= hd_offset[3:2] + 2'd2;
      reader_lane <= 2'd0;
      reader_remain <= hd_remain - start_bytes_first - 12'd16;
      reader_port_id <= hd_port_id;
      if (!start_keep) begin
        chain_seg[0] <= hd_next;
        front_seg <= start_seed ? hd_next : hd_seg;
      end
      if (!start_two) begin
        reader_remain <= hd_remain;
        reader_word <= hd_offset[3:2];
        reader_lane <= hd_offset[1:0];
      end else if (hd_remain <= start_bytes_first + 12'd16) begin
        reader_seg <= start_second_seg;
        reader_word <= hd_offset[3:2] + 2'd1;
        reader_remain <= hd_remain - start_bytes_first;
      end else if (start_cross) begin
        reader_seg <= hd_next;
        reader_word <= 2'd1;
      end
    end else begin
      if (read_two) begin
        reader_seg <= second_seg;
        reader_word <= read_word_index + 2'd2;
        reader_lane <= 2'd0;
        reader_remain <= (read_remain <= read_bytes + 12'd16) ? read_remain - read_bytes : two_remain;
        reader_port_id <= read_port_id;
      end else if (read_word) begin
        reader_seg <= read_seg;
        reader_word <= read_word_index + 2'd1;
        reader_lane <= 2'd0;
        reader_remain <= read_ends_packet ? read_remain : read_remain - read_bytes;
        reader_port_id <= read_port_id;
      end
      if (chain_pop) begin
        reader_last_seg <= reader_seg;
      end
    end

    if (!start || start_keep) begin
      if (chain_pop) begin
        for (int i = 0; i < CHAIN - 1; i++) begin
          chain_seg[i] <= chain_seg[i + 1];
          chain_length[i] <= chain_length[i + 1];
          chain_port_id[i] <= chain_port_id[i + 1];
        end
      end
      if (chain_result) begin
        chain_seg[2'(chain_count_after - 3'd1)] <= link_rd_data[8:0];
        front_seg <= link_rd_data[8:0];
      end
      if (desc_result) begin
        for (int i = 0; i < CHAIN; i++) begin
          if ((3'(i) < chain_count) && chain_start[i] && !chain_desc_ok[i] && (chain_seg[i] == desc_seg[2])) begin
            if (!chain_pop) begin
              chain_length[i] <= desc_rd_data[11:0];
              chain_port_id[i] <= desc_rd_data[31:16];
            end else if (i > 0) begin
              chain_length[i - 1] <= desc_rd_data[11:0];
              chain_port_id[i - 1] <= desc_rd_data[31:16];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tail_last <= hd_tail;
    link_seg[0] <= link_addr;
    link_seg[1] <= follow_now ? link_rd_data[8:0] : link_seg[0];
    link_seg[2] <= link_seg[1];
    desc_rd_addr <= request_seg;
    desc_seg[0] <= request_seg;
    desc_seg[1] <= desc_rd_follow ? link_rd_data[8:0] : desc_seg[0];
    desc_seg[2] <= desc_seg[1];
  end

  // BANK READS AND TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_valid <= 4'd0;
      tag_valid <= 1'b0;
      tag_two <= 1'b0;
    end else begin
      bank_rd_valid <= 4'd0;
      tag_valid <= 1'b0;
      tag_two <= 1'b0;
      if (start_reads) begin
        bank_rd_valid[hd_offset[3:2]] <= 1'b1;
        if (start_two) begin
          bank_rd_valid[hd_offset[3:2] + 2'd1] <= 1'b1;
        end
        tag_valid <= 1'b1;
        tag_two <= start_two;
      end else if (read_word) begin
        bank_rd_valid[read_word_index] <= 1'b1;
        if (read_two) begin
          bank_rd_valid[read_word_index + 2'd1] <= 1'b1;
        end
        tag_valid <= 1'b1;
        tag_two <= read_two;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_reads) begin
      bank_rd_addr[hd_offset[3:2]] <= hd_seg;
      bank_rd_addr[hd_offset[3:2] + 2'd1] <= start_second_seg;
      tag_seg <= hd_seg;
      tag_word <= hd_offset[3:2];
      tag_lane <= hd_offset[1:0];
      tag_remain <= hd_remain;
      tag_port_id <= hd_port_id;
      tag_next <= hd_next;
      tag_next_ok <= start_seed;
      tag_second_next <= hd_next;
      tag_second_next_ok <= start_seed && !start_cross;
      tag_parity <= reader_parity;
    end else if (read_word) begin
      bank_rd_addr[read_word_index] <= read_seg;
      bank_rd_addr[read_word_index + 2'd1] <= second_seg;
      tag_seg <= read_seg;
      tag_word <= read_word_index;
      tag_lane <= read_lane;
      tag_remain <= read_remain;
      tag_port_id <= read_port_id;
      tag_next <= read_next;
      tag_next_ok <= read_next_ok;
      tag_second_next <= second_next;
      tag_second_next_ok <= second_next_ok;
      tag_parity <= reader_parity ^ read_new_packet;
    end
  end

  // PLANNER
  // Each cycle plans one step of at most three pieces: the words read in the previous cycle with their frame
  // header, underrun frames, or fill. The lead counts lanes planned ahead of the egress, whose beat for a step
  // of cycle y leaves the beat FIFO in cycle y + 3, and every step keeps it at 0 or above. A frame inside a
  // burst starts only with a lead of 1 or more, so its first and last steps cannot empty the FIFO. Underrun
  // frames are therefore planned only in steps that have no word to plan.
  logic [2:0]   piece_kind [3];
  logic [1:0]   piece_bank [3];
  logic [1:0]   piece_lane [3];
  logic [2:0]   piece_count [3];
  logic [1:0]   piece_bytes [3];
  logic [1:0]   pieces;
  logic [3:0]   lanes;
  logic [13:0]  header_pli;
  logic [15:0]  header_port_id;
  logic         header_last;
  logic         step_last;
  logic         count_one_first;                 // a first frame of a single lane
  logic [13:0]  room_next;
  logic [13:0]  room_limit_next;
  logic [15:0]  commit_next;
  logic [11:0]  frame_left_next;
  logic         frame_last_next;
  logic         frame_over_next;
  logic [11:0]  frame_rest_next;
  logic [15:0]  frame_port_next;
  logic [11:0]  fill_zeros_next;
  logic         over_next;
  logic         update_valid;
  logic [15:0]  update_bytes;
  logic         update_packet;
  logic         free_a_valid;
  logic         free_b_valid;
  logic [8:0]   free_a;
  logic [8:0]   free_b;
  logic         deferred_free;
  logic         head_set;
  head_t        head_kind_next;
  logic [8:0]   head_seg_next;
  logic [3:0]   head_offset_next;
  logic [8:0]   head_next_next;
  logic         head_next_ok_next;
  logic [15:0]  commit_now;

  logic         use_remain;
  logic         use_commit;
  logic [11:0]  step_bytes;                      // payload bytes the tag's words can carry
  logic [9:0]   remain_lanes;
  logic [11:0]  remain_left;
  logic [11:0]  commit_left_bytes;
  logic [11:0]  limit_left;
  logic [13:0]  remain_room;
  logic [13:0]  commit_room;
  logic         frame_done_step;                 // a new frame ends in its first step
  logic         frame_room_zero;                 // and leaves no room
  logic [9:0]   packets_left;
  logic         boundary;
  logic         fill_now;                        // this step plans fill
  logic         frame_now;                       // this step starts a data frame

  assign commit_now = first_step ? job_commit : commit_left;
  assign use_remain = (16'(tag_remain) <= commit_now) && ((room_limit > 14'd511) || (tag_remain <= {room_limit[9:0], 2'b00}));
  assign use_commit = !use_remain && (commit_now < {room_limit, 2'b00});
  assign step_bytes = {7'd0, 3'd4 - 3'(tag_lane), 2'b00} + (tag_two ? 12'd16 : 12'd0);
  assign remain_lanes = 10'((tag_remain + 12'd3) >> 2);

  // figures of each candidate payload
  assign remain_left = (tag_remain > step_bytes) ? tag_remain - step_bytes : 12'd0;
  assign commit_left_bytes = ({commit_now[11:2], 2'b00} > step_bytes) ? {commit_now[11:2], 2'b00} - step_bytes : 12'd0;
  assign limit_left = ({room_limit[9:0], 2'b00} > step_bytes) ? {room_limit[9:0], 2'b00} - step_bytes : 12'd0;
  assign remain_room = room_limit - 14'(remain_lanes);
  assign commit_room = room_limit - 14'(commit_now[11:2]);
  assign frame_done_step = use_remain ? (remain_left == 12'd0)
                         : use_commit ? (commit_left_bytes == 12'd0) : (limit_left == 12'd0);
  assign frame_room_zero = use_remain ? (remain_room == 14'd0) : use_commit ? (commit_room == 14'd0) : 1'b1;
  // A packet appended in this cycle counts, because the queue state links it behind the last one unless it
  // sees the dequeue's decrement, which comes one cycle after this decision.
  assign packets_left = hd_packets + 10'(hd_appending) - 10'(dq_valid && dq_packet_dec);
  assign boundary = (frame_left == 12'd0);

  always_comb begin
    fill_now = 1'b0;
    frame_now = 1'b0;
    stall_now = 1'b0;
    if (mode == FILL) begin
      fill_now = (lead < 16'(LEAD_LIMIT));
    end else if ((mode == PLAN) && boundary) begin
      if ((commit_now == 16'd0) || (room < 14'd3)
          || (tag_valid && (commit_now < 16'd4) && (16'(tag_remain) > commit_now))) begin
        fill_now = 1'b1;
      end else if (tag_valid) begin
        frame_now = 1'b1;
      end else begin
        stall_now = 1'b1;
      end
    end
  end

  always_comb begin
    logic [2:0]  lanes_a;
    logic [8:0]  seg_b;
    logic [1:0]  word_b;
    logic [11:0] payload;
    logic [9:0]  frame_lanes;
    logic [2:0]  count_a;
    logic [2:0]  count_b;
    logic        frame_end;
    logic [13:0] rest;
    logic [1:0]  payload_tail;
    logic [13:0] fill_lanes;
    logic [2:0]  zeros_a;
    logic [2:0]  zeros_b;

    lanes_a = 3'd4 - 3'(tag_lane);
    count_one_first = 1'b0;
    seg_b = (tag_word == 2'd3) ? tag_next : tag_seg;
    word_b = tag_word + 2'd1;
    for (int p = 0; p < 3; p++) begin
      piece_kind[p] = 3'd0;
      piece_bank[p] = 2'd0;
      piece_lane[p] = 2'd0;
      piece_count[p] = 3'd0;
      piece_bytes[p] = 2'd0;
    end
    pieces = 2'd0;
    lanes = 4'd0;
    header_pli = 14'd0;
    header_port_id = 16'hFFFF;
    header_last = 1'b1;
    room_next = room;
    room_limit_next = room_limit;
    commit_next = commit_now;
    frame_left_next = frame_left;
    frame_last_next = frame_last;
    frame_over_next = frame_over;
    frame_rest_next = frame_rest;
    frame_port_next = frame_port_id;
    fill_zeros_next = fill_zeros;
    over_next = data_over;
    update_valid = 1'b0;
    update_bytes = 16'd0;
    update_packet = 1'b0;
    free_a_valid = 1'b0;
    free_b_valid = 1'b0;
    free_a = tag_seg;
    free_b = seg_b;
    deferred_free = 1'b0;
    head_set = 1'b0;
    head_kind_next = head_kind;
    head_seg_next = tag_seg;
    head_offset_next = {tag_word, tag_lane};
    head_next_next = tag_next;
    head_next_ok_next = tag_next_ok;
    payload = 12'd0;
    frame_lanes = 10'd0;
    count_a = 3'd0;
    count_b = 3'd0;
    frame_end = 1'b0;
    rest = room_limit;
    fill_lanes = 14'd0;
    zeros_a = 3'd0;
    zeros_b = 3'd0;

    // Bytes kept in the last lane of the step when the frame ends in it: only a packet's end is not a whole word.
    payload_tail = frame_now ? (use_remain ? tag_remain[1:0] : 2'd0) : frame_left[1:0];

    // new data frame
    // The payload is the packet's rest, the commit cut to whole words, or the room less the header, whichever
    // is least. The three are compared in parallel, and the figures that follow are worked out for each of
    // them before the choice, to keep the path short.
    if (frame_now) begin
      if (use_remain) begin
        payload = tag_remain;
        frame_lanes = remain_lanes;
        frame_left_next = remain_left;
        room_next = remain_room;
        room_limit_next = remain_room - 14'd2;
      end else if (use_commit) begin
        payload = {commit_now[11:2], 2'b00};
        frame_lanes = commit_now[11:2];
        frame_left_next = commit_left_bytes;
        room_next = commit_room;
        room_limit_next = commit_room - 14'd2;
      end else begin
        payload = {room_limit[9:0], 2'b00};
        frame_lanes = room_limit[9:0];
        frame_left_next = limit_left;
        room_next = 14'd0;
      end
      count_a = (10'(lanes_a) < frame_lanes) ? lanes_a : 3'(frame_lanes);
      count_b = !tag_two ? 3'd0 : ((frame_lanes - 10'(count_a)) > 10'd4) ? 3'd4 : 3'(frame_lanes - 10'(count_a));
      count_one_first = (frame_lanes == 10'd1);
      header_pli = {2'd0, payload};
      header_port_id = tag_port_id;
      header_last = use_remain;
      piece_kind[0] = KIND_HEADER;
      piece_count[0] = 3'd2;
      commit_next = commit_now - 16'(payload);
      frame_last_next = use_remain;
      frame_over_next = !use_remain || (commit_now == 16'(tag_remain)) || (room_limit < 14'(remain_lanes) + 14'd3);
      frame_rest_next = tag_remain - payload;
      frame_port_next = tag_port_id;
      update_valid = 1'b1;
      update_bytes = 16'(payload);
      pieces = 2'd1;
      lanes = 4'd2;
    end else if ((mode == PLAN) && tag_valid && !boundary) begin
      frame_lanes = 10'((frame_left + 12'd3) >> 2);
      count_a = (frame_lanes < 10'd4) ? 3'(frame_lanes) : 3'd4;
      count_b = !tag_two ? 3'd0 : (frame_lanes > 10'd8) ? 3'd4 : (frame_lanes > 10'd4) ? 3'(frame_lanes - 10'd4) : 3'd0;
      frame_left_next = (frame_left > step_bytes) ? frame_left - step_bytes : 12'd0;
    end

    // words of the frame
    if (count_a != 3'd0) begin
      piece_kind[pieces] = KIND_BANK;
      piece_bank[pieces] = tag_word;
      piece_lane[pieces] = tag_lane;
      piece_count[pieces] = count_a;
      frame_end = frame_now ? frame_done_step : (frame_left <= step_bytes);
      piece_bytes[pieces] = ((count_b == 3'd0) && frame_end) ? payload_tail : 2'd0;
      pieces = pieces + 2'd1;
      lanes = lanes + 4'(count_a);
      free_a_valid = (({tag_word, tag_lane} + 4'(count_a - 3'd1)) == 4'd15) || (frame_end && frame_last_next && (count_b == 3'd0));
      head_offset_next = {tag_word, tag_lane} + 4'(count_a);
      head_kind_next = (({tag_word, tag_lane} + 4'(count_a - 3'd1)) == 4'd15) ? HEAD_ADVANCE : HEAD_VALID;
    end
    if (count_b != 3'd0) begin
      piece_kind[pieces] = KIND_BANK;
      piece_bank[pieces] = word_b;
      piece_count[pieces] = count_b;
      piece_bytes[pieces] = frame_end ? payload_tail : 2'd0;
      pieces = pieces + 2'd1;
      lanes = lanes + 4'(count_b);
      free_b_valid = ((word_b == 2'd3) && (count_b == 3'd4)) || (frame_end && frame_last_next);
      head_seg_next = seg_b;
      head_offset_next = {word_b, 2'd0} + 4'(count_b);
      head_next_next = tag_second_next;
      head_next_ok_next = tag_second_next_ok;
      head_kind_next = ((word_b == 2'd3) && (count_b == 3'd4)) ? HEAD_ADVANCE : HEAD_VALID;
    end

    // end of a frame
    if ((count_a != 3'd0) && frame_end) begin
      head_set = 1'b1;
      over_next = frame_over_next;
      if (frame_last_next) begin
        update_valid = 1'b1;
        update_packet = 1'b1;
        if (packets_left == 10'd1) begin
          head_kind_next = HEAD_EMPTY;
          over_next = 1'b1;
        end else begin
          head_kind_next = HEAD_PACKET_END;
        end
      end else if ((head_kind_next == HEAD_ADVANCE) && !head_next_ok_next) begin
        // The link of a fully sent segment is still needed to find the head, so its free waits for the link.
        deferred_free = 1'b1;
        free_a_valid = free_a_valid && (count_b != 3'd0);
        free_b_valid = 1'b0;
      end
      // A first frame of one lane is followed in the same step by an underrun frame, or by the short idle
      // that ends the burst, so that the first step still fills a whole beat behind the frame's header. Behind
      // a previous burst with beats to spare the underrun frame is left to the stalled steps that follow.
      if (first_step && count_one_first) begin
        if (room == 14'd4) begin
          piece_kind[pieces] = KIND_ZERO;
          piece_count[pieces] = 3'd1;
          pieces = pieces + 2'd1;
          lanes = lanes + 4'd1;
          room_next = 14'd0;
        end else if ((room == 14'd5) || ((room > 14'd5) && first_lead_low)) begin
          piece_kind[pieces] = KIND_IDLE;
          piece_count[pieces] = 3'd2;
          pieces = pieces + 2'd1;
          lanes = lanes + 4'd2;
          room_next = room - 14'd5;
          room_limit_next = room_limit - 14'd5;
          over_next = over_next || (room < 14'd8);
        end
      end
    end

    // underrun frames while waiting for the next packet
    if (stall_now && (lead < 16'd5)) begin
      for (int p = 0; p < 3; p++) begin
        if ((2'(p) < stall_frames) || (room_next < 14'd3)) begin
          if (room_next >= 14'd2) begin
            piece_kind[p] = KIND_IDLE;
            piece_count[p] = 3'd2;
            pieces = pieces + 2'd1;
            lanes = lanes + 4'd2;
            room_next = room_next - 14'd2;
            room_limit_next = room_limit_next - 14'd2;
          end else if (room_next == 14'd1) begin
            piece_kind[p] = KIND_ZERO;
            piece_count[p] = 3'd1;
            pieces = pieces + 2'd1;
            lanes = lanes + 4'd1;
            room_next = 14'd0;
          end
        end
      end
      over_next = (room_next < 14'd3);
    end

    // fill
    if (fill_now) begin
      over_next = 1'b1;
      if (fill_zeros != 12'd0) begin
        zeros_a = (fill_zeros < 12'd4) ? 3'(fill_zeros) : 3'd4;
        zeros_b = (fill_zeros < 12'd5) ? 3'd0 : (fill_zeros < 12'd8) ? 3'(fill_zeros - 12'd4) : 3'd4;
        piece_kind[0] = KIND_ZERO;
        piece_count[0] = zeros_a;
        piece_kind[1] = KIND_ZERO;
        piece_count[1] = zeros_b;
        pieces = (zeros_b == 3'd0) ? 2'd1 : 2'd2;
        lanes = 4'(zeros_a) + 4'(zeros_b);
        fill_zeros_next = fill_zeros - 12'(zeros_a) - 12'(zeros_b);
        room_next = room - 14'(zeros_a) - 14'(zeros_b);
        room_limit_next = room_limit - 14'(zeros_a) - 14'(zeros_b);
      end else if (room == 14'd1) begin
        piece_kind[0] = KIND_ZERO;
        piece_count[0] = 3'd1;
        pieces = 2'd1;
        lanes = 4'd1;
        room_next = 14'd0;
      end else if (room == 14'd2) begin
        piece_kind[0] = KIND_IDLE;
        piece_count[0] = 3'd2;
        pieces = 2'd1;
        lanes = 4'd2;
        room_next = 14'd0;
      end else if (room != 14'd0) begin
        fill_lanes = (rest <= 14'd4095) ? rest : (rest == 14'd4096) ? 14'd4094 : 14'd4095;
        zeros_a = (fill_lanes < 14'd4) ? 3'(fill_lanes) : 3'd4;
        header_pli = {fill_lanes[11:0], 2'b00};
        piece_kind[0] = KIND_HEADER;
        piece_count[0] = 3'd2;
        piece_kind[1] = KIND_ZERO;
        piece_count[1] = zeros_a;
        pieces = (zeros_a == 3'd0) ? 2'd1 : 2'd2;
        lanes = 4'd2 + 4'(zeros_a);
        fill_zeros_next = fill_lanes[11:0] - 12'(zeros_a);
        room_next = rest - 14'(zeros_a);
        room_limit_next = rest - 14'(zeros_a) - 14'd2;
      end
    end
  end

  // The burst's last step: a fill or underrun step that uses the rest of the room, the word that ends the
  // frame filling the room, or a first frame that ends with its short idle.
  always_comb begin
    step_last = (pieces != 2'd0) && (room_next == 14'd0) && (frame_left_next == 12'd0);
    if (frame_now) begin
      step_last = frame_done_step && (frame_room_zero || (first_step && count_one_first && ((room == 14'd4) || (room == 14'd5))));
    end
  end
  assign planner_stop = (mode == PLAN) && over_next;

  // PLANNER REGISTERS
  // The lead is kept as the value two steps back plus the lanes of the last step, so the step logic never
  // feeds the lead in the same cycle.
  logic [15:0] lead_base;
  logic [3:0]  lanes_last;
  logic        step_last_q;

  logic        head_capture;
  logic        head_free_deferred;               // segment of an advanced head, freed once its link is known
  logic        head_free_push;

  assign head_capture = (mode != IDLE) && (head_kind == HEAD_PACKET_END) && !head_next_packet_ok && tag_valid
                        && (tag_parity == head_parity) && !head_set;
  assign head_free_push = wrapping && head_free_deferred && head_next_ok && !finish_handover;

  // The last fill step is told from the registers alone, to keep the planner's step logic out of the start
  // path. A fill step ends the burst when it plans the last zeros of an idle frame, or the short idle or idle
  // frame of a room of 6 lanes or less.
  assign fill_last = (mode == FILL) && (lead < 16'(LEAD_LIMIT))
                     && ((fill_zeros != 12'd0) ? ((fill_zeros <= 12'd8) && (room == 14'(fill_zeros)))
                                              : ((room != 14'd0) && (room <= 14'd6)));

  // Such a step plans exactly the room that is left. When it leaves two full beats and a partial one, the
  // realigner writes the partial beat in the next cycle, which must then carry no piece.
  assign beat_lanes = carry + lanes_last[1:0];
  assign fill_end = 4'(beat_lanes) + 4'(room);
  assign last_fill_lanes = {fill_end[3:2] + 2'(fill_end[1:0] != 2'd0), 2'b00} - 4'(beat_lanes);
  assign fill_start = fill_last && ((fill_end < 4'd8) || (fill_end[1:0] == 2'd0));

  always_comb begin
    logic [1:0]  planned;
    logic [15:0] sum;
    planned = carry + lanes_last[1:0];
    sum = lead_base + 16'(lanes_last);
    if (step_last_q && (planned != 2'd0)) begin
      sum = sum + 16'(3'd4 - 3'(planned));
    end
    lead = (sum >= 16'd4) ? sum - 16'd4 : 16'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      job_tcont_q <= 5'd0;
      first_step <= 1'b0;
      first_lead_low <= 1'b0;
      room <= 14'd0;
      room_limit <= 14'd0;
      commit_left <= 16'd0;
      frame_left <= 12'd0;
      frame_last <= 1'b0;
      fill_zeros <= 12'd0;
      lead_base <= 16'd0;
      lanes_last <= 4'd0;
      step_last_q <= 1'b0;
      carry <= 2'd0;
      frame_over <= 1'b0;
      data_over <= 1'b0;
      head_kind <= HEAD_EMPTY;
      head_parity <= 1'b0;
      head_dirty <= 1'b0;
      head_next_ok <= 1'b0;
      head_next_packet_ok <= 1'b0;
      head_free_deferred <= 1'b0;
      head_written <= 1'b0;
      head_read_asked <= 1'b0;
      done_sent <= 1'b0;
      append_kept <= 1'b0;
      append_next <= 1'b0;
      append_fresh <= 1'b0;
      append_waiting <= 1'b0;
      link_last <= 2'd0;
    end else begin
      lead_base <= lead;
      lanes_last <= open_step ? 4'(open_lanes) : lanes;
      step_last_q <= step_last;
      carry <= step_last_q ? 2'd0 : carry + lanes_last[1:0];
      append_next <= head_set && (head_kind_next == HEAD_PACKET_END) && (append_kept || append_new || append_take);
      append_fresh <= append_take;
      if (start) begin
        append_waiting <= 1'b0;
      end else if (append_near && (!append_waiting || append_late)) begin
        append_waiting <= 1'b1;
      end else if (append_late) begin
        append_waiting <= 1'b0;
      end
      if (start) begin
        append_kept <= 1'b0;
      end else if ((append_fresh && !append_next) || append_late) begin
        append_kept <= 1'b1;
      end else if (append_next) begin
        append_kept <= 1'b0;
      end
      link_last <= {link_last[0], link_result};

      // packet appended in the step that left the head at a packet end
      if (append_head) begin
        head_next_packet_ok <= 1'b1;
        head_next_ok <= 1'b0;
      end
      case (mode)
        PLAN, FILL: begin
          first_step <= 1'b0;
          commit_left <= commit_next;
          room <= room_next;
          room_limit <= room_limit_next;
          frame_left <= frame_left_next;
          frame_last <= frame_last_next;
          frame_over <= frame_over_next;
          fill_zeros <= fill_zeros_next;
          data_over <= over_next;
          if (step_last) begin
            mode <= WRAP;
          end else if (over_next) begin
            mode <= FILL;
          end
          if (head_set) begin
            head_dirty <= 1'b1;
            head_kind <= head_kind_next;
            head_next_ok <= head_next_ok_next;
            head_next_packet_ok <= 1'b0;
            head_free_deferred <= deferred_free;
          end
          if (head_set && (head_kind_next == HEAD_PACKET_END)) begin
            head_parity <= !tag_parity;
          end
        end
        default: begin
          if (wrap_done) begin
            mode <= IDLE;
          end
        end
      endcase
      if (job_done) begin
        done_sent <= 1'b1;
      end
      if (head_write || finish_handover) begin
        head_written <= 1'b1;
      end
      if (head_read) begin
        head_read_asked <= 1'b1;
      end

      // job start, also over a wrap-up that ends in this cycle
      if (start) begin
        mode <= PLAN;
        job_tcont_q <= job_tcont;
        first_step <= 1'b1;
        first_lead_low <= (lead + 16'(fill_start ? last_fill_lanes : 4'(open_lanes)) < 16'd9);
        room <= job_size - 14'(open_lanes);
        room_limit <= job_size - 14'd2 - 14'(open_lanes);
        frame_left <= 12'd0;
        fill_zeros <= 12'd0;
        data_over <= 1'b0;
        head_dirty <= 1'b0;
        head_written <= 1'b0;
        head_read_asked <= 1'b0;
        done_sent <= 1'b0;
      end

      // next packet of a head left at a packet end
      if (head_capture) begin
        head_next_packet_ok <= 1'b1;
        head_next_ok <= tag_next_ok;
      end
      // The finisher frees the segment of a head that it takes over, and the wrap-up may still wait for job_done.
      if (head_free_push || finish_handover) begin
        head_free_deferred <= 1'b0;
      end

      // next segment of the head
      if (head_link_last && !head_set && !head_capture) begin
        head_next_ok <= 1'b1;
      end
      if (head_link_now && !head_set && !append_head) begin
        head_next_ok <= 1'b1;
      end

      if (start) begin
        head_next_packet_ok <= 1'b0;
        head_free_deferred <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!append_waiting || append_late) begin
      append_in_seg <= app_first_seg;
      append_in_remain <= app_length;
      append_in_port_id <= app_port_id;
    end
    if (append_new) begin
      append_seg <= append_in_seg;
      append_remain <= append_in_remain;
      append_port_id <= append_in_port_id;
    end
    link_last_seg[0] <= link_seg[2];
    link_last_seg[1] <= link_last_seg[0];
    link_last_next[0] <= link_rd_data[8:0];
    link_last_next[1] <= link_last_next[0];
    if (append_head) begin
      head_seg <= append_head_seg;
      head_offset <= 4'd0;
      head_next <= append_head_seg;
      head_remain <= append_head_remain;
      head_port_id <= append_head_port_id;
    end
    if (mode == PLAN || mode == FILL) begin
      frame_rest <= frame_rest_next;
      frame_port_id <= frame_port_next;
      if (head_set) begin
        head_seg <= head_seg_next;
        head_offset <= head_offset_next;
        head_next <= head_next_next;
        head_remain <= frame_last_next ? 12'd0 : frame_rest_next;
        head_port_id <= frame_port_next;
      end
    end
    if (head_capture) begin
      head_next <= tag_next;
      head_seg <= tag_seg;
      head_offset <= 4'd0;
      head_remain <= tag_remain;
      head_port_id <= tag_port_id;
    end
    if (head_link_last && !head_set && !head_capture) begin
      head_next <= link_last_hit[0] ? link_last_next[0] : link_last_next[1];
    end
    if (head_link_now && !head_set && !append_head) begin
      head_next <= link_rd_data[8:0];
    end
  end

  // WRAP-UP
  // The head goes back to the queue state once the planner knows where the next burst of this T-CONT resumes.
  // A burst that sent no data leaves the head as it was.

  assign chain_head_ready = reader_packet_read && (chain_count != 3'd0) && chain_start[0]
                            && (chain_desc_ok[0] || entry_desc_now);

  assign head_done = head_written || !head_dirty || (head_kind == HEAD_EMPTY);

  // A chain read of the head's link that returns in the wrap-up completes a head inside its segment there, so that
  // the next job of the same T-CONT does not wait for the finisher. The select comes from registers, and the link
  // data passes only into the next segment written back. An advanced head takes it from head_next a cycle later.
  assign head_link_now = link_result && (link_seg[2] == head_seg);

  // A head set in the cycle that its link returns, or in the cycle after, when the tag of its word was taken
  // before the chain had that link, misses the result. The last two results are therefore kept and compared
  // with the head a cycle later, from registers.
  assign link_last_hit[0] = link_last[0] && (link_last_seg[0] == head_seg);
  assign link_last_hit[1] = link_last[1] && (link_last_seg[1] == head_seg);
  assign head_link_last = (link_last_hit != 2'd0) && !append_head;

  // A packet appended behind the last packet that the burst has not yet planned, in the step that leaves the
  // head at that packet's end or a few cycles earlier, is linked to a segment that was the tail, which the chain
  // can read only after the append. The head would then wait at the packet end for that link and the descriptor,
  // with the head port held on this T-CONT. It takes the packet's first segment, length and port ID from the
  // append instead, one cycle after that step.
  assign append_take = (mode == PLAN) && hd_appending && (hd_packets - 10'(dq_valid && dq_packet_dec) == 10'd1);

  // The count still includes a packet that the step of the same cycle ends, because that decision lies on the
  // step's slowest paths. An append with two packets left therefore waits in the copy, and is taken in the cycle
  // after a step that ends a packet, this cycle's or a later one. Both decisions are registered before they load
  // the append registers, which keeps the head select off their enable. A head that takes the packet in that
  // cycle reads it from the copy.
  assign append_near = (mode == PLAN) && hd_appending && (hd_packets - 10'(dq_valid && dq_packet_dec) == 10'd2);
  assign append_late = append_waiting && dq_valid && dq_packet_dec;
  assign append_new = append_fresh || append_late;
  assign append_head = append_next && (head_kind == HEAD_PACKET_END) && !head_next_packet_ok;
  assign append_head_seg = append_fresh ? append_in_seg : append_seg;
  assign append_head_remain = append_fresh ? append_in_remain : append_remain;
  assign append_head_port_id = append_fresh ? append_in_port_id : append_port_id;

  // A head that still lacks its next segment in the wrap-up asks for that link itself, unless a read of it is
  // already on its way. A job of the same T-CONT then waits for the result, which comes sooner than the
  // finisher's write.
  assign head_link_next = link_busy[1] && (link_gen[1] == generation) && (link_seg[1] == head_seg);
  assign head_link_later = link_busy[0] && (link_gen[0] == generation) && !follow_now && (link_seg[0] == head_seg);
  assign head_link_soon = head_link_next || head_link_later;
  assign head_read = wrapping && !head_done && head_need_next && !head_next_ok && !head_read_asked && !head_link_now
                     && !head_link_last && !head_link_soon && !finish_request && !start;

  assign head_need_next = (head_kind == HEAD_ADVANCE)
                          || ((head_kind == HEAD_VALID) && (head_offset >= 4'd4)
                              && (16'(head_remain) > {10'd0, 4'd15 - head_offset, 2'b00} + 16'd4));

  // The next burst's start segment often has its successor in the chain or behind the reader already. Handing
  // it over saves that burst a link read before its first word of the next packet, and the finisher a hop.
  logic [8:0] after_key;
  logic       after_found;
  logic [8:0] after_seg;

  always_comb begin
    after_key = (head_kind == HEAD_ADVANCE) ? head_next : head_seg;
    after_found = (chain_count != 3'd0) && (reader_seg == after_key);
    after_seg = chain_seg[0];
    if (reader_last_ok && (reader_last_seg == after_key)) begin
      after_found = 1'b1;
      after_seg = reader_seg;
    end
    for (int i = 0; i < CHAIN - 1; i++) begin
      if ((chain_count > 3'(i + 1)) && (chain_seg[i] == after_key)) begin
        after_found = 1'b1;
        after_seg = chain_seg[i + 1];
      end
    end
  end

  // A head left in front of a packet taken from the append is written back from the append registers in the
  // cycle after the step. They share the leg of the chain front, so the descriptor data keeps its single select.
  logic [8:0]  next_packet_seg;
  logic [8:0]  next_packet_next;
  logic [11:0] next_packet_remain;
  logic [15:0] next_packet_port_id;

  assign next_packet_seg = append_next ? append_head_seg : chain_seg[0];
  assign next_packet_next = append_next ? append_head_seg : (chain_count > 3'd1) ? chain_seg[1] : chain_seg[0];
  assign next_packet_remain = append_next ? append_head_remain : chain_length[0];
  assign next_packet_port_id = append_next ? append_head_port_id : chain_port_id[0];

  always_comb begin
    head_write_seg = head_seg;
    head_write_offset = head_offset;
    head_write_next = (head_next_ok || head_link_now) ? (head_next_ok ? head_next : link_rd_data[8:0])
                    : after_found ? after_seg : head_seg;
    head_write_remain = head_remain;
    head_write_port_id = head_port_id;
    head_ready = 1'b1;
    case (head_kind)
      HEAD_ADVANCE: begin
        head_write_seg = head_next;
        head_write_offset = 4'd0;
        head_write_next = after_found ? after_seg : head_next;
        head_ready = head_next_ok;
      end
      HEAD_VALID: begin
        head_ready = !head_need_next || head_next_ok || head_link_now || after_found;
      end
      HEAD_PACKET_END: begin
        // The chain front is the next packet only until the reader has entered that packet. The tag of its
        // first word, one cycle after the read, then gives the head instead.
        if (!head_next_packet_ok && head_capture) begin
          head_write_seg = tag_seg;
          head_write_offset = 4'd0;
          head_write_next = tag_next_ok ? tag_next : tag_seg;
          head_write_remain = tag_remain;
          head_write_port_id = tag_port_id;
        end else if (!head_next_packet_ok) begin
          head_write_seg = next_packet_seg;
          head_write_offset = 4'd0;
          head_write_next = next_packet_next;
          head_write_remain = (entry_desc_now && !append_next) ? desc_rd_data[11:0] : next_packet_remain;
          head_write_port_id = (entry_desc_now && !append_next) ? desc_rd_data[31:16] : next_packet_port_id;
          head_ready = chain_head_ready || append_next;
        end
      end
      default: begin
        head_ready = 1'b1;
      end
    endcase
  end

  assign head_write = wrapping && !head_done && head_ready && !finish_write;

  // A head that takes a kept link result in this cycle is ready in the next one. With no job waiting it stays in
  // the wrap-up, because a job of its T-CONT that comes later would otherwise wait for the finisher's own read.
  assign finish_handover = wrapping && !head_done && !head_ready && (head_kind != HEAD_PACKET_END)
                           && !finish_busy && !(job_valid && job_known && same_tcont) && !(head_link_last && !job_valid);
  assign job_done = wrapping && !done_sent;
  assign job_unspent = commit_left;
  assign wrap_done = (done_sent || job_done) && (head_done || head_write || finish_handover)
                     && (!head_free_deferred || head_free_push || finish_handover);

  // HEAD FINISHER
  // A head that waits for the link of its segment is handed over to this finisher, so that the next burst of
  // another T-CONT starts at once. It reads the link itself, or takes over the wrap-up's read in flight, and
  // writes the head back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_busy <= 1'b0;
      finish_asked <= 1'b0;
      finish_pipe <= 3'd0;
    end else begin
      finish_pipe <= {finish_pipe[1:0], finish_read};
      if (finish_handover) begin
        finish_busy <= 1'b1;
        finish_asked <= head_link_soon || head_read;
        finish_pipe <= {head_link_next, head_link_later, head_read};
      end else if (finish_write) begin
        finish_busy <= 1'b0;
      end else if (finish_read) begin
        finish_asked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_handover) begin
      finish_tcont <= job_tcont_q;
      finish_seg <= head_seg;
      finish_offset <= head_offset;
      finish_remain <= head_remain;
      finish_port_id <= head_port_id;
      finish_advance <= (head_kind == HEAD_ADVANCE);
      finish_free <= head_free_deferred;
    end
  end

  assign finish_request = finish_busy && !finish_asked;
  assign finish_write = finish_busy && finish_pipe[2];
  assign finish_free_push = finish_write && finish_free;

  always_comb begin
    if (finish_write) begin
      hw_valid = 1'b1;
      hw_tcont = finish_tcont;
      hw_seg = finish_advance ? link_rd_data[8:0] : finish_seg;
      hw_offset = finish_advance ? 4'd0 : finish_offset;
      hw_next = link_rd_data[8:0];
      hw_remain = finish_remain;
      hw_port_id = finish_port_id;
    end else begin
      hw_valid = head_write;
      hw_tcont = job_tcont_q;
      hw_seg = head_write_seg;
      hw_offset = head_write_offset;
      hw_next = head_write_next;
      hw_remain = head_write_remain;
      hw_port_id = head_write_port_id;
    end
  end

  // STEP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rl_valid <= 3'd0;
      rl_first <= 1'b0;
      opened <= 1'b0;
      rl_last <= 1'b0;
      dq_valid <= 1'b0;
    end else begin
      // A wrap-up cycle plans no piece of its own, so the underrun frames of an opening start take its place.
      for (int p = 0; p < 3; p++) begin
        rl_valid[p] <= (2'(p) < pieces) || (open_step && (p == 0)) || (open_step && open_two && (p == 1));
      end
      rl_first <= (first_step && !opened && (pieces != 2'd0)) || open_step;
      opened <= open_step;
      rl_last <= step_last;
      dq_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      rl_kind[p*3 +: 3] <= open_step ? KIND_IDLE : piece_kind[p];
      rl_bank[p*2 +: 2] <= piece_bank[p];
      rl_lane[p*2 +: 2] <= piece_lane[p];
      rl_count[p*3 +: 3] <= open_step ? 3'd2 : piece_count[p];
      rl_bytes[p*2 +: 2] <= piece_bytes[p];
    end
    xg_pli <= header_pli;
    xg_port_id <= header_port_id;
    xg_last <= header_last;
    for (int t = 0; t < NUM_TCONT; t++) begin
      dq_select[t] <= (job_tcont_q == 5'(t));
    end
    dq_bytes <= update_bytes;
    dq_packet_dec <= update_packet;
  end

  // CHAIN VALIDITY
  // The segments are compared before the free decisions, which come late in the step.
  always_comb begin
    reader_freed = (free_a_valid && (mode == PLAN) && (free_a == reader_seg))
                   || (free_b_valid && (mode == PLAN) && (free_b == reader_seg))
                   || (head_free_push && (head_seg == reader_seg))
                   || (finish_free_push && (finish_seg == reader_seg));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_live <= 1'b0;
    end else if (start) begin
      chain_live <= start_reads;
    end else if (read_word) begin
      chain_live <= 1'b1;
    end else if (reader_freed) begin
      chain_live <= 1'b0;
    end
  end

  // FREE QUEUE

  assign free_almost_full = (free_count > 3'd1);
  assign free_req = (free_count != 3'd0);
  assign free_seg = free_queue[0];
  assign free_pop = free_req && free_grant;

  // Up to three segments a cycle: two from the step or one from the wrap-up, and one from the finisher.
  always_comb begin
    logic push_a;
    logic push_b;
    push_a = free_a_valid && (mode == PLAN);
    push_b = free_b_valid && (mode == PLAN);
    free_pushes = 2'(push_a) + 2'(push_b) + 2'(head_free_push) + 2'(finish_free_push);
    free_push_seg[0] = push_a ? free_a : push_b ? free_b : head_free_push ? head_seg : finish_seg;
    free_push_seg[1] = (push_a && push_b) ? free_b : finish_seg;
    free_push_seg[2] = finish_seg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 3'd0;
    end else begin
      free_count <= free_count + 3'(free_pushes) - 3'(free_pop);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] base;
    base = free_count - 3'(free_pop);
    if (free_pop) begin
      free_queue[0] <= free_queue[1];
      free_queue[1] <= free_queue[2];
      free_queue[2] <= free_queue[3];
    end
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < free_pushes) begin
        free_queue[2'(base + 3'(i))] <= free_push_seg[i];
      end
    end
  end

  // CHECKS
  fill_last_ends: assert property (@(posedge clk) disable iff (!rst_n) fill_last |-> step_last);
  free_queue_bounded: assert property (@(posedge clk) disable iff (!rst_n)
                                       free_count + 3'(free_pushes) <= 3'd4 + 3'(free_pop));
  length_in_range: assert property (@(posedge clk) disable iff (!rst_n)
                                    desc_result |-> (desc_rd_data[15:12] == 4'd0));

endmodule
