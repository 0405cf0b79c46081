diff --git a/tb/uqm_bench.sv b/tb/uqm_bench.sv
index 2bce339..9af6e1a 100644
--- a/tb/uqm_bench.sv
+++ b/tb/uqm_bench.sv
@@ -612,6 +612,8 @@ package uqm_bench_pkg;
     int feed_bubble = 0;
     int grant_size = 256;
     int grant_depth = 3;
+    int grant_sizes[$];                    // sizes in turn instead of grant_size
+    int dbru_every = 4;                    // 0 asks for no DBRu
 
     task feeder();
       while (feeding) begin
@@ -629,6 +631,7 @@ package uqm_bench_pkg;
       while (granting) begin
         if (model.outstanding() < grant_depth && alloc_queue.size() == 0) begin
           int best;
+          int size;
           longint most;
           best = feed_tconts[0];
           most = -1;
@@ -642,7 +645,8 @@ package uqm_bench_pkg;
               best = t;
             end
           end
-          grant(model.alloc_id[best], grant_size, model.requests.size() % 4 == 0);
+          size = grant_sizes.size() > 0 ? grant_sizes[model.requests.size() % grant_sizes.size()] : grant_size;
+          grant(model.alloc_id[best], size, dbru_every > 0 && model.requests.size() % dbru_every == 0);
         end
         @(negedge vif.clk);
       end
@@ -652,7 +656,7 @@ package uqm_bench_pkg;
       return int'(count * 1000 / cycles);
     endfunction
 
-    task measure(int cycles, string prefix);
+    task open_window(int cycles);
       model.window_start = vif.cycle + 1;
       model.window_end = vif.cycle + 1 + cycles;
       model.data_beats = 0;
@@ -661,6 +665,10 @@ package uqm_bench_pkg;
       window_beats = 0;
       window_stalls = 0;
       repeat (cycles + 1) @(negedge vif.clk);
+    endtask
+
+    task measure(int cycles, string prefix);
+      open_window(cycles);
       granting = 1'b0;
       feeding = 1'b0;
       // bursts granted in the window leave shortly after it
@@ -930,6 +938,8 @@ package uqm_bench_pkg;
       grant_alone(id_of(0), 4100);
       grant_alone(id_of(1), 16383);
 
+      back_to_back_shapes();
+
       // 16-byte grants on a 68-byte packet, isolated and then back to back
       send(0, 68);
       for (int i = 0; i < 10; i++)
@@ -943,23 +953,112 @@ package uqm_bench_pkg;
       check_quiet("fill");
     endtask
 
-    // R3: SHORT PACKETS
-    // One window per length, each from a backlog of its own, with packets offered back to back and grants to the
-    // same T-CONT. The plan holds the rates from 64 bytes on, so the shorter lengths are measured and not failed.
-    task short_window(int length, int backlog, int cycles, string prefix);
-      for (int i = 0; i < backlog; i++)
+    // E5: BACK-TO-BACK BURSTS IN EACH SHAPE
+    // 120-byte packets leave as 32-word frames, so a grant of 32 words ends with no fill, one of 34 words with a
+    // fill of one step, and 35 to 50 words put the end of the last fill step at every lane, among them two full
+    // beats and part of a third. Last, 5-byte packets leave most of each commit unspent, and its transfer to the
+    // waiting requests runs while the next burst starts. Three requests are kept waiting, so each is made well
+    // ahead and its burst must follow the previous one at once.
+    task back_to_back(int length, int size, int grants);
+      int checked;
+      for (int i = 0; i < grants + 2; i++)
         send(0, length, port_of(0, i % 4));
+      settle();
+      checked = model.gap_checked;
+      for (int i = 0; i < grants; i++) begin
+        while (model.outstanding() >= 3 || alloc_queue.size() > 0)
+          @(negedge vif.clk);
+        grant(id_of(0), size, 1'b1);
+      end
+      wait_egress();
+      if (model.gap_checked - checked < grants - 2)
+        error($sformatf("back to back, %0d-byte packets, %0d words: %0d bursts under the rule", length, size,
+                        model.gap_checked - checked));
+      drain();
+    endtask
+
+    task back_to_back_shapes();
+      back_to_back(120, 32, 10);
+      back_to_back(120, 34, 10);
+      for (int size = 35; size <= 50; size++)
+        back_to_back(120, size, 5);
+      back_to_back(5, 32, 10);
+    endtask
+
+    // R3: SHORT PACKETS
+    // Each length gets three windows: its backlog arriving with no grant, the backlog leaving through back-to-back
+    // grants with nothing arriving, and packets offered in every cycle while grants follow back to back. The run
+    // fails below the floors of the table, per 1,000 cycles, which release 1.0 meets. A 0 only records the figure,
+    // and the goals of the sign-off configuration hold the bounds of those lengths.
+    typedef struct {
+      int length;
+      string prefix;
+      int backlog;                         // packets queued for the first two windows
+      int enqueue_alone;                   // floors
+      int enqueue;
+      int dequeue;                         // egress alone and both ways
+      int data_share;
+    } short_case_t;
+
+    localparam int ALONE_CYCLES = 160;
+    localparam int EGRESS_CYCLES = 320;
+    localparam int EGRESS_LEAD = 32;
+
+    short_case_t short_cases[$] = '{
+      '{16, "short65_beats1_", 400, 0, 0, 0, 0},
+      '{32, "short65_beats2_", 250, 1000, 0, 1000, 0},
+      '{48, "short65_beats3_", 200, 1000, 1000, 1000, 0},
+      '{64, "short65_beats4_", 200, 1000, 1000, 1000, 0},
+      '{20, "short65_bytes20_", 400, 0, 0, 0, 0},
+      '{24, "short65_bytes24_", 400, 0, 0, 0, 0},
+      '{28, "short65_bytes28_", 300, 0, 0, 0, 0},
+      '{65, "short65_", 150, 1000, 1000, 1000, 950}
+    };
+
+    function void floor_check(string figure, longint count, int cycles, int floor);
+      if (count * 1000 < longint'(floor) * cycles)
+        error($sformatf("%s %0d per 1,000 cycles, below %0d", figure, permille(count, cycles), floor));
+    endfunction
+
+    task short_window(short_case_t c);
+      int together_cycles;
+      string prefix;
+      prefix = c.prefix;
+      for (int i = 0; i < c.backlog; i++)
+        send(0, c.length, port_of(0, i % 4));
 
-      // the backlog arrives with no grant, so no bank is read
+      // ingress alone: the backlog arrives with no grant, so no bank is read
       repeat (4) @(negedge vif.clk);
-      model.window_start = vif.cycle + 1;
-      model.window_end = vif.cycle + 161;
-      window_beats = 0;
-      repeat (161) @(negedge vif.clk);
-      $display("FIGURE %senqueue_alone_permille %0d", prefix, permille(window_beats, 160));
+      open_window(ALONE_CYCLES);
+      $display("FIGURE %senqueue_alone_permille %0d", prefix, permille(window_beats, ALONE_CYCLES));
+      floor_check({prefix, "enqueue_alone"}, window_beats, ALONE_CYCLES, c.enqueue_alone);
       settle();
-      feed_min = length;
-      feed_max = length;
+
+      // egress alone: the backlog leaves through back-to-back grants
+      granting = 1'b1;
+      fork
+        granter();
+      join_none
+      repeat (EGRESS_LEAD) @(negedge vif.clk);
+      open_window(EGRESS_CYCLES);
+      granting = 1'b0;
+      wait_egress();
+      if (model.lists[0].queue.size() == 0)
+        error($sformatf("%0d-byte backlog ran out in the egress window", c.length));
+      $display("FIGURE %sdequeue_alone_permille %0d", prefix, permille(model.data_beats, EGRESS_CYCLES));
+      $display("FIGURE %sdata_share_alone_permille %0d", prefix, permille(model.data_bytes, 16 * EGRESS_CYCLES));
+      $display("FIGURE %sread_alone_permille %0d", prefix, permille(model.read_words, EGRESS_CYCLES));
+      floor_check({prefix, "dequeue_alone"}, model.data_beats, EGRESS_CYCLES, c.dequeue);
+      floor_check({prefix, "data_share_alone"}, model.data_bytes, 16 * EGRESS_CYCLES, c.data_share);
+      drain();
+
+      // both ways: a new backlog, then packets offered in every cycle and grants back to back
+      together_cycles = c.length > 64 ? 2000 : 1000;
+      for (int i = 0; i < (c.length > 64 ? 150 : 200); i++)
+        send(0, c.length, port_of(0, i % 4));
+      settle();
+      feed_min = c.length;
+      feed_max = c.length;
       feeding = 1'b1;
       granting = 1'b1;
       fork
@@ -967,102 +1066,357 @@ package uqm_bench_pkg;
         granter();
       join_none
       repeat (200) @(negedge vif.clk);
-      measure(cycles, prefix);
+      measure(together_cycles, prefix);
+      floor_check({prefix, "enqueue"}, window_beats, together_cycles, c.enqueue);
+      floor_check({prefix, "dequeue"}, model.data_beats, together_cycles, c.dequeue);
+      floor_check({prefix, "data_share"}, model.data_bytes, 16 * together_cycles, c.data_share);
       drain();
     endtask
 
     task test_short65();
       enable(0);
       feed_tconts.push_back(0);
+      grant_size = 256;
       grant_depth = 3;
+      foreach (short_cases[i])
+        short_window(short_cases[i]);
+      five_byte_grants();
+      check_quiet("short65");
+    endtask
 
-      // one to four beats, 64 bytes being the four-beat case
-      for (int beats = 1; beats <= 4; beats++) begin
-        short_window(16 * beats, 200, 1000, $sformatf("short65_beats%0d_", beats));
-        if (beats == 4 && window_beats < 1000)
-          error($sformatf("64-byte packets: %0d of 1000 cycles took a beat", window_beats));
+    // FIVE-BYTE PACKETS
+    // 20-word grants to a T-CONT that keeps ten 5-byte packets or more, first isolated and then back to back. A
+    // grant has room for five such frames, so every 8-byte idle frame in it takes the place of data.
+    localparam int FIVE_ALONE = 20;
+    localparam int FIVE_BACK = 40;
+
+    task five_byte_grants();
+      int data_start;
+      int idle_start;
+
+      data_start = model.data_frames;
+      idle_start = model.zero_idle_frames;
+      for (int i = 0; i < FIVE_ALONE; i++) begin
+        for (int k = model.lists[0].queue.size(); k < 10; k++)
+          send(0, 5, port_of(0, k % 4));
+        grant_alone(id_of(0), 20);
       end
+      $display("FIGURE five_byte_alone_data_frames %0d", model.data_frames - data_start);
+      $display("FIGURE five_byte_alone_underrun_frames %0d", model.zero_idle_frames - idle_start);
 
-      short_window(65, 150, 2000, "short65_");
-      if (window_beats < 2000)
-        error($sformatf("65-byte packets: %0d of 2000 cycles took a beat", window_beats));
-      // 65-byte packets need five reads for 76 bytes of frame, so 950 per 1,000 is the stated share
-      if (model.data_bytes * 1000 < 950 * 16 * 2000)
-        error($sformatf("65-byte data share %0d per 1,000, below 950", permille(model.data_bytes, 16 * 2000)));
-      check_quiet("short65");
+      for (int k = model.lists[0].queue.size(); k < 5 * FIVE_BACK + 10; k++)
+        send(0, 5, port_of(0, k % 4));
+      settle();
+      data_start = model.data_frames;
+      idle_start = model.zero_idle_frames;
+      for (int i = 0; i < FIVE_BACK; i++) begin
+        while (model.outstanding() >= grant_depth || alloc_queue.size() > 0)
+          @(negedge vif.clk);
+        grant(id_of(0), 20);
+      end
+      wait_egress();
+      if (model.lists[0].queue.size() < 10)
+        error($sformatf("%0d 5-byte packets left after the back-to-back grants", model.lists[0].queue.size()));
+      $display("FIGURE five_byte_data_frames %0d", model.data_frames - data_start);
+      $display("FIGURE five_byte_underrun_frames %0d", model.zero_idle_frames - idle_start);
+      drain();
+      ten_five_byte_packets();
+    endtask
+
+    // E6: exactly ten 5-byte packets and back-to-back 20-word grants. The first request commits all 50 bytes, and
+    // the unspent commit passes on from burst to burst.
+    localparam int TEN_GRANTS = 12;
+    int ten_frames[TEN_GRANTS];
+    int ten_bytes[TEN_GRANTS];
+    string ten_list;
+
+    task ten_five_byte_packets();
+      int first;
+      int total;
+      int carrying;
+      logic [31:0] value;
+      for (int i = 0; i < 10; i++)
+        send(0, 5, port_of(0, i % 4));
+      settle();
+      first = model.requests.size();
+      for (int i = 0; i < TEN_GRANTS; i++) begin
+        while (model.outstanding() >= grant_depth || alloc_queue.size() > 0)
+          @(negedge vif.clk);
+        grant(id_of(0), 20);
+      end
+      wait_egress();
+      total = 0;
+      carrying = 0;
+      for (int i = 0; i < TEN_GRANTS; i++) begin
+        ten_frames[i] = model.requests[first + i].frames;
+        ten_bytes[i] = model.requests[first + i].payload;
+        total += ten_bytes[i];
+        if (ten_bytes[i] > 0)
+          carrying++;
+      end
+      ten_list = "";
+      foreach (ten_frames[i])
+        ten_list = {ten_list, $sformatf(" %0d/%0d", ten_frames[i], ten_bytes[i])};
+      $display("ten 5-byte packets, frames/bytes per 20-word grant:%s", ten_list);
+      $display("FIGURE five_byte_ten_bytes %0d", total);
+      $display("FIGURE five_byte_ten_carrying_grants %0d", carrying);
+      settle();
+      reg_read(TCONT_BYTES, value);
+      $display("FIGURE five_byte_ten_committed_after %0d", value[31:16]);
+      drain();
     endtask
 
     // BURST GAPS WITH SHORT PACKETS
-    // Every burst after the first is requested well ahead and must follow its predecessor without a gap. On the
-    // frozen RTL 20 and 24-byte packets miss that, so the run stays out of the configured twelve, and 64-byte packets
-    // show that the same traffic can pass.
-    int gap_lengths[$] = '{20, 24, 64};
-    int gap_checked[$];
-    int gap_late[$];
-    int gap_request[$];
-    longint gap_end[$];
-    longint gap_longest[$];
-
-    task gap_window(int length);
-      for (int i = 0; i < 150; i++)
-        send(0, length, port_of(0, i % 4));
+    // Every length from 1 to 70 bytes in turn: a backlog leaves through back-to-back grants, each requested well
+    // ahead, while 64-byte packets arrive for T-CONT 2. The first pass grants T-CONT 0 alone, and the second
+    // splits the backlog over T-CONTs 0 and 1, whose grants then alternate. The grant sizes take turns, from the
+    // shortest burst under the rule (8 beats, the last one with a single lane) to 16 beats, so that burst ends meet
+    // the packets at many offsets. Every burst after the first must follow its predecessor without a gap. Late
+    // starts are counted per pass and length and reported together at the end.
+    localparam int GAP_SHORTEST = 1;
+    localparam int GAP_LONGEST = 70;
+    localparam int GAP_BACKLOG = 40;
+
+    int gap_sizes[$] = '{29, 32, 33, 34, 64};
+    int gap_checked[2][GAP_LONGEST + 1];
+    int gap_late[2][GAP_LONGEST + 1];
+    longint gap_longest[2][GAP_LONGEST + 1];
+    string gap_missed;
+    string gap_passes[2] = '{"T-CONT 0", "T-CONTs 0 and 1"};
+
+    task gap_window(int length, int pass);
+      if (pass > 0)
+        feed_tconts = '{0, 1};
+      else
+        feed_tconts = '{0};
+      for (int i = 0; i < GAP_BACKLOG; i++) begin
+        int t;
+        t = feed_tconts[i % feed_tconts.size()];
+        send(t, length, port_of(t, i % 4));
+      end
       settle();
 
       model.gap_checked = 0;
       model.gap_late = 0;
       model.gap_longest = 0;
-      for (int i = 0; i < 200; i++)
-        send(1, 64, port_of(1, i % 4));
+      for (int i = 0; i < GAP_BACKLOG; i++)
+        send(2, 64, port_of(2, i % 4));
       granting = 1'b1;
       fork
         granter();
       join_none
-      while (model.lists[0].queue.size() > 0)
+      while (model.lists[0].queue.size() > 0 || model.lists[1].queue.size() > 0)
         @(negedge vif.clk);
       granting = 1'b0;
       wait_egress();
-
-      gap_checked.push_back(model.gap_checked);
-      gap_late.push_back(model.gap_late);
-      gap_request.push_back(model.gap_first_request);
-      gap_end.push_back(model.gap_first_end);
-      gap_longest.push_back(model.gap_longest);
+      gap_checked[pass][length] = model.gap_checked;
+      gap_late[pass][length] = model.gap_late;
+      gap_longest[pass][length] = model.gap_longest;
       drain();
-      check_quiet($sformatf("burst_gap, %0d bytes", length));
     endtask
 
-    // Passing lengths are listed before the misses, because a simulator may stop at the first $error
-    task test_burst_gap();
+    // The grants ask for no DBRu, so that a fault of the returned commit (see unspent_return) stays apart. These
+    // settings are written once and kept to the end of the run, because the two-state simulator dropped a write
+    // to a member that the same task wrote again after the loop, while the granter still read it.
+    task burst_gaps();
       enable(0);
       enable(1);
-      feed_tconts.push_back(0);
-      grant_size = 256;
-      grant_depth = 3;
+      enable(2);
+      grant_sizes = gap_sizes;
+      dbru_every = 0;
       model.list_gaps = 1'b1;
-      foreach (gap_lengths[i])
-        gap_window(gap_lengths[i]);
-
-      foreach (gap_lengths[i]) begin
-        if (gap_checked[i] < 2)
-          error($sformatf("burst_gap: %0d-byte packets gave %0d bursts under the rule", gap_lengths[i],
-                          gap_checked[i]));
-        else if (gap_late[i] == 0)
-          $display("burst_gap: %0d-byte packets, %0d bursts followed back to back, none late", gap_lengths[i],
-                   gap_checked[i]);
+      for (int pass = 0; pass < 2; pass++)
+        for (int length = GAP_SHORTEST; length <= GAP_LONGEST; length++)
+          gap_window(length, pass);
+
+      for (int pass = 0; pass < 2; pass++)
+        for (int length = GAP_SHORTEST; length <= GAP_LONGEST; length++) begin
+          if (gap_checked[pass][length] < 2)
+            error($sformatf("burst gap: %0d-byte packets, %s, %0d bursts under the rule", length, gap_passes[pass],
+                            gap_checked[pass][length]));
+          if (gap_late[pass][length] > 0)
+            error($sformatf("burst gap: %0d-byte packets, %s, %0d of %0d bursts late, longest gap %0d", length,
+                            gap_passes[pass], gap_late[pass][length], gap_checked[pass][length],
+                            gap_longest[pass][length]));
+        end
+
+      // The lists have a loop of their own, because the two-state simulator lost a string extended next to the
+      // calls of error above.
+      for (int pass = 0; pass < 2; pass++) begin
+        gap_missed = "";
+        for (int length = GAP_SHORTEST; length <= GAP_LONGEST; length++)
+          if (gap_late[pass][length] > 0)
+            gap_missed = {gap_missed, $sformatf(" %0d", length)};
+        if (gap_missed.len() == 0)
+          gap_missed = " none";
+        $display("burst gaps, %s: %0d to %0d bytes, late at:%s", gap_passes[pass], GAP_SHORTEST, GAP_LONGEST,
+                 gap_missed);
+      end
+    endtask
+
+    // UNSPENT COMMIT BEHIND SHORT BURSTS
+    // A listed miss, kept outside the configured runs. The traffic of the burst-gap sweep with every grant asking
+    // for a DBRu and grants of 29, 64 and 256 words in turn. Short packets leave most of a grant's commit unspent,
+    // and a request in the cycle after the burst's last beat must find that commit returned, in its BufOcc and in
+    // its own commit.
+    task test_unspent_return();
+      enable(0);
+      enable(2);
+      grant_sizes = '{29, 64, 256};
+      dbru_every = 1;
+      model.list_gaps = 1'b1;
+      for (int length = GAP_SHORTEST; length <= GAP_LONGEST; length++)
+        gap_window(length, 0);
+      check_quiet("unspent commit behind short bursts");
+    endtask
+
+    // SECOND LINK-QUEUE ENTRY
+    // A burst of T-CONT 0 reads one-beat packets from bank 0 in every other cycle, so the appends of one-beat
+    // packets wait for their words, and then runs out of data. Four one-beat packets of T-CONT 1, which is not
+    // empty, are followed at once by a long packet, whose inner links then wait behind the tail links of the appends
+    // that drain when the reads stop. The start is swept from the request to the end of the 64-cycle burst.
+    task link_queue_entries();
+      enable(0);
+      enable(1);
+      for (int offset = 0; offset < 80; offset++) begin
+        longint start;
+        send(1, 64, port_of(1, 0));
+        for (int i = 0; i < 20; i++)
+          send(0, 16, port_of(0, i % 4));
+        settle();
+        start = vif.cycle;
+        grant(id_of(0), 256);
+        while (vif.cycle < start + offset)
+          @(negedge vif.clk);
+        for (int i = 0; i < 4; i++)
+          send(1, 16, port_of(1, i));
+        send(1, 192 + 16 * (offset % 5), port_of(1, 1));
+        wait_ingress();
+        drain();
       end
-      foreach (gap_lengths[i])
-        if (gap_late[i] > 0) begin
-          request_rec r;
-          string text;
-          r = model.requests[gap_request[i]];
-          text = $sformatf("burst gap: %0d-byte packets, T-CONT %0d, request %0d (cycle %0d) starts in cycle %0d",
-                           gap_lengths[i], r.tcont, gap_request[i], r.cycle, r.first_beat);
-          text = $sformatf("%s against %0d, the cycle after the previous burst's last beat; %0d of %0d bursts late",
-                           text, gap_end[i] + 1, gap_late[i], gap_checked[i]);
-          text = $sformatf("%s, longest gap %0d", text, gap_longest[i]);
-          bench_errors++;
-          $error("%s", text);
+      check_quiet("second link-queue entry");
+    endtask
+
+    // KEPT CHAIN AT ONE-WORD PACKETS
+    // Cases from the pipeline model's traces, at the RTL's sizes. Two one-word packets wait and two grants of one
+    // frame each follow, the second 0 to 24 cycles after the first, so that it arrives before, over and after the
+    // first one's wrap-up. Then one-word packet P waits, grant A of two frames is asked for with grant B in the
+    // next cycle, and one-word packet Q arrives from 8 cycles before A to 8 after it. Last, a three-word P and a
+    // one-word Q wait, and grant A of 3 to 14 words ends inside P or Q after the walk has read ahead, with B of two
+    // frames in the next cycle. Every frame is checked against the model, and every segment must be back at the end.
+    task kept_chain_traces();
+      enable(1);
+      for (int delay = 0; delay <= 24; delay++) begin
+        longint start;
+        send(1, 16, port_of(1, 0));
+        send(1, 16, port_of(1, 1));
+        settle();
+        start = vif.cycle;
+        grant(id_of(1), 6);
+        grant(id_of(1), 6, 1'b0, start + delay);
+        drain();
+      end
+      for (int delay = -8; delay <= 8; delay++) begin
+        longint start;
+        packet_item_t item;
+        send(1, 16, port_of(1, 2));
+        settle();
+        start = vif.cycle + 10;
+        grant(id_of(1), 12, 1'b0, start);
+        grant(id_of(1), 12, 1'b0, start + 1);
+        item.tcont = 1;
+        item.port = port_of(1, 3);
+        item.length = 16;
+        item.gap = 0;
+        item.at = start + delay;
+        item.bubble_percent = 0;
+        item.first_beat = 0;
+        ingress_queue.push_back(item);
+        drain();
+      end
+      for (int size = 3; size <= 14; size++) begin
+        send(1, 48, port_of(1, 0));
+        send(1, 16, port_of(1, 1));
+        settle();
+        grant(id_of(1), size);
+        grant(id_of(1), 12);
+        drain();
+      end
+      check_quiet("kept chain at one-word packets");
+      reg_expect(FREE_COUNT, SEGMENTS);
+    endtask
+
+    // E1: STALE KEPT CHAIN
+    // T-CONT 1's only packet P leaves in grant A, which frees its segment s. Packet Q of T-CONT 1 then lands in s,
+    // so that the head is (s, word 0) again while the walk still stands in s, and request R must send Q with its
+    // own length and port ID. Q arrives during the fill of a zero-commit request Z right behind A, or in the second
+    // variant during the long fill of A itself, with R right behind A. The third variant is the second with a
+    // one-word Q, as in the pipeline model's trace, and R is asked for 0 to 20 cycles before A's last beat, so that
+    // R starts in A's wrap-up or from an idle walk. The buffer is held at the admission limit by
+    // T-CONT 2, which is never granted here, and T-CONT 4 is flushed meanwhile, so that its freed segments bring s
+    // round to the front of the free list during the fill. The offset of Q in a stream of one-beat packets is
+    // swept, because the ports do not show which segment Q takes.
+    localparam int STALE_FIRST = 140;
+    localparam int STALE_LAST = 165;
+
+    task flush_tcont(int t);
+      disable_tcont(t);
+      reg_write(COMMAND, {19'b0, 5'(t), 6'b0, 2'b10});
+      wait_flush();
+      enable(t);
+    endtask
+
+    task stale_chain();
+      enable(1);
+      enable(2);
+      enable(3);
+      for (int i = 0; i < 12; i++)
+        send(2, 2048, port_of(2, i % 4));
+      for (int i = 0; i < 8; i++)
+        send(2, 64, port_of(2, i % 4));
+      for (int step = 0; step < 3 * (STALE_LAST - STALE_FIRST + 1); step++) begin
+        int offset;
+        int variant;
+        bit zero_commit;
+        longint start;
+        offset = STALE_FIRST + step % (STALE_LAST - STALE_FIRST + 1);
+        variant = step / (STALE_LAST - STALE_FIRST + 1);
+        zero_commit = variant == 0;
+        enable(4);
+        for (int i = 0; i < 80; i++)
+          send(4, 64, port_of(4, i % 4));
+        send(1, 16, port_of(1, 0));
+        settle();
+
+        disable_tcont(4);
+        reg_write(COMMAND, {19'b0, 5'd4, 6'b0, 2'b10});
+        flush_active = 1'b1;
+        start = vif.cycle;
+        if (zero_commit) begin
+          grant(id_of(1), 8);
+          grant(id_of(1), 1600);
+        end else begin
+          grant(id_of(1), 1600);
+        end
+        if (variant < 2)
+          grant(id_of(1), 64, 1'b0, start + 380);
+        for (int i = 0; i < 200; i++) begin
+          if (i == offset)
+            send(1, variant == 2 ? 16 : 80, port_of(1, 1), 6);
+          send(3, 1 + i % 16, port_of(3, i % 4));
+        end
+        // A sends 400 beats from its first one
+        if (variant == 2) begin
+          while (!(egress_busy && burst_first > start))
+            @(negedge vif.clk);
+          grant(id_of(1), 64, 1'b0, burst_first + 399 - 4 * (step % 6));
         end
+        wait_flush();
+        settle();
+        flush_tcont(3);
+      end
+      drain();
+      check_quiet("stale kept chain");
     endtask
 
     // R4: LINK RACES
@@ -1124,6 +1478,21 @@ package uqm_bench_pkg;
       wait_ingress();
       drain();
       check_quiet("one-word packets read under long ones");
+
+      kept_chain_traces();
+      link_queue_entries();
+      stale_chain();
+
+      // Last, since it leaves its grant settings behind. The sweep is its own run (burst_gap) until it passes.
+      if ($test$plusargs("gaps")) begin
+        burst_gaps();
+        check_quiet("burst gaps");
+      end
+    endtask
+
+    task test_burst_gap();
+      burst_gaps();
+      check_quiet("burst gaps");
     endtask
 
     // R5: BIST
@@ -1270,6 +1639,100 @@ package uqm_bench_pkg;
       reg_write(STATUS_CLEAR, 32'h20);
     endtask
 
+    // E2: FLUSH AGAINST THE LAST APPEND
+    // T-CONT 5 holds one packet, and a second one of 19 beats arrives. The T-CONT is disabled once that packet has
+    // started, and the flush command follows at a swept delay, so that it lands from a few cycles before the last
+    // beat to a few after. With cut set the first packet is two segments long and a grant has left its head in the
+    // last one. Every segment must come back exactly once.
+    localparam int FLUSH_DELAYS = 9;
+
+    longint flush_offsets[FLUSH_DELAYS];
+    string flush_list;
+
+    task flush_last_append(bit cut);
+      for (int delay = 0; delay < FLUSH_DELAYS; delay++) begin
+        int index;
+        longint command;
+        enable(5);
+        send(5, cut ? 100 : 48, port_of(5, 0));
+        settle();
+        if (cut)
+          grant_alone(id_of(5), (72 + 8) / 4);
+        send(5, 304, port_of(5, 1));
+        while (!packet_active || current.tcont != 5 || current_beat < 1)
+          @(negedge vif.clk);
+        index = current_index;
+        disable_tcont(5);
+        repeat (delay) @(negedge vif.clk);
+        reg_write(COMMAND, {19'b0, 5'd5, 6'b0, 2'b10});
+        command = vif.cycle;
+        wait_flush();
+        settle();
+        flush_offsets[delay] = command - model.packets[index].eop_cycle;
+        reg_expect(TCONT_PACKETS + 5, 32'h0);
+        reg_expect(FREE_COUNT, SEGMENTS);
+        check_quiet("flush against the last append");
+      end
+      flush_list = "";
+      foreach (flush_offsets[i])
+        flush_list = {flush_list, $sformatf(" %0d", flush_offsets[i])};
+      if (cut)
+        $display("flush command against the last beat with a head cut, cycles:%s", flush_list);
+      else
+        $display("flush command against the last beat, cycles:%s", flush_list);
+    endtask
+
+    // FLUSH UNDER A KEPT CHAIN
+    // Packet P of T-CONT 1 (80 bytes, two segments) is cut after two words while the walk reads ahead, and T-CONT
+    // 1 is flushed and enabled again. T-CONT 2 holds the buffer at the admission limit, so that the free list is
+    // short, and a stream of one-beat packets of T-CONT 3 runs while a flush of T-CONT 4 returns segments behind
+    // P's. One-word packet Q of T-CONT 1 takes a swept place in that stream, so that it may land in P's first
+    // segment, and grant R is asked for 0 to 15 cycles after Q's beat has been taken, before and after Q's append.
+    // R starts from an idle walk, whose reader may still stand in Q's segment.
+    localparam int REUSE_FIRST = 30;
+    localparam int REUSE_LAST = 45;
+
+    task flush_cut_reuse();
+      enable(1);
+      enable(2);
+      enable(3);
+      for (int i = 0; i < 12; i++)
+        send(2, 2048, port_of(2, i % 4));
+      for (int i = 0; i < 8; i++)
+        send(2, 64, port_of(2, i % 4));
+      for (int offset = REUSE_FIRST; offset <= REUSE_LAST; offset++) begin
+        enable(4);
+        for (int i = 0; i < 80; i++)
+          send(4, 64, port_of(4, i % 4));
+        send(1, 80, port_of(1, 0));
+        settle();
+        grant_alone(id_of(1), (8 + 32) / 4, 1'b0);
+        flush_tcont(1);
+        disable_tcont(4);
+        reg_write(COMMAND, {19'b0, 5'd4, 6'b0, 2'b10});
+        flush_active = 1'b1;
+        for (int i = 0; i < 80; i++) begin
+          if (i == offset)
+            send(1, 16, port_of(1, 1));
+          send(3, 1 + i % 16, port_of(3, i % 4));
+        end
+        while (ingress_queue.size() > 80 - offset)
+          @(negedge vif.clk);
+        repeat (offset % 16) @(negedge vif.clk);
+        grant(id_of(1), 6);
+        wait_flush();
+        settle();
+        // a grant ahead of Q's append leaves Q behind
+        if (model.lists[1].queue.size() > 0)
+          grant_alone(id_of(1), 6, 1'b0);
+        flush_tcont(3);
+      end
+      flush_tcont(2);
+      settle();
+      check_quiet("flush under a kept chain");
+      reg_expect(FREE_COUNT, SEGMENTS);
+    endtask
+
     // R6: DISABLE, FLUSH, MOVE
     task test_flush();
       logic [31:0] status;
@@ -1325,6 +1788,9 @@ package uqm_bench_pkg;
       send(4, 120);
       grant_alone(id_of(4), 60);
 
+      flush_last_append(1'b0);
+      flush_last_append(1'b1);
+
       // an Alloc-ID moves mid-traffic; waiting requests keep their T-CONT
       enable(1, 200);
       enable(6, 300);
@@ -1349,6 +1815,8 @@ package uqm_bench_pkg;
       feeding = 1'b0;
       drain();
       check_quiet("moved Alloc-ID");
+
+      flush_cut_reuse();
     endtask
 
     // R7 AND THE UNSPENT COMMIT
@@ -1430,6 +1898,39 @@ package uqm_bench_pkg;
       send(1, 2049, -1, 0, 30);
       drain();
       check_quiet("oversize");
+
+      admission_limit(33);
+      admission_limit(32);
+    endtask
+
+    // E8: with the given free count, a one-beat packet and a 2,048-byte packet reach the SOP test in consecutive
+    // cycles. The test of the long packet must count the segment of the short one, so it passes only from 33.
+    task admission_limit(int free);
+      logic [31:0] value;
+      int drops;
+      int first;
+      for (int i = 0; i < (SEGMENTS - free) / 32; i++)
+        send(0, 2048, port_of(0, i % 4));
+      for (int i = 0; i < (SEGMENTS - free) % 32; i++)
+        send(0, 64, port_of(0, i % 4));
+      settle();
+      reg_expect(FREE_COUNT, free);
+      reg_read(DROP_COUNT, value);
+      drops = value;
+      first = model.packets.size();
+      send(1, 16, port_of(1, 0));
+      send(1, 2048, port_of(1, 1));
+      settle();
+      if (model.packets.size() != first + 2 || model.packets[first + 1].sop_cycle != model.packets[first].sop_cycle + 1)
+        error("admission limit: the two SOPs are not in consecutive cycles");
+      reg_read(TCONT_PACKETS + 1, value);
+      model.resolve_by_count(1, value);
+      if (value != (free > 32 ? 2 : 1))
+        error($sformatf("admission limit: free count %0d, %0d packets queued after a one-beat and a long packet", free,
+                        value));
+      reg_expect(DROP_COUNT, drops + (free > 32 ? 0 : 1));
+      drain();
+      check_quiet("admission limit");
     endtask
 
     // RESETS
@@ -1823,6 +2324,8 @@ package uqm_bench_pkg;
         grant(i % 3 == 2 ? 16'h1234 : id_of(i % 2), 0, 1'b1);
       wait_egress();
 
+      threshold_overshoot();
+
       // threshold drops against queued bytes
       reg_write(TCONT_THRESHOLD + 1, 900);
       for (int i = 0; i < 16; i++) begin
@@ -1835,10 +2338,34 @@ package uqm_bench_pkg;
       check_quiet("regs");
     endtask
 
+    // E8: one-beat packets in every cycle against a threshold. The flag lags, so the queued bytes may pass the
+    // threshold by the packet that crosses it and six more, 112 bytes in all.
+    int overshoot_worst;
+
+    task threshold_overshoot();
+      logic [31:0] value;
+      overshoot_worst = -1000;
+      for (int threshold = 1000; threshold < 1016; threshold += 3) begin
+        reg_write(TCONT_THRESHOLD + 1, threshold);
+        for (int i = 0; i < 120; i++)
+          send(1, 16, port_of(1, i % 4));
+        settle();
+        reg_read(TCONT_PACKETS + 1, value);
+        model.resolve_by_count(1, value);
+        reg_read(TCONT_BYTES + 1, value);
+        overshoot_worst = max2(overshoot_worst, int'(value[15:0]) - threshold);
+        if (value[15:0] > threshold - 1 + 112)
+          error($sformatf("threshold %0d: %0d bytes queued from one-beat packets", threshold, value[15:0]));
+        drain();
+      end
+      reg_write(TCONT_THRESHOLD + 1, 16'hFFFF);
+      $display("FIGURE threshold_overshoot_bytes %0d", overshoot_worst);
+    endtask
+
     task run_test(string name);
       case (name)
-        "workload", "random", "fill", "short65": watchdog = 120000;
-        "bist": watchdog = 200000;
+        "workload", "random", "fill", "short65", "burst_gap", "unspent_return": watchdog = 120000;
+        "link_race", "bist": watchdog = 200000;
         default: watchdog = 40000;
       endcase
       case (name)
@@ -1847,8 +2374,9 @@ package uqm_bench_pkg;
         "resume": test_resume();
         "fill": test_fill();
         "short65": test_short65();
-        "burst_gap": test_burst_gap();
+        "unspent_return": test_unspent_return();
         "link_race": test_link_race();
+        "burst_gap": test_burst_gap();
         "bist": test_bist();
         "flush": test_flush();
         "fifo_full": test_fifo_full();
diff --git a/tb/uqm_model.sv b/tb/uqm_model.sv
index f9619c4..e1ac70b 100644
--- a/tb/uqm_model.sv
+++ b/tb/uqm_model.sv
@@ -139,6 +139,7 @@ package uqm_model_pkg;
     int tcont;
     int port;
     int length;
+    longint sop_cycle;
     longint eop_cycle;                 // -1 while beats still arrive
     fate_t fate;
     bit complete;
@@ -161,6 +162,7 @@ package uqm_model_pkg;
     longint first_beat;
     longint last_beat;
     int payload;
+    int frames;                        // data frames
     bit contended;
     longint snap_lo;
     longint snap_hi;
@@ -265,8 +267,6 @@ package uqm_model_pkg;
     bit list_gaps;
     int gap_checked;
     int gap_late;
-    int gap_first_request;             // first late start
-    longint gap_first_end;             // last beat of the burst before it
     longint gap_longest;               // idle cycles
 
     // figures
@@ -281,6 +281,7 @@ package uqm_model_pkg;
     int data_frames;
     int idle_frames;
     int underrun_frames;
+    int zero_idle_frames;              // 8-byte idle frames, in the data part or as fill
     int cut_fragments;
     int resume_classes[16];
 
@@ -481,6 +482,7 @@ package uqm_model_pkg;
       p.tcont = tcont;
       p.port = port;
       p.length = length;
+      p.sop_cycle = cycle;
       p.eop_cycle = -1;
       verdict = admission(tcont, length, cycle);
       p.fate = verdict;
@@ -687,12 +689,11 @@ package uqm_model_pkg;
         if (r.fate == ADMIT && r.size > 28 && previous_beats >= 8 && r.cycle <= previous_end - 7) begin
           gap_checked++;
           if (cycle != previous_end + 1) begin
-            if (gap_late++ == 0) begin
-              gap_first_request = i;
-              gap_first_end = previous_end;
-            end
+            gap_late++;
             gap_longest = max2(gap_longest, cycle - previous_end - 1);
-            if (!list_gaps)
+            if (list_gaps)
+              note($sformatf("request %0d (cycle %0d) starts %0d cycles late", i, r.cycle, cycle - previous_end - 1));
+            else
               fail($sformatf("request %0d (cycle %0d) starts %0d cycles after the previous burst ended in cycle %0d",
                              i, r.cycle, cycle - previous_end - 1, previous_end));
           end
@@ -821,6 +822,8 @@ package uqm_model_pkg;
               fail($sformatf("request %0d: idle payload not zero", r.index));
               break;
             end
+          if (f.pli == 0)
+            zero_idle_frames++;
         end
         frames.push_back(f);
         position += 8 + round4(f.pli);
@@ -891,6 +894,7 @@ package uqm_model_pkg;
           continue;
         end
         data_frames++;
+        r.frames++;
         r_room = room - f.offset;
         p = head_packet(t, bytes, f);
         if (p == null)
