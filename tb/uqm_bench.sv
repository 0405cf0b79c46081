`timescale 1ns/1ps

package uqm_bench_pkg;

  import uqm_model_pkg::*;

  // REGISTER ADDRESSES
  localparam int ID = 12'h000;
  localparam int STATUS = 12'h001;
  localparam int STATUS_CLEAR = 12'h002;
  localparam int COMMAND = 12'h003;
  localparam int FREE_COUNT = 12'h004;
  localparam int DROP_COUNT = 12'h005;
  localparam int ERROR_COUNT = 12'h006;
  localparam int UNKNOWN_COUNT = 12'h007;
  localparam int BIST_FAIL = 12'h008;
  localparam int CONFIG = 12'h009;
  localparam int TCONT_CFG = 12'h100;
  localparam int TCONT_THRESHOLD = 12'h140;
  localparam int TCONT_BYTES = 12'h180;
  localparam int TCONT_PACKETS = 12'h1C0;

  localparam int INIT_BUSY = 0;
  localparam int BIST_BUSY = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_REFUSED = 3;
  localparam int FLUSH_BUSY = 4;
  localparam int FLUSH_DONE = 5;
  localparam int ALLOC_OVERFLOW = 6;
  localparam int DQ_IDLE = 7;
  localparam int ENQ_IDLE = 8;

  localparam int INIT_CYCLES = 512;
  localparam int READY_STALL = 64;        // longest in_ready low in traffic, a few staging-full cycles allowed
  localparam int REG_BOUND = 4;

  class uqm_bench;

    virtual uqm_pins vif;
    real period_ns;
    real test_period_ns;

    function new(virtual uqm_pins pins, real period, real test_period);
      vif = pins;
      period_ns = period;
      test_period_ns = test_period;
    endfunction

    // BENCH STATE
    uqm_model model = new();
    string test_name = "workload";
    int seed = 1;
    int bench_errors = 0;
    longint watchdog = 400000;

    bit core_reset = 1'b1;                 // rst_n low, the model holds nothing
    longint reset_release = 0;             // first cycle that ends with rst_n high
    bit traffic_ready = 1'b0;              // init done, requests are served
    bit cfg_hold = 1'b0;                   // no SOP and no request near a configuration write
    bit flush_active = 1'b0;
    int ready_low = 0;                     // cycles since in_ready was last high
    int ready_low_total = 0;
    // From an accepted bist_start until traffic is served again, in_ready may rise only once: at the end of the
    // free list's initialisation that follows BIST.
    bit bist_window = 1'b0;
    bit bist_ready_rose = 1'b0;
    logic bist_ready_last;

    function void error(string text);
      bench_errors++;
      if (bench_errors <= 20)
        $display("ERROR cycle %0d: %s", vif.cycle, text);
    endfunction

    // INGRESS DRIVER
    typedef struct {
      int tcont;
      int port;
      int length;
      int gap;                             // idle cycles before the SOP
      longint at;                          // earliest cycle of the SOP
      int bubble_percent;                      // chance of a bubble inside the packet
      int first_beat;                      // above 0: a headless tail, not an SOP
    } packet_item_t;

    packet_item_t ingress_queue[$];
    bit packet_active = 1'b0;
    bit packet_orphan = 1'b0;
    packet_item_t current;
    int current_serial = 0;
    int current_index = -1;
    int current_beat = 0;
    int current_beats = 0;
    int gap_left = 0;
    int next_serial = 1;
    longint window_beats = 0;
    longint window_stalls = 0;             // a beat offered and not taken

    function logic [127:0] beat_data(int serial, int length, int beat);
      logic [127:0] data;
      for (int b = 0; b < 16; b++) begin
        int index;
        index = 16 * beat + b;
        data[127 - 8 * b -: 8] = index < length ? packet_byte(serial, index) : 8'($urandom);
      end
      return data;
    endfunction

    task drive_ingress_idle();
      vif.in_valid <= 1'b0;
      vif.in_data <= {$urandom, $urandom, $urandom, $urandom};
      vif.in_sop <= 1'($urandom);
      vif.in_eop <= 1'($urandom);
      vif.in_empty <= 4'($urandom);
      vif.in_tcont <= 5'($urandom);
      vif.in_port_id <= 16'($urandom);
    endtask

    task drive_ingress();
      if (!packet_active && ingress_queue.size() > 0) begin
        if (gap_left == 0 && vif.cycle >= ingress_queue[0].at && (!cfg_hold || ingress_queue[0].first_beat > 0)) begin
          current = ingress_queue.pop_front();
          packet_active = 1'b1;
          packet_orphan = current.first_beat > 0;
          current_serial = next_serial++;
          current_beat = current.first_beat;
          current_beats = (current.length + 15) / 16;
          current_index = -1;
          if (ingress_queue.size() > 0)
            gap_left = ingress_queue[0].gap;
        end else if (gap_left > 0) begin
          gap_left--;
        end
      end

      if (!packet_active || (current_beat == 0 && cfg_hold) ||
          (current.bubble_percent > 0 && $urandom_range(99) < current.bubble_percent)) begin
        drive_ingress_idle();
        return;
      end

      vif.in_valid <= 1'b1;
      vif.in_data <= beat_data(current_serial, current.length, current_beat);
      vif.in_sop <= !packet_orphan && current_beat == 0;
      vif.in_eop <= current_beat == current_beats - 1;
      vif.in_empty <= current_beat == current_beats - 1 ? 4'(16 * current_beats - current.length) : 4'($urandom);
      vif.in_tcont <= current_beat == 0 ? 5'(current.tcont) : 5'($urandom);
      vif.in_port_id <= current_beat == 0 ? 16'(current.port) : 16'($urandom);

      if (!vif.in_ready && vif.cycle >= model.window_start && vif.cycle < model.window_end)
        window_stalls++;
      if (vif.in_ready) begin
        if (vif.cycle >= model.window_start && vif.cycle < model.window_end)
          window_beats++;
        if (!packet_orphan && current_beat == 0) begin
          current_index = model.packet_start(current_serial, current.tcont, current.port, current.length, vif.cycle);
        end
        if (current_beat == current_beats - 1) begin
          if (!packet_orphan)
            model.packet_end(current_index, vif.cycle);
          packet_active = 1'b0;
        end
        current_beat++;
      end
    endtask

    // A reset cuts the packet; its remaining beats become a headless tail
    function void ingress_cut();
      if (packet_active) begin
        if (current_index >= 0)
          model.packet_abandon(current_index);
        packet_orphan = 1'b1;
        if (current_beat == 0)
          packet_active = 1'b0;
      end
    endfunction

    // ALLOCATION DRIVER
    typedef struct {
      int alloc_id;
      int size;
      bit dbru;
      longint at;
    } alloc_item_t;

    alloc_item_t alloc_queue[$];
    int alloc_limit = 6;

    task drive_allocation();
      bit contended;
      if (alloc_queue.size() > 0 && vif.cycle >= alloc_queue[0].at && !cfg_hold &&
          (alloc_queue[0].size == 0 || model.outstanding() < alloc_limit)) begin
        alloc_item_t item;
        item = alloc_queue.pop_front();
        vif.al_valid <= 1'b1;
        vif.al_alloc_id <= 14'(item.alloc_id);
        vif.al_size <= 14'(item.size);
        vif.al_dbru <= item.dbru;
        contended = model.outstanding() > 0 || egress_busy || last_burst_end >= vif.cycle - 1 || flush_active;
        if (traffic_ready)
          model.request(item.alloc_id, item.size, item.dbru, vif.cycle, contended);
        return;
      end
      vif.al_valid <= 1'b0;
      vif.al_alloc_id <= 14'($urandom);
      vif.al_size <= 14'($urandom);
      vif.al_dbru <= 1'($urandom);
    endtask

    // EGRESS AND DBRU MONITORS
    bit egress_busy = 1'b0;
    int burst_holes = 0;
    longint last_burst_end = -100;
    longint burst_first = 0;
    int burst_beats = 0;
    logic [7:0] burst_bytes[$];

    function void monitor_egress();
      if (!vif.eg_valid) begin
        if (vif.cycle >= model.window_start && vif.cycle < model.window_end)
          model.note("no egress beat in the window");
        if (vif.eg_start || vif.eg_end)
          error($sformatf("eg_start %b eg_end %b without eg_valid", vif.eg_start, vif.eg_end));
        if (egress_busy) begin
          error("gap inside a burst");
          burst_holes++;
        end
        egress_busy = 1'b0;
        return;
      end

      if (!egress_busy) begin
        if (!vif.eg_start)
          error("burst beat without eg_start");
        egress_busy = 1'b1;
        burst_first = vif.cycle;
        burst_beats = 0;
        burst_bytes.delete();
        model.burst_start(vif.cycle);
      end else if (vif.eg_start) begin
        error("eg_start inside a burst");
      end

      if (!vif.eg_end && vif.eg_keep !== 4'b1111)
        error($sformatf("keep %04b before the last beat", vif.eg_keep));
      if (!(vif.eg_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        error($sformatf("keep %04b", vif.eg_keep));
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] word;
        word = vif.eg_data[127 - 32 * lane -: 32];
        if (vif.eg_keep[lane]) begin
          for (int b = 0; b < 4; b++)
            burst_bytes.push_back(word[31 - 8 * b -: 8]);
        end else if (word !== 32'b0) begin
          error($sformatf("lane %0d without keep carries 0x%08h", lane, word));
        end
      end
      burst_beats++;
      model.burst_beat();

      if (vif.eg_end) begin
        model.burst(burst_bytes, burst_first, vif.cycle, burst_beats, vif.eg_keep);
        egress_busy = 1'b0;
        last_burst_end = vif.cycle;
      end
    endfunction

    function void monitor_dbru();
      if (vif.dbru_valid)
        model.dbru(vif.dbru_data, vif.cycle);
      model.dbru_deadline(vif.cycle);
      model.burst_deadline(vif.cycle);
      if (!egress_busy)
        model.expire(vif.cycle, last_burst_end);
    endfunction

    // CYCLE LOOP

    task cycle_loop();
      forever begin
        @(negedge vif.clk);
        model.now = vif.cycle;
        if (!vif.rst_n) begin
          if (!core_reset) begin
            core_reset = 1'b1;
            traffic_ready = 1'b0;
            bist_window = 1'b0;
            model.reset_state();
            ingress_cut();
            egress_busy = 1'b0;
          end
          if ({vif.in_ready, vif.eg_valid, vif.eg_start, vif.eg_end, vif.eg_keep, vif.dbru_valid, vif.reg_ack} !== 10'b0)
            error("control output not 0 in reset");
          drive_ingress_idle();
          vif.al_valid <= 1'b0;
        end else begin
          core_reset = 1'b0;
          if (vif.cycle < reset_release + 2 + INIT_CYCLES - 8 && vif.in_ready !== 1'b0)
            error("in_ready high while the free list initialises");
          if (!bist_window && model.bist_running && !traffic_ready) begin
            bist_window = 1'b1;
            bist_ready_rose = 1'b0;
            bist_ready_last = vif.in_ready;
          end else if (bist_window) begin
            if (bist_ready_rose && vif.in_ready !== 1'b1) begin
              error("in_ready high and then low again between a BIST start and the end of the initialisation after it");
              bist_window = 1'b0;
            end
            if (vif.in_ready === 1'b1 && bist_ready_last !== 1'b1)
              bist_ready_rose = 1'b1;
            bist_ready_last = vif.in_ready;
            if (traffic_ready)
              bist_window = 1'b0;
          end
          if (vif.cycle >= reset_release + 2) begin
            if ($isunknown({vif.in_ready, vif.eg_valid, vif.eg_start, vif.eg_end, vif.dbru_valid, vif.reg_ack}))
              error("control output unknown after reset");
            ready_low = vif.in_ready ? 0 : ready_low + 1;
            if (traffic_ready && !vif.in_ready)
              ready_low_total++;
            if (traffic_ready && ready_low > READY_STALL)
              error($sformatf("in_ready low for %0d cycles", ready_low));
            monitor_egress();
            monitor_dbru();
          end
          drive_ingress();
          drive_allocation();
        end
        if (vif.cycle > watchdog) begin
          error($sformatf("watchdog: %0d packets and %0d requests to send, %0d bursts outstanding, reg_req %b",
                          ingress_queue.size() + packet_active, alloc_queue.size(), model.outstanding(), vif.reg_req));
          finish_run();
        end
        if (model.errors + bench_errors > 20)
          finish_run();
      end
    endtask

    // REGISTER PORT
    bit reg_busy = 1'b0;
    logic ack_before = 1'b0;

    task ack_monitor();
      forever begin
        @(negedge vif.clk);
        if (vif.rst_n && vif.cycle >= reset_release + 2 && vif.reg_ack === 1'b1 && (!reg_busy || ack_before === 1'b1))
          error("reg_ack without a transfer");
        ack_before = vif.reg_ack;
      end
    endtask

    task reg_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] value);
      longint first;
      longint deadline;
      bit hold;
      hold = write && (address >= TCONT_CFG && address < TCONT_BYTES);
      if (hold) begin
        cfg_hold = 1'b1;
        @(negedge vif.clk);
      end
      @(negedge vif.clk);
      vif.reg_req <= 1'b1;
      vif.reg_we <= write;
      vif.reg_addr <= 12'(address);
      vif.reg_wdata <= data;
      reg_busy = 1'b1;
      first = vif.cycle;
      value = 'x;
      forever begin
        @(negedge vif.clk);
        deadline = (first > reset_release + 2 ? first : reset_release + 2) + REG_BOUND;
        if (vif.reg_ack === 1'b1 && vif.rst_n) begin
          value = vif.reg_rdata;
          if (write && vif.reg_rdata !== 32'b0)
            error($sformatf("write to 0x%03h acknowledged with data 0x%08h", address, vif.reg_rdata));
          break;
        end
        if (vif.cycle > deadline && vif.rst_n && vif.cycle > reset_release + 2) begin
          error($sformatf("no acknowledge for 0x%03h", address));
          break;
        end
      end
      if (write)
        apply_write(address, data);
      @(negedge vif.clk);
      vif.reg_req <= 1'b0;
      vif.reg_we <= 1'($urandom);
      vif.reg_addr <= 12'($urandom);
      vif.reg_wdata <= $urandom;
      reg_busy = 1'b0;
      if (hold) begin
        repeat (3) @(negedge vif.clk);
        cfg_hold = 1'b0;
      end
    endtask

    function void apply_write(int address, logic [31:0] data);
      model.note($sformatf("write 0x%08h to 0x%03h", data, address));
      if (address >= TCONT_CFG && address < TCONT_CFG + model.num_tcont)
        model.write_cfg(address - TCONT_CFG, data[31], data[13:0]);
      if (address >= TCONT_THRESHOLD && address < TCONT_THRESHOLD + model.num_tcont)
        model.write_threshold(address - TCONT_THRESHOLD, data[15:0]);
      if (address == COMMAND && data[1])
        model.flush_command(data[12:8]);
    endfunction

    task reg_write(int address, logic [31:0] data);
      logic [31:0] unused;
      reg_access(1'b1, address, data, unused);
    endtask

    task reg_read(int address, output logic [31:0] value);
      reg_access(1'b0, address, 32'($urandom), value);
    endtask

    task reg_expect(int address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected,
                        mask));
    endtask

    // Compare as signed, because the model's low bound can fall below 0 when maybes count as held
    task reg_expect_range(int address, longint low, longint high, string name);
      logic [31:0] value;
      longint number;
      reg_read(address, value);
      number = longint'({32'b0, value});
      if ($isunknown(value) || number < low || number > high)
        error($sformatf("%s reads %0d, expected %0d..%0d", name, value, low, high));
    endtask

    // COMMON STEPS
    task finish_run();
      int total;
      total = model.errors + bench_errors;
      $display("%0d cycles, %0d packets, %0d requests, %0d bursts; frames: %0d data (%0d cut), %0d underrun, %0d fill",
               vif.cycle, model.packets.size(), model.requests.size(), model.bursts_seen, model.data_frames,
               model.cut_fragments, model.underrun_frames, model.idle_frames);
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", total, test_name);
      $finish;
    endtask

    // Both edges fall a quarter period after a clock edge, so cycle r below is the one that rst_n rises in
    task pulse_reset(int low_cycles);
      @(posedge vif.clk);
      #(period_ns / 4.0);
      vif.rst_n = 1'b0;
      repeat (low_cycles) @(posedge vif.clk);
      #(period_ns / 4.0);
      vif.rst_n = 1'b1;
      reset_release = vif.cycle;
    endtask

    task wait_init(bit after_reset = 1'b1);
      logic [31:0] status;
      longint start;
      start = vif.cycle;
      reg_read(STATUS, status);
      if (after_reset && status !== 32'h181)
        error($sformatf("STATUS 0x%03h after reset, expected 0x181", status));
      while (status[INIT_BUSY]) begin
        reg_read(STATUS, status);
        if (vif.cycle - start > 4 * INIT_CYCLES) begin
          error("init_busy never falls");
          break;
        end
      end
      repeat (2) @(negedge vif.clk);
      if (!vif.in_ready)
        error("in_ready low after init");
      traffic_ready = 1'b1;
    endtask

    task start_core();
      logic [31:0] tconts;
      // Both resets start high and fall before the first clock edge, so that their assertion is an edge that
      // clears flops whose start value is random.
      #1;
      vif.test_rst_n = 1'b0;
      vif.rst_n = 1'b0;
      repeat (6) @(posedge vif.clk);
      #(period_ns / 4.0);
      vif.test_rst_n = 1'b1;
      vif.rst_n = 1'b1;
      reset_release = vif.cycle;
      wait_init();
      reg_expect(ID, 32'h55514D01);
      reg_read(CONFIG, tconts);
      if (tconts < 16 || tconts > 32)
        error($sformatf("CONFIG reads %0d T-CONTs", tconts));
      else
        model.num_tcont = tconts;
    endtask

    function int id_of(int t);
      return 16'h0100 + 37 * t;
    endfunction

    function int port_of(int t, int k);
      return 16'h1000 + 16 * t + k;
    endfunction

    task enable(int t, int id = -1);
      reg_write(TCONT_CFG + t, {1'b1, 17'b0, 14'(id < 0 ? id_of(t) : id)});
    endtask

    task disable_tcont(int t);
      reg_write(TCONT_CFG + t, {18'b0, 14'(model.alloc_id[t])});
    endtask

    task send(int t, int length, int port = -1, int gap = 0, int bubble = 0);
      packet_item_t item;
      item.tcont = t;
      item.port = port < 0 ? port_of(t, 0) : port;
      item.length = length;
      item.gap = gap;
      item.at = 0;
      item.bubble_percent = bubble;
      item.first_beat = 0;
      ingress_queue.push_back(item);
    endtask

    task grant(int id, int size, bit dbru = 1'b0, longint at = 0);
      alloc_item_t item;
      item.alloc_id = id;
      item.size = size;
      item.dbru = dbru;
      item.at = at;
      alloc_queue.push_back(item);
    endtask

    task wait_ingress();
      while (ingress_queue.size() > 0 || packet_active)
        @(negedge vif.clk);
    endtask

    task wait_egress();
      while (alloc_queue.size() > 0 || model.outstanding() > 0 || model.dbru_pending() || egress_busy)
        @(negedge vif.clk);
    endtask

    // Quiet for 40 cycles: appends and returned commits have all landed
    task settle();
      wait_ingress();
      wait_egress();
      repeat (40) @(negedge vif.clk);
    endtask

    // Isolated grant, after everything before it has left
    task grant_alone(int id, int size, bit dbru = 1'b1);
      settle();
      grant(id, size, dbru);
      wait_egress();
    endtask

    // Grant every T-CONT until its queue is empty; maybes left behind were dropped
    task drain(int rounds = 8);
      for (int round = 0; round < rounds; round++) begin
        int granted[MAX_TCONT];
        bit any;
        any = 1'b0;
        settle();
        for (int t = 0; t < model.num_tcont; t++) begin
          granted[t] = -1;
          if (model.lists[t].queue.size() > 0 && model.match(model.alloc_id[t]) == t) begin
            longint bytes;
            bytes = model.unsent_bytes(t, 1);
            granted[t] = model.requests.size() + alloc_queue.size();
            grant(model.alloc_id[t], int'(min2(16383, (bytes + 24 * model.lists[t].queue.size()) / 4 + 8)));
            any = 1'b1;
          end
        end
        wait_egress();
        // a maybe left behind by a burst that ended with room to spare was dropped
        for (int t = 0; t < model.num_tcont; t++)
          if (granted[t] >= 0 && granted[t] < model.requests.size() && model.requests[granted[t]].room_left >= 12)
            model.settle(t);
        if (!any)
          break;
      end
      settle();
    endtask

    // Registers against the model when all is quiet
    task check_quiet(string where);
      logic [31:0] value;
      int maybes;
      settle();
      for (int t = 0; t < model.num_tcont; t++)
        if (model.maybes_of(t) > 0) begin
          reg_read(TCONT_PACKETS + t, value);
          model.resolve_by_count(t, value);
        end
      maybes = model.maybe_count();
      for (int t = 0; t < model.num_tcont; t++) begin
        bit certain;
        certain = 1'b1;
        foreach (model.lists[t].queue[i])
          if (model.packets[model.lists[t].queue[i]].fate == MAYBE)
            certain = 1'b0;
        reg_read(TCONT_BYTES + t, value);
        if (certain && value !== {16'b0, 16'(model.unsent_bytes(t, 0))})
          error($sformatf("%s: TCONT_BYTES[%0d] 0x%08h, expected queued %0d committed 0", where, t, value,
                          model.unsent_bytes(t, 0)));
        if (!certain && value[31:16] !== 16'b0)
          error($sformatf("%s: TCONT_BYTES[%0d] 0x%08h, committed not 0", where, t, value));
        reg_read(TCONT_PACKETS + t, value);
        if (certain && value !== model.unsent_packets(t))
          error($sformatf("%s: TCONT_PACKETS[%0d] %0d, expected %0d", where, t, value, model.unsent_packets(t)));
      end
      reg_expect_range(FREE_COUNT, SEGMENTS - model.segments_queued(1), SEGMENTS - model.segments_queued(0),
                       {where, ": FREE_COUNT"});
      reg_expect_range(DROP_COUNT, model.drop_count, model.drop_count + maybes, {where, ": DROP_COUNT"});
      reg_expect(ERROR_COUNT, model.error_count);
      reg_expect(UNKNOWN_COUNT, model.unknown_count);
      reg_read(STATUS, value);
      if (!value[DQ_IDLE] || !value[ENQ_IDLE] || value[INIT_BUSY] || value[BIST_BUSY] || value[FLUSH_BUSY])
        error($sformatf("%s: STATUS 0x%03h is not idle", where, value));
      if (!model.overflow_maybe && value[ALLOC_OVERFLOW] !== model.overflow_seen)
        error($sformatf("%s: alloc_overflow %b, expected %b", where, value[ALLOC_OVERFLOW], model.overflow_seen));
    endtask

    // TESTS
    // Background traffic
    bit feeding = 1'b0;
    bit granting = 1'b0;
    int feed_tconts[$];
    int feed_min = 64;
    int feed_max = 2048;
    int feed_gap = 0;
    int feed_bubble = 0;
    int grant_size = 256;
    int grant_depth = 3;
    int grant_sizes[$];                    // sizes in turn instead of grant_size
    int dbru_every = 4;                    // 0 asks for no DBRu

    task feeder();
      while (feeding) begin
        if (ingress_queue.size() < 2) begin
          int t;
          t = feed_tconts[$urandom_range(feed_tconts.size() - 1)];
          send(t, $urandom_range(feed_max, feed_min), port_of(t, $urandom_range(3)), feed_gap, feed_bubble);
        end
        @(negedge vif.clk);
      end
    endtask

    // Back-to-back grants, always to the T-CONT with the largest backlog
    task granter();
      while (granting) begin
        if (model.outstanding() < grant_depth && alloc_queue.size() == 0) begin
          int best;
          int size;
          longint most;
          best = feed_tconts[0];
          most = -1;
          foreach (feed_tconts[i]) begin
            int t;
            longint backlog;
            t = feed_tconts[i];
            backlog = model.unsent_bytes(t, 0) - model.open_commit(t, model.requests.size());
            if (backlog > most) begin
              most = backlog;
              best = t;
            end
          end
          size = grant_sizes.size() > 0 ? grant_sizes[model.requests.size() % grant_sizes.size()] : grant_size;
          grant(model.alloc_id[best], size, dbru_every > 0 && model.requests.size() % dbru_every == 0);
        end
        @(negedge vif.clk);
      end
    endtask

    function int permille(longint count, longint cycles);
      return int'(count * 1000 / cycles);
    endfunction

    task open_window(int cycles);
      model.window_start = vif.cycle + 1;
      model.window_end = vif.cycle + 1 + cycles;
      model.data_beats = 0;
      model.data_bytes = 0;
      model.read_words = 0;
      window_beats = 0;
      window_stalls = 0;
      repeat (cycles + 1) @(negedge vif.clk);
    endtask

    task measure(int cycles, string prefix);
      open_window(cycles);
      granting = 1'b0;
      feeding = 1'b0;
      // bursts granted in the window leave shortly after it
      wait_egress();
      $display("FIGURE %senqueue_permille %0d", prefix, permille(window_beats, cycles));
      $display("%0d of %0d cycles offered a beat that did not move", window_stalls, cycles);

      // A beat counts as dequeued when it carries bytes of a data frame. The ports cannot show bank reads, so a
      // read is counted for each 16-byte buffer word that a frame's payload touches, a resumed word once more.
      $display("FIGURE %sdequeue_permille %0d", prefix, permille(model.data_beats, cycles));
      $display("FIGURE %sdata_share_permille %0d", prefix, permille(model.data_bytes, 16 * cycles));
      $display("FIGURE %sread_permille %0d", prefix, permille(model.read_words, cycles));
    endtask

    // WORKLOAD
    // Every other T-CONT, so that the fed ones stay backlogged and the upper half is used
    task test_workload();
      for (int t = 0; t < model.num_tcont; t += 2) begin
        enable(t);
        feed_tconts.push_back(t);
      end

      // queues build up with no grants
      feeding = 1'b1;
      fork
        feeder();
      join_none
      repeat (1100) @(negedge vif.clk);

      // latency without contention, one probe per T-CONT
      foreach (feed_tconts[i]) begin
        int t;
        t = feed_tconts[i];
        while (egress_busy || model.outstanding() > 0 || last_burst_end >= vif.cycle - 2)
          @(negedge vif.clk);
        grant(id_of(t), 16, 1'b1);
        repeat (2) @(negedge vif.clk);
        wait_egress();
      end

      // sustained window
      granting = 1'b1;
      fork
        granter();
      join_none
      repeat (300) @(negedge vif.clk);
      measure(16000, "");
      if (window_stalls > 0)
        error($sformatf("%0d ingress beats waited in the sustained window", window_stalls));
      if (model.data_beats < 16000)
        error($sformatf("%0d of 16000 cycles in the sustained window carried no data frame",
                        16000 - model.data_beats));
      $display("FIGURE first_word_latency_cycles %0d", model.worst_uncontended);
      $display("FIGURE dbru_latency_cycles %0d", model.worst_dbru);

      drain();
      check_quiet("workload");
    endtask

    // RANDOM TRAFFIC
    task random_sender(int cycles);
      longint stop;
      stop = vif.cycle + cycles;
      while (vif.cycle < stop) begin
        if (ingress_queue.size() < 2) begin
          int t;
          int length;
          int pick;
          pick = $urandom_range(99);
          t = pick < 4 ? $urandom_range(31, model.num_tcont) : $urandom_range(model.num_tcont - 1);
          pick = $urandom_range(99);
          if (pick < 10)
            length = $urandom_range(16, 1);
          else if (pick < 80)
            length = $urandom_range(1500, 17);
          else if (pick < 95)
            length = $urandom_range(2048, 1501);
          else
            length = $urandom_range(2120, 2049);
          send(t, length, port_of(t % model.num_tcont, $urandom_range(3)),
               $urandom_range(3) == 0 ? $urandom_range(20) : 0, $urandom_range(3) == 0 ? 20 : 0);
        end
        @(negedge vif.clk);
      end
    endtask

    task random_granter(int cycles);
      longint stop;
      stop = vif.cycle + cycles;
      while (vif.cycle < stop) begin
        if (alloc_queue.size() == 0) begin
          int id;
          int size;
          int pick;
          pick = $urandom_range(99);
          if (pick < 80)
            id = id_of($urandom_range(model.num_tcont - 1));
          else if (pick < 90)
            id = model.alloc_id[$urandom_range(model.num_tcont - 1)];
          else
            id = $urandom_range(16383);
          pick = $urandom_range(99);
          if (pick < 8)
            size = 0;
          else if (pick < 12)
            size = 1;
          else if (pick < 40)
            size = $urandom_range(40, 2);
          else if (pick < 95)
            size = $urandom_range(700, 41);
          else
            size = $urandom_range(3000, 701);
          grant(id, size, $urandom_range(1), vif.cycle + $urandom_range(40));
        end
        @(negedge vif.clk);
      end
    endtask

    // One configuration change in the middle of random traffic
    task random_change();
      int t;
      t = $urandom_range(model.num_tcont - 1);
      case ($urandom_range(4))
        0: reg_write(TCONT_THRESHOLD + t, $urandom_range(9000, 500));
        1: reg_write(TCONT_THRESHOLD + t, 16'hFFFF);
        2: disable_tcont(t);
        3: enable(t, $urandom_range(3) == 0 ? id_of($urandom_range(9)) : id_of(t));
        default: enable(t);
      endcase
    endtask

    task test_random();
      for (int t = 0; t < model.num_tcont - 1; t++)
        enable(t);
      reg_write(TCONT_THRESHOLD + 2, 3000);
      reg_write(TCONT_THRESHOLD + 3, 8000);
      alloc_limit = 6;

      for (int phase = 0; phase < 8; phase++) begin
        fork
          random_sender(4000);
          random_granter(4000);
          begin
            repeat (1000 + $urandom_range(2000)) @(negedge vif.clk);
            random_change();
          end
        join
        if (phase % 3 == 2) begin
          drain();
          check_quiet($sformatf("random, phase %0d", phase));
        end
      end
      for (int t = 0; t < model.num_tcont; t++)
        enable(t);
      drain();
      check_quiet("random");
    endtask

    // R1: RESUME AT EVERY OFFSET CLASS
    task test_resume();
      int classes;
      enable(0);
      enable(1);

      // a long packet cut after 392 bytes, its segments left around while another T-CONT churns
      send(0, 1500, 16'h0123);
      send(0, 700, 16'h0124);
      settle();
      grant_alone(id_of(0), (392 + 8) / 4);
      for (int i = 0; i < 12; i++)
        send(1, 100 + 97 * i);
      settle();
      drain();
      grant_alone(id_of(0), 30);

      // 68-byte steps walk the resume offset through all 16 classes
      for (int i = 0; i < 18; i++)
        grant_alone(id_of(0), (68 + 8) / 4);
      // 60-byte steps walk them backwards, through the last word of each segment
      send(0, 2048, 16'h0125);
      for (int i = 0; i < 20; i++)
        grant_alone(id_of(0), (60 + 8) / 4);
      // odd sizes, data spread over several frames
      send(0, 333, 16'h0126);
      send(0, 1, 16'h0127);
      send(0, 46, 16'h0128);
      for (int i = 0; i < 12; i++)
        grant_alone(id_of(0), 9 + 7 * i);
      drain();

      // unspent commit with nothing waiting
      // Ten 5-byte packets commit 50 bytes of an 80-byte burst with room for five frames at most. Every burst
      // returns commit while the FIFO entries of earlier requests still have 22 bytes of headroom, and the one
      // request of T-CONT 1 halfway moves the later requests to the other FIFO slots.
      for (int round = 0; round < 20; round++) begin
        for (int i = model.lists[0].queue.size(); i < 10; i++)
          send(0, 5, port_of(0, i % 4));
        grant_alone(id_of(0), 20);
        if (round == 9)
          grant_alone(id_of(1), 3);
      end

      // the same with 2 to 8 requests waiting
      for (int depth = 2; depth <= 8; depth++) begin
        for (int i = model.lists[0].queue.size(); i < 10; i++)
          send(0, 5, port_of(0, i % 4));
        settle();
        for (int i = 0; i < depth; i++)
          grant(id_of(0), i % 3 == 2 ? 1 : 20, 1'b1);
        wait_egress();
      end
      drain();

      // Two T-CONTs of 96-byte packets with grants cut inside word 1, each followed at once by the other T-CONT's
      // grant, so that a burst start reads a bank that the burst before read in the previous cycle
      for (int i = 0; i < 6; i++) begin
        send(0, 96, port_of(0, i % 4));
        send(1, 96, port_of(1, i % 4));
      end
      for (int i = 0; i < 12; i++) begin
        settle();
        grant(id_of(0), 9, 1'b1);
        grant(id_of(1), i % 3 == 2 ? 10 : 9, 1'b1);
        wait_egress();
      end
      drain();

      classes = 0;
      for (int c = 0; c < 16; c++)
        classes += model.resume_classes[c];
      if (classes != 16)
        error($sformatf("only %0d of 16 resume offset classes reached", classes));
      $display("FIGURE resume_first_word_latency_cycles %0d", model.worst_uncontended);
      check_quiet("resume");
    endtask

    // R2: FILL FOR EVERY SIZE RESIDUE
    task test_fill();
      int lengths[$] = '{60, 56, 52, 100, 101, 102, 103, 64, 65, 1, 2, 3, 4, 5, 200, 1500, 7, 9, 31, 77};
      enable(0);
      enable(1);

      // empty T-CONT, unknown Alloc-ID: fill alone
      for (int size = 0; size <= 41; size++)
        grant_alone(id_of(1), size);
      foreach (lengths[i])
        grant_alone(16'h3FFF, lengths[i]);

      // backlogged T-CONT: every residue, with packets ending near the burst end
      foreach (lengths[i])
        send(0, lengths[i], port_of(0, i % 4));
      for (int size = 2; size <= 45; size++) begin
        if (model.lists[0].queue.size() < 4)
          foreach (lengths[i])
            send(0, lengths[i], port_of(0, i % 4));
        grant_alone(id_of(0), size);
      end
      drain();

      // past the 16,380-byte PLI limit
      grant_alone(id_of(1), 4097);
      grant_alone(id_of(1), 4098);
      grant_alone(id_of(1), 4099);
      grant_alone(16'h3FFE, 8195);
      send(0, 2000);
      send(0, 1999);
      grant_alone(id_of(0), 4100);
      grant_alone(id_of(1), 16383);

      back_to_back_shapes();

      // 16-byte grants on a 68-byte packet, isolated and then back to back
      send(0, 68);
      for (int i = 0; i < 10; i++)
        grant_alone(id_of(0), 4);
      send(0, 68);
      settle();
      for (int i = 0; i < 10; i++)
        grant(id_of(0), 4, 1'b1);
      wait_egress();
      drain();
      check_quiet("fill");
    endtask

    // E5: BACK-TO-BACK BURSTS IN EACH SHAPE
    // 120-byte packets leave as 32-word frames, so a grant of 32 words ends with no fill, one of 34 words with a
    // fill of one step, and 35 to 50 words put the end of the last fill step at every lane, among them two full
    // beats and part of a third. Last, 5-byte packets leave most of each commit unspent, and its transfer to the
    // waiting requests runs while the next burst starts. Three requests are kept waiting, so each is made well
    // ahead and its burst must follow the previous one at once.
    task back_to_back(int length, int size, int grants);
      int checked;
      for (int i = 0; i < grants + 2; i++)
        send(0, length, port_of(0, i % 4));
      settle();
      checked = model.gap_checked;
      for (int i = 0; i < grants; i++) begin
        while (model.outstanding() >= 3 || alloc_queue.size() > 0)
          @(negedge vif.clk);
        grant(id_of(0), size, 1'b1);
      end
      wait_egress();
      if (model.gap_checked - checked < grants - 2)
        error($sformatf("back to back, %0d-byte packets, %0d words: %0d bursts under the rule", length, size,
                        model.gap_checked - checked));
      drain();
    endtask

    task back_to_back_shapes();
      back_to_back(120, 32, 10);
      back_to_back(120, 34, 10);
      for (int size = 35; size <= 50; size++)
        back_to_back(120, size, 5);
      back_to_back(5, 32, 10);
    endtask

    // R3: SHORT PACKETS
    // Each length gets three windows: its backlog arriving with no grant, the backlog leaving through back-to-back
    // grants with nothing arriving, and packets offered in every cycle while grants follow back to back. The run
    // fails below the floors of the table, per 1,000 cycles, which release 1.0 meets. A 0 only records the figure,
    // and the goals of the sign-off configuration hold the bounds of those lengths.
    typedef struct {
      int length;
      string prefix;
      int backlog;                         // packets queued for the first two windows
      int enqueue_alone;                   // floors
      int enqueue;
      int dequeue;                         // egress alone and both ways
      int data_share;
    } short_case_t;

    localparam int ALONE_CYCLES = 160;
    localparam int EGRESS_CYCLES = 320;
    localparam int EGRESS_LEAD = 32;

    short_case_t short_cases[$] = '{
      '{16, "short65_beats1_", 400, 0, 0, 0, 0},
      '{32, "short65_beats2_", 250, 1000, 0, 1000, 0},
      '{48, "short65_beats3_", 200, 1000, 1000, 1000, 0},
      '{64, "short65_beats4_", 200, 1000, 1000, 1000, 0},
      '{20, "short65_bytes20_", 400, 0, 0, 0, 0},
      '{24, "short65_bytes24_", 400, 0, 0, 0, 0},
      '{28, "short65_bytes28_", 300, 0, 0, 0, 0},
      '{65, "short65_", 150, 1000, 1000, 1000, 950}
    };

    function void floor_check(string figure, longint count, int cycles, int floor);
      if (count * 1000 < longint'(floor) * cycles)
        error($sformatf("%s %0d per 1,000 cycles, below %0d", figure, permille(count, cycles), floor));
    endfunction

    task short_window(short_case_t c);
      int together_cycles;
      string prefix;
      prefix = c.prefix;
      for (int i = 0; i < c.backlog; i++)
        send(0, c.length, port_of(0, i % 4));

      // ingress alone: the backlog arrives with no grant, so no bank is read
      repeat (4) @(negedge vif.clk);
      open_window(ALONE_CYCLES);
      $display("FIGURE %senqueue_alone_permille %0d", prefix, permille(window_beats, ALONE_CYCLES));
      floor_check({prefix, "enqueue_alone"}, window_beats, ALONE_CYCLES, c.enqueue_alone);
      settle();

      // egress alone: the backlog leaves through back-to-back grants
      granting = 1'b1;
      fork
        granter();
      join_none
      repeat (EGRESS_LEAD) @(negedge vif.clk);
      open_window(EGRESS_CYCLES);
      granting = 1'b0;
      wait_egress();
      if (model.lists[0].queue.size() == 0)
        error($sformatf("%0d-byte backlog ran out in the egress window", c.length));
      $display("FIGURE %sdequeue_alone_permille %0d", prefix, permille(model.data_beats, EGRESS_CYCLES));
      $display("FIGURE %sdata_share_alone_permille %0d", prefix, permille(model.data_bytes, 16 * EGRESS_CYCLES));
      $display("FIGURE %sread_alone_permille %0d", prefix, permille(model.read_words, EGRESS_CYCLES));
      floor_check({prefix, "dequeue_alone"}, model.data_beats, EGRESS_CYCLES, c.dequeue);
      floor_check({prefix, "data_share_alone"}, model.data_bytes, 16 * EGRESS_CYCLES, c.data_share);
      drain();

      // both ways: a new backlog, then packets offered in every cycle and grants back to back
      together_cycles = c.length > 64 ? 2000 : 1000;
      for (int i = 0; i < (c.length > 64 ? 150 : 200); i++)
        send(0, c.length, port_of(0, i % 4));
      settle();
      feed_min = c.length;
      feed_max = c.length;
      feeding = 1'b1;
      granting = 1'b1;
      fork
        feeder();
        granter();
      join_none
      repeat (200) @(negedge vif.clk);
      measure(together_cycles, prefix);
      floor_check({prefix, "enqueue"}, window_beats, together_cycles, c.enqueue);
      floor_check({prefix, "dequeue"}, model.data_beats, together_cycles, c.dequeue);
      floor_check({prefix, "data_share"}, model.data_bytes, 16 * together_cycles, c.data_share);
      drain();
    endtask

    task test_short65();
      enable(0);
      feed_tconts.push_back(0);
      grant_size = 256;
      grant_depth = 3;
      foreach (short_cases[i])
        short_window(short_cases[i]);
      five_byte_grants();
      check_quiet("short65");
    endtask

    // FIVE-BYTE PACKETS
    // 20-word grants to a T-CONT that keeps ten 5-byte packets or more, first isolated and then back to back. A
    // grant has room for five such frames, so every 8-byte idle frame in it takes the place of data.
    localparam int FIVE_ALONE = 20;
    localparam int FIVE_BACK = 40;

    task five_byte_grants();
      int data_start;
      int idle_start;

      data_start = model.data_frames;
      idle_start = model.zero_idle_frames;
      for (int i = 0; i < FIVE_ALONE; i++) begin
        for (int k = model.lists[0].queue.size(); k < 10; k++)
          send(0, 5, port_of(0, k % 4));
        grant_alone(id_of(0), 20);
      end
      $display("FIGURE five_byte_alone_data_frames %0d", model.data_frames - data_start);
      $display("FIGURE five_byte_alone_underrun_frames %0d", model.zero_idle_frames - idle_start);

      for (int k = model.lists[0].queue.size(); k < 5 * FIVE_BACK + 10; k++)
        send(0, 5, port_of(0, k % 4));
      settle();
      data_start = model.data_frames;
      idle_start = model.zero_idle_frames;
      for (int i = 0; i < FIVE_BACK; i++) begin
        while (model.outstanding() >= grant_depth || alloc_queue.size() > 0)
          @(negedge vif.clk);
        grant(id_of(0), 20);
      end
      wait_egress();
      if (model.lists[0].queue.size() < 10)
        error($sformatf("%0d 5-byte packets left after the back-to-back grants", model.lists[0].queue.size()));
      $display("FIGURE five_byte_data_frames %0d", model.data_frames - data_start);
      $display("FIGURE five_byte_underrun_frames %0d", model.zero_idle_frames - idle_start);
      drain();
      ten_five_byte_packets();
    endtask

    // E6: exactly ten 5-byte packets and back-to-back 20-word grants. The first request commits all 50 bytes, and
    // the unspent commit passes on from burst to burst.
    localparam int TEN_GRANTS = 12;
    int ten_frames[TEN_GRANTS];
    int ten_bytes[TEN_GRANTS];
    string ten_list;

    task ten_five_byte_packets();
      int first;
      int total;
      int carrying;
      logic [31:0] value;
      for (int i = 0; i < 10; i++)
        send(0, 5, port_of(0, i % 4));
      settle();
      first = model.requests.size();
      for (int i = 0; i < TEN_GRANTS; i++) begin
        while (model.outstanding() >= grant_depth || alloc_queue.size() > 0)
          @(negedge vif.clk);
        grant(id_of(0), 20);
      end
      wait_egress();
      total = 0;
      carrying = 0;
      for (int i = 0; i < TEN_GRANTS; i++) begin
        ten_frames[i] = model.requests[first + i].frames;
        ten_bytes[i] = model.requests[first + i].payload;
        total += ten_bytes[i];
        if (ten_bytes[i] > 0)
          carrying++;
      end
      ten_list = "";
      foreach (ten_frames[i])
        ten_list = {ten_list, $sformatf(" %0d/%0d", ten_frames[i], ten_bytes[i])};
      $display("ten 5-byte packets, frames/bytes per 20-word grant:%s", ten_list);
      $display("FIGURE five_byte_ten_bytes %0d", total);
      $display("FIGURE five_byte_ten_carrying_grants %0d", carrying);
      settle();
      reg_read(TCONT_BYTES, value);
      $display("FIGURE five_byte_ten_committed_after %0d", value[31:16]);
      drain();
    endtask

    // BURST GAPS WITH SHORT PACKETS
    // Every length from 1 to 70 bytes in turn: a backlog leaves through back-to-back grants, each requested well
    // ahead, while 64-byte packets arrive for T-CONT 2. The first pass grants T-CONT 0 alone, and the second
    // splits the backlog over T-CONTs 0 and 1, whose grants then alternate. The grant sizes take turns, from the
    // shortest burst under the rule (8 beats, the last one with a single lane) to 16 beats, so that burst ends meet
    // the packets at many offsets. Every burst after the first must follow its predecessor without a gap. Late
    // starts are counted per pass and length and reported together at the end.
    localparam int GAP_SHORTEST = 1;
    localparam int GAP_LONGEST = 70;
    localparam int GAP_BACKLOG = 40;

    int gap_sizes[$] = '{29, 32, 33, 34, 64};
    int gap_checked[2][GAP_LONGEST + 1];
    int gap_late[2][GAP_LONGEST + 1];
    longint gap_longest[2][GAP_LONGEST + 1];
    string gap_missed;
    string gap_passes[2] = '{"T-CONT 0", "T-CONTs 0 and 1"};

    task gap_window(int length, int pass);
      if (pass > 0)
        feed_tconts = '{0, 1};
      else
        feed_tconts = '{0};
      for (int i = 0; i < GAP_BACKLOG; i++) begin
        int t;
        t = feed_tconts[i % feed_tconts.size()];
        send(t, length, port_of(t, i % 4));
      end
      settle();

      model.gap_checked = 0;
      model.gap_late = 0;
      model.gap_longest = 0;
      for (int i = 0; i < GAP_BACKLOG; i++)
        send(2, 64, port_of(2, i % 4));
      granting = 1'b1;
      fork
        granter();
      join_none
      while (model.lists[0].queue.size() > 0 || model.lists[1].queue.size() > 0)
        @(negedge vif.clk);
      granting = 1'b0;
      wait_egress();
      gap_checked[pass][length] = model.gap_checked;
      gap_late[pass][length] = model.gap_late;
      gap_longest[pass][length] = model.gap_longest;
      drain();
    endtask

    // The grants ask for no DBRu, so that a fault of the returned commit (see unspent_return) stays apart. These
    // settings are written once and kept to the end of the run, because the two-state simulator dropped a write
    // to a member that the same task wrote again after the loop, while the granter still read it.
    task burst_gaps();
      enable(0);
      enable(1);
      enable(2);
      grant_sizes = gap_sizes;
      dbru_every = 0;
      model.list_gaps = 1'b1;
      for (int pass = 0; pass < 2; pass++)
        for (int length = GAP_SHORTEST; length <= GAP_LONGEST; length++)
          gap_window(length, pass);

      for (int pass = 0; pass < 2; pass++)
        for (int length = GAP_SHORTEST; length <= GAP_LONGEST; length++) begin
          if (gap_checked[pass][length] < 2)
            error($sformatf("burst gap: %0d-byte packets, %s, %0d bursts under the rule", length, gap_passes[pass],
                            gap_checked[pass][length]));
          if (gap_late[pass][length] > 0)
            error($sformatf("burst gap: %0d-byte packets, %s, %0d of %0d bursts late, longest gap %0d", length,
                            gap_passes[pass], gap_late[pass][length], gap_checked[pass][length],
                            gap_longest[pass][length]));
        end

      // The lists have a loop of their own, because the two-state simulator lost a string extended next to the
      // calls of error above.
      for (int pass = 0; pass < 2; pass++) begin
        gap_missed = "";
        for (int length = GAP_SHORTEST; length <= GAP_LONGEST; length++)
          if (gap_late[pass][length] > 0)
            gap_missed = {gap_missed, $sformatf(" %0d", length)};
        if (gap_missed.len() == 0)
          gap_missed = " none";
        $display("burst gaps, %s: %0d to %0d bytes, late at:%s", gap_passes[pass], GAP_SHORTEST, GAP_LONGEST,
                 gap_missed);
      end
    endtask

    // UNSPENT COMMIT BEHIND SHORT BURSTS
    // The traffic of the burst-gap sweep with every grant asking for a DBRu and grants of 29, 64 and 256 words in
    // turn. Short packets leave most of a grant's commit unspent, and a request in the cycle after the burst's last
    // beat must find that commit returned, in its BufOcc and in its own commit.
    task test_unspent_return();
      enable(0);
      enable(2);
      grant_sizes = '{29, 64, 256};
      dbru_every = 1;
      model.list_gaps = 1'b1;
      for (int length = GAP_SHORTEST; length <= GAP_LONGEST; length++)
        gap_window(length, 0);
      check_quiet("unspent commit behind short bursts");
    endtask

    // TWO FREES IN ONE CYCLE
    // T-CONT 2 holds a 1,973-byte packet whose head stands 40 bytes into a segment. A 24-word grant sends the 24
    // bytes left there and the whole next segment, so its burst ends on a segment's end. A 18-word grant of T-CONT
    // 13, whose head is at a segment start, follows a swept number of cycles later and also ends on its segment's
    // end. Both bursts free a segment at their wrap-up, and every segment must be back once the queues are empty.
    localparam int PAIR_FIRST = 1;
    localparam int PAIR_LAST = 10;

    task free_pair(int lead_tcont, int other_delay);
      longint start;
      send(2, 1973, port_of(2, 0));
      send(13, 300, port_of(13, 1));
      settle();
      grant_alone(11875, (40 + 8) / 4, 1'b0);
      settle();
      start = vif.cycle + 4;
      if (lead_tcont >= 0)
        grant(model.alloc_id[lead_tcont], 16, 1'b0, start - 12);
      grant(11875, 24, 1'b0, start);
      grant(4395, 18, 1'b0, start + other_delay);
      wait_egress();
      drain();
    endtask

    task test_free_pair();
      logic [31:0] value;
      int lost;
      enable(2, 11875);
      enable(13, 4395);
      enable(5);
      lost = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int delay = PAIR_FIRST; delay <= PAIR_LAST; delay++) begin
          // the second pass puts a burst of T-CONT 5 ahead of the pair
          if (pass > 0)
            send(5, 2000, port_of(5, 0));
          free_pair(pass > 0 ? 5 : -1, delay);
          reg_read(FREE_COUNT, value);
          if (value !== SEGMENTS - lost) begin
            string ahead;
            ahead = "";
            if (pass > 0)
              ahead = " behind T-CONT 5";
            error($sformatf("two frees, T-CONT 13 %0d cycles behind T-CONT 2%s: FREE_COUNT %0d with every queue empty, %0d more lost",
                            delay, ahead, value, SEGMENTS - lost - value));
            lost = SEGMENTS - value;
          end
        end
      check_quiet("two frees in one cycle");
      reg_expect(FREE_COUNT, SEGMENTS);
    endtask

    // BACK-TO-BACK BURSTS OF ONE T-CONT
    // Two packets of 400, 1,000 or 2,000 bytes wait, and a 40-word grant is followed 1 to 9 cycles later by a
    // 100-word grant. The first burst is one 152-byte fragment, so the head stays in word 1 of the third segment.
    // Both bursts have 8 beats or more and the second request comes 7 cycles or more before the first burst's last
    // beat, so the second burst must start in the cycle after that beat.
    task test_same_tcont_burst();
      int lengths[3] = '{400, 1000, 2000};
      enable(0);
      model.list_gaps = 1'b1;
      foreach (lengths[i]) begin
        int late;
        int latest;
        late = 0;
        latest = 1;
        for (int delay = 1; delay <= 9; delay++) begin
          int first;
          longint start;
          send(0, lengths[i], port_of(0, 0));
          send(0, lengths[i], port_of(0, 1));
          settle();
          first = model.requests.size();
          start = vif.cycle + 4;
          grant(id_of(0), 40, 1'b1, start);
          grant(id_of(0), 100, 1'b1, start + delay);
          wait_egress();
          if (model.requests.size() < first + 2 || model.requests[first + 1].first_beat < 0) begin
            error("back-to-back bursts of one T-CONT: a burst is missing");
          end else if (model.requests[first + 1].first_beat != model.requests[first].last_beat + 1) begin
            late++;
            latest = max2(latest, model.requests[first + 1].first_beat - model.requests[first].last_beat);
          end
          drain();
        end
        if (late > 0)
          error($sformatf("%0d-byte packets, a 100-word request 1 to 9 cycles behind a 40-word one: %0d of 9 second bursts start late, the latest in e + %0d where e is the last beat before",
                          lengths[i], late, latest));
      end
      model.list_gaps = 1'b0;
      check_quiet("back-to-back bursts of one T-CONT");
    endtask

    // BACK-TO-BACK BURSTS THAT END ON A SEGMENT'S END
    // T-CONT 0 holds a 2,048-byte packet whose head an isolated grant has left at byte 4k of the second segment.
    // A grant of 34 - k words then sends 128 - 4k bytes, the rest of that segment and all of the third, so its
    // burst ends on a segment's end and the head moves to word 0 of the fourth. The next grant of T-CONT 0 follows
    // 1 or 4 cycles behind and waits while the first burst is planned. Its burst must resume at the fourth segment
    // and start by max(c + 7, e + 11), where c is its request cycle and e the first burst's last beat.
    task test_segment_end_burst();
      int delays[2] = '{1, 4};
      enable(0);
      for (int k = 0; k < 16; k++)
        foreach (delays[j]) begin
          int first;
          longint start;
          longint deadline;
          send(0, 2048, port_of(0, k % 4));
          grant_alone(id_of(0), k + 18, 1'b0);
          settle();
          first = model.requests.size();
          start = vif.cycle + 4;
          grant(id_of(0), 34 - k, 1'b0, start);
          grant(id_of(0), 40, 1'b0, start + delays[j]);
          deadline = -1;
          while (model.requests.size() < first + 2 || model.requests[first + 1].first_beat < 0) begin
            if (deadline < 0 && model.requests.size() >= first + 2 && model.requests[first].last_beat >= 0)
              deadline = max2(model.requests[first + 1].cycle + 7, model.requests[first].last_beat + 11);
            if (deadline >= 0 && vif.cycle > deadline) begin
              error($sformatf("head at byte %0d of a segment, a %0d-word burst to the segment's end and a 40-word request %0d cycles behind: no first beat by cycle %0d",
                              4 * k, 34 - k, delays[j], deadline));
              finish_run();
            end
            @(negedge vif.clk);
          end
          wait_egress();
          drain();
        end
      check_quiet("back-to-back bursts that end on a segment's end");
    endtask

    // BURSTS OF ONE SEGMENT
    // T-CONT 0 holds a 2,048-byte packet, and 31 grants of 18 words follow each other 1 to 9 cycles apart. Each
    // sends one 64-byte fragment, the whole of one segment from its word 0, so that every burst ends on a segment's
    // end and leaves the head at word 0 of the next segment. The link of the segment just sent can then return in
    // the wrap-up while the next request of T-CONT 0 waits, most often with grants 5 to 7 cycles apart, and the head
    // must be written back at that link. The model checks every fragment's bytes.
    task test_segment_bursts();
      enable(0);
      for (int delay = 1; delay <= 9; delay++) begin
        longint start;
        send(0, 2048, port_of(0, delay % 4));
        settle();
        start = vif.cycle + 4;
        for (int i = 0; i < 31; i++)
          grant(id_of(0), 18, 1'b0, start + delay * i);
        wait_egress();
        drain();
      end
      check_quiet("bursts of one segment");
    endtask

    // CUT SOON AFTER A PACKET START
    // T-CONT 0 holds a 700-byte packet at its head, and a grant sends its first k lanes, k from 4 to 15, so the
    // head stays in the packet's first segment. The grant follows by 1 to 5 cycles a burst of T-CONT 1 that sends
    // one or two 400-byte packets whole and leaves a third behind, so that the words are read at the pace of a
    // burst that starts behind another and the cut can come just as the link of that first segment returns. A
    // 200-word grant, one cycle behind or isolated, must then cross into the packet's second segment, as the
    // model checks.
    task test_start_cut();
      enable(0);
      enable(1);
      for (int k = 4; k < 16; k++)
        for (int whole = 1; whole <= 2; whole++)
          for (int delay = 1; delay <= 5; delay += 2)
            for (int behind = 0; behind < 2; behind++) begin
              longint start;
              for (int i = 0; i <= whole; i++)
                send(1, 400, port_of(1, i));
              send(0, 700, port_of(0, 1));
              settle();
              start = vif.cycle + 4;
              grant(id_of(1), 102 * whole, 1'b0, start);
              grant(id_of(0), 2 + k, 1'b0, start + delay);
              if (behind)
                grant(id_of(0), 200, 1'b0, start + delay + 1);
              wait_egress();
              drain();
            end
      check_quiet("cut soon after a packet start");
    endtask

    // RETURNED COMMIT IN A DBRU
    // T-CONT 0 holds 158 bytes in packets of 1 to 40 bytes, and a 20-word request commits 72 of them. A 53-word
    // request of T-CONT 2 follows one cycle behind, so that its burst follows at once. A DBRu-only request of
    // T-CONT 0 comes at a swept cycle around the first burst's last beat e. From e - 1 on, its BufOcc must count the
    // unspent commit that the first burst returned.
    task test_returned_commit();
      int lengths[5] = '{1, 40, 39, 38, 40};
      int behind[$] = '{1000, 300, 100, 64, 40, 17};
      int reached;
      enable(0);
      enable(2);
      reached = 0;
      foreach (behind[k])
        for (int delay = 8; delay <= 13; delay++) begin
          int first;
          longint start;
          foreach (lengths[i])
            send(0, lengths[i], port_of(0, i % 4));
          for (int i = 0; i < 3000 / behind[k]; i++)
            send(2, behind[k], port_of(2, i % 4));
          settle();
          first = model.requests.size();
          start = vif.cycle + 4;
          grant(id_of(0), 20, 1'b0, start);
          grant(id_of(2), 53, 1'b0, start + 1);
          grant(id_of(0), 0, 1'b1, start + delay);
          wait_egress();
          if (model.requests[first + 2].cycle == model.requests[first].last_beat - 1)
            reached++;
          drain();
        end
      if (reached == 0)
        error("returned commit: no DBRu request fell in the cycle before the last beat");
      check_quiet("returned commit in a DBRu");
    endtask

    // PACKET APPENDED BEHIND A BURST THAT EMPTIES ITS T-CONT
    // T-CONT 1 holds one 104-byte packet, which a 30-word grant sends whole in 8 beats, closed by an 8-byte idle
    // frame. T-CONT 4 holds a 1,500-byte packet, and its 40-word grant comes 2 cycles after T-CONT 1's, well before
    // e - 7, so its burst must start in cycle e + 1. A 64-byte packet of T-CONT 1 is offered at a swept cycle around
    // T-CONT 1's request. Offered 2 or 3 cycles ahead, its bank writes wait behind the burst's reads and it is
    // appended in the cycle that plans the last word of the packet before it. The burst then leaves the head at a
    // packet end whose link and descriptor are still being written and read.
    localparam int APPEND_EARLIEST = -12;
    localparam int APPEND_LATEST = 4;

    int append_checked;
    int append_late;
    int append_longest;

    task tail_append(int offset);
      packet_item_t item;
      int first;
      longint start;
      longint last_beat;
      longint gap;
      send(1, 104, port_of(1, 0));
      send(4, 1500, port_of(4, 0));
      settle();
      first = model.requests.size();
      // the earliest packet is offered after the settle
      start = vif.cycle + 4 - APPEND_EARLIEST;
      grant(id_of(1), 30, 1'b0, start);
      grant(id_of(4), 40, 1'b0, start + 2);
      item.tcont = 1;
      item.port = port_of(1, 1);
      item.length = 64;
      item.gap = 0;
      item.at = start + offset;
      item.bubble_percent = 0;
      item.first_beat = 0;
      ingress_queue.push_back(item);
      wait_egress();

      if (model.requests.size() < first + 2 || model.requests[first + 1].first_beat < 0) begin
        error("packet appended behind a burst: a burst is missing");
      end else begin
        last_beat = model.requests[first].last_beat;
        if (last_beat - model.requests[first].first_beat >= 7 && model.requests[first + 1].cycle <= last_beat - 7) begin
          append_checked++;
          gap = model.requests[first + 1].first_beat - last_beat - 1;
          if (gap != 0) begin
            append_late++;
            append_longest = max2(append_longest, gap);
            $display("tail append: packet offered %0d cycles from T-CONT 1's request in cycle %0d, last beat e in cycle %0d, T-CONT 4's burst starts in e + %0d",
                     offset, model.requests[first].cycle, last_beat, gap + 1);
          end
        end
      end
      drain();
    endtask

    // T-CONT 1's two packets sent whole by one grant, T-CONT 4's 40-word grant two cycles behind, and a 64-byte
    // packet for T-CONT 1 offered at the given offset from the first grant
    task append_ahead(int first_length, int last_length, int offset);
      packet_item_t item;
      longint start;
      send(1, first_length, port_of(1, 0));
      send(1, last_length, port_of(1, 1));
      send(4, 1500, port_of(4, 0));
      settle();
      start = vif.cycle + 20;
      grant(id_of(1), (first_length + last_length + 16) / 4, 1'b0, start);
      grant(id_of(4), 40, 1'b0, start + 2);
      item.tcont = 1;
      item.port = port_of(1, 2);
      item.length = 64;
      item.gap = 0;
      item.at = start + offset;
      item.bubble_percent = 0;
      item.first_beat = 0;
      ingress_queue.push_back(item);
      wait_egress();
      drain();
    endtask

    // APPEND AHEAD OF THE LAST PACKET
    // T-CONT 1 holds two packets that a grant sends whole, the second 4 to 40 bytes long, and a 64-byte packet is
    // offered to T-CONT 1 from 16 cycles before the grant to 8 after, so that it is appended while either packet is
    // planned. T-CONT 4's 40-word grant follows two cycles behind and must start without a gap wherever the
    // back-to-back rule applies.
    task test_append_ahead();
      int last_lengths[5] = '{4, 8, 12, 20, 40};
      int checked;
      enable(1);
      enable(4);
      model.list_gaps = 1'b1;
      model.gap_checked = 0;
      model.gap_late = 0;
      model.gap_longest = 0;
      foreach (last_lengths[b])
        for (int m = 0; m <= 4; m++)
          for (int offset = -16; offset <= 8; offset++)
            append_ahead(112 - last_lengths[b] + 4 * m, last_lengths[b], offset);
      checked = model.gap_checked;
      if (checked < 100)
        error($sformatf("append ahead: only %0d burst pairs under the back-to-back rule", checked));
      if (model.gap_late > 0)
        error($sformatf("append ahead: %0d of %0d bursts of T-CONT 4 under the back-to-back rule start late, the latest in e + %0d, while T-CONT 1's next packet is appended during its burst",
                        model.gap_late, checked, model.gap_longest + 1));
      model.list_gaps = 1'b0;
      check_quiet("packet appended while the packet ahead of the burst's last one is planned");
    endtask

    task test_tail_append();
      enable(1);
      enable(4);
      model.list_gaps = 1'b1;
      append_checked = 0;
      append_late = 0;
      append_longest = 0;
      for (int offset = APPEND_EARLIEST; offset <= APPEND_LATEST; offset++)
        tail_append(offset);
      if (append_checked < APPEND_LATEST - APPEND_EARLIEST + 1)
        error($sformatf("tail append: %0d of %0d burst pairs under the back-to-back rule", append_checked,
                        APPEND_LATEST - APPEND_EARLIEST + 1));
      if (append_late > 0)
        error($sformatf("tail append: %0d of %0d bursts of T-CONT 4, requested 7 or more cycles before the last beat e of T-CONT 1's 8-beat burst, start late, the latest in e + %0d, while T-CONT 1's next packet is appended",
                        append_late, append_checked, append_longest + 1));
      model.list_gaps = 1'b0;
      check_quiet("packet appended behind a burst that empties its T-CONT");
    endtask

    // HOLE IN A BURST
    // T-CONT 1's burst ends on a segment's end from a head 48 to 60 bytes short of it, so its wrap-up leaves the
    // head waiting for a link. A request of T-CONT 4 made 2 to 6 cycles after T-CONT 1's starts around that
    // wrap-up. Its head stands at byte 12 of a 280-byte packet, left there by a 5-word grant, or at the start of a
    // 68-byte packet, and its first frame runs into the next segment. Every beat of the burst must follow the one
    // before.
    task burst_hole(int left, int length, int cut, int size, int delay);
      longint start;
      int holes;
      send(1, 1973, port_of(1, 0));
      send(4, length, port_of(4, 0));
      send(4, 300, port_of(4, 1));
      settle();
      grant_alone(id_of(1), (64 - left + 8) / 4, 1'b0);
      if (cut > 0)
        grant_alone(id_of(4), (cut + 8) / 4, 1'b0);
      settle();
      holes = burst_holes;
      start = vif.cycle + 4;
      grant(id_of(1), (left + 8) / 4, 1'b0, start);
      grant(id_of(4), size, 1'b0, start + delay);
      wait_egress();

      // The model has lost step with a split burst, so the core starts afresh
      if (burst_holes > holes) begin
        error($sformatf("hole in the %0d-word burst of T-CONT 4 (head at byte %0d of a %0d-byte packet), requested %0d cycles after T-CONT 1's %0d-word burst",
                        size, cut, length, delay, (left + 8) / 4));
        restart_core();
        enable(1);
        enable(4);
      end else begin
        drain();
      end
    endtask

    task test_burst_hole();
      int sizes[3] = '{28, 20, 40};
      enable(1);
      enable(4);
      for (int left = 48; left <= 60; left += 4)
        for (int delay = 2; delay <= 6; delay++) begin
          burst_hole(left, 280, 12, 28, delay);
          foreach (sizes[i])
            burst_hole(left, 68, 0, sizes[i], delay);
        end
      check_quiet("hole in a burst");
    endtask

    // SECOND LINK-QUEUE ENTRY
    // A burst of T-CONT 0 reads one-beat packets from bank 0 in every other cycle, so the appends of one-beat
    // packets wait for their words, and then runs out of data. Four one-beat packets of T-CONT 1, which is not
    // empty, are followed at once by a long packet, whose inner links then wait behind the tail links of the appends
    // that drain when the reads stop. The start is swept from the request to the end of the 64-cycle burst.
    task link_queue_entries();
      enable(0);
      enable(1);
      for (int offset = 0; offset < 80; offset++) begin
        longint start;
        send(1, 64, port_of(1, 0));
        for (int i = 0; i < 20; i++)
          send(0, 16, port_of(0, i % 4));
        settle();
        start = vif.cycle;
        grant(id_of(0), 256);
        while (vif.cycle < start + offset)
          @(negedge vif.clk);
        for (int i = 0; i < 4; i++)
          send(1, 16, port_of(1, i));
        send(1, 192 + 16 * (offset % 5), port_of(1, 1));
        wait_ingress();
        drain();
      end
      check_quiet("second link-queue entry");
    endtask

    // KEPT CHAIN AT ONE-WORD PACKETS
    // Cases from the pipeline model's traces, at the RTL's sizes. Two one-word packets wait and two grants of one
    // frame each follow, the second 0 to 24 cycles after the first, so that it arrives before, over and after the
    // first one's wrap-up. Then one-word packet P waits, grant A of two frames is asked for with grant B in the
    // next cycle, and one-word packet Q arrives from 8 cycles before A to 8 after it. Last, a three-word P and a
    // one-word Q wait, and grant A of 3 to 14 words ends inside P or Q after the walk has read ahead, with B of two
    // frames in the next cycle. Every frame is checked against the model, and every segment must be back at the end.
    task kept_chain_traces();
      enable(1);
      for (int delay = 0; delay <= 24; delay++) begin
        longint start;
        send(1, 16, port_of(1, 0));
        send(1, 16, port_of(1, 1));
        settle();
        start = vif.cycle;
        grant(id_of(1), 6);
        grant(id_of(1), 6, 1'b0, start + delay);
        drain();
      end
      for (int delay = -8; delay <= 8; delay++) begin
        longint start;
        packet_item_t item;
        send(1, 16, port_of(1, 2));
        settle();
        start = vif.cycle + 10;
        grant(id_of(1), 12, 1'b0, start);
        grant(id_of(1), 12, 1'b0, start + 1);
        item.tcont = 1;
        item.port = port_of(1, 3);
        item.length = 16;
        item.gap = 0;
        item.at = start + delay;
        item.bubble_percent = 0;
        item.first_beat = 0;
        ingress_queue.push_back(item);
        drain();
      end
      for (int size = 3; size <= 14; size++) begin
        send(1, 48, port_of(1, 0));
        send(1, 16, port_of(1, 1));
        settle();
        grant(id_of(1), size);
        grant(id_of(1), 12);
        drain();
      end
      check_quiet("kept chain at one-word packets");
      reg_expect(FREE_COUNT, SEGMENTS);
    endtask

    // E1: STALE KEPT CHAIN
    // T-CONT 1's only packet P leaves in grant A, which frees its segment s. Packet Q of T-CONT 1 then lands in s,
    // so that the head is (s, word 0) again while the walk still stands in s, and request R must send Q with its
    // own length and port ID. Q arrives during the fill of a zero-commit request Z right behind A, or in the second
    // variant during the long fill of A itself, with R right behind A. The third variant is the second with a
    // one-word Q, as in the pipeline model's trace, and R is asked for 0 to 20 cycles before A's last beat, so that
    // R starts in A's wrap-up or from an idle walk. The buffer is held at the admission limit by
    // T-CONT 2, which is never granted here, and T-CONT 4 is flushed meanwhile, so that its freed segments bring s
    // round to the front of the free list during the fill. The offset of Q in a stream of one-beat packets is
    // swept, because the ports do not show which segment Q takes.
    localparam int STALE_FIRST = 140;
    localparam int STALE_LAST = 165;

    task flush_tcont(int t);
      disable_tcont(t);
      reg_write(COMMAND, {19'b0, 5'(t), 6'b0, 2'b10});
      wait_flush();
      enable(t);
    endtask

    task stale_chain();
      enable(1);
      enable(2);
      enable(3);
      for (int i = 0; i < 12; i++)
        send(2, 2048, port_of(2, i % 4));
      for (int i = 0; i < 8; i++)
        send(2, 64, port_of(2, i % 4));
      for (int step = 0; step < 3 * (STALE_LAST - STALE_FIRST + 1); step++) begin
        int offset;
        int variant;
        bit zero_commit;
        longint start;
        offset = STALE_FIRST + step % (STALE_LAST - STALE_FIRST + 1);
        variant = step / (STALE_LAST - STALE_FIRST + 1);
        zero_commit = variant == 0;
        enable(4);
        for (int i = 0; i < 80; i++)
          send(4, 64, port_of(4, i % 4));
        send(1, 16, port_of(1, 0));
        settle();

        disable_tcont(4);
        reg_write(COMMAND, {19'b0, 5'd4, 6'b0, 2'b10});
        flush_active = 1'b1;
        start = vif.cycle;
        if (zero_commit) begin
          grant(id_of(1), 8);
          grant(id_of(1), 1600);
        end else begin
          grant(id_of(1), 1600);
        end
        if (variant < 2)
          grant(id_of(1), 64, 1'b0, start + 380);
        for (int i = 0; i < 200; i++) begin
          if (i == offset)
            send(1, variant == 2 ? 16 : 80, port_of(1, 1), 6);
          send(3, 1 + i % 16, port_of(3, i % 4));
        end
        // A sends 400 beats from its first one
        if (variant == 2) begin
          while (!(egress_busy && burst_first > start))
            @(negedge vif.clk);
          grant(id_of(1), 64, 1'b0, burst_first + 399 - 4 * (step % 6));
        end
        wait_flush();
        settle();
        flush_tcont(3);
      end
      drain();
      check_quiet("stale kept chain");
    endtask

    // R4: LINK RACES
    task test_link_race();
      enable(3);
      enable(5);
      for (int delta = -12; delta <= 40; delta += 2) begin
        longint at;
        packet_item_t item;
        // T-CONT 3 holds one packet, a grant takes it, a second packet lands around that grant
        send(3, 200, port_of(3, 0));
        settle();
        at = vif.cycle + 30;
        grant(id_of(3), 64, 1'b1, at);
        item.tcont = 3;
        item.port = port_of(3, 1);
        item.length = 160;
        item.gap = 0;
        item.at = at + delta - 9;
        item.bubble_percent = 0;
        item.first_beat = 0;
        ingress_queue.push_back(item);
        // T-CONT 5 takes the freed segments before T-CONT 3 links on
        for (int i = 0; i < 4; i++)
          send(5, 64 + 64 * i, port_of(5, i));
        wait_egress();
        send(3, 90, port_of(3, 2));
        grant_alone(id_of(5), 200);
        grant_alone(id_of(3), 200);
      end
      drain();
      check_quiet("link_race");

      // One-beat packets offered every cycle while a burst reads one-word packets of T-CONT 5. Every append also
      // writes a tail link, every bank-0 conflict goes to the read, and in_ready falls in about half the cycles.
      for (int i = 0; i < 150; i++)
        send(5, 1 + (5 * i) % 16, port_of(5, i % 4));
      send(3, 100);
      settle();
      for (int i = 0; i < 250; i++)
        send(3, 16 - i % 16, port_of(3, i % 4));
      repeat (5) @(negedge vif.clk);
      ready_low_total = 0;
      grant(id_of(5), 1500, 1'b1);
      wait_ingress();
      $display("in_ready low in %0d cycles of the one-beat packets", ready_low_total);
      drain();
      check_quiet("one-beat packets");

      // One-word packets read back to back while long packets arrive every cycle, so that bank 0 is read in about
      // every other cycle and its staging queue takes a write every four
      for (int i = 0; i < 200; i++)
        send(5, 1 + (3 * i) % 16, port_of(5, i % 4));
      settle();
      for (int i = 0; i < 8; i++)
        send(3, 1000 + 8 * i, port_of(3, i % 4));
      grant(id_of(5), 1000, 1'b1);
      grant(id_of(5), 1000, 1'b1);
      wait_ingress();
      drain();
      check_quiet("one-word packets read under long ones");

      kept_chain_traces();
      link_queue_entries();
      stale_chain();

      // Last, since it leaves its grant settings behind. The sweep is its own run (burst_gap) until it passes.
      if ($test$plusargs("gaps")) begin
        burst_gaps();
        check_quiet("burst gaps");
      end
    endtask

    task test_burst_gap();
      burst_gaps();
      check_quiet("burst gaps");
    endtask

    // R5: BIST
    task test_bist();
      logic [31:0] status;
      longint start;

      // a start in the first cycle after reset finds init_busy
      traffic_ready = 1'b0;
      pulse_reset(4);
      reg_write(COMMAND, 32'h1);
      reg_read(STATUS, status);
      if (!status[BIST_REFUSED] || status[BIST_BUSY] || !status[INIT_BUSY])
        error($sformatf("bist_start after reset: STATUS 0x%03h", status));
      wait_init(1'b0);
      reg_write(STATUS_CLEAR, 32'h1FF);
      reg_expect(STATUS, 32'h180);

      // refused with a T-CONT enabled, during traffic
      enable(0);
      enable(1);
      for (int i = 0; i < 10; i++)
        send(i % 2, 300 + 150 * i);
      repeat (60) @(negedge vif.clk);
      reg_write(COMMAND, 32'h1);
      grant(id_of(0), 100, 1'b1);
      reg_expect(STATUS, 32'h8, 32'hE);
      reg_write(STATUS_CLEAR, 32'h8);

      // refused with all disabled but a burst still running
      settle();
      grant(id_of(0), 1000);
      repeat (12) @(negedge vif.clk);
      disable_tcont(0);
      disable_tcont(1);
      reg_write(COMMAND, 32'h1);
      reg_expect(STATUS, 32'h8, 32'hE);
      wait_egress();
      reg_write(STATUS_CLEAR, 32'h8);

      // accepted, with data left in disabled T-CONTs
      settle();
      reg_write(COMMAND, 32'h1);
      traffic_ready = 1'b0;
      model.bist_running = 1'b1;
      reg_expect(STATUS, 32'h2, 32'h2);
      start = vif.cycle;
      // requests while BIST runs are ignored: no burst, no DBRu, no count
      grant(id_of(0), 20, 1'b1);
      grant(16'h3ABC, 1, 1'b1);
      do begin
        repeat (200) @(negedge vif.clk);
        if (vif.in_ready)
          error("in_ready high during BIST");
        reg_read(STATUS, status);
      end while (status[BIST_BUSY] && vif.cycle - start < 60000);
      if (!status[BIST_DONE] || status[BIST_BUSY])
        error($sformatf("BIST did not finish: STATUS 0x%03h", status));
      $display("BIST took %0d cycles", vif.cycle - start);
      model.clear_queues();
      wait_init(1'b0);
      reg_expect(BIST_FAIL, 32'h0);
      for (int t = 0; t < model.num_tcont; t++) begin
        reg_expect(TCONT_BYTES + t, 32'h0);
        reg_expect(TCONT_PACKETS + t, 32'h0);
      end
      reg_expect(FREE_COUNT, SEGMENTS);
      reg_write(STATUS_CLEAR, 32'h4);
      reg_expect(STATUS, 32'h180);

      // traffic after BIST fills the whole buffer
      enable(0);
      enable(1);
      for (int i = 0; i < 40; i++)
        send(i % 2, 1024 + 25 * i, port_of(i % 2, i % 3));
      settle();
      reg_expect_range(FREE_COUNT, 0, MIN_FREE + 32, "FREE_COUNT with a full buffer");
      drain();
      check_quiet("after BIST");

      // a stuck-at-1 cell in the free list and a stuck-at-0 cell in the link memory
      disable_tcont(0);
      disable_tcont(1);
      settle();
      uqm_fault_pkg::memory_faults.push_back('{"u_freelist", 9'h1A5, 5, 1'b1});
      uqm_fault_pkg::memory_faults.push_back('{"u_link", 9'h0C3, 12, 1'b0});
      run_bist();
      uqm_fault_pkg::memory_faults.delete();
      wait_init(1'b0);
      reg_expect(BIST_FAIL, 32'h300);

      // the next start clears the flags
      reg_write(STATUS_CLEAR, 32'h4);
      reg_write(COMMAND, 32'h1);
      traffic_ready = 1'b0;
      model.bist_running = 1'b1;
      reg_expect(BIST_FAIL, 32'h0);
      wait_bist();
      wait_init(1'b0);
      reg_expect(BIST_FAIL, 32'h0);
      reg_write(STATUS_CLEAR, 32'h4);
      enable(0);
      send(0, 700);
      grant_alone(id_of(0), 200);
      check_quiet("after BIST with faults");
    endtask

    task run_bist();
      reg_write(COMMAND, 32'h1);
      traffic_ready = 1'b0;
      model.bist_running = 1'b1;
      reg_expect(STATUS, 32'h2, 32'h2);
      wait_bist();
    endtask

    task wait_bist();
      logic [31:0] status;
      longint start;
      start = vif.cycle;
      do begin
        repeat (100) @(negedge vif.clk);
        reg_read(STATUS, status);
      end while (status[BIST_BUSY] && vif.cycle - start < 30000);
      if (!status[BIST_DONE] || status[BIST_BUSY])
        error($sformatf("BIST did not finish: STATUS 0x%03h", status));
      model.clear_queues();
    endtask

    task wait_flush();
      logic [31:0] status;
      longint start;
      start = vif.cycle;
      flush_active = 1'b1;
      do begin
        reg_read(STATUS, status);
        if (vif.cycle - start > 20000) begin
          error("flush never finishes");
          break;
        end
      end while (!status[FLUSH_DONE]);
      if (status[FLUSH_BUSY])
        error("flush_busy with flush_done");
      flush_active = 1'b0;
      for (int t = 0; t < model.num_tcont; t++)
        if (model.flush_pending[t])
          model.flush_finish(t);
      reg_write(STATUS_CLEAR, 32'h20);
    endtask

    // FLUSH AND BIST TOGETHER
    // Every T-CONT is disabled and the datapath has been idle for 60 cycles, with T-CONT 0 holding ten packets or
    // none. One write of COMMAND carries bist_start and flush_start of T-CONT 0, which starts the flush and refuses
    // the BIST. Or bist_start comes alone and flush_start 50 cycles later, which the running BIST ignores. Either
    // way what was started must end, the free list must hold every segment, and a later BIST must run.
    task flush_with_bist(bit together, int packets);
      logic [31:0] status;
      bit stuck;
      string where;
      if (together)
        where = $sformatf("bist_start with flush_start, %0d packets queued", packets);
      else
        where = $sformatf("flush_start 50 cycles into a BIST, %0d packets queued", packets);
      enable(0);
      for (int i = 0; i < packets; i++)
        send(0, 100 + 150 * i, port_of(0, i % 4));
      settle();
      disable_tcont(0);
      repeat (60) @(negedge vif.clk);

      if (together) begin
        reg_write(COMMAND, {19'b0, 5'd0, 6'b0, 2'b11});
        reg_read(STATUS, status);
        if (status[BIST_BUSY] || !status[BIST_REFUSED])
          error($sformatf("%s: STATUS 0x%03h, expected the BIST refused", where, status));
        if (!status[FLUSH_BUSY] && !status[FLUSH_DONE])
          error($sformatf("%s: STATUS 0x%03h, expected the flush started", where, status));
        if (status[BIST_BUSY]) begin
          traffic_ready = 1'b0;
          model.bist_running = 1'b1;
        end
        wait_flush();
      end else begin
        reg_write(COMMAND, 32'h1);
        traffic_ready = 1'b0;
        model.bist_running = 1'b1;
        reg_expect(STATUS, 32'h2, 32'h2);
        repeat (50) @(negedge vif.clk);
        reg_write(COMMAND, {19'b0, 5'd0, 6'b0, 2'b10});
        reg_read(STATUS, status);
        if (status[FLUSH_BUSY] || status[FLUSH_DONE])
          error($sformatf("%s: STATUS 0x%03h, expected the flush ignored", where, status));
      end

      // a BIST that ran, by mistake or not, must end with the free list initialised
      reg_read(STATUS, status);
      if (status[BIST_BUSY] || status[INIT_BUSY]) begin
        wait_bist();
        wait_init(1'b0);
      end
      model.bist_running = 1'b0;
      repeat (100) @(negedge vif.clk);
      reg_read(STATUS, status);
      stuck = status[INIT_BUSY] || status[BIST_BUSY] || status[FLUSH_BUSY];
      if (stuck || !status[DQ_IDLE] || !status[ENQ_IDLE])
        error($sformatf("%s: STATUS 0x%03h once all has ended, expected no busy bit and both idle bits", where,
                        status));
      reg_read(FREE_COUNT, status);
      if (status !== SEGMENTS)
        error($sformatf("%s: FREE_COUNT %0d once all has ended, expected %0d", where, status, SEGMENTS));
      reg_expect(TCONT_PACKETS, 32'h0);
      reg_expect(TCONT_BYTES, 32'h0);
      traffic_ready = 1'b1;

      // the next BIST runs and ends, or with an empty queue only starts
      reg_write(STATUS_CLEAR, 32'h1FF);
      reg_write(COMMAND, 32'h1);
      reg_read(STATUS, status);
      if (!status[BIST_BUSY]) begin
        error($sformatf("%s: a later bist_start finds STATUS 0x%03h", where, status));
      end else begin
        traffic_ready = 1'b0;
        model.bist_running = 1'b1;
        if (packets == 0) begin
          pulse_reset(4);
          wait_init();
          return;
        end
        wait_bist();
        wait_init(1'b0);
        reg_read(FREE_COUNT, status);
        if (status !== SEGMENTS)
          error($sformatf("%s: FREE_COUNT %0d after a later BIST, expected %0d", where, status, SEGMENTS));
      end
      model.bist_running = 1'b0;
      traffic_ready = 1'b1;
      reg_write(STATUS_CLEAR, 32'h1FF);

      // traffic still flows, unless the flush is stuck and holds T-CONT 0 disabled
      if (stuck)
        return;
      enable(0);
      send(0, 700, port_of(0, 2));
      grant_alone(id_of(0), 200);
      drain();
      check_quiet(where);
    endtask

    task test_flush_bist();
      flush_with_bist(1'b1, 10);
      restart_core();
      flush_with_bist(1'b1, 0);
      restart_core();
      flush_with_bist(1'b0, 10);
      restart_core();
      flush_with_bist(1'b0, 0);
    endtask

    // STATUS DURING FLUSHES
    // STATUS is read back to back from a swept offset after a flush_start, during the initialisation after a reset
    // and during flushes of queues of several lengths. No read may show dq_idle with flush_busy.
    int status_reads;
    int status_bad;
    logic [31:0] status_seen;

    task status_poll(longint until_cycle, bit until_done);
      logic [31:0] status;
      forever begin
        reg_read(STATUS, status);
        status_reads++;
        if (status[FLUSH_BUSY] && status[DQ_IDLE]) begin
          status_bad++;
          status_seen = status;
        end
        if (until_done ? status[FLUSH_DONE] && !status[INIT_BUSY] : vif.cycle >= until_cycle)
          break;
        if (vif.cycle > until_cycle + 20000) begin
          error("STATUS poll: the flush never finishes");
          break;
        end
      end
    endtask

    task status_check(string where);
      if (status_bad > 0)
        error($sformatf("%s: %0d of %0d STATUS reads show dq_idle with flush_busy, such as 0x%03h", where,
                        status_bad, status_reads, status_seen));
      status_reads = 0;
      status_bad = 0;
    endtask

    task test_status_flush();
      // flush_start during the initialisation
      for (int offset = 0; offset < 8; offset++) begin
        traffic_ready = 1'b0;
        pulse_reset(4);
        repeat (offset) @(negedge vif.clk);
        reg_write(COMMAND, {19'b0, 5'd3, 6'b0, 2'b10});
        status_poll(vif.cycle, 1'b1);
        wait_flush();
        wait_init(1'b0);
      end
      status_check("flush_start of T-CONT 3 during the initialisation");

      // flushes of queues of 0 to 12 packets
      for (int packets = 0; packets <= 12; packets += 4)
        for (int offset = 0; offset < 8; offset++) begin
          enable(3);
          for (int i = 0; i < packets; i++)
            send(3, 64 + 200 * i, port_of(3, i % 4));
          settle();
          disable_tcont(3);
          reg_write(COMMAND, {19'b0, 5'd3, 6'b0, 2'b10});
          repeat (offset) @(negedge vif.clk);
          status_poll(vif.cycle, 1'b1);
          wait_flush();
          // the reads after STATUS_CLEAR
          status_poll(vif.cycle + 12, 1'b0);
        end
      status_check("flush of T-CONT 3");

      // a flush that waits behind a burst of its T-CONT
      for (int offset = 0; offset < 8; offset++) begin
        enable(3);
        send(3, 1500, port_of(3, 0));
        settle();
        grant(id_of(3), 300, 1'b1);
        repeat (10) @(negedge vif.clk);
        disable_tcont(3);
        reg_write(COMMAND, {19'b0, 5'd3, 6'b0, 2'b10});
        flush_active = 1'b1;
        repeat (offset) @(negedge vif.clk);
        status_poll(vif.cycle, 1'b1);
        wait_flush();
        status_poll(vif.cycle + 12, 1'b0);
      end
      status_check("flush of T-CONT 3 behind its burst");
      drain();
      check_quiet("STATUS during flushes");
    endtask

    // E2: FLUSH AGAINST THE LAST APPEND
    // T-CONT 5 holds one packet, and a second one of 19 beats arrives. The T-CONT is disabled once that packet has
    // started, and the flush command follows at a swept delay, so that it lands from a few cycles before the last
    // beat to a few after. With cut set the first packet is two segments long and a grant has left its head in the
    // last one. Every segment must come back exactly once.
    localparam int FLUSH_DELAYS = 9;

    longint flush_offsets[FLUSH_DELAYS];
    string flush_list;

    task flush_last_append(bit cut);
      for (int delay = 0; delay < FLUSH_DELAYS; delay++) begin
        int index;
        longint command;
        enable(5);
        send(5, cut ? 100 : 48, port_of(5, 0));
        settle();
        if (cut)
          grant_alone(id_of(5), (72 + 8) / 4);
        send(5, 304, port_of(5, 1));
        while (!packet_active || current.tcont != 5 || current_beat < 1)
          @(negedge vif.clk);
        index = current_index;
        disable_tcont(5);
        repeat (delay) @(negedge vif.clk);
        reg_write(COMMAND, {19'b0, 5'd5, 6'b0, 2'b10});
        command = vif.cycle;
        wait_flush();
        settle();
        flush_offsets[delay] = command - model.packets[index].eop_cycle;
        reg_expect(TCONT_PACKETS + 5, 32'h0);
        reg_expect(FREE_COUNT, SEGMENTS);
        check_quiet("flush against the last append");
      end
      flush_list = "";
      foreach (flush_offsets[i])
        flush_list = {flush_list, $sformatf(" %0d", flush_offsets[i])};
      if (cut)
        $display("flush command against the last beat with a head cut, cycles:%s", flush_list);
      else
        $display("flush command against the last beat, cycles:%s", flush_list);
    endtask

    // FLUSH UNDER A KEPT CHAIN
    // Packet P of T-CONT 1 (80 bytes, two segments) is cut after two words while the walk reads ahead, and T-CONT
    // 1 is flushed and enabled again. T-CONT 2 holds the buffer at the admission limit, so that the free list is
    // short, and a stream of one-beat packets of T-CONT 3 runs while a flush of T-CONT 4 returns segments behind
    // P's. One-word packet Q of T-CONT 1 takes a swept place in that stream, so that it may land in P's first
    // segment, and grant R is asked for 0 to 15 cycles after Q's beat has been taken, before and after Q's append.
    // R starts from an idle walk, whose reader may still stand in Q's segment.
    localparam int REUSE_FIRST = 30;
    localparam int REUSE_LAST = 45;

    task flush_cut_reuse();
      enable(1);
      enable(2);
      enable(3);
      for (int i = 0; i < 12; i++)
        send(2, 2048, port_of(2, i % 4));
      for (int i = 0; i < 8; i++)
        send(2, 64, port_of(2, i % 4));
      for (int offset = REUSE_FIRST; offset <= REUSE_LAST; offset++) begin
        enable(4);
        for (int i = 0; i < 80; i++)
          send(4, 64, port_of(4, i % 4));
        send(1, 80, port_of(1, 0));
        settle();
        grant_alone(id_of(1), (8 + 32) / 4, 1'b0);
        flush_tcont(1);
        disable_tcont(4);
        reg_write(COMMAND, {19'b0, 5'd4, 6'b0, 2'b10});
        flush_active = 1'b1;
        for (int i = 0; i < 80; i++) begin
          if (i == offset)
            send(1, 16, port_of(1, 1));
          send(3, 1 + i % 16, port_of(3, i % 4));
        end
        while (ingress_queue.size() > 80 - offset)
          @(negedge vif.clk);
        repeat (offset % 16) @(negedge vif.clk);
        grant(id_of(1), 6);
        wait_flush();
        settle();
        // a grant ahead of Q's append leaves Q behind
        if (model.lists[1].queue.size() > 0)
          grant_alone(id_of(1), 6, 1'b0);
        flush_tcont(3);
      end
      flush_tcont(2);
      settle();
      check_quiet("flush under a kept chain");
      reg_expect(FREE_COUNT, SEGMENTS);
    endtask

    // R6: DISABLE, FLUSH, MOVE
    task test_flush();
      logic [31:0] status;

      // disable with backlog and a grant running, then flush
      enable(2);
      enable(4);
      for (int i = 0; i < 24; i++)
        send(2, 100 + 41 * i, port_of(2, i % 4));
      send(4, 500);
      settle();
      grant(id_of(2), 2000, 1'b1);
      repeat (15) @(negedge vif.clk);
      disable_tcont(2);
      grant(id_of(2), 50, 1'b1);
      reg_write(COMMAND, {19'b0, 5'd2, 6'b0, 2'b10});
      // a second flush while the first is busy is ignored
      reg_write(COMMAND, {19'b0, 5'd4, 6'b0, 2'b10});
      reg_expect(STATUS, 32'h10, 32'h30);
      // an enable written while the flush is busy waits for flush_done
      enable(2);
      grant(id_of(2), 40, 1'b1);
      send(2, 80, port_of(2, 3));
      wait_ingress();
      wait_flush();
      settle();
      reg_expect(TCONT_BYTES + 2, 32'h0);
      reg_expect(TCONT_PACKETS + 2, 32'h0);
      check_quiet("flush");

      // ignored: enabled T-CONT, T-CONT out of range
      reg_write(COMMAND, {19'b0, 5'd4, 6'b0, 2'b10});
      reg_write(COMMAND, {19'b0, 5'd30, 6'b0, 2'b10});
      repeat (50) @(negedge vif.clk);
      reg_expect(STATUS, 32'h0, 32'h30);
      drain();

      // the T-CONT comes back empty
      enable(2);
      send(2, 300, port_of(2, 1));
      grant_alone(id_of(2), 100);

      // flush while a packet for the T-CONT still arrives
      send(4, 2000, port_of(4, 3), 0, 70);
      while (!packet_active || current.tcont != 4 || current_beat < 10)
        @(negedge vif.clk);
      disable_tcont(4);
      reg_write(COMMAND, {19'b0, 5'd4, 6'b0, 2'b10});
      reg_expect(STATUS, 32'h10, 32'h10);
      wait_flush();
      check_quiet("flush during a packet");
      enable(4);
      send(4, 120);
      grant_alone(id_of(4), 60);

      flush_last_append(1'b0);
      flush_last_append(1'b1);

      // an Alloc-ID moves mid-traffic; waiting requests keep their T-CONT
      enable(1, 200);
      enable(6, 300);
      feed_tconts = '{1, 6};
      feed_max = 600;
      feeding = 1'b1;
      fork
        feeder();
      join_none
      repeat (400) @(negedge vif.clk);
      for (int i = 0; i < 6; i++)
        grant(i % 2 ? 300 : 200, 120, 1'b1);
      repeat (10) @(negedge vif.clk);
      enable(6, 200);
      for (int i = 0; i < 4; i++)
        grant(200, 80, 1'b1);
      repeat (40) @(negedge vif.clk);
      enable(1, 201);
      for (int i = 0; i < 6; i++)
        grant(i % 2 ? 201 : 200, 100, 1'b1);
      repeat (200) @(negedge vif.clk);
      feeding = 1'b0;
      drain();
      check_quiet("moved Alloc-ID");

      flush_cut_reuse();
    endtask

    // R7 AND THE UNSPENT COMMIT
    task test_fifo_full();
      logic [31:0] status;
      enable(0);
      enable(1);
      for (int i = 0; i < 4; i++)
        send(0, 2048);
      settle();
      grant(id_of(0), 2000, 1'b1);
      while (!egress_busy)
        @(negedge vif.clk);
      repeat (20) @(negedge vif.clk);
      alloc_limit = 32;
      for (int i = 0; i < 14; i++)
        grant(id_of(1), 4 * (i + 2), 1'b1);
      wait_egress();
      alloc_limit = 6;
      reg_read(STATUS, status);
      if (!status[ALLOC_OVERFLOW])
        error("alloc_overflow not set after 14 requests behind a long burst");
      reg_write(STATUS_CLEAR, 32'h40);
      reg_expect(STATUS, 32'h0, 32'h40);
      model.overflow_seen = 1'b0;
      model.overflow_maybe = 1'b0;
      drain();

      // unspent commit: 100 and 101 bytes, grants of 30 then 100 words
      send(0, 100);
      send(0, 101);
      settle();
      grant(id_of(0), 30, 1'b1);
      grant(id_of(0), 100, 1'b1);
      wait_egress();
      check_quiet("unspent, back to back");
      drain();
      send(0, 100);
      send(0, 101);
      grant_alone(id_of(0), 30);
      grant_alone(id_of(0), 100);
      check_quiet("unspent, apart");
      send(0, 100);
      send(0, 101);
      send(0, 50);
      settle();
      grant(id_of(0), 30, 1'b1);
      grant(id_of(0), 5, 1'b1);
      grant(id_of(0), 100, 1'b1);
      wait_egress();
      drain();
      check_quiet("fifo_full");
    endtask

    // R8 AND DROPS
    task test_oversize();
      int lengths[$] = '{2049, 2050, 2063, 2080, 2100, 2400};
      enable(0);
      enable(1);

      send(0, 2064);
      send(0, 2048);
      settle();
      reg_expect(DROP_COUNT, 1);
      reg_expect(FREE_COUNT, SEGMENTS - 32);
      drain();
      reg_expect(FREE_COUNT, SEGMENTS);

      foreach (lengths[i]) begin
        send(i % 2, lengths[i]);
        send(i % 2, 64 * i + 1);
      end
      for (int length = 1; length <= 17; length++)
        send(1, length, port_of(1, length % 4));
      for (int t = model.num_tcont; t < 32; t++)
        send(t, 100);
      send(2, 100);
      send(0, 2048, -1, 0, 30);
      send(1, 2049, -1, 0, 30);
      drain();
      check_quiet("oversize");

      admission_limit(33);
      admission_limit(32);
    endtask

    // E8: with the given free count, a one-beat packet and a 2,048-byte packet reach the SOP test in consecutive
    // cycles. The test of the long packet must count the segment of the short one, so it passes only from 33.
    task admission_limit(int free);
      logic [31:0] value;
      int drops;
      int first;
      for (int i = 0; i < (SEGMENTS - free) / 32; i++)
        send(0, 2048, port_of(0, i % 4));
      for (int i = 0; i < (SEGMENTS - free) % 32; i++)
        send(0, 64, port_of(0, i % 4));
      settle();
      reg_expect(FREE_COUNT, free);
      reg_read(DROP_COUNT, value);
      drops = value;
      first = model.packets.size();
      send(1, 16, port_of(1, 0));
      send(1, 2048, port_of(1, 1));
      settle();
      if (model.packets.size() != first + 2 || model.packets[first + 1].sop_cycle != model.packets[first].sop_cycle + 1)
        error("admission limit: the two SOPs are not in consecutive cycles");
      reg_read(TCONT_PACKETS + 1, value);
      model.resolve_by_count(1, value);
      if (value != (free > 32 ? 2 : 1))
        error($sformatf("admission limit: free count %0d, %0d packets queued after a one-beat and a long packet", free,
                        value));
      reg_expect(DROP_COUNT, drops + (free > 32 ? 0 : 1));
      drain();
      check_quiet("admission limit");
    endtask

    // RESETS
    task test_resets();
      for (int t = 0; t < 4; t++) begin
        enable(t);
        feed_tconts.push_back(t);
      end
      feeding = 1'b1;
      granting = 1'b1;
      grant_size = 120;
      fork
        feeder();
        granter();
      join_none

      // core reset in mid-burst and mid-packet; the tail of the cut packet must be discarded
      repeat (700) @(negedge vif.clk);
      while (!egress_busy || !packet_active || current_beat < 3)
        @(negedge vif.clk);
      granting = 1'b0;
      feeding = 1'b0;
      alloc_queue.delete();
      ingress_queue.delete();
      traffic_ready = 1'b0;
      pulse_reset(5);
      fork
        reg_write(TCONT_CFG, {1'b1, 17'b0, 14'(id_of(0))});
        grant(id_of(0), 20, 1'b1);
      join
      send(0, 300);
      wait_init();
      reg_expect(TCONT_CFG + 1, 32'h0);
      reg_expect(TCONT_THRESHOLD + 1, 32'hFFFF);
      reg_expect(DROP_COUNT, 0);
      grant_alone(id_of(0), 100);
      check_quiet("after rst_n, tail first");

      // core reset again; an SOP and a request in the first cycle after it
      for (int t = 0; t < 4; t++)
        send(t, 500);
      repeat (30) @(negedge vif.clk);
      traffic_ready = 1'b0;
      ingress_queue.delete();
      packet_active = 1'b0;
      send(0, 200, port_of(0, 2));
      grant(id_of(0), 20, 1'b1);
      pulse_reset(3);
      reg_write(TCONT_CFG, {1'b1, 17'b0, 14'(id_of(0))});
      wait_init();
      grant_alone(id_of(0), 80);
      reg_expect(UNKNOWN_COUNT, 0);
      check_quiet("after rst_n, SOP first");

      // test reset alone in mid-traffic changes nothing
      for (int t = 1; t < 4; t++)
        enable(t);
      feeding = 1'b1;
      granting = 1'b1;
      fork
        feeder();
        granter();
      join_none
      repeat (300) @(negedge vif.clk);
      while (!egress_busy)
        @(negedge vif.clk);
      #(test_period_ns * 0.3);
      vif.test_rst_n = 1'b0;
      #(test_period_ns * 7);
      vif.test_rst_n = 1'b1;
      reg_expect(ID, 32'h55514D01);
      repeat (300) @(negedge vif.clk);
      feeding = 1'b0;
      granting = 1'b0;
      drain();
      check_quiet("after test_rst_n");

      test_shift();
    endtask

    // SCAN SHIFT
    // Test-clock edges count from the first one after test_rst_n rises, so group g shifts on edges 4k + g. Before the
    // chains are stitched scan_out stays 0, and the register port (group 3) and the DBRu output (group 0) show on
    // which edges each group's registers load. With chains, ones and then zeros go through every chain instead.
    localparam int SHIFTS = 1024;          // past the longest chain
    localparam int SHIFT_GROUP_DBRU = 0;
    localparam int SHIFT_GROUP_REGS = 3;

    int shift_edge;
    logic [31:0] scan_last;
    int scan_changes[32];
    bit stitched;
    logic ack_last;
    logic dbru_last;
    int ack_rise;
    int ack_fall;
    int dbru_rise;
    int dbru_fall;
    logic [31:0] ack_data;
    logic [31:0] dbru_value;

    function int chain_group(int chain);
      if (chain < 15)
        return 0;
      if (chain < 24)
        return 1;
      if (chain < 29)
        return 2;
      return 3;
    endfunction

    // Both clocks stop low, so that test_mode, scan_en and test_rst_n change while they are quiet
    task stop_clocks();
      vif.clk_run = 1'b0;
      vif.test_clk_run = 1'b0;
      #(2 * period_ns + 2 * test_period_ns);
    endtask

    // A step ends on the falling test-clock edge after edge shift_edge and judges what that edge did. Inputs change
    // between steps, so the next edge takes them.
    task shift_step();
      @(negedge vif.test_clk);
      if (vif.scan_out !== '0)
        stitched = 1'b1;
      for (int chain = 0; chain < 32; chain++)
        if (vif.scan_out[chain] !== scan_last[chain]) begin
          scan_changes[chain]++;
          if (shift_edge % 4 != chain_group(chain))
            error($sformatf("scan_out[%0d] of group %0d changed on edge %0d", chain, chain_group(chain), shift_edge));
        end
      scan_last = vif.scan_out;

      if (vif.reg_ack !== ack_last) begin
        if (vif.reg_ack === 1'b1 && ack_rise < 0) begin
          ack_rise = shift_edge;
          ack_data = vif.reg_rdata;
        end else if (vif.reg_ack === 1'b0 && ack_rise >= 0 && ack_fall < 0) begin
          ack_fall = shift_edge;
        end
        if (shift_edge % 4 != SHIFT_GROUP_REGS)
          error($sformatf("reg_ack changed on shift edge %0d", shift_edge));
      end
      ack_last = vif.reg_ack;

      if (vif.dbru_valid !== dbru_last) begin
        if (vif.dbru_valid === 1'b1 && dbru_rise < 0) begin
          dbru_rise = shift_edge;
          dbru_value = vif.dbru_data;
        end else if (vif.dbru_valid === 1'b0 && dbru_rise >= 0 && dbru_fall < 0) begin
          dbru_fall = shift_edge;
        end
        if (shift_edge % 4 != SHIFT_GROUP_DBRU)
          error($sformatf("dbru_valid changed on shift edge %0d", shift_edge));
      end
      dbru_last = vif.dbru_valid;
      shift_edge++;
    endtask

    task test_shift();
      int request;

      // into shift with the core idle
      settle();
      traffic_ready = 1'b0;
      stop_clocks();
      vif.test_mode = 1'b1;
      vif.scan_en = 1'b1;
      vif.scan_in = '1;
      vif.test_rst_n = 1'b0;
      #(test_period_ns);
      vif.test_rst_n = 1'b1;
      #(test_period_ns);
      shift_edge = 0;
      scan_last = vif.scan_out;
      scan_changes = '{default: 0};
      stitched = 1'b0;
      ack_last = vif.reg_ack;
      dbru_last = vif.dbru_valid;
      ack_rise = -1;
      ack_fall = -1;
      dbru_rise = -1;
      dbru_fall = -1;
      uqm_fault_pkg::clock_edges = 0;
      uqm_fault_pkg::clocks_watched = 1'b1;
      vif.test_clk_run = 1'b1;

      // ones through every chain
      repeat (4 * SHIFTS)
        shift_step();

      if (!stitched) begin
        // a register read, held until its acknowledge
        vif.reg_req <= 1'b1;
        vif.reg_we <= 1'b0;
        vif.reg_addr <= 12'(ID);
        request = shift_edge + (SHIFT_GROUP_REGS - shift_edge % 4 + 4) % 4;
        while (ack_rise < 0 && shift_edge <= request + 4 * REG_BOUND)
          shift_step();
        vif.reg_req <= 1'b0;
        while (ack_rise >= 0 && ack_fall < 0 && shift_edge <= ack_rise + 8)
          shift_step();
        if (ack_rise < 0 || ack_rise > request + 4 * REG_BOUND)
          error($sformatf("no reg_ack in shift within %0d edges of group 3 from edge %0d", REG_BOUND, request));
        else if (ack_fall != ack_rise + 4 || ack_data !== 32'h55514D01)
          error($sformatf("reg_ack in shift on edges %0d to %0d, data 0x%08h", ack_rise, ack_fall, ack_data));

        // A DBRu-only request for an unknown Alloc-ID, held for four edges so that group 0 takes it once
        vif.al_valid <= 1'b1;
        vif.al_alloc_id <= 14'h3ABC;
        vif.al_size <= 14'd0;
        vif.al_dbru <= 1'b1;
        request = shift_edge + (SHIFT_GROUP_DBRU - shift_edge % 4 + 4) % 4;
        repeat (4)
          shift_step();
        vif.al_valid <= 1'b0;
        while (dbru_fall < 0 && shift_edge <= request + 4 * (DBRU_BOUND + 2))
          shift_step();
        if (dbru_rise < 0 || dbru_rise > request + 4 * DBRU_BOUND)
          error($sformatf("no dbru_valid in shift within %0d edges of group 0 from edge %0d", DBRU_BOUND, request));
        else if (dbru_fall != dbru_rise + 4 || dbru_value !== dbru_word(24'hFFFFFF))
          error($sformatf("dbru_valid in shift on edges %0d to %0d, data 0x%08h", dbru_rise, dbru_fall, dbru_value));
        if (vif.eg_valid !== 1'b0)
          error("eg_valid after a DBRu-only request in shift");
        $display("shift without chains: reg_ack on edge %0d, dbru_valid on edge %0d", ack_rise, dbru_rise);
      end else begin
        // zeros through every chain, each output falling once
        if (vif.scan_out !== '1)
          error($sformatf("scan_out 0x%08h after %0d shifts of ones", vif.scan_out, SHIFTS));
        vif.scan_in = '0;
        scan_changes = '{default: 0};
        repeat (4 * SHIFTS)
          shift_step();
        if (vif.scan_out !== '0)
          error($sformatf("scan_out 0x%08h after %0d shifts of zeros", vif.scan_out, SHIFTS));
        foreach (scan_changes[chain])
          if (scan_changes[chain] != 1)
            error($sformatf("scan_out[%0d] changed %0d times while zeros were shifted", chain, scan_changes[chain]));
        $display("shift through the chains: %0d edges", shift_edge);
      end

      // Back to functional mode. The chains leave every flop in an unknown state, so rst_n falls before the clocks
      // start again.
      stop_clocks();
      uqm_fault_pkg::clocks_watched = 1'b0;
      if (uqm_fault_pkg::clock_edges != 0)
        error($sformatf("%0d macro clock edges in shift, the last at %s", uqm_fault_pkg::clock_edges,
                        uqm_fault_pkg::clock_path));
      vif.scan_en = 1'b0;
      vif.test_mode = 1'b0;
      vif.scan_in = '0;
      vif.rst_n = 1'b0;
      #(test_period_ns);
      vif.clk_run = 1'b1;
      vif.test_clk_run = 1'b1;
      repeat (3) @(posedge vif.clk);
      #(period_ns / 4.0);
      vif.rst_n = 1'b1;
      reset_release = vif.cycle;
      wait_init();
      enable(0);
      send(0, 300);
      grant_alone(id_of(0), 100);
      check_quiet("after shift");
    endtask

    // REGISTER PORT, COUNTERS, DBRU VALUES
    task test_regs();
      int unmapped[$] = '{12'h00A, 12'h00F, 12'h0FF, 12'h13F, 12'h17F, 12'h1BF, 12'h1FF, 12'h200, 12'h3C0, 12'h7FF,
                          12'h800, 12'h901, 12'hFFF};
      logic [31:0] value;
      int num_tcont;

      num_tcont = model.num_tcont;
      if (num_tcont < 32)
        for (int base = TCONT_CFG; base <= TCONT_PACKETS; base += 12'h40)
          unmapped.push_back(base + num_tcont);

      // reset values
      reg_expect(STATUS, 32'h180);
      reg_expect(FREE_COUNT, SEGMENTS);
      reg_expect(DROP_COUNT, 0);
      reg_expect(ERROR_COUNT, 0);
      reg_expect(UNKNOWN_COUNT, 0);
      reg_expect(BIST_FAIL, 0);
      for (int t = 0; t < model.num_tcont; t++) begin
        reg_expect(TCONT_CFG + t, 0);
        reg_expect(TCONT_THRESHOLD + t, 32'hFFFF);
        reg_expect(TCONT_BYTES + t, 0);
        reg_expect(TCONT_PACKETS + t, 0);
      end

      // read-write fields, each T-CONT its own value
      for (int t = 0; t < model.num_tcont; t++) begin
        reg_write(TCONT_CFG + t, 32'h7FFF_C000 | (32'h1111 * t + 7));
        reg_write(TCONT_THRESHOLD + t, 32'hABCD_0000 | (16'h0F0F ^ (t << 8)));
      end
      for (int t = 0; t < model.num_tcont; t++) begin
        reg_expect(TCONT_CFG + t, (32'h1111 * t + 7) & 32'h3FFF);
        reg_expect(TCONT_THRESHOLD + t, 16'h0F0F ^ (t << 8));
      end
      reg_write(TCONT_CFG + 5, 32'hFFFF_FFFF);
      reg_expect(TCONT_CFG + 5, 32'h8000_3FFF);
      reg_write(TCONT_THRESHOLD + 5, 32'hFFFF_FFFF);
      reg_expect(TCONT_THRESHOLD + 5, 32'h0000_FFFF);
      for (int t = 0; t < model.num_tcont; t++) begin
        reg_write(TCONT_CFG + t, 0);
        reg_write(TCONT_THRESHOLD + t, 32'hFFFF);
      end

      // read-only and unmapped addresses ignore writes
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 0);
      end
      reg_write(ID, 0);
      reg_write(FREE_COUNT, 0);
      reg_write(DROP_COUNT, 32'hFFFF);
      reg_write(CONFIG, 0);
      reg_write(TCONT_BYTES + 3, 32'hFFFF_FFFF);
      reg_write(TCONT_PACKETS + 3, 32'hFFFF_FFFF);
      reg_write(BIST_FAIL, 32'h7FF);
      reg_expect(ID, 32'h55514D01);
      reg_expect(CONFIG, model.num_tcont);
      reg_expect(FREE_COUNT, SEGMENTS);
      reg_expect(DROP_COUNT, 0);
      reg_expect(BIST_FAIL, 0);
      reg_expect(TCONT_BYTES + 3, 0);
      reg_expect(TCONT_PACKETS + 3, 0);
      for (int t = 0; t < model.num_tcont; t++)
        reg_expect(TCONT_CFG + t, 0);

      // sticky bits: set, read, clear one at a time
      reg_write(COMMAND, {19'b0, 5'd7, 6'b0, 2'b10});
      repeat (20) @(negedge vif.clk);
      enable(0);
      reg_write(COMMAND, 32'h1);
      reg_expect(STATUS, 32'h1A8);
      reg_write(STATUS_CLEAR, 32'h8);
      reg_expect(STATUS, 32'h1A0);
      reg_write(STATUS_CLEAR, 32'h20);
      reg_expect(STATUS, 32'h180);
      reg_write(COMMAND, 32'hFFFF_E0FC);
      repeat (20) @(negedge vif.clk);
      reg_expect(STATUS, 32'h180);

      // counters
      enable(1);
      grant(id_of(0), 1, 1'b1);
      grant(id_of(0), 1);
      grant(16'h2222, 1, 1'b1);
      grant(16'h2222, 0, 1'b1);
      grant(16'h2223, 6, 1'b1);
      grant(id_of(1), 0, 1'b1);
      grant(id_of(0), 0);
      wait_egress();
      reg_expect(ERROR_COUNT, 3);
      reg_expect(UNKNOWN_COUNT, 3);

      // BufOcc and CRC as the queue grows
      for (int i = 0; i < 30; i++) begin
        send(0, 1 + 37 * i, port_of(0, i % 4));
        settle();
        grant(id_of(0), 0, 1'b1);
        if (i % 5 == 4) begin
          grant(id_of(0), 3 + i, 1'b1);
          grant(id_of(0), 0, 1'b1);
        end
        wait_egress();
        reg_read(TCONT_BYTES, value);
        if (value !== {16'b0, 16'(model.unsent_bytes(0, 0))})
          error($sformatf("TCONT_BYTES[0] 0x%08h, queued %0d", value, model.unsent_bytes(0, 0)));
      end

      // live status bits while a packet arrives and while a burst leaves
      send(0, 1800, port_of(0, 1), 0, 60);
      while (!packet_active || current_beat < 8)
        @(negedge vif.clk);
      reg_expect(STATUS, 32'h0, 32'h100);
      settle();
      grant(id_of(0), 1200);
      while (!egress_busy)
        @(negedge vif.clk);
      reg_expect(STATUS, 32'h0, 32'h80);
      reg_read(TCONT_BYTES, value);
      if (value[31:16] > 4 * 1200 - 8 || value[15:0] < value[31:16])
        error($sformatf("TCONT_BYTES[0] 0x%08h during a burst", value));
      wait_egress();

      // a DBRu-only request every cycle
      for (int i = 0; i < 40; i++)
        grant(i % 3 == 2 ? 16'h1234 : id_of(i % 2), 0, 1'b1);
      wait_egress();

      threshold_overshoot();

      // threshold drops against queued bytes
      reg_write(TCONT_THRESHOLD + 1, 900);
      for (int i = 0; i < 16; i++) begin
        send(1, 300, port_of(1, i % 4));
        settle();
        reg_read(TCONT_PACKETS + 1, value);
        model.resolve_by_count(1, value);
      end
      drain();
      check_quiet("regs");
    endtask

    // E8: one-beat packets in every cycle against a threshold. The flag lags, so the queued bytes may pass the
    // threshold by the packet that crosses it and six more, 112 bytes in all.
    int overshoot_worst;

    task threshold_overshoot();
      logic [31:0] value;
      overshoot_worst = -1000;
      for (int threshold = 1000; threshold < 1016; threshold += 3) begin
        reg_write(TCONT_THRESHOLD + 1, threshold);
        for (int i = 0; i < 120; i++)
          send(1, 16, port_of(1, i % 4));
        settle();
        reg_read(TCONT_PACKETS + 1, value);
        model.resolve_by_count(1, value);
        reg_read(TCONT_BYTES + 1, value);
        overshoot_worst = max2(overshoot_worst, int'(value[15:0]) - threshold);
        if (value[15:0] > threshold - 1 + 112)
          error($sformatf("threshold %0d: %0d bytes queued from one-beat packets", threshold, value[15:0]));
        drain();
      end
      reg_write(TCONT_THRESHOLD + 1, 16'hFFFF);
      $display("FIGURE threshold_overshoot_bytes %0d", overshoot_worst);
    endtask

    // A fresh core and bench settings for the next test of a run
    task restart_core();
      feeding = 1'b0;
      granting = 1'b0;
      settle();
      traffic_ready = 1'b0;
      pulse_reset(4);
      feed_tconts.delete();
      feed_min = 64;
      feed_max = 2048;
      feed_gap = 0;
      feed_bubble = 0;
      grant_size = 256;
      grant_depth = 3;
      grant_sizes.delete();
      dbru_every = 4;
      alloc_limit = 6;
      flush_active = 1'b0;
      model.list_gaps = 1'b0;
      wait_init();
    endtask

    // A run may name several tests, separated by commas, which follow each other with a core reset between them
    task run_tests(string names);
      int first;
      first = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          if (first > 0)
            restart_core();
          test_name = names.substr(first, i - 1);
          run_test(test_name);
          first = i + 1;
        end
      test_name = names;
    endtask

    task run_test(string name);
      case (name)
        "workload", "random", "fill", "short65", "burst_gap", "unspent_return": watchdog = vif.cycle + 120000;
        "link_race", "bist": watchdog = vif.cycle + 200000;
        "flush_bist": watchdog = vif.cycle + 250000;
        "burst_hole", "start_cut": watchdog = vif.cycle + 120000;
        "append_ahead": watchdog = vif.cycle + 400000;
        default: watchdog = vif.cycle + 40000;
      endcase
      case (name)
        "workload": test_workload();
        "random": test_random();
        "resume": test_resume();
        "fill": test_fill();
        "short65": test_short65();
        "unspent_return": test_unspent_return();
        "free_pair": test_free_pair();
        "same_tcont_burst": test_same_tcont_burst();
        "segment_end_burst": test_segment_end_burst();
        "start_cut": test_start_cut();
        "segment_bursts": test_segment_bursts();
        "flush_bist": test_flush_bist();
        "status_flush": test_status_flush();
        "returned_commit": test_returned_commit();
        "burst_hole": test_burst_hole();
        "link_race": test_link_race();
        "burst_gap": test_burst_gap();
        "bist": test_bist();
        "flush": test_flush();
        "fifo_full": test_fifo_full();
        "oversize": test_oversize();
        "resets": test_resets();
        "regs": test_regs();
        "tail_append": test_tail_append();
        "append_ahead": test_append_ahead();
        default: error($sformatf("unknown test %s", name));
      endcase
    endtask

    task main(string name, int run_seed);
      test_name = name;
      seed = run_seed;
      model.verbose = $test$plusargs("verbose");
      if (encoding_errors() != 0)
        error("the model's HEC or CRC-8 misses the specification's vectors");
      drive_ingress_idle();
      fork
        cycle_loop();
        ack_monitor();
      join_none
      start_core();
      run_tests(name);
      finish_run();
    endtask

  endclass

endpackage
