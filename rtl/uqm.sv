// Upstream queue manager and DBRu generator of the ONU.
module uqm
  import uqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_clk,
  input  logic         test_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_empty,
  input  logic [4:0]   in_tcont,
  input  logic [15:0]  in_port_id,
  output logic         in_ready,

  output logic         eg_valid,
  output logic [127:0] eg_data,
  output logic [3:0]   eg_keep,
  output logic         eg_start,
  output logic         eg_end,

  input  logic         al_valid,
  input  logic [13:0]  al_alloc_id,
  input  logic [13:0]  al_size,
  input  logic         al_dbru,

  output logic         dbru_valid,
  output logic [31:0]  dbru_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // CLOCKS AND RESET
  // Group clocks: 0 east, 1 bank channels, 2 west, 3 south strip and the two-port memories.
  // The two-port memories' wrappers and the free list join group 3 so that 32 chains balance within 5%.
  logic       shift_select;
  logic [3:0] shift_clk;
  logic [3:0] group_clk;
  logic       reset_synced_n;
  logic       core_rst_n;

  assign shift_select = test_mode & scan_en;

  uqm_scan_ctrl u_scan_ctrl (
    .test_clk  (test_clk),
    .test_rst_n(test_rst_n),
    .shift_mode(shift_select),
    .shift_clk (shift_clk)
  );

  uqm_clock_mux u_clock_mux0 (
    .clk0   (clk),
    .clk1   (shift_clk[0]),
    .select (shift_select),
    .clk_out(group_clk[0])
  );

  uqm_clock_mux u_clock_mux1 (
    .clk0   (clk),
    .clk1   (shift_clk[1]),
    .select (shift_select),
    .clk_out(group_clk[1])
  );

  uqm_clock_mux u_clock_mux2 (
    .clk0   (clk),
    .clk1   (shift_clk[2]),
    .select (shift_select),
    .clk_out(group_clk[2])
  );

  uqm_clock_mux u_clock_mux3 (
    .clk0   (clk),
    .clk1   (shift_clk[3]),
    .select (shift_select),
    .clk_out(group_clk[3])
  );

  uqm_sync u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (reset_synced_n)
  );

  // The pin drives the reset directly in test mode, so the tester controls it. A kit mux
  // keeps the select from being built of gates that could glitch onto the reset.
  uqm_clock_mux u_reset_mux (
    .clk0   (reset_synced_n),
    .clk1   (rst_n),
    .select (test_mode),
    .clk_out(core_rst_n)
  );

  // Chains are stitched in the layout.
  assign scan_out = 32'd0;

  // INTERCONNECT
  logic [NUM_TCONT-1:0]    cfg_enable;
  logic [NUM_TCONT*14-1:0] cfg_alloc_id;
  logic [NUM_TCONT*16-1:0] cfg_threshold;
  logic                    cmd_flush;
  logic [4:0]              cmd_flush_tcont;
  logic                    cmd_bist;
  logic                    cmd_bist_flush;

  logic [NUM_TCONT*16-1:0] st_queued;
  logic [NUM_TCONT*16-1:0] st_committed;
  logic [NUM_TCONT*10-1:0] st_packets;
  logic [NUM_TCONT-1:0]    over_threshold;
  logic                    flush_busy;
  logic                    flush_done;
  logic                    alloc_overflow;
  logic                    size1_error;
  logic                    unknown_alloc;
  logic                    dq_idle;
  logic                    status_dq_idle;

  logic                    app_valid;
  logic [4:0]              app_tcont;
  logic [8:0]              app_first_seg;
  logic [8:0]              app_last_seg;
  logic [15:0]             app_length;
  logic [15:0]             app_port_id;

  logic                    qs_link_we;
  logic [8:0]              qs_link_addr;
  logic [15:0]             qs_link_wdata;
  logic                    enq_link_we;
  logic [8:0]              enq_link_addr;
  logic [15:0]             enq_link_wdata;
  logic                    link_wr_grant;
  logic                    link_rd_valid;
  logic [8:0]              link_rd_addr;
  logic                    link_rd_follow;
  logic [8:0]              link_read_addr;
  logic [15:0]             link_rd_data;

  logic                    desc_we;
  logic [8:0]              desc_addr;
  logic [31:0]             desc_wdata;
  logic                    desc_rd_valid;
  logic [8:0]              desc_rd_addr;
  logic                    desc_rd_follow;
  logic [8:0]              desc_read_addr;
  logic [31:0]             desc_rd_data;

  logic [3:0]              bank_rd_valid;
  logic [3:0][8:0]         bank_rd_addr;
  logic [3:0][127:0]       bank_rd_data;
  logic [3:0]              wr_valid;
  logic [8:0]              wr_addr;
  logic [127:0]            wr_data;
  logic [3:0]              wr_ready;
  logic [3:0]              wr_retired;

  logic                    free_push;
  logic [8:0]              free_push_seg;
  logic [9:0]              free_count;
  logic                    free_init_busy;
  logic                    pop_request;
  logic                    pop_grant;
  logic                    pop_valid;
  logic [8:0]              pop_segment;

  logic                    beat_valid;
  logic [127:0]            beat_data;
  logic                    beat_sop;
  logic                    beat_eop;
  logic                    beat_abort;
  logic [1:0]              beat_bank;
  logic [11:0]             beat_length;
  logic [4:0]              beat_tcont;
  logic [15:0]             beat_port_id;
  logic                    beat_ready;
  logic                    drop_packet;
  logic [NUM_TCONT-1:0]    ingress_pending;
  logic [NUM_TCONT-1:0]    enq_pending;
  logic                    enq_idle;
  logic [5:0]              enq_spare;

  logic                    bist_busy;
  logic                    bist_done;
  logic                    bist_end;
  logic                    bist_refused;
  logic [MACROS-1:0]       bist_fail;
  logic                    bist_en;
  logic [3:0]              bist_bank_wen;
  logic [3:0]              bist_bank_ren;
  logic                    bist_pair_wen;
  logic                    bist_pair_ren;
  logic [8:0]              bist_addr;
  logic                    bist_data;
  logic [7:0]              bist_bank_ones;
  logic [7:0]              bist_bank_zeros;
  logic [15:0]             bist_free_data;

  // EAST UNIT WIRES
  logic                    cm_valid;
  logic [NUM_TCONT-1:0]    cm_select;
  logic [15:0]             cm_bytes;
  logic                    dq_valid;
  logic [NUM_TCONT-1:0]    dq_select;
  logic [15:0]             dq_queued_dec;
  logic [15:0]             dq_committed_dec;
  logic                    dq_packet_dec;
  logic [4:0]              hd_tcont;
  logic [8:0]              hd_seg;
  logic [3:0]              hd_offset;
  logic [8:0]              hd_next;
  logic [11:0]             hd_remain;
  logic [15:0]             hd_port_id;
  logic [9:0]              hd_packets;
  logic [8:0]              hd_tail;
  logic                    hd_appending;
  logic                    hw_valid;
  logic [4:0]              hw_tcont;
  logic [8:0]              hw_seg;
  logic [3:0]              hw_offset;
  logic [8:0]              hw_next;
  logic [11:0]             hw_remain;
  logic [15:0]             hw_port_id;
  logic [4:0]              fl_tcont;
  logic                    fl_clear;
  logic [8:0]              fl_head_seg;
  logic [8:0]              fl_tail_seg;
  logic [9:0]              fl_packets;
  logic [NUM_TCONT-1:0]    sn_select;
  logic                    sn_dbru;
  logic                    sn_unknown;
  logic [15:0]             sn_avail;
  logic [13:0]             xg_pli;
  logic [15:0]             xg_port_id;
  logic                    xg_last;
  logic [2:0]              rl_valid;
  logic [8:0]              rl_kind;
  logic [5:0]              rl_bank;
  logic [5:0]              rl_lane;
  logic [8:0]              rl_count;
  logic [5:0]              rl_bytes;
  logic                    rl_first;
  logic                    rl_last;
  logic                    rl_busy;
  logic [63:0]             xg_header;

  // GROUP 0: EAST
  uqm_qstate u_qstate (
    .clk             (group_clk[0]),
    .rst_n           (core_rst_n),
    .qs_clear        (bist_end),
    .app_valid       (app_valid),
    .app_tcont       (app_tcont),
    .app_first_seg   (app_first_seg),
    .app_last_seg    (app_last_seg),
    .app_length      (app_length),
    .app_port_id     (app_port_id),
    .qs_link_we      (qs_link_we),
    .qs_link_addr    (qs_link_addr),
    .qs_link_wdata   (qs_link_wdata),
    .cfg_threshold   (cfg_threshold),
    .over_threshold  (over_threshold),
    .cm_valid        (cm_valid),
    .cm_select       (cm_select),
    .cm_bytes        (cm_bytes),
    .dq_valid        (dq_valid),
    .dq_select       (dq_select),
    .dq_queued_dec   (dq_queued_dec),
    .dq_committed_dec(dq_committed_dec),
    .dq_packet_dec   (dq_packet_dec),
    .hd_tcont        (hd_tcont),
    .hd_seg          (hd_seg),
    .hd_offset       (hd_offset),
    .hd_next         (hd_next),
    .hd_remain       (hd_remain),
    .hd_port_id      (hd_port_id),
    .hd_packets      (hd_packets),
    .hd_tail         (hd_tail),
    .hd_appending    (hd_appending),
    .hw_valid        (hw_valid),
    .hw_tcont        (hw_tcont),
    .hw_seg          (hw_seg),
    .hw_offset       (hw_offset),
    .hw_next         (hw_next),
    .hw_remain       (hw_remain),
    .hw_port_id      (hw_port_id),
    .fl_tcont        (fl_tcont),
    .fl_clear        (fl_clear),
    .fl_head_seg     (fl_head_seg),
    .fl_tail_seg     (fl_tail_seg),
    .fl_packets      (fl_packets),
    .st_queued       (st_queued),
    .st_committed    (st_committed),
    .st_packets      (st_packets)
  );

  uqm_dequeue u_dequeue (
    .clk             (group_clk[0]),
    .rst_n           (core_rst_n),
    .al_valid        (al_valid),
    .al_alloc_id     (al_alloc_id),
    .al_size         (al_size),
    .al_dbru         (al_dbru),
    .cfg_enable      (cfg_enable),
    .cfg_alloc_id    (cfg_alloc_id),
    .cmd_flush       (cmd_flush),
    .cmd_flush_tcont (cmd_flush_tcont),
    .enq_pending     (enq_pending),
    .free_init_busy  (free_init_busy),
    .bist_busy       (bist_busy),
    .sn_select       (sn_select),
    .sn_dbru         (sn_dbru),
    .sn_unknown      (sn_unknown),
    .sn_avail        (sn_avail),
    .cm_valid        (cm_valid),
    .cm_select       (cm_select),
    .cm_bytes        (cm_bytes),
    .dq_valid        (dq_valid),
    .dq_select       (dq_select),
    .dq_queued_dec   (dq_queued_dec),
    .dq_committed_dec(dq_committed_dec),
    .dq_packet_dec   (dq_packet_dec),
    .hd_tcont        (hd_tcont),
    .hd_seg          (hd_seg),
    .hd_offset       (hd_offset),
    .hd_next         (hd_next),
    .hd_remain       (hd_remain),
    .hd_port_id      (hd_port_id),
    .hd_packets      (hd_packets),
    .hd_tail         (hd_tail),
    .hd_appending    (hd_appending),
    .app_first_seg   (app_first_seg),
    .app_length      (app_length[11:0]),
    .app_port_id     (app_port_id),
    .hw_valid        (hw_valid),
    .hw_tcont        (hw_tcont),
    .hw_seg          (hw_seg),
    .hw_offset       (hw_offset),
    .hw_next         (hw_next),
    .hw_remain       (hw_remain),
    .hw_port_id      (hw_port_id),
    .fl_tcont        (fl_tcont),
    .fl_clear        (fl_clear),
    .fl_head_seg     (fl_head_seg),
    .fl_tail_seg     (fl_tail_seg),
    .fl_packets      (fl_packets),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_addr    (bank_rd_addr),
    .link_rd_valid   (link_rd_valid),
    .link_rd_addr    (link_rd_addr),
    .link_rd_follow  (link_rd_follow),
    .link_rd_data    (link_rd_data),
    .desc_rd_valid   (desc_rd_valid),
    .desc_rd_addr    (desc_rd_addr),
    .desc_rd_follow  (desc_rd_follow),
    .desc_rd_data    (desc_rd_data),
    .free_push       (free_push),
    .free_push_seg   (free_push_seg),
    .xg_pli          (xg_pli),
    .xg_port_id      (xg_port_id),
    .xg_last         (xg_last),
    .rl_valid        (rl_valid),
    .rl_kind         (rl_kind),
    .rl_bank         (rl_bank),
    .rl_lane         (rl_lane),
    .rl_count        (rl_count),
    .rl_bytes        (rl_bytes),
    .rl_first        (rl_first),
    .rl_last         (rl_last),
    .rl_busy         (rl_busy),
    .eg_start        (eg_start),
    .flush_busy      (flush_busy),
    .flush_done      (flush_done),
    .alloc_overflow  (alloc_overflow),
    .size1_error     (size1_error),
    .unknown_alloc   (unknown_alloc),
    .dq_idle         (dq_idle)
  );

  uqm_xgem u_xgem (
    .xg_pli    (xg_pli),
    .xg_port_id(xg_port_id),
    .xg_last   (xg_last),
    .xg_header (xg_header)
  );

  uqm_realign u_realign (
    .clk         (group_clk[0]),
    .rst_n       (core_rst_n),
    .bank_rd_data(bank_rd_data),
    .xg_header   (xg_header),
    .rl_valid    (rl_valid),
    .rl_kind     (rl_kind),
    .rl_bank     (rl_bank),
    .rl_lane     (rl_lane),
    .rl_count    (rl_count),
    .rl_bytes    (rl_bytes),
    .rl_first    (rl_first),
    .rl_last     (rl_last),
    .rl_busy     (rl_busy),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data),
    .eg_keep     (eg_keep),
    .eg_start    (eg_start),
    .eg_end      (eg_end)
  );

  uqm_dbru u_dbru (
    .clk         (group_clk[0]),
    .rst_n       (core_rst_n),
    .st_queued   (st_queued),
    .st_committed(st_committed),
    .cm_valid    (cm_valid),
    .cm_select   (cm_select),
    .cm_bytes    (cm_bytes),
    .sn_select   (sn_select),
    .sn_dbru     (sn_dbru),
    .sn_unknown  (sn_unknown),
    .sn_avail    (sn_avail),
    .dbru_valid  (dbru_valid),
    .dbru_data   (dbru_data)
  );

  // Link memory. The queue state's tail link has priority on the write port. A followed read of the link or
  // descriptor port takes its address straight from the link capture register, so that a hop along the list
  // costs two cycles and brings the next packet's descriptor with it.
  assign link_wr_grant = ~qs_link_we;
  assign link_read_addr = link_rd_follow ? link_rd_data[8:0] : link_rd_addr;
  assign desc_read_addr = desc_rd_follow ? link_rd_data[8:0] : desc_rd_addr;

  uqm_sram_2p512x16 u_link (
    .clk       (group_clk[3]),
    .scan_en   (scan_en),
    .a_men     (qs_link_we | enq_link_we),
    .a_wen     (qs_link_we | enq_link_we),
    .a_ren     (1'b0),
    .a_addr    (qs_link_we ? qs_link_addr : enq_link_addr),
    .a_din     (qs_link_we ? qs_link_wdata : enq_link_wdata),
    .a_dout    (),
    .b_men     (link_rd_valid),
    .b_wen     (1'b0),
    .b_ren     (link_rd_valid),
    .b_addr    (link_read_addr),
    .b_din     (16'd0),
    .b_dout    (link_rd_data),
    .bist_en   (bist_en),
    .bist_a_wen(bist_pair_wen),
    .bist_a_ren(1'b0),
    .bist_b_wen(1'b0),
    .bist_b_ren(bist_pair_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  uqm_sram_2p512x32 u_desc (
    .clk       (group_clk[3]),
    .scan_en   (scan_en),
    .a_men     (desc_we),
    .a_wen     (desc_we),
    .a_ren     (1'b0),
    .a_addr    (desc_addr),
    .a_din     (desc_wdata),
    .a_dout    (),
    .b_men     (desc_rd_valid),
    .b_wen     (1'b0),
    .b_ren     (desc_rd_valid),
    .b_addr    (desc_read_addr),
    .b_din     (32'd0),
    .b_dout    (desc_rd_data),
    .bist_en   (bist_en),
    .bist_a_wen(bist_pair_wen),
    .bist_a_ren(1'b0),
    .bist_b_wen(1'b0),
    .bist_b_ren(bist_pair_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // GROUP 1: BANK CHANNELS
  uqm_bank u_bank0 (
    .clk       (group_clk[1]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (bank_rd_valid[0]),
    .rd_addr   (bank_rd_addr[0]),
    .rd_data   (bank_rd_data[0]),
    .wr_valid  (wr_valid[0]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready[0]),
    .wr_retired(wr_retired[0]),
    .bist_en   (bist_en),
    .bist_wen  (bist_bank_wen[0]),
    .bist_ren  (bist_bank_ren[0]),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_ones (bist_bank_ones[1:0]),
    .bist_zeros(bist_bank_zeros[1:0])
  );

  uqm_bank u_bank1 (
    .clk       (group_clk[1]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (bank_rd_valid[1]),
    .rd_addr   (bank_rd_addr[1]),
    .rd_data   (bank_rd_data[1]),
    .wr_valid  (wr_valid[1]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready[1]),
    .wr_retired(wr_retired[1]),
    .bist_en   (bist_en),
    .bist_wen  (bist_bank_wen[1]),
    .bist_ren  (bist_bank_ren[1]),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_ones (bist_bank_ones[3:2]),
    .bist_zeros(bist_bank_zeros[3:2])
  );

  uqm_bank u_bank2 (
    .clk       (group_clk[1]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (bank_rd_valid[2]),
    .rd_addr   (bank_rd_addr[2]),
    .rd_data   (bank_rd_data[2]),
    .wr_valid  (wr_valid[2]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready[2]),
    .wr_retired(wr_retired[2]),
    .bist_en   (bist_en),
    .bist_wen  (bist_bank_wen[2]),
    .bist_ren  (bist_bank_ren[2]),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_ones (bist_bank_ones[5:4]),
    .bist_zeros(bist_bank_zeros[5:4])
  );

  uqm_bank u_bank3 (
    .clk       (group_clk[1]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (bank_rd_valid[3]),
    .rd_addr   (bank_rd_addr[3]),
    .rd_data   (bank_rd_data[3]),
    .wr_valid  (wr_valid[3]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready[3]),
    .wr_retired(wr_retired[3]),
    .bist_en   (bist_en),
    .bist_wen  (bist_bank_wen[3]),
    .bist_ren  (bist_bank_ren[3]),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_ones (bist_bank_ones[7:6]),
    .bist_zeros(bist_bank_zeros[7:6])
  );

  // GROUP 2: WEST
  uqm_ingress u_ingress (
    .clk            (group_clk[2]),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_empty       (in_empty),
    .in_tcont       (in_tcont),
    .in_port_id     (in_port_id),
    .in_ready       (in_ready),
    .cfg_enable     (cfg_enable),
    .over_threshold (over_threshold),
    .free_count     (free_count),
    .enq_spare      (enq_spare),
    .free_init_busy (free_init_busy),
    .bist_busy      (bist_busy),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_abort     (beat_abort),
    .beat_bank      (beat_bank),
    .beat_length    (beat_length),
    .beat_tcont     (beat_tcont),
    .beat_port_id   (beat_port_id),
    .beat_ready     (beat_ready),
    .drop_packet    (drop_packet),
    .ingress_pending(ingress_pending)
  );

  uqm_enqueue u_enqueue (
    .clk            (group_clk[2]),
    .rst_n          (core_rst_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_abort     (beat_abort),
    .beat_bank      (beat_bank),
    .beat_length    (beat_length),
    .beat_tcont     (beat_tcont),
    .beat_port_id   (beat_port_id),
    .beat_ready     (beat_ready),
    .ingress_pending(ingress_pending),
    .enq_pending    (enq_pending),
    .enq_idle       (enq_idle),
    .enq_spare      (enq_spare),
    .pop_request    (pop_request),
    .pop_grant      (pop_grant),
    .pop_valid      (pop_valid),
    .pop_segment    (pop_segment),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .wr_retired     (wr_retired),
    .link_we        (enq_link_we),
    .link_addr      (enq_link_addr),
    .link_wdata     (enq_link_wdata),
    .link_wr_grant  (link_wr_grant),
    .desc_we        (desc_we),
    .desc_addr      (desc_addr),
    .desc_wdata     (desc_wdata),
    .app_valid      (app_valid),
    .app_tcont      (app_tcont),
    .app_first_seg  (app_first_seg),
    .app_last_seg   (app_last_seg),
    .app_length     (app_length),
    .app_port_id    (app_port_id),
    .bist_end       (bist_end)
  );

  uqm_freelist u_freelist (
    .clk           (group_clk[3]),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pop_request   (pop_request),
    .pop_grant     (pop_grant),
    .pop_valid     (pop_valid),
    .pop_segment   (pop_segment),
    .free_push     (free_push),
    .free_push_seg (free_push_seg),
    .free_count    (free_count),
    .free_init_busy(free_init_busy),
    .bist_busy     (bist_busy),
    .bist_end      (bist_end),
    .bist_en       (bist_en),
    .bist_wen      (bist_pair_wen),
    .bist_ren      (bist_pair_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_rd_data  (bist_free_data)
  );

  // GROUP 3: SOUTH
  uqm_regs u_regs (
    .clk            (group_clk[3]),
    .rst_n          (core_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_alloc_id   (cfg_alloc_id),
    .cfg_threshold  (cfg_threshold),
    .cmd_flush      (cmd_flush),
    .cmd_flush_tcont(cmd_flush_tcont),
    .cmd_bist       (cmd_bist),
    .cmd_bist_flush (cmd_bist_flush),
    .st_queued      (st_queued),
    .st_committed   (st_committed),
    .st_packets     (st_packets),
    .flush_busy     (flush_busy),
    .flush_done     (flush_done),
    .alloc_overflow (alloc_overflow),
    .size1_error    (size1_error),
    .unknown_alloc  (unknown_alloc),
    .dq_idle        (dq_idle),
    .status_dq_idle (status_dq_idle),
    .drop_packet    (drop_packet),
    .enq_idle       (enq_idle),
    .free_count     (free_count),
    .enq_spare      (enq_spare),
    .free_init_busy (free_init_busy),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail)
  );

  uqm_mbist u_mbist (
    .clk           (group_clk[3]),
    .rst_n         (core_rst_n),
    .cmd_bist      (cmd_bist),
    .cmd_bist_flush(cmd_bist_flush),
    .cfg_enable    (cfg_enable),
    .dq_idle       (status_dq_idle),
    .enq_idle      (enq_idle),
    .free_init_busy(free_init_busy),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_end      (bist_end),
    .bist_refused  (bist_refused),
    .bist_fail     (bist_fail),
    .bist_en       (bist_en),
    .bank_wen      (bist_bank_wen),
    .bank_ren      (bist_bank_ren),
    .pair_wen      (bist_pair_wen),
    .pair_ren      (bist_pair_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bank_ones     (bist_bank_ones),
    .bank_zeros    (bist_bank_zeros),
    .link_rd_data  (link_rd_data),
    .free_rd_data  (bist_free_data),
    .desc_rd_data  (desc_rd_data)
  );

endmodule
