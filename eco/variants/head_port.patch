RTL variant of the functional ECO (run AB in runs/eco_function.rst), not applied by make: the whole of eco/rtl.patch
with the queue state's head port read at the next job's T-CONT and a second port for the packet count, tail and
appending flag at the walk's own T-CONT. Its synthesis was proved equal to that of eco/rtl.patch at all 32,656
endpoints. Apply it to a copy of rtl/ in place of eco/rtl.patch (patch -p1).

diff --git a/rtl/uqm.sv b/rtl/uqm.sv
index 64d448f..823c8cb 100644
--- a/rtl/uqm.sv
+++ b/rtl/uqm.sv
@@ -222,7 +222,10 @@ module uqm
   logic [15:0]             hd_port_id;
   logic [9:0]              hd_packets;
   logic [8:0]              hd_tail;
-  logic                    hd_appending;
+  logic [4:0]              pk_tcont;
+  logic [9:0]              pk_packets;
+  logic [8:0]              pk_tail;
+  logic                    pk_appending;
   logic                    hw_valid;
   logic [4:0]              hw_tcont;
   logic [8:0]              hw_seg;
@@ -285,7 +288,10 @@ module uqm
     .hd_port_id      (hd_port_id),
     .hd_packets      (hd_packets),
     .hd_tail         (hd_tail),
-    .hd_appending    (hd_appending),
+    .pk_tcont        (pk_tcont),
+    .pk_packets      (pk_packets),
+    .pk_tail         (pk_tail),
+    .pk_appending    (pk_appending),
     .hw_valid        (hw_valid),
     .hw_tcont        (hw_tcont),
     .hw_seg          (hw_seg),
@@ -337,7 +343,10 @@ module uqm
     .hd_port_id      (hd_port_id),
     .hd_packets      (hd_packets),
     .hd_tail         (hd_tail),
-    .hd_appending    (hd_appending),
+    .pk_tcont        (pk_tcont),
+    .pk_packets      (pk_packets),
+    .pk_tail         (pk_tail),
+    .pk_appending    (pk_appending),
     .hw_valid        (hw_valid),
     .hw_tcont        (hw_tcont),
     .hw_seg          (hw_seg),
diff --git a/rtl/uqm_dequeue.sv b/rtl/uqm_dequeue.sv
index e094ef5..69fc921 100644
--- a/rtl/uqm_dequeue.sv
+++ b/rtl/uqm_dequeue.sv
@@ -43,7 +43,10 @@ module uqm_dequeue #(
   input  logic [15:0]              hd_port_id,
   input  logic [9:0]               hd_packets,
   input  logic [8:0]               hd_tail,
-  input  logic                     hd_appending,
+  output logic [4:0]               pk_tcont,
+  input  logic [9:0]               pk_packets,
+  input  logic [8:0]               pk_tail,
+  input  logic                     pk_appending,
   output logic                     hw_valid,
   output logic [4:0]               hw_tcont,
   output logic [8:0]               hw_seg,
@@ -200,7 +203,10 @@ module uqm_dequeue #(
     .hd_port_id     (hd_port_id),
     .hd_packets     (hd_packets),
     .hd_tail        (hd_tail),
-    .hd_appending   (hd_appending),
+    .pk_tcont       (pk_tcont),
+    .pk_packets     (pk_packets),
+    .pk_tail        (pk_tail),
+    .pk_appending   (pk_appending),
     .hw_valid       (hw_valid),
     .hw_tcont       (hw_tcont),
     .hw_seg         (hw_seg),
diff --git a/rtl/uqm_enqueue.sv b/rtl/uqm_enqueue.sv
index a2c9d45..374569f 100644
--- a/rtl/uqm_enqueue.sv
+++ b/rtl/uqm_enqueue.sv
@@ -51,7 +51,7 @@ module uqm_enqueue
   input  logic                 bist_end
 );
 
-  localparam int PREFETCH = 4;
+  localparam int PREFETCH = 5;
 
   logic       accept;
   logic       need_segment;
@@ -242,37 +242,29 @@ module uqm_enqueue
   end
 
   // LINK WRITES
-  // A packet writes the entry of each segment once: the next segment when that one is taken,
-  // and the end flag at its last beat. Both can fall on one beat, so the queue holds two.
+  // A packet writes the link of each segment but its last when the next one is taken. The last
+  // segment's entry is left to the tail link of the next append to the T-CONT, which the walk
+  // waits for because it never reads the link of a tail.
   logic [1:0]  link_valid;
   logic [8:0]  link_entry_addr [2];
-  logic [9:0]  link_entry_data [2];
+  logic [8:0]  link_entry_data [2];
   logic        link_done;
   logic        link_inner;
   logic        link_end;
-  logic [1:0]  link_push_count;
-  logic [1:0]  link_room;
+  logic        link_push;
   logic        link_ok;
-  logic [8:0]  push_addr [2];
-  logic [9:0]  push_data [2];
   logic [1:0]  link_kept;
   logic [1:0]  link_next_valid;
   logic [8:0]  link_next_addr [2];
-  logic [9:0]  link_next_data [2];
+  logic [8:0]  link_next_data [2];
 
   assign link_done = link_we & link_wr_grant;
   assign link_inner = need_segment & (list_used != 6'd0);
   assign link_end = beat_eop & ~beat_abort;
-  assign link_push_count = 2'(link_inner) + 2'(link_end);
-  assign link_room = 2'(~link_valid[0]) + 2'(~link_valid[1]);
-  assign link_ok = link_push_count <= link_room;
+  assign link_push = accept & link_inner;
+  assign link_ok = ~link_inner | ~link_valid[1];
 
   always_comb begin
-    push_addr[0] = link_inner ? current_seg : last_seg;
-    push_data[0] = link_inner ? {1'b0, segment} : {1'b1, 9'd0};
-    push_addr[1] = last_seg;
-    push_data[1] = {1'b1, 9'd0};
-
     link_kept[0] = link_done ? link_valid[1] : link_valid[0];
     link_kept[1] = link_valid[1] & ~link_done;
     link_next_addr[0] = link_done ? link_entry_addr[1] : link_entry_addr[0];
@@ -281,18 +273,14 @@ module uqm_enqueue
     link_next_data[1] = link_entry_data[1];
     link_next_valid = link_kept;
 
-    if (accept) begin
-      if (!link_kept[0]) begin
-        link_next_addr[0] = push_addr[0];
-        link_next_data[0] = push_data[0];
-        link_next_addr[1] = push_addr[1];
-        link_next_data[1] = push_data[1];
-        link_next_valid = {link_push_count == 2'd2, link_push_count != 2'd0};
-      end else if (!link_kept[1]) begin
-        link_next_addr[1] = push_addr[0];
-        link_next_data[1] = push_data[0];
-        link_next_valid[1] = link_push_count != 2'd0;
-      end
+    if (link_push && !link_kept[0]) begin
+      link_next_addr[0] = current_seg;
+      link_next_data[0] = segment;
+      link_next_valid[0] = 1'b1;
+    end else if (link_push) begin
+      link_next_addr[1] = current_seg;
+      link_next_data[1] = segment;
+      link_next_valid[1] = 1'b1;
     end
   end
 
@@ -313,7 +301,7 @@ module uqm_enqueue
   end
 
   assign link_addr = link_entry_addr[0];
-  assign link_wdata = {6'd0, link_entry_data[0]};
+  assign link_wdata = {7'd0, link_entry_data[0]};
 
   // DESCRIPTOR WRITE
   always_ff @(posedge clk or negedge rst_n) begin
@@ -343,23 +331,26 @@ module uqm_enqueue
     logic [15:0] port_id;
   } append_t;
 
-  logic [1:0]  append_valid;
-  append_t     append_entry [2];
-  logic [2:0]  append_words [2][4];
-  logic [1:0]  append_links [2];
-  logic [1:0]  append_ready;
+  localparam int APPEND_DEPTH = 3;
+
+  logic [APPEND_DEPTH-1:0] append_valid;
+  append_t     append_entry [APPEND_DEPTH];
+  logic [2:0]  append_words [APPEND_DEPTH][4];
+  logic [1:0]  append_links [APPEND_DEPTH];
+  logic        append_ready;
   logic        append_pop;
   logic        append_push;
   logic        append_ok;
-  logic [1:0]  append_kept;
+  logic [APPEND_DEPTH-1:0] append_kept;
+  logic [APPEND_DEPTH-1:0] append_load;
   append_t     append_new;
   logic [2:0]  append_new_words [4];
   logic [1:0]  append_new_links;
-  logic [2:0]  append_left_words [2][4];
-  logic [1:0]  append_left_links [2];
+  logic [2:0]  append_left_words [APPEND_DEPTH][4];
+  logic [1:0]  append_left_links [APPEND_DEPTH];
 
   assign append_push = accept & link_end;
-  assign append_ok = ~append_valid[1];
+  assign append_ok = ~append_valid[APPEND_DEPTH-1] | append_pop;
   assign append_new = '{tcont: beat_sop ? beat_tcont : packet_tcont, first_seg: packet_first,
                         last_seg: last_seg, length: beat_length, port_id: packet_port};
 
@@ -368,49 +359,56 @@ module uqm_enqueue
       append_new_words[bank] = outstanding[bank] + 3'(word_issued[bank]) - 3'(wr_retired[bank]);
     end
     append_new_links = 2'(link_next_valid[0]) + 2'(link_next_valid[1]);
-    for (int entry = 0; entry < 2; entry++) begin
-      append_ready[entry] = append_valid[entry];
+    for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
       for (int bank = 0; bank < 4; bank++) begin
         append_left_words[entry][bank] = append_words[entry][bank] - 3'(wr_retired[bank] && append_words[entry][bank] != 3'd0);
-        append_ready[entry] = append_ready[entry] & (append_left_words[entry][bank] == 3'd0);
       end
       append_left_links[entry] = append_links[entry] - 2'(link_done && append_links[entry] != 2'd0);
-      append_ready[entry] = append_ready[entry] & (append_left_links[entry] == 2'd0);
     end
-    append_pop = append_ready[0];
-    append_kept[0] = append_pop ? append_valid[1] : append_valid[0];
-    append_kept[1] = append_valid[1] & ~append_pop;
+    append_ready = append_valid[0] & (append_left_links[0] == 2'd0);
+    for (int bank = 0; bank < 4; bank++) begin
+      append_ready = append_ready & (append_left_words[0][bank] == 3'd0);
+    end
+    append_pop = append_ready;
+
+    for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
+      if (entry == APPEND_DEPTH - 1) begin
+        append_kept[entry] = append_valid[entry] & ~append_pop;
+      end else begin
+        append_kept[entry] = append_pop ? append_valid[entry+1] : append_valid[entry];
+      end
+    end
+    for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
+      if (entry == 0) begin
+        append_load[entry] = append_push & ~append_kept[entry];
+      end else begin
+        append_load[entry] = append_push & ~append_kept[entry] & append_kept[entry-1];
+      end
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      append_valid <= 2'b00;
+      append_valid <= '0;
     end else begin
-      append_valid[0] <= append_kept[0] | append_push;
-      append_valid[1] <= append_kept[1] | (append_push & append_kept[0]);
+      append_valid <= append_kept | append_load;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (append_pop) begin
-      append_entry[0] <= append_entry[1];
-      append_words[0] <= append_left_words[1];
-      append_links[0] <= append_left_links[1];
-    end else begin
-      append_words[0] <= append_left_words[0];
-      append_links[0] <= append_left_links[0];
-    end
-    append_words[1] <= append_left_words[1];
-    append_links[1] <= append_left_links[1];
-    if (append_push && !append_kept[0]) begin
-      append_entry[0] <= append_new;
-      append_words[0] <= append_new_words;
-      append_links[0] <= append_new_links;
-    end
-    if (append_push && append_kept[0]) begin
-      append_entry[1] <= append_new;
-      append_words[1] <= append_new_words;
-      append_links[1] <= append_new_links;
+    for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
+      if (append_load[entry]) begin
+        append_entry[entry] <= append_new;
+        append_words[entry] <= append_new_words;
+        append_links[entry] <= append_new_links;
+      end else if (append_pop && entry < APPEND_DEPTH - 1) begin
+        append_entry[entry] <= append_entry[entry+1];
+        append_words[entry] <= append_left_words[entry+1];
+        append_links[entry] <= append_left_links[entry+1];
+      end else begin
+        append_words[entry] <= append_left_words[entry];
+        append_links[entry] <= append_left_links[entry];
+      end
     end
   end
 
@@ -446,6 +444,17 @@ module uqm_enqueue
   write_never_refused: assert property (@(posedge clk) disable iff (!rst_n) |wr_valid |-> |(wr_valid & wr_ready));
 
   // STATUS
+  logic [NUM_TCONT-1:0] append_holds;
+
+  always_comb begin
+    append_holds = '0;
+    for (int t = 0; t < NUM_TCONT; t++) begin
+      for (int entry = 0; entry < APPEND_DEPTH; entry++) begin
+        append_holds[t] = append_holds[t] | (append_valid[entry] & (append_entry[entry].tcont == 5'(t)));
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enq_pending <= '0;
@@ -454,8 +463,7 @@ module uqm_enqueue
       for (int t = 0; t < NUM_TCONT; t++) begin
         enq_pending[t] <= ingress_pending[t]
                         | (packet_open & (packet_tcont == 5'(t)))
-                        | (append_valid[0] & (append_entry[0].tcont == 5'(t)))
-                        | (append_valid[1] & (append_entry[1].tcont == 5'(t)))
+                        | append_holds[t]
                         | (app_valid & (app_tcont == 5'(t)));
       end
       enq_idle <= ~|ingress_pending & ~packet_open & ~|append_valid & ~app_valid & ~|wr_valid & ~|link_valid
diff --git a/rtl/uqm_qstate.sv b/rtl/uqm_qstate.sv
index 9172765..0dee975 100644
--- a/rtl/uqm_qstate.sv
+++ b/rtl/uqm_qstate.sv
@@ -35,7 +35,7 @@ module uqm_qstate #(
   input  logic [15:0]              dq_committed_dec,
   input  logic                     dq_packet_dec,
 
-  // HEAD READ
+  // HEAD READ, for a job's start
   input  logic [4:0]               hd_tcont,
   output logic [8:0]               hd_seg,
   output logic [3:0]               hd_offset,        // 4-byte lane within the segment
@@ -44,7 +44,12 @@ module uqm_qstate #(
   output logic [15:0]              hd_port_id,
   output logic [9:0]               hd_packets,
   output logic [8:0]               hd_tail,
-  output logic                     hd_appending,     // a packet is appended to hd_tcont in this cycle
+
+  // PACKET COUNT AND TAIL READ, for the walk's steps
+  input  logic [4:0]               pk_tcont,
+  output logic [9:0]               pk_packets,
+  output logic [8:0]               pk_tail,
+  output logic                     pk_appending,     // a packet is appended to pk_tcont in this cycle
 
   // HEAD WRITE-BACK
   input  logic                     hw_valid,
@@ -210,7 +215,12 @@ module uqm_qstate #(
   assign hd_port_id = head_through ? hw_port_id : head_port_id[hd_tcont[INDEX_BITS-1:0]];
   assign hd_packets = packets[hd_tcont[INDEX_BITS-1:0]];
   assign hd_tail = tail_seg[hd_tcont[INDEX_BITS-1:0]];
-  assign hd_appending = app_valid && (app_tcont == hd_tcont);
+
+  // The walk's steps read the packet count and tail of their own T-CONT through a second port, so that the
+  // head port's select does not wait for the walk's wrap-up decisions.
+  assign pk_packets = packets[pk_tcont[INDEX_BITS-1:0]];
+  assign pk_tail = tail_seg[pk_tcont[INDEX_BITS-1:0]];
+  assign pk_appending = app_valid && (app_tcont == pk_tcont);
 
   assign fl_head_seg = head_seg[fl_tcont[INDEX_BITS-1:0]];
   assign fl_tail_seg = tail_seg[fl_tcont[INDEX_BITS-1:0]];
diff --git a/rtl/uqm_walk.sv b/rtl/uqm_walk.sv
index 9da2b31..32e5489 100644
--- a/rtl/uqm_walk.sv
+++ b/rtl/uqm_walk.sv
@@ -27,7 +27,10 @@ module uqm_walk #(
   input  logic [15:0]       hd_port_id,
   input  logic [9:0]        hd_packets,
   input  logic [8:0]        hd_tail,
-  input  logic              hd_appending,
+  output logic [4:0]        pk_tcont,
+  input  logic [9:0]        pk_packets,
+  input  logic [8:0]        pk_tail,
+  input  logic              pk_appending,
   output logic              hw_valid,
   output logic [4:0]        hw_tcont,
   output logic [8:0]        hw_seg,
@@ -231,7 +234,7 @@ module uqm_walk #(
   logic         desc_follow_request;             // ask for a descriptor read of the next chain result
   logic         desc_follow_keep;                // that segment starts a packet
   logic         desc_follow_drop;
-  logic [8:0]   tail_last;                       // hd_tail of the previous cycle
+  logic [8:0]   tail_last;                       // pk_tail of the previous cycle
 
   assign chain_pending = |(link_busy & link_chain & ~(link_gen ^ {3{generation}}));
   assign link_result = link_busy[2] && (link_gen[2] == generation);
@@ -239,26 +242,57 @@ module uqm_walk #(
 
   // JOB START
   // The next job also starts in the cycle that ends the wrap-up, so that short bursts follow each other without
-  // a gap. The head port then already shows the next job's T-CONT, except while the old head still waits for
-  // the chain, which needs the old T-CONT's tail. The queue state passes a head written in the same cycle
-  // through, and the packet that the last step has taken off is not counted yet.
+  // a gap. The wrap-up already runs during the fill steps, which move neither the head nor the commit, and a job
+  // may start in the cycle of the last fill step. The head port shows the next job's T-CONT. The packet count and
+  // tail port shows it too, except while the old head still waits for the chain, which needs the old T-CONT's
+  // tail. The queue state passes a head written in the same cycle through, and the packet that the last step has
+  // taken off is not counted yet.
   logic start;
+  logic wrapping;                                // the wrap-up may act in this cycle
+  logic fill_last;                               // this cycle plans the burst's last fill step
+  logic fill_start;                              // and the next job may start in it
+  logic [1:0] beat_lanes;                        // lanes planned into the burst's open beat before this step
+  logic [3:0] fill_end;                          // lanes of the burst's last beat or two after that step
+  logic [3:0] last_fill_lanes;                   // lanes of the last fill step with the padding of its beat
+  logic open_step;                               // a start over the wrap-up opens its burst with underrun frames
+  logic open_two;                                // with two of them
+  logic opened;
+  logic [2:0] open_lanes;
   logic start_reads;
+  logic start_keep;                              // the start keeps the chain of the job before it
+  logic start_pop;                               // and takes its first entry from the head
   logic start_early;
   logic wrap_chain;                              // the old head waits for the chain at a packet end
+  logic chain_head_ready;                        // the chain front gives the next packet's head
   logic same_tcont;
   logic [9:0] start_packets;
 
-  assign wrap_chain = (head_kind == HEAD_PACKET_END) && !head_next_packet_ok;
+  // The old head stops waiting once it is written, and also in the cycle that writes it from the tag or from
+  // the chain front, so the next T-CONT's head may then be shown at once.
+  assign wrap_chain = (head_kind == HEAD_PACKET_END) && !head_next_packet_ok && !head_written
+                      && !(tag_valid && (tag_parity == head_parity)) && !chain_head_ready;
   assign same_tcont = (job_tcont == job_tcont_q);
-  assign start_early = (mode == WRAP) && wrap_done && (!wrap_chain || same_tcont)
+  assign wrapping = (mode == WRAP) || (mode == FILL);
+  assign start_early = ((mode == WRAP) || fill_start) && wrap_done && (!wrap_chain || same_tcont)
                        && !(finish_handover && same_tcont);
   assign start = ((mode == IDLE) || start_early) && job_valid && (lead < 16'(LEAD_LIMIT)) && !free_almost_full
                  && !job_hold && !(finish_busy && (finish_tcont == job_tcont));
+  // A cycle of wrap-up plans no lanes, so a start in it opens the burst with underrun frames when the egress
+  // has less than a beat in hand. This keeps bursts of 8 beats or more back to back while short packets hold
+  // the walk at its reads. Such a start always follows a burst, so the first-beat rule for bursts without
+  // contention is not touched.
+  assign open_step = start && (mode == WRAP) && (lead < 16'd4) && (job_size >= 14'd29);
+  assign open_two = (lead < 16'd2);
+  assign open_lanes = !open_step ? 3'd0 : open_two ? 3'd4 : 3'd2;
   assign start_packets = hd_packets - 10'(dq_valid && dq_packet_dec && same_tcont);
   assign start_reads = start && job_known && (start_packets != 10'd0);
   assign job_take = start;
-  assign hd_tcont = ((mode == IDLE) || ((mode == WRAP) && !wrap_chain)) ? job_tcont : job_tcont_q;
+  // The head port is read only for a start. A start comes from an idle walk or from the wrap-up, where the walk
+  // reads the next job's T-CONT unless the old head waits for the chain, and then both jobs have one T-CONT, so
+  // the head port always reads job_tcont. Its select then waits for no decision of the walk. The packet count and
+  // tail port follows the walk's own T-CONT in every cycle.
+  assign hd_tcont = job_tcont;
+  assign pk_tcont = ((mode == IDLE) || (wrapping && !wrap_chain)) ? job_tcont : job_tcont_q;
   assign walk_busy = (mode != IDLE);
   assign walk_tcont = job_tcont_q;
 
@@ -281,6 +315,22 @@ module uqm_walk #(
   assign start_seed_start = (start_seg_remain <= 12'd64);
   assign start_second_seg = start_cross ? hd_next : hd_seg;
 
+  // A job that goes on with the T-CONT of the one before it keeps the chain and its reads in flight when the
+  // start leaves the reader in the segment where the old reader stands. The chain holds the segments after
+  // reader_seg, so it stays valid, and the next packets are not looked up again. A segment number alone does not
+  // tell that the reader's segment is still in the list: once it is freed it may come back as the head of a new
+  // packet. chain_live therefore drops when the walk frees reader_seg and at every start without reads. A start
+  // with reads and every word read set it again, because a segment with a word just read is still unsent.
+  logic chain_live;                              // reader_seg and the chain are still in the list of job_tcont_q
+  logic reader_freed;
+
+  // A head at word 0 of chain entry 0 is the next packet that the old reader had not yet entered. The start
+  // reads it from the head and pops that entry, so the link and descriptor reads behind it go on.
+  assign start_pop = start_reads && (mode != IDLE) && fetching && same_tcont && reader_packet_read
+                     && (chain_count != 3'd0) && chain_start[0] && (hd_seg == chain_seg[0]) && (hd_offset == 4'd0);
+  assign start_keep = start_pop || (start_reads && (mode != IDLE) && fetching && same_tcont && chain_live
+                                    && ((start_two && start_cross) ? (hd_next == reader_seg) : (hd_seg == reader_seg)));
+
   // READ POSITION
   logic        use_entry;                        // the read takes word 0 of chain entry 0
   logic        lead_enough;
@@ -373,25 +423,30 @@ module uqm_walk #(
 
   // CHAIN REQUESTS
   assign chain_result = link_result && link_chain[2];
-  assign chain_wanted = (mode == PLAN) || ((mode != IDLE) && (head_kind == HEAD_PACKET_END) && !head_next_packet_ok);
+  assign chain_wanted = (mode == PLAN) || ((mode != IDLE) && wrap_chain) || start_keep;
   assign result_start = link_rd_data[9];
-  assign chain_pop = read_word && (use_entry || (read_two && second_cross));
+  assign chain_pop = (read_word && (use_entry || (read_two && second_cross))) || start_pop;
   assign chain_count_after = chain_count + 3'(chain_result) - 3'(chain_pop);
 
   always_comb begin
     request_chain = 1'b0;
     request_desc = 1'b0;
     request_seg = front_seg;
-    if (start_reads) begin
+    if (start_reads && !start_keep) begin
       request_seg = start_seed ? hd_next : hd_seg;
       request_chain = (request_seg != hd_tail);
       request_desc = start_seed && start_seed_start;
     end else if (fetching && chain_result && chain_wanted) begin
       request_seg = link_rd_data[8:0];
       request_desc = result_start && !desc_rd_follow;
-      request_chain = (link_rd_data[8:0] != hd_tail) && (chain_count_after < 3'(CHAIN)) && !follow_keep;
+      request_chain = (link_rd_data[8:0] != pk_tail) && (chain_count_after < 3'(CHAIN)) && !follow_keep;
+    end else if (fetching && chain_result) begin
+      // A packet start that enters the chain while it is not wanted still gets its descriptor, because the next
+      // job of the T-CONT may keep the chain.
+      request_seg = link_rd_data[8:0];
+      request_desc = result_start && !desc_rd_follow;
     end else if (fetching && !chain_pending && chain_wanted) begin
-      request_chain = (front_seg != hd_tail) && (chain_count_after < 3'(CHAIN));
+      request_chain = (front_seg != pk_tail) && (chain_count_after < 3'(CHAIN));
     end
   end
 
@@ -400,17 +455,18 @@ module uqm_walk #(
   // the capture register holds. The read is asked for one cycle ahead and is dropped from the chain when that
   // segment turns out to be unwanted. It is also dropped when the segment was the tail in the previous cycle,
   // because the queue state may write its link in this one, and is then asked for again the usual way.
-  assign follow_request = fetching && (mode == PLAN) && link_busy[1] && link_chain[1] && (link_gen[1] == generation)
-                          && (chain_count_after < 3'(CHAIN - 1)) && !finish_request && !request_chain;
-  assign follow_keep = follow_now && fetching && chain_result && chain_wanted && (link_rd_data[8:0] != hd_tail)
+  assign follow_request = fetching && ((mode == PLAN) || start_keep) && link_busy[1] && link_chain[1]
+                          && (link_gen[1] == generation) && (chain_count_after < 3'(CHAIN - 1)) && !finish_request
+                          && !request_chain;
+  assign follow_keep = follow_now && fetching && chain_result && chain_wanted && (link_rd_data[8:0] != pk_tail)
                        && (link_rd_data[8:0] != tail_last) && (chain_count_after < 3'(CHAIN));
   assign follow_drop = follow_now && !follow_keep;
 
   // The descriptor port follows a chain result in the same way, so that the length and port ID of a new packet
   // arrive with the next link. The read is made for every result and kept only for one that starts a packet.
-  assign desc_follow_request = fetching && (mode == PLAN) && link_busy[1] && link_chain[1]
+  assign desc_follow_request = fetching && ((mode == PLAN) || start_keep) && link_busy[1] && link_chain[1]
                                && (link_gen[1] == generation) && !(chain_result && result_start);
-  assign desc_follow_keep = desc_rd_follow && fetching && chain_result && chain_wanted && result_start;
+  assign desc_follow_keep = desc_rd_follow && fetching && chain_result && result_start;
   assign desc_follow_drop = desc_rd_follow && !desc_follow_keep;
 
   // The finisher's single read goes first; a chain read that loses is asked again in the next cycle.
@@ -442,14 +498,14 @@ module uqm_walk #(
       desc_rd_follow <= 1'b0;
     end else begin
       link_busy <= {link_busy[1], link_busy[0] && !follow_drop, (chain_granted || follow_request) && link_grant};
-      link_gen <= {link_gen[1:0], generation ^ start};
+      link_gen <= {link_gen[1:0], generation ^ (start && !start_keep)};
       link_chain <= {link_chain[1], link_chain[0] && !follow_drop, (chain_granted || follow_request) && link_grant};
       follow_now <= follow_request && link_grant;
       desc_busy <= {desc_busy[1], desc_busy[0] && !desc_follow_drop, request_desc || desc_follow_request};
-      desc_gen <= {desc_gen[1:0], generation ^ start};
+      desc_gen <= {desc_gen[1:0], generation ^ (start && !start_keep)};
       desc_rd_valid <= request_desc || desc_follow_request;
       desc_rd_follow <= desc_follow_request;
-      if (start) begin
+      if (start && !start_keep) begin
         generation <= !generation;
       end
 
@@ -459,19 +515,27 @@ module uqm_walk #(
         reader_advance <= 1'b0;
         reader_packet_read <= 1'b0;
         reader_last_ok <= 1'b0;
-        chain_count <= 3'd0;
-        chain_start <= '0;
-        chain_desc_ok <= '0;
+        if (!start_keep) begin
+          chain_count <= 3'd0;
+          chain_start <= '0;
+          chain_desc_ok <= '0;
+        end
         if (start_reads) begin
-          chain_count <= 3'(start_seed);
-          chain_start <= {3'd0, start_seed_start};
+          if (!start_keep) begin
+            chain_count <= 3'(start_seed);
+            chain_start <= {3'd0, start_seed_start};
+          end
           if (!start_two) begin
             reader_packet_read <= 1'b1;
           end else if (hd_remain <= start_bytes_first + 12'd16) begin
             reader_packet_read <= 1'b1;
-            chain_count <= 3'(start_seed && !start_cross);
+            if (!start_keep) begin
+              chain_count <= 3'(start_seed && !start_cross);
+            end
           end else if (start_cross) begin
-            chain_count <= 3'd0;
+            if (!start_keep) begin
+              chain_count <= 3'd0;
+            end
           end else if (hd_offset[3:2] == 2'd2) begin
             reader_advance <= 1'b1;
           end
@@ -495,9 +559,14 @@ module uqm_walk #(
           end
         end
 
-        // chain queue: pop at the reader, push at a link result
         if (chain_pop) begin
           reader_last_ok <= 1'b1;
+        end
+      end
+
+      // chain queue: pop at the reader, push at a link result
+      if (!start || start_keep) begin
+        if (chain_pop) begin
           for (int i = 0; i < CHAIN - 1; i++) begin
             chain_start[i] <= chain_start[i + 1];
             chain_desc_ok[i] <= chain_desc_ok[i + 1];
@@ -532,8 +601,10 @@ module uqm_walk #(
       reader_lane <= 2'd0;
       reader_remain <= hd_remain - start_bytes_first - 12'd16;
       reader_port_id <= hd_port_id;
-      chain_seg[0] <= hd_next;
-      front_seg <= start_seed ? hd_next : hd_seg;
+      if (!start_keep) begin
+        chain_seg[0] <= hd_next;
+        front_seg <= start_seed ? hd_next : hd_seg;
+      end
       if (!start_two) begin
         reader_remain <= hd_remain;
         reader_word <= hd_offset[3:2];
@@ -562,6 +633,11 @@ module uqm_walk #(
       end
       if (chain_pop) begin
         reader_last_seg <= reader_seg;
+      end
+    end
+
+    if (!start || start_keep) begin
+      if (chain_pop) begin
         for (int i = 0; i < CHAIN - 1; i++) begin
           chain_seg[i] <= chain_seg[i + 1];
           chain_length[i] <= chain_length[i + 1];
@@ -589,7 +665,7 @@ module uqm_walk #(
   end
 
   always_ff @(posedge clk) begin
-    tail_last <= hd_tail;
+    tail_last <= pk_tail;
     link_seg[0] <= link_addr;
     link_seg[1] <= follow_now ? link_rd_data[8:0] : link_seg[0];
     link_seg[2] <= link_seg[1];
@@ -734,7 +810,7 @@ module uqm_walk #(
   assign frame_room_zero = use_remain ? (remain_room == 14'd0) : use_commit ? (commit_room == 14'd0) : 1'b1;
   // A packet appended in this cycle counts, because the queue state links it behind the last one unless it
   // sees the dequeue's decrement, which comes one cycle after this decision.
-  assign packets_left = hd_packets + 10'(hd_appending) - 10'(dq_valid && dq_packet_dec);
+  assign packets_left = pk_packets + 10'(pk_appending) - 10'(dq_valid && dq_packet_dec);
   assign boundary = (frame_left == 12'd0);
 
   always_comb begin
@@ -1030,7 +1106,21 @@ module uqm_walk #(
 
   assign head_capture = (mode != IDLE) && (head_kind == HEAD_PACKET_END) && !head_next_packet_ok && tag_valid
                         && (tag_parity == head_parity) && !head_set;
-  assign head_free_push = (mode == WRAP) && head_free_deferred && head_next_ok && !finish_handover;
+  assign head_free_push = wrapping && head_free_deferred && head_next_ok && !finish_handover;
+
+  // The last fill step is told from the registers alone, to keep the planner's step logic out of the start
+  // path. A fill step ends the burst when it plans the last zeros of an idle frame, or the short idle or idle
+  // frame of a room of 6 lanes or less.
+  assign fill_last = (mode == FILL) && (lead < 16'(LEAD_LIMIT))
+                     && ((fill_zeros != 12'd0) ? ((fill_zeros <= 12'd8) && (room == 14'(fill_zeros)))
+                                              : ((room != 14'd0) && (room <= 14'd6)));
+
+  // Such a step plans exactly the room that is left. When it leaves two full beats and a partial one, the
+  // realigner writes the partial beat in the next cycle, which must then carry no piece.
+  assign beat_lanes = carry + lanes_last[1:0];
+  assign fill_end = 4'(beat_lanes) + 4'(room);
+  assign last_fill_lanes = {fill_end[3:2] + 2'(fill_end[1:0] != 2'd0), 2'b00} - 4'(beat_lanes);
+  assign fill_start = fill_last && ((fill_end < 4'd8) || (fill_end[1:0] == 2'd0));
 
   always_comb begin
     logic [1:0]  planned;
@@ -1071,7 +1161,7 @@ module uqm_walk #(
       done_sent <= 1'b0;
     end else begin
       lead_base <= lead;
-      lanes_last <= lanes;
+      lanes_last <= open_step ? 4'(open_lanes) : lanes;
       step_last_q <= step_last;
       carry <= step_last_q ? 2'd0 : carry + lanes_last[1:0];
       case (mode)
@@ -1102,33 +1192,33 @@ module uqm_walk #(
           end
         end
         default: begin
-          if (job_done) begin
-            done_sent <= 1'b1;
-          end
-          if (head_write || finish_handover) begin
-            head_written <= 1'b1;
-          end
           if (wrap_done) begin
             mode <= IDLE;
           end
-
-          // job start, also over a wrap-up that ends in this cycle
-          if (start) begin
-            mode <= PLAN;
-            job_tcont_q <= job_tcont;
-            first_step <= 1'b1;
-            first_lead_low <= (lead < 16'd9);
-            room <= job_size;
-            room_limit <= job_size - 14'd2;
-            frame_left <= 12'd0;
-            fill_zeros <= 12'd0;
-            data_over <= 1'b0;
-            head_dirty <= 1'b0;
-            head_written <= 1'b0;
-            done_sent <= 1'b0;
-          end
         end
       endcase
+      if (job_done) begin
+        done_sent <= 1'b1;
+      end
+      if (head_write || finish_handover) begin
+        head_written <= 1'b1;
+      end
+
+      // job start, also over a wrap-up that ends in this cycle
+      if (start) begin
+        mode <= PLAN;
+        job_tcont_q <= job_tcont;
+        first_step <= 1'b1;
+        first_lead_low <= (lead + 16'(fill_start ? last_fill_lanes : 4'(open_lanes)) < 16'd9);
+        room <= job_size - 14'(open_lanes);
+        room_limit <= job_size - 14'd2 - 14'(open_lanes);
+        frame_left <= 12'd0;
+        fill_zeros <= 12'd0;
+        data_over <= 1'b0;
+        head_dirty <= 1'b0;
+        head_written <= 1'b0;
+        done_sent <= 1'b0;
+      end
 
       // next packet of a head left at a packet end
       if (head_capture) begin
@@ -1180,6 +1270,9 @@ module uqm_walk #(
   // The head goes back to the queue state once the planner knows where the next burst of this T-CONT resumes.
   // A burst that sent no data leaves the head as it was.
 
+  assign chain_head_ready = reader_packet_read && (chain_count != 3'd0) && chain_start[0]
+                            && (chain_desc_ok[0] || entry_desc_now);
+
   assign head_done = head_written || !head_dirty || (head_kind == HEAD_EMPTY);
 
   assign head_need_next = (head_kind == HEAD_ADVANCE)
@@ -1240,8 +1333,7 @@ module uqm_walk #(
           head_write_next = (chain_count > 3'd1) ? chain_seg[1] : chain_seg[0];
           head_write_remain = entry_desc_now ? desc_rd_data[11:0] : chain_length[0];
           head_write_port_id = entry_desc_now ? desc_rd_data[31:16] : chain_port_id[0];
-          head_ready = reader_packet_read && (chain_count != 3'd0) && chain_start[0]
-                       && (chain_desc_ok[0] || entry_desc_now);
+          head_ready = chain_head_ready;
         end
       end
       default: begin
@@ -1250,10 +1342,10 @@ module uqm_walk #(
     endcase
   end
 
-  assign head_write = (mode == WRAP) && !head_done && head_ready && !finish_write;
-  assign finish_handover = (mode == WRAP) && !head_done && !head_ready && (head_kind != HEAD_PACKET_END)
+  assign head_write = wrapping && !head_done && head_ready && !finish_write;
+  assign finish_handover = wrapping && !head_done && !head_ready && (head_kind != HEAD_PACKET_END)
                            && !finish_busy;
-  assign job_done = (mode == WRAP) && !done_sent && !transfer_busy;
+  assign job_done = wrapping && !done_sent && !transfer_busy;
   assign job_unspent = commit_left;
   assign wrap_done = (done_sent || job_done) && (head_done || head_write || finish_handover)
                      && (!head_free_deferred || head_free_push || finish_handover);
@@ -1320,13 +1412,16 @@ module uqm_walk #(
     if (!rst_n) begin
       rl_valid <= 3'd0;
       rl_first <= 1'b0;
+      opened <= 1'b0;
       rl_last <= 1'b0;
       dq_valid <= 1'b0;
     end else begin
+      // A wrap-up cycle plans no piece of its own, so the underrun frames of an opening start take its place.
       for (int p = 0; p < 3; p++) begin
-        rl_valid[p] <= (2'(p) < pieces);
+        rl_valid[p] <= (2'(p) < pieces) || (open_step && (p == 0)) || (open_step && open_two && (p == 1));
       end
-      rl_first <= first_step && (pieces != 2'd0);
+      rl_first <= (first_step && !opened && (pieces != 2'd0)) || open_step;
+      opened <= open_step;
       rl_last <= step_last;
       dq_valid <= update_valid;
     end
@@ -1334,10 +1429,10 @@ module uqm_walk #(
 
   always_ff @(posedge clk) begin
     for (int p = 0; p < 3; p++) begin
-      rl_kind[p*3 +: 3] <= piece_kind[p];
+      rl_kind[p*3 +: 3] <= open_step ? KIND_IDLE : piece_kind[p];
       rl_bank[p*2 +: 2] <= piece_bank[p];
       rl_lane[p*2 +: 2] <= piece_lane[p];
-      rl_count[p*3 +: 3] <= piece_count[p];
+      rl_count[p*3 +: 3] <= open_step ? 3'd2 : piece_count[p];
       rl_bytes[p*2 +: 2] <= piece_bytes[p];
     end
     xg_pli <= header_pli;
@@ -1350,6 +1445,27 @@ module uqm_walk #(
     dq_packet_dec <= update_packet;
   end
 
+  // CHAIN VALIDITY
+  // The segments are compared before the free decisions, which come late in the step.
+  always_comb begin
+    reader_freed = (free_a_valid && (mode == PLAN) && (free_a == reader_seg))
+                   || (free_b_valid && (mode == PLAN) && (free_b == reader_seg))
+                   || (head_free_push && (head_seg == reader_seg))
+                   || (finish_free_push && (finish_seg == reader_seg));
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      chain_live <= 1'b0;
+    end else if (start) begin
+      chain_live <= start_reads;
+    end else if (read_word) begin
+      chain_live <= 1'b1;
+    end else if (reader_freed) begin
+      chain_live <= 1'b0;
+    end
+  end
+
   // FREE QUEUE
 
   assign free_almost_full = (free_count > 3'd1);
@@ -1393,6 +1509,7 @@ module uqm_walk #(
   end
 
   // CHECKS
+  fill_last_ends: assert property (@(posedge clk) disable iff (!rst_n) fill_last |-> step_last);
   free_queue_bounded: assert property (@(posedge clk) disable iff (!rst_n)
                                        free_count + 3'(free_pushes) <= 3'd4 + 3'(free_pop));
   length_in_range: assert property (@(posedge clk) disable iff (!rst_n)
