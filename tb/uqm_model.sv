`timescale 1ns/1ps

package uqm_model_pkg;

  // SIZES AND LIMITS
  localparam int MAX_TCONT = 32;         // num_tcont may be 16 to 32; CONFIG tells the build's
  localparam int SEGMENTS = 512;
  localparam int SEGMENT_BYTES = 64;
  localparam int MAX_PACKET = 2048;
  localparam int FIFO_DEPTH = 8;
  localparam int IDLE_PORT = 16'hFFFF;
  localparam int MIN_FREE = 32;

  // Windows stated for the ports, counted in core cycles from the event
  localparam int APPEND_FIRST = 2;       // last beat in c - 1 or later is not yet counted
  localparam int APPEND_LAST = 31;       // last beat in c - 31 or earlier is counted
  localparam int THRESHOLD_WINDOW = 40;
  localparam int THRESHOLD_BELOW = 64;
  localparam int THRESHOLD_ABOVE = 2304;
  localparam int FREE_PASS = 40;
  localparam int FREE_FAIL = 24;
  localparam int FIRST_BEAT_BOUND = 8;
  localparam int FOLLOW_BOUND = 11;      // first beat by the previous burst's last beat plus 11
  localparam int DBRU_BOUND = 5;

  typedef enum int {ADMIT, MAYBE, DROP} fate_t;

  // XGEM HEADER
  function automatic logic [12:0] xgem_hec(logic [50:0] fields);
    logic [62:0] work;
    logic [11:0] remainder;
    work = {fields, 12'b0};
    for (int i = 62; i >= 12; i--)
      if (work[i])
        work[i -: 13] = work[i -: 13] ^ 13'h1539;
    remainder = work[11:0];
    return {remainder, ^{fields, remainder}};
  endfunction

  function automatic logic [63:0] xgem_header(int pli, int port, bit last);
    logic [50:0] fields;
    fields = {pli[13:0], 2'b00, port[15:0], 18'b0, last};
    return {fields, xgem_hec(fields)};
  endfunction

  // DBRU CRC
  function automatic logic [7:0] crc8(logic [23:0] value);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [31:0] dbru_word(logic [23:0] occupancy);
    return {occupancy, crc8(occupancy)};
  endfunction

  // Test vectors of the interface specification, so that a wrong encoder fails every run
  function automatic int encoding_errors();
    int errors;
    errors = 0;
    errors += xgem_header(0, 16'hFFFF, 1) != 64'h0000FFFF0000299E;
    errors += xgem_header(64, 16'h0001, 1) != 64'h010000010000201C;
    errors += xgem_header(392, 16'h0123, 0) != 64'h0620012300000269;
    errors += xgem_header(1500, 16'h0123, 1) != 64'h1770012300002AA0;
    errors += xgem_header(16380, 16'hFFFF, 1) != 64'hFFF0FFFF00003541;
    errors += dbru_word(24'h000000) != 32'h00000000;
    errors += dbru_word(24'h000001) != 32'h00000107;
    errors += dbru_word(24'h000100) != 32'h00010015;
    errors += dbru_word(24'h001F40) != 32'h001F4053;
    errors += dbru_word(24'h123456) != 32'h1234567C;
    errors += dbru_word(24'hFFFFFF) != 32'hFFFFFF0F;
    return errors;
  endfunction

  // PACKET CONTENT
  // Bytes 0 to 2 carry the serial, so the first word of a frame names its packet.
  function automatic logic [7:0] packet_byte(int serial, int index);
    logic [31:0] hash;
    case (index)
      0: return serial[7:0];
      1: return serial[15:8];
      2: return serial[23:16];
      3: return 8'h5A;
      default: begin
        hash = serial * 32'h9E3779B1 + index * 32'h85EBCA77;
        hash = hash ^ (hash >> 15);
        return hash[7:0] ^ hash[23:16];
      end
    endcase
  endfunction

  function automatic int segments_of(int bytes);
    return (bytes + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
  endfunction

  function automatic int round4(int bytes);
    return (bytes + 3) & ~3;
  endfunction

  function automatic longint min2(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Idle frames closing r bytes of room; -1 stands for the short idle word
  function automatic void fill_plan(int room, ref int plis[$]);
    int r;
    plis.delete();
    r = room;
    if (r == 4) begin
      plis.push_back(-1);
      return;
    end
    while (r >= 8) begin
      if (r - 8 <= 16380) begin
        plis.push_back(r - 8);
        r = 0;
      end else if (r - 16388 == 4) begin
        plis.push_back(16376);
        r = r - 16384;
      end else begin
        plis.push_back(16380);
        r = r - 16388;
      end
    end
  endfunction

  // RECORDS
  class packet_rec;
    int index;
    int serial;
    int tcont;
    int port;
    int length;
    longint sop_cycle;
    longint eop_cycle;                 // -1 while beats still arrive
    fate_t fate;
    bit complete;
    bit queued;                        // in its T-CONT's queue list
  endclass

  class request_rec;
    int index;
    longint cycle;
    int alloc_id;
    int size;
    bit dbru;
    int tcont;                         // -1 for an unknown Alloc-ID
    fate_t fate;                       // FIFO entry: ADMIT, MAYBE or DROP
    bit burst;                         // a burst is expected (or may be, for MAYBE)
    int cap;
    longint commit_lo;
    longint commit_hi;
    bit ended;
    longint first_beat;
    longint last_beat;
    int payload;
    int frames;                        // data frames
    bit contended;
    longint snap_lo;
    longint snap_hi;
    bit dbru_done;
    int room_left;                     // room after the data, -1 until the burst is seen
  endclass

  class frame_rec;
    int offset;                        // position in the burst
    bit idle;
    bit short_idle;
    int pli;
    int port;
    bit last;
    int words;                         // buffer words the frame's payload touches
  endclass

  // Packet lists of one T-CONT; an array of queues would be simpler, but Verilator 5.046 loses
  // the queue's contents on a push through a variable index into such an array.
  class tcont_list;
    int queue[$];                      // unsent packets, head first
    int epoch[$];                      // admitted or maybe packets since the last clear
    longint complete_bytes[2];         // complete packets since the last clear, [1] maybes
    longint queued_bytes[2];           // complete packets in the queue, [1] maybes
    int queued_segments[2];            // [0] every packet in the queue, [1] its maybes

    function void add(int index);
      queue.push_back(index);
      epoch.push_back(index);
    endfunction

    function void clear();
      queue.delete();
      epoch.delete();
      complete_bytes = '{0, 0};
      queued_bytes = '{0, 0};
      queued_segments = '{0, 0};
    endfunction

    function void pop();
      void'(queue.pop_front());
    endfunction

    function void remove(int index);
      foreach (queue[i])
        if (queue[i] == index) begin
          queue.delete(i);
          break;
        end
      foreach (epoch[i])
        if (epoch[i] == index) begin
          epoch.delete(i);
          break;
        end
    endfunction
  endclass

  // MODEL
  class uqm_model;

    longint now;
    int num_tcont = 24;
    int errors;
    int error_limit = 20;
    bit verbose;

    // configuration as written
    bit enable[MAX_TCONT];
    int alloc_id[MAX_TCONT];
    int threshold[MAX_TCONT];

    // counters
    longint drop_count;
    longint error_count;
    longint unknown_count;
    bit overflow_seen;
    bit overflow_maybe;
    int unresolved;                    // maybes lost to a flush or BIST, never seen

    // packets: every SOP seen, and per T-CONT the unsent queue
    packet_rec packets[$];
    tcont_list lists[MAX_TCONT];
    int head_offset[MAX_TCONT];
    longint sent[MAX_TCONT];           // payload that has left, since the last clear

    // queued - committed = appended + claims; claims are kept as a range
    longint claims_lo[MAX_TCONT];
    longint claims_hi[MAX_TCONT];

    // requests
    request_rec requests[$];
    int next_burst;
    int next_dbru;
    bit flush_pending[MAX_TCONT];
    bit bist_running;

    int live_tcont = -1;               // T-CONT of the burst on the egress now
    int live_beats;                    // its beats so far
    longint previous_end;              // last beat of the previous burst
    int previous_beats;

    // burst starts under the back-to-back rule, counted rather than failed when list_gaps is set
    bit list_gaps;
    int gap_checked;
    int gap_late;
    longint gap_longest;               // idle cycles

    // figures
    longint window_start;
    longint window_end;
    longint data_beats;
    longint data_bytes;
    longint read_words;
    longint bursts_seen;
    int worst_dbru;
    int worst_uncontended;
    int data_frames;
    int idle_frames;
    int underrun_frames;
    int zero_idle_frames;              // 8-byte idle frames, in the data part or as fill
    int cut_fragments;
    int resume_classes[16];

    function new();
      for (int t = 0; t < MAX_TCONT; t++)
        lists[t] = new();
      reset_state();
      window_start = -1;
      window_end = -1;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", now, text);
    endfunction

    function void note(string text);
      if (verbose)
        $display("cycle %0d: %s", now, text);
    endfunction

    // RESET AND CLEAR
    function void reset_state();
      for (int t = 0; t < MAX_TCONT; t++) begin
        enable[t] = 0;
        alloc_id[t] = 0;
        threshold[t] = 16'hFFFF;
      end
      drop_count = 0;
      error_count = 0;
      unknown_count = 0;
      overflow_seen = 0;
      overflow_maybe = 0;
      unresolved = 0;
      bist_running = 0;
      abandon_requests();
      for (int t = 0; t < MAX_TCONT; t++)
        clear_tcont(t);
    endfunction

    // Requests in flight are lost at a reset: nothing more is expected for them.
    function void abandon_requests();
      for (int i = next_burst; i < requests.size(); i++)
        requests[i].ended = 1;
      for (int i = 0; i < requests.size(); i++)
        requests[i].dbru_done = 1;
      next_burst = requests.size();
      next_dbru = requests.size();
      previous_end = 0;
      previous_beats = 0;
      live_tcont = -1;
      live_beats = 0;
    endfunction

    function void clear_tcont(int t);
      foreach (lists[t].queue[i])
        packets[lists[t].queue[i]].queued = 0;
      lists[t].clear();
      head_offset[t] = 0;
      sent[t] = 0;
      claims_lo[t] = 0;
      claims_hi[t] = 0;
      flush_pending[t] = 0;
    endfunction

    // BIST end clears every queue but keeps configuration and counts
    function void clear_queues();
      bist_running = 0;
      for (int t = 0; t < num_tcont; t++) begin
        unresolved += maybes_of(t);
        clear_tcont(t);
      end
    endfunction

    // CONFIGURATION
    function void write_cfg(int t, bit enabled, int id);
      if (t >= num_tcont)
        return;
      enable[t] = enabled;
      alloc_id[t] = id;
    endfunction

    function void write_threshold(int t, int value);
      if (t < num_tcont)
        threshold[t] = value;
    endfunction

    function int match(int id);
      for (int t = 0; t < num_tcont; t++)
        if (enable[t] && !flush_pending[t] && alloc_id[t] == id)
          return t;
      return -1;
    endfunction

    // QUEUE VIEWS
    // Bytes of t's complete packets not yet seen on the egress
    function longint unsent_bytes(int t, bit with_maybe);
      return lists[t].queued_bytes[0] + (with_maybe ? lists[t].queued_bytes[1] : 0) - head_offset[t];
    endfunction

    function int unsent_packets(int t);
      int count;
      count = 0;
      foreach (lists[t].queue[i])
        if (packets[lists[t].queue[i]].complete)
          count++;
      return count;
    endfunction

    // Appended bytes of t since the last clear, as a range at cycle c
    function longint appended(int t, longint c, bit upper);
      longint total;
      total = lists[t].complete_bytes[0] + (upper ? lists[t].complete_bytes[1] : 0);
      for (int i = lists[t].epoch.size() - 1; i >= 0; i--) begin
        packet_rec p;
        p = packets[lists[t].epoch[i]];
        if (!p.complete)
          continue;
        if (p.eop_cycle <= c - APPEND_LAST)
          break;
        if (upper ? p.eop_cycle > c - APPEND_FIRST : p.fate == ADMIT)
          total -= p.length;
      end
      return total;
    endfunction

    // Commit that t's accepted requests may still spend
    function longint open_commit(int t, int limit);
      longint total;
      total = 0;
      for (int i = next_burst; i < limit && i < requests.size(); i++)
        if (requests[i].tcont == t && requests[i].fate != DROP && !requests[i].ended)
          total += requests[i].commit_hi;
      return total;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int i = next_burst; i < requests.size(); i++)
        if (requests[i].burst && !requests[i].ended)
          count++;
      return count;
    endfunction

    function int outstanding_for(int t);
      int count;
      count = 0;
      for (int i = next_burst; i < requests.size(); i++)
        if (requests[i].burst && !requests[i].ended && requests[i].tcont == t)
          count++;
      return count;
    endfunction

    function bit dbru_pending();
      while (next_dbru < requests.size() && requests[next_dbru].dbru_done)
        next_dbru++;
      return next_dbru < requests.size();
    endfunction

    // Segments of t that the next given number of bytes on the egress would give back
    function int segments_reached(int t, int bytes);
      longint position;
      longint reach;
      int count;
      position = sent[t] - head_offset[t];
      reach = sent[t] + bytes;
      count = 0;
      foreach (lists[t].queue[i]) begin
        packet_rec p;
        p = packets[lists[t].queue[i]];
        if (position >= reach)
          break;
        for (int s = (i == 0 ? head_offset[t] / SEGMENT_BYTES : 0); s < segments_of(p.length); s++)
          if (position + min2((s + 1) * SEGMENT_BYTES, p.length) <= reach)
            count++;
        position += p.length;
      end
      return count;
    endfunction

    // Segments held by queued packets, a partly sent one from the segment of its next byte
    function int segments_queued(bit with_maybe);
      int total;
      total = 0;
      for (int t = 0; t < num_tcont; t++)
        total += lists[t].queued_segments[0] - (with_maybe ? 0 : lists[t].queued_segments[1]) -
                 head_offset[t] / SEGMENT_BYTES;
      return total;
    endfunction

    // INGRESS
    function int packet_start(int serial, int tcont, int port, int length, longint cycle);
      packet_rec p;
      fate_t verdict;
      p = new();
      p.index = packets.size();
      p.serial = serial;
      p.tcont = tcont;
      p.port = port;
      p.length = length;
      p.sop_cycle = cycle;
      p.eop_cycle = -1;
      verdict = admission(tcont, length, cycle);
      p.fate = verdict;
      packets.push_back(p);
      if (verdict == DROP) begin
        drop_count++;
      end else begin
        p.queued = 1;
        lists[tcont].add(p.index);
        lists[tcont].queued_segments[0] += segments_of(length);
        if (verdict == MAYBE)
          lists[tcont].queued_segments[1] += segments_of(length);
      end
      note($sformatf("sop serial %0d tcont %0d length %0d fate %s", serial, tcont, length, verdict.name()));
      return p.index;
    endfunction

    function fate_t admission(int t, int length, longint c);
      longint above_lo;
      longint above_hi;
      longint recent;
      int free_lo;
      int free_hi;
      fate_t verdict;
      if (t >= num_tcont || !enable[t] || flush_pending[t] || length > MAX_PACKET)
        return DROP;

      // threshold window
      above_hi = unsent_bytes(t, 1);
      above_lo = unsent_bytes(t, 0);
      recent = 0;
      for (int i = lists[t].epoch.size() - 1; i >= 0; i--) begin
        packet_rec p;
        p = packets[lists[t].epoch[i]];
        if (p.complete && p.eop_cycle < c - THRESHOLD_WINDOW)
          break;
        if (p.complete)
          recent += p.length;
      end
      // the burst on the egress may already have carried up to 16 bytes a beat
      if (live_tcont == t)
        above_lo -= 16 * live_beats;
      note($sformatf("admission T-CONT %0d: queued %0d..%0d, recent %0d, threshold %0d, free %0d..%0d", t, above_lo,
                     above_hi, recent, threshold[t], SEGMENTS - segments_queued(1), SEGMENTS - segments_queued(0)));
      if (above_lo >= threshold[t] + recent + THRESHOLD_ABOVE)
        return DROP;
      verdict = (above_hi < threshold[t] - THRESHOLD_BELOW) ? ADMIT : MAYBE;

      // free segments
      free_lo = SEGMENTS - segments_queued(1);
      free_hi = SEGMENTS - segments_queued(0) + (live_tcont >= 0 ? segments_reached(live_tcont, 16 * live_beats) : 0);
      if (free_hi < FREE_FAIL)
        return DROP;
      return free_lo >= FREE_PASS ? verdict : MAYBE;
    endfunction

    function void packet_end(int index, longint cycle);
      packet_rec p;
      p = packets[index];
      p.eop_cycle = cycle;
      p.complete = 1;
      if (p.queued) begin
        lists[p.tcont].queued_bytes[p.fate == MAYBE] += p.length;
        lists[p.tcont].complete_bytes[p.fate == MAYBE] += p.length;
      end
    endfunction

    // A packet cut by a reset never completes
    function void packet_abandon(int index);
      packets[index].complete = 0;
    endfunction

    // ALLOCATION REQUESTS
    function void request(int id, int size, bit want_dbru, longint cycle, bit contended);
      request_rec r;
      int waiting_lo;
      int waiting_hi;
      longint app_lo;
      longint app_hi;
      r = new();
      r.index = requests.size();
      r.cycle = cycle;
      r.alloc_id = id;
      r.size = size;
      r.dbru = want_dbru;
      r.tcont = match(id);
      r.cap = size >= 2 ? 4 * size - 8 : 0;
      r.first_beat = -1;
      r.last_beat = -1;
      r.room_left = -1;
      r.contended = contended;
      r.dbru_done = !want_dbru;
      if (r.tcont < 0)
        unknown_count++;
      if (size == 1)
        error_count++;

      // FIFO entry, counting earlier requests whose first beat has not shown yet
      waiting_lo = 0;
      waiting_hi = 0;
      for (int i = next_burst; i < requests.size(); i++)
        if (requests[i].burst && requests[i].first_beat < 0) begin
          waiting_hi++;
          waiting_lo += requests[i].fate == ADMIT;
        end
      if (size == 0) begin
        r.fate = DROP;
        r.burst = 0;
      end else if (waiting_hi < FIFO_DEPTH) begin
        r.fate = ADMIT;
        r.burst = 1;
      end else if (waiting_lo >= FIFO_DEPTH + 3) begin
        r.fate = DROP;
        r.burst = 0;
        overflow_seen = 1;
      end else begin
        r.fate = MAYBE;
        r.burst = 1;
        overflow_maybe = 1;
      end

      // snapshot, then commit
      if (r.tcont >= 0) begin
        int t;
        t = r.tcont;
        app_lo = appended(t, cycle, 0);
        app_hi = appended(t, cycle, 1);
        r.snap_lo = max2(0, app_lo + claims_lo[t]);
        r.snap_hi = max2(0, app_hi + claims_hi[t] + open_commit(t, r.index));
        if (r.fate != DROP) begin
          r.commit_lo = max2(0, min2(app_lo + claims_lo[t], r.cap));
          r.commit_hi = max2(0, min2(app_hi + claims_hi[t], r.cap));
          claims_lo[t] = max2(claims_lo[t] - r.cap, -app_hi);
          if (r.fate == ADMIT)
            claims_hi[t] = max2(claims_hi[t] - r.cap, -app_lo);
          if (r.fate == MAYBE)
            r.commit_lo = 0;
        end
      end
      requests.push_back(r);
      note($sformatf("request %0d id %0d size %0d tcont %0d fate %s commit %0d..%0d", r.index, id, size,
                     r.tcont, r.fate.name(), r.commit_lo, r.commit_hi));
    endfunction

    // DBRU
    function void dbru(logic [31:0] value, longint cycle);
      request_rec r;
      int latency;
      logic [23:0] occupancy;
      while (next_dbru < requests.size() && requests[next_dbru].dbru_done)
        next_dbru++;
      if (next_dbru >= requests.size()) begin
        fail($sformatf("DBRu 0x%08h without a request", value));
        return;
      end
      r = requests[next_dbru];
      r.dbru_done = 1;
      next_dbru++;
      latency = int'(cycle - r.cycle) + 1;
      if (latency > worst_dbru)
        worst_dbru = latency;
      if (latency > DBRU_BOUND)
        fail($sformatf("DBRu of request %0d at latency %0d", r.index, latency));
      occupancy = value[31:8];
      note($sformatf("DBRu of request %0d (cycle %0d): BufOcc %0d, bytes %0d..%0d", r.index, r.cycle, occupancy,
                     r.snap_lo, r.snap_hi));
      if (value[7:0] !== crc8(occupancy))
        fail($sformatf("DBRu 0x%08h has CRC 0x%02h, expected 0x%02h", value, value[7:0], crc8(occupancy)));
      if (r.tcont < 0) begin
        if (occupancy !== 24'hFFFFFF)
          fail($sformatf("DBRu of unknown Alloc-ID %0d is 0x%06h", r.alloc_id, occupancy));
      end else if (occupancy < (r.snap_lo + 3) / 4 || occupancy > (r.snap_hi + 3) / 4) begin
        fail($sformatf("DBRu of request %0d (T-CONT %0d) BufOcc %0d outside %0d..%0d", r.index, r.tcont,
                       occupancy, (r.snap_lo + 3) / 4, (r.snap_hi + 3) / 4));
      end
    endfunction

    // Every DBRu asked for more than DBRU_BOUND cycles ago has come
    function void dbru_deadline(longint cycle);
      for (int i = next_dbru; i < requests.size(); i++)
        if (!requests[i].dbru_done && cycle - requests[i].cycle + 1 > DBRU_BOUND) begin
          fail($sformatf("no DBRu for request %0d", i));
          requests[i].dbru_done = 1;
        end
    endfunction

    // EGRESS
    function void burst_beat();
      live_beats++;
    endfunction

    function void burst_start(longint cycle);
      int i;
      live_beats = 0;
      i = next_burst;
      while (i < requests.size() && !requests[i].burst)
        i++;
      live_tcont = i < requests.size() ? requests[i].tcont : -1;
      if (i < requests.size() && requests[i].first_beat < 0) begin
        request_rec r;
        r = requests[i];
        r.first_beat = cycle;
        if (!r.contended && cycle - r.cycle + 1 > FIRST_BEAT_BOUND)
          fail($sformatf("first beat of request %0d at latency %0d", i, cycle - r.cycle + 1));
        if (r.contended && r.fate == ADMIT && previous_beats > 0 && cycle > r.cycle + FIRST_BEAT_BOUND - 1
            && cycle > previous_end + FOLLOW_BOUND)
          fail($sformatf("first beat of request %0d (cycle %0d) in cycle %0d, %0d cycles after the previous burst",
                         i, r.cycle, cycle, cycle - previous_end));
        // requested 7 cycles ahead, a burst of 8 beats or more follows without a gap
        if (r.fate == ADMIT && r.size > 28 && previous_beats >= 8 && r.cycle <= previous_end - 7) begin
          gap_checked++;
          if (cycle != previous_end + 1) begin
            gap_late++;
            gap_longest = max2(gap_longest, cycle - previous_end - 1);
            if (list_gaps)
              note($sformatf("request %0d (cycle %0d) starts %0d cycles late", i, r.cycle, cycle - previous_end - 1));
            else
              fail($sformatf("request %0d (cycle %0d) starts %0d cycles after the previous burst ended in cycle %0d",
                             i, r.cycle, cycle - previous_end - 1, previous_end));
          end
        end
      end
    endfunction

    // Earliest outstanding request whose first beat is late
    function void burst_deadline(longint cycle);
      for (int i = next_burst; i < requests.size(); i++)
        if (requests[i].burst && !requests[i].ended && requests[i].first_beat < 0 && !requests[i].contended &&
            requests[i].fate == ADMIT && cycle - requests[i].cycle + 1 > FIRST_BEAT_BOUND) begin
          fail($sformatf("no first beat for uncontended request %0d", i));
          requests[i].contended = 1;
        end
    endfunction

    function request_rec take_burst(int beats);
      request_rec r;
      while (next_burst < requests.size()) begin
        r = requests[next_burst];
        if (!r.burst) begin
          next_burst++;
          continue;
        end
        if (r.fate == MAYBE && (r.size + 3) / 4 != beats) begin
          r.fate = DROP;
          r.burst = 0;
          r.ended = 1;
          overflow_seen = 1;
          if (r.tcont >= 0)
            r.commit_hi = 0;
          next_burst++;
          continue;
        end
        next_burst++;
        return r;
      end
      return null;
    endfunction

    function void burst(ref logic [7:0] bytes[$], input longint first_cycle, input longint last_cycle,
                        input int beats, input logic [3:0] last_keep);
      request_rec r;
      frame_rec frames[$];
      int room;
      int position;
      int last_data;
      int t;

      live_tcont = -1;
      live_beats = 0;
      r = take_burst(beats);
      if (r == null) begin
        fail($sformatf("burst of %0d beats without a request", beats));
        return;
      end
      if (r.fate == MAYBE)
        r.fate = ADMIT;
      r.ended = 1;
      if (r.first_beat < 0)
        r.first_beat = first_cycle;
      r.last_beat = last_cycle;
      previous_end = last_cycle;
      previous_beats = beats;
      bursts_seen++;
      t = r.tcont;
      room = 4 * r.size;

      // beat shape
      if (beats != (r.size + 3) / 4)
        fail($sformatf("request %0d of %0d words got %0d beats", r.index, r.size, beats));
      if (last_keep !== keep_of(r.size))
        fail($sformatf("request %0d of %0d words ends with keep %04b", r.index, r.size, last_keep));
      if (bytes.size() != room) begin
        fail($sformatf("request %0d of %0d words carried %0d bytes", r.index, r.size, bytes.size()));
        return;
      end

      // size 1: one zero word
      if (r.size == 1) begin
        for (int i = 0; i < 4; i++)
          if (bytes[i] !== 8'h00)
            fail($sformatf("size-1 burst of request %0d is not zero", r.index));
        return;
      end

      // FRAMES
      position = 0;
      while (position < room) begin
        frame_rec f;
        logic [63:0] header;
        f = new();
        f.offset = position;
        if (room - position == 4) begin
          f.idle = 1;
          f.short_idle = 1;
          for (int i = 0; i < 4; i++)
            if (bytes[position + i] !== 8'h00)
              fail($sformatf("request %0d: short idle word is not zero", r.index));
          frames.push_back(f);
          break;
        end
        for (int i = 0; i < 8; i++)
          header = {header[55:0], bytes[position + i]};
        f.pli = header[63:50];
        f.port = header[47:32];
        f.last = header[13];
        f.idle = (f.port == IDLE_PORT);
        if (header[12:0] !== xgem_hec(header[63:13]))
          fail($sformatf("request %0d: header 0x%016h at byte %0d has a bad HEC", r.index, header, position));
        if (header[49:48] !== 2'b00 || header[31:14] !== 18'b0)
          fail($sformatf("request %0d: header 0x%016h has key index or options set", r.index, header));
        if (position + 8 + round4(f.pli) > room) begin
          fail($sformatf("request %0d: frame of PLI %0d at byte %0d overruns the burst", r.index, f.pli, position));
          return;
        end
        for (int i = f.pli; i < round4(f.pli); i++)
          if (bytes[position + 8 + i] !== 8'h00)
            fail($sformatf("request %0d: padding byte not zero", r.index));
        if (f.idle) begin
          if (!f.last)
            fail($sformatf("request %0d: idle frame without LF", r.index));
          for (int i = 0; i < f.pli; i++)
            if (bytes[position + 8 + i] !== 8'h00) begin
              fail($sformatf("request %0d: idle payload not zero", r.index));
              break;
            end
          if (f.pli == 0)
            zero_idle_frames++;
        end
        frames.push_back(f);
        position += 8 + round4(f.pli);
      end

      last_data = -1;
      foreach (frames[i])
        if (!frames[i].idle)
          last_data = i;
      if (verbose)
        note($sformatf("burst of request %0d (T-CONT %0d, %0d words, beats %0d..%0d):%s", r.index, t, r.size,
                       first_cycle, last_cycle, shape_of(frames)));

      // data part: underrun frames are PLI 0 and only between or before data frames
      for (int i = 0; i < last_data; i++)
        if (frames[i].idle && (frames[i].short_idle || frames[i].pli != 0))
          fail($sformatf("request %0d: idle frame of PLI %0d before data", r.index, frames[i].pli));

      if (t < 0 || r.commit_hi == 0) begin
        if (last_data >= 0)
          fail($sformatf("request %0d (T-CONT %0d, commit 0) carries data", r.index, t));
      end
      check_data(r, bytes, frames, last_data);
      count_beats(r, frames, first_cycle, beats);
    endfunction

    function string shape_of(ref frame_rec frames[$]);
      string shape;
      shape = "";
      foreach (frames[i])
        shape = {shape, frames[i].short_idle ? " short" : frames[i].idle ? $sformatf(" idle%0d", frames[i].pli) :
                 $sformatf(" data%0d", frames[i].pli)};
      return shape;
    endfunction

    function logic [3:0] keep_of(int size);
      case (size % 4)
        1: return 4'b0001;
        2: return 4'b0011;
        3: return 4'b0111;
        default: return 4'b1111;
      endcase
    endfunction

    // Data frames against the queue, commit range and fill rule
    function void check_data(request_rec r, ref logic [7:0] bytes[$], ref frame_rec frames[$], input int last_data);
      int t;
      int room;
      int payload;
      longint k_lo;
      longint k_hi;
      int fill_ok;
      int plis[$];
      t = r.tcont;
      room = 4 * r.size;
      payload = 0;
      k_lo = 0;
      k_hi = 1 << 30;

      for (int i = 0; i <= last_data; i++) begin
        frame_rec f;
        packet_rec p;
        int remaining;
        int r_room;
        f = frames[i];
        if (f.idle) begin
          underrun_frames++;
          continue;
        end
        data_frames++;
        r.frames++;
        r_room = room - f.offset;
        p = head_packet(t, bytes, f);
        if (p == null)
          return;
        remaining = p.length - head_offset[t];
        if (f.port != p.port)
          fail($sformatf("request %0d: frame port 0x%04h, packet %0d has port 0x%04h", r.index, f.port, p.serial,
                         p.port));
        if (p.eop_cycle > r.cycle - APPEND_FIRST)
          fail($sformatf("request %0d sends packet %0d whose last beat came after the request", r.index,
                         p.serial));
        if (f.pli < 1 || f.pli > remaining) begin
          fail($sformatf("request %0d: PLI %0d with %0d bytes left of packet %0d", r.index, f.pli, remaining,
                         p.serial));
          return;
        end
        for (int b = 0; b < f.pli; b++)
          if (bytes[f.offset + 8 + b] !== packet_byte(p.serial, head_offset[t] + b)) begin
            fail($sformatf("request %0d: packet %0d byte %0d is 0x%02h, expected 0x%02h", r.index, p.serial,
                           head_offset[t] + b, bytes[f.offset + 8 + b], packet_byte(p.serial, head_offset[t] + b)));
            break;
          end
        if (f.pli == remaining) begin
          if (!f.last)
            fail($sformatf("request %0d: last fragment of packet %0d without LF", r.index, p.serial));
          k_lo = max2(k_lo, payload + f.pli);
        end else begin
          cut_fragments++;
          if (f.last)
            fail($sformatf("request %0d: LF on a cut fragment of packet %0d", r.index, p.serial));
          if (f.pli % 4 != 0)
            fail($sformatf("request %0d: cut fragment of %0d bytes", r.index, f.pli));
          if (f.pli == r_room - 8) begin
            k_lo = max2(k_lo, payload + f.pli);
          end else begin
            k_lo = max2(k_lo, payload + f.pli);
            k_hi = min2(k_hi, payload + f.pli + 3);
          end
        end
        f.words = (head_offset[t] + f.pli - 1) / 16 - head_offset[t] / 16 + 1;
        resume_classes[(head_offset[t] % SEGMENT_BYTES) / 4] = 1;
        payload += f.pli;
        advance(t, f.pli);
      end
      r.payload = payload;

      // fill after the data, with underrun frames allowed just before it
      fill_ok = 0;
      for (int start = last_data + 1; start < frames.size() || start == last_data + 1; start++) begin
        int r_end;
        bit match_fill;
        r_end = (start < frames.size()) ? room - frames[start].offset : 0;
        fill_plan(r_end, plis);
        match_fill = (plis.size() == frames.size() - start);
        for (int j = 0; match_fill && j < plis.size(); j++) begin
          if (plis[j] < 0)
            match_fill = frames[start + j].short_idle;
          else
            match_fill = !frames[start + j].short_idle && frames[start + j].pli == plis[j];
        end
        if (match_fill) begin
          longint stop_hi;
          stop_hi = stop_limit(t, payload, r_end);
          if (stop_hi >= k_lo) begin
            fill_ok = 1;
            r.room_left = r_end;
            k_hi = min2(k_hi, stop_hi);
            break;
          end
        end
        if (start >= frames.size() || !frames[start].idle || frames[start].short_idle || frames[start].pli != 0)
          break;
      end
      if (!fill_ok)
        fail($sformatf("request %0d (T-CONT %0d, %0d words, commit %0d..%0d): fill or stop breaks the rule:%s",
                       r.index, t, r.size, r.commit_lo, r.commit_hi, shape_of(frames)));
      idle_frames += frames.size() - last_data - 1;

      // commit range against what the frames show
      if (t >= 0) begin
        if (max2(k_lo, r.commit_lo) > min2(k_hi, r.commit_hi))
          fail($sformatf("request %0d (T-CONT %0d, %0d words): payload %0d needs commit %0d..%0d, model has %0d..%0d",
                         r.index, t, r.size, payload, k_lo, k_hi, r.commit_lo, r.commit_hi));
        else begin
          r.commit_lo = max2(k_lo, r.commit_lo);
          r.commit_hi = min2(k_hi, r.commit_hi);
        end
        return_unspent(r);
      end
    endfunction

    // Largest commit with which the planning stops here
    function longint stop_limit(int t, int payload, int r_end);
      int next_length;
      if (r_end < 12 || t < 0)
        return 1 << 30;
      next_length = 0;
      foreach (lists[t].queue[i]) begin
        packet_rec p;
        p = packets[lists[t].queue[i]];
        if (p.fate == DROP)
          continue;
        next_length = p.length - (i == 0 ? head_offset[t] : 0);
        break;
      end
      if (next_length == 0)
        return payload;
      return payload + min2(next_length, 4) - 1;
    endfunction

    // Head packet of t for a new frame; maybes that the frame skips were dropped
    function packet_rec head_packet(int t, ref logic [7:0] bytes[$], input frame_rec f);
      while (lists[t].queue.size() > 0) begin
        packet_rec p;
        bit same;
        p = packets[lists[t].queue[0]];
        if (head_offset[t] > 0)
          return p;
        same = 1;
        for (int b = 0; b < 4 && b < f.pli && b < p.length; b++)
          if (bytes[f.offset + 8 + b] !== packet_byte(p.serial, b))
            same = 0;
        if (same && p.port == f.port)
          return p;
        if (p.fate == MAYBE) begin
          resolve_drop(p);
          continue;
        end
        fail($sformatf("T-CONT %0d: frame does not start packet %0d (port 0x%04h, %0d bytes)", t, p.serial,
                       p.port, p.length));
        return null;
      end
      fail($sformatf("T-CONT %0d sends a frame (port 0x%04h, PLI %0d) with no packet queued", t, f.port, f.pli));
      return null;
    endfunction

    function void resolve_drop(packet_rec p);
      tcont_list list;
      list = lists[p.tcont];
      p.fate = DROP;
      drop_count++;
      if (p.complete) begin
        list.queued_bytes[1] -= p.length;
        list.complete_bytes[1] -= p.length;
      end
      list.queued_segments[0] -= segments_of(p.length);
      list.queued_segments[1] -= segments_of(p.length);
      list.remove(p.index);
      p.queued = 0;
    endfunction

    function void admit(packet_rec p);
      tcont_list list;
      list = lists[p.tcont];
      p.fate = ADMIT;
      if (p.complete) begin
        list.queued_bytes[1] -= p.length;
        list.queued_bytes[0] += p.length;
        list.complete_bytes[1] -= p.length;
        list.complete_bytes[0] += p.length;
      end
      list.queued_segments[1] -= segments_of(p.length);
    endfunction

    function void advance(int t, int bytes_sent);
      packet_rec p;
      tcont_list list;
      list = lists[t];
      p = packets[list.queue[0]];
      if (p.fate == MAYBE)
        admit(p);
      head_offset[t] += bytes_sent;
      sent[t] += bytes_sent;
      if (head_offset[t] == p.length) begin
        list.pop();
        list.queued_bytes[0] -= p.length;
        list.queued_segments[0] -= segments_of(p.length);
        p.queued = 0;
        head_offset[t] = 0;
      end
    endfunction

    // Unspent commit goes to later requests of t that may still wait, the rest back to the pool
    function void return_unspent(request_rec r);
      longint unspent_lo;
      longint unspent_hi;
      longint room_total;
      int t;
      t = r.tcont;
      unspent_lo = r.commit_lo - r.payload;
      unspent_hi = r.commit_hi - r.payload;
      room_total = 0;
      for (int i = r.index + 1; i < requests.size(); i++) begin
        request_rec w;
        w = requests[i];
        if (w.tcont != t || w.fate == DROP || w.ended)
          continue;
        w.commit_hi = min2(w.cap, w.commit_hi + unspent_hi);
        room_total += w.cap - w.commit_lo;
      end
      claims_hi[t] += unspent_hi;
      claims_lo[t] += max2(0, unspent_lo - room_total);

      // A DBRu request in the cycle before the last beat already counts the return
      for (int i = r.index + 1; i < requests.size(); i++)
        if (requests[i].tcont == t && !requests[i].dbru_done && requests[i].cycle + 1 >= r.last_beat)
          requests[i].snap_lo += max2(0, unspent_lo - room_total);
    endfunction

    function void count_beats(request_rec r, ref frame_rec frames[$], input longint first_cycle, input int beats);
      for (int b = 0; b < beats; b++) begin
        bit has_data;
        longint cycle;
        cycle = first_cycle + b;
        has_data = 0;
        foreach (frames[i])
          if (!frames[i].idle) begin
            int frame_end;
            frame_end = frames[i].offset + 8 + round4(frames[i].pli);
            if (frames[i].offset / 16 == b && cycle >= window_start && cycle < window_end)
              read_words += frames[i].words;
            if (frames[i].offset < 16 * (b + 1) && frame_end > 16 * b) begin
              has_data = 1;
              if (cycle >= window_start && cycle < window_end)
                data_bytes += min2(frame_end, 16 * (b + 1)) - max2(frames[i].offset, 16 * b);
            end
          end
        if (has_data && cycle >= window_start && cycle < window_end)
          data_beats++;
        if (!has_data && cycle >= window_start && cycle < window_end)
          note($sformatf("beat %0d of request %0d carries no data frame", b, r.index));
        if (has_data && b == 0 && !r.contended) begin
          int latency;
          latency = int'(first_cycle - r.cycle) + 1;
          if (latency > worst_uncontended)
            worst_uncontended = latency;
        end
      end
      if (!r.contended && r.commit_lo > 0 && (frames.size() == 0 || frames[0].idle))
        fail($sformatf("uncontended request %0d with commit %0d starts without data:%s", r.index, r.commit_lo,
                       shape_of(frames)));
    endfunction

    // FLUSH
    function void flush_command(int t);
      if (t >= num_tcont || enable[t] || flush_pending[t] || bist_running)
        return;
      flush_pending[t] = 1;
    endfunction

    // The flush runs once t's requests are done; its data never leaves
    function bit flush_ready(int t);
      return flush_pending[t] && outstanding_for(t) == 0;
    endfunction

    function void flush_finish(int t);
      unresolved += lists[t].queued_segments[1] > 0 ? maybes_of(t) : 0;
      clear_tcont(t);
    endfunction

    function int maybes_of(int t);
      int count;
      count = 0;
      foreach (lists[t].queue[i])
        if (packets[lists[t].queue[i]].fate == MAYBE)
          count++;
      return count;
    endfunction

    // END OF RUN
    // After an isolated grant that covered t's queue, maybes still queued were dropped
    function void settle(int t);
      int i;
      i = 0;
      while (i < lists[t].queue.size()) begin
        packet_rec p;
        p = packets[lists[t].queue[i]];
        if (p.fate == MAYBE && p.complete && (i > 0 || head_offset[t] == 0))
          resolve_drop(p);
        else
          i++;
      end
    endfunction

    function int maybe_count();
      int count;
      count = unresolved;
      for (int t = 0; t < num_tcont; t++)
        count += maybes_of(t);
      return count;
    endfunction

    // At rest the packet count of t settles its maybes when it leaves one reading
    function void resolve_by_count(int t, int count);
      int certain;
      int maybes;
      certain = 0;
      maybes = 0;
      foreach (lists[t].queue[i])
        if (packets[lists[t].queue[i]].fate == MAYBE)
          maybes++;
        else
          certain++;
      if (maybes == 0)
        return;
      if (count == certain) begin
        settle(t);
      end else if (count == certain + maybes) begin
        foreach (lists[t].queue[i])
          if (packets[lists[t].queue[i]].fate == MAYBE)
            admit(packets[lists[t].queue[i]]);
      end else if (count < certain || count > certain + maybes) begin
        fail($sformatf("T-CONT %0d holds %0d packets, model %0d to %0d", t, count, certain, certain + maybes));
      end
    endfunction

    // A maybe request with no burst long after the egress went quiet was dropped at the FIFO
    function void expire(longint cycle, longint quiet_since);
      while (next_burst < requests.size()) begin
        request_rec r;
        r = requests[next_burst];
        if (!r.burst || r.ended) begin
          next_burst++;
          continue;
        end
        if (r.fate != MAYBE || cycle - max2(quiet_since, r.cycle) < 64)
          return;
        r.fate = DROP;
        r.burst = 0;
        r.ended = 1;
        r.commit_hi = 0;
        overflow_seen = 1;
        next_burst++;
      end
    endfunction

  endclass

endpackage
