// Allocation handling, list walk, flush and egress planning of the queue manager.
module uqm_dequeue #(
  parameter int NUM_TCONT = uqm_pkg::NUM_TCONT
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // ALLOCATION PORT
  input  logic                     al_valid,
  input  logic [13:0]              al_alloc_id,
  input  logic [13:0]              al_size,
  input  logic                     al_dbru,

  // CONFIGURATION AND COMMANDS
  input  logic [NUM_TCONT-1:0]     cfg_enable,
  input  logic [NUM_TCONT*14-1:0]  cfg_alloc_id,
  input  logic                     cmd_flush,
  input  logic [4:0]               cmd_flush_tcont,
  input  logic [NUM_TCONT-1:0]     enq_pending,
  input  logic                     free_init_busy,
  input  logic                     bist_busy,

  // SNAPSHOT (DBRU)
  output logic [NUM_TCONT-1:0]     sn_select,
  output logic                     sn_dbru,
  output logic                     sn_unknown,
  input  logic [15:0]              sn_avail,

  // QUEUE STATE
  output logic                     cm_valid,
  output logic [NUM_TCONT-1:0]     cm_select,
  output logic [15:0]              cm_bytes,
  output logic                     dq_valid,
  output logic [NUM_TCONT-1:0]     dq_select,
  output logic [15:0]              dq_queued_dec,
  output logic [15:0]              dq_committed_dec,
  output logic                     dq_packet_dec,
  output logic [4:0]               hd_tcont,
  input  logic [8:0]               hd_seg,
  input  logic [3:0]               hd_offset,
  input  logic [8:0]               hd_next,
  input  logic [11:0]              hd_remain,
  input  logic [15:0]              hd_port_id,
  input  logic [9:0]               hd_packets,
  input  logic [8:0]               hd_tail,
  input  logic                     hd_appending,
  input  logic [8:0]               app_first_seg,
  input  logic [11:0]              app_length,
  input  logic [15:0]              app_port_id,
  output logic                     hw_valid,
  output logic [4:0]               hw_tcont,
  output logic [8:0]               hw_seg,
  output logic [3:0]               hw_offset,
  output logic [8:0]               hw_next,
  output logic [11:0]              hw_remain,
  output logic [15:0]              hw_port_id,
  output logic [4:0]               fl_tcont,
  output logic                     fl_clear,
  input  logic [8:0]               fl_head_seg,
  input  logic [8:0]               fl_tail_seg,
  input  logic [9:0]               fl_packets,

  // BANK, LINK AND DESCRIPTOR READS
  output logic [3:0]               bank_rd_valid,
  output logic [3:0][8:0]          bank_rd_addr,
  output logic                     link_rd_valid,
  output logic [8:0]               link_rd_addr,
  output logic                     link_rd_follow,
  input  logic [15:0]              link_rd_data,
  output logic                     desc_rd_valid,
  output logic [8:0]               desc_rd_addr,
  output logic                     desc_rd_follow,
  input  logic [31:0]              desc_rd_data,

  // FREE LIST
  output logic                     free_push,
  output logic [8:0]               free_push_seg,

  // HEADER FIELDS TO THE XGEM UNIT
  output logic [13:0]              xg_pli,
  output logic [15:0]              xg_port_id,
  output logic                     xg_last,

  // PIECES TO THE REALIGN UNIT
  output logic [2:0]               rl_valid,
  output logic [8:0]               rl_kind,
  output logic [5:0]               rl_bank,
  output logic [5:0]               rl_lane,
  output logic [8:0]               rl_count,
  output logic [5:0]               rl_bytes,
  output logic                     rl_first,
  output logic                     rl_last,
  input  logic                     rl_busy,
  input  logic                     eg_start,

  // STATUS
  output logic                     flush_busy,
  output logic                     flush_done,
  output logic                     alloc_overflow,
  output logic                     size1_error,
  output logic                     unknown_alloc,
  output logic                     dq_idle
);

  logic                 job_valid;
  logic [4:0]           job_tcont;
  logic                 job_known;
  logic [13:0]          job_size;
  logic                 job_take;
  logic [15:0]          job_commit;
  logic                 job_done;
  logic [15:0]          job_unspent;
  logic                 rt_valid;
  logic [NUM_TCONT-1:0] rt_select;
  logic [15:0]          rt_bytes;
  logic [NUM_TCONT-1:0] alloc_pending;
  logic                 alloc_idle;
  logic                 walk_busy;
  logic [4:0]           walk_tcont;
  logic                 finish_busy;
  logic [4:0]           finish_tcont;
  logic                 walk_dq_valid;
  logic [NUM_TCONT-1:0] walk_dq_select;
  logic [15:0]          walk_dq_bytes;
  logic                 walk_dq_packet;
  logic                 walk_link_req;
  logic [8:0]           walk_link_addr;
  logic                 walk_link_follow;
  logic                 walk_free_req;
  logic [8:0]           walk_free_seg;
  logic                 flush_link_req;
  logic [8:0]           flush_link_addr;
  logic                 flush_free_req;
  logic [8:0]           flush_free_seg;

  // ALLOCATIONS
  uqm_alloc #(
    .NUM_TCONT (NUM_TCONT)
  ) u_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .al_valid       (al_valid),
    .al_alloc_id    (al_alloc_id),
    .al_size        (al_size),
    .al_dbru        (al_dbru),
    .cfg_enable     (cfg_enable),
    .cfg_alloc_id   (cfg_alloc_id),
    .free_init_busy (free_init_busy),
    .bist_busy      (bist_busy),
    .sn_select      (sn_select),
    .sn_dbru        (sn_dbru),
    .sn_unknown     (sn_unknown),
    .sn_avail       (sn_avail),
    .cm_valid       (cm_valid),
    .cm_select      (cm_select),
    .cm_bytes       (cm_bytes),
    .job_valid      (job_valid),
    .job_tcont      (job_tcont),
    .job_known      (job_known),
    .job_size       (job_size),
    .job_take       (job_take),
    .job_commit     (job_commit),
    .job_done       (job_done),
    .job_unspent    (job_unspent),
    .eg_start       (eg_start),
    .rt_valid       (rt_valid),
    .rt_select      (rt_select),
    .rt_bytes       (rt_bytes),
    .alloc_pending  (alloc_pending),
    .alloc_idle     (alloc_idle),
    .alloc_overflow (alloc_overflow),
    .size1_error    (size1_error),
    .unknown_alloc  (unknown_alloc)
  );

  // LIST WALK
  uqm_walk #(
    .NUM_TCONT (NUM_TCONT)
  ) u_walk (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_tcont      (job_tcont),
    .job_known      (job_known),
    .job_size       (job_size),
    .job_take       (job_take),
    .job_commit     (job_commit),
    .job_done       (job_done),
    .job_unspent    (job_unspent),
    .hd_tcont       (hd_tcont),
    .hd_seg         (hd_seg),
    .hd_offset      (hd_offset),
    .hd_next        (hd_next),
    .hd_remain      (hd_remain),
    .hd_port_id     (hd_port_id),
    .hd_packets     (hd_packets),
    .hd_tail        (hd_tail),
    .hd_appending   (hd_appending),
    .app_first_seg  (app_first_seg),
    .app_length     (app_length),
    .app_port_id    (app_port_id),
    .hw_valid       (hw_valid),
    .hw_tcont       (hw_tcont),
    .hw_seg         (hw_seg),
    .hw_offset      (hw_offset),
    .hw_next        (hw_next),
    .hw_remain      (hw_remain),
    .hw_port_id     (hw_port_id),
    .dq_valid       (walk_dq_valid),
    .dq_select      (walk_dq_select),
    .dq_bytes       (walk_dq_bytes),
    .dq_packet_dec  (walk_dq_packet),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_addr   (bank_rd_addr),
    .link_req       (walk_link_req),
    .link_addr      (walk_link_addr),
    .link_follow    (walk_link_follow),
    .link_grant     (walk_link_req),
    .link_rd_data   (link_rd_data[9:0]),
    .desc_rd_valid  (desc_rd_valid),
    .desc_rd_addr   (desc_rd_addr),
    .desc_rd_follow (desc_rd_follow),
    .desc_rd_data   (desc_rd_data),
    .free_req       (walk_free_req),
    .free_seg       (walk_free_seg),
    .free_grant     (walk_free_req),
    .xg_pli         (xg_pli),
    .xg_port_id     (xg_port_id),
    .xg_last        (xg_last),
    .rl_valid       (rl_valid),
    .rl_kind        (rl_kind),
    .rl_bank        (rl_bank),
    .rl_lane        (rl_lane),
    .rl_count       (rl_count),
    .rl_bytes       (rl_bytes),
    .rl_first       (rl_first),
    .rl_last        (rl_last),
    .walk_busy      (walk_busy),
    .walk_tcont     (walk_tcont),
    .finish_busy    (finish_busy),
    .finish_tcont   (finish_tcont)
  );

  // FLUSH
  uqm_flush #(
    .NUM_TCONT (NUM_TCONT)
  ) u_flush (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_flush       (cmd_flush),
    .cmd_flush_tcont (cmd_flush_tcont),
    .cfg_enable      (cfg_enable),
    .enq_pending     (enq_pending),
    .alloc_pending   (alloc_pending),
    .walk_busy       (walk_busy),
    .walk_tcont      (walk_tcont),
    .finish_busy     (finish_busy),
    .finish_tcont    (finish_tcont),
    .fl_tcont        (fl_tcont),
    .fl_clear        (fl_clear),
    .fl_head_seg     (fl_head_seg),
    .fl_tail_seg     (fl_tail_seg),
    .fl_packets      (fl_packets),
    .link_req        (flush_link_req),
    .link_addr       (flush_link_addr),
    .link_grant      (!walk_link_req),
    .link_rd_data    (link_rd_data[8:0]),
    .free_req        (flush_free_req),
    .free_seg        (flush_free_seg),
    .free_grant      (!walk_free_req),
    .flush_busy      (flush_busy),
    .flush_done      (flush_done)
  );

  // SHARED LINK READ AND FREE PUSH
  // The walk has priority on both; the flush takes the cycles it leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_rd_valid <= 1'b0;
      link_rd_follow <= 1'b0;
      free_push <= 1'b0;
    end else begin
      link_rd_valid <= walk_link_req || flush_link_req;
      link_rd_follow <= walk_link_follow;
      free_push <= walk_free_req || flush_free_req;
    end
  end

  always_ff @(posedge clk) begin
    link_rd_addr <= walk_link_req ? walk_link_addr : flush_link_addr;
    free_push_seg <= walk_free_req ? walk_free_seg : flush_free_seg;
  end

  // COUNTER UPDATE
  // A returned commit comes in the cycle after job_done. The walk plans no data in a wrap-up cycle, so it sends
  // no update then.
  assign dq_valid = walk_dq_valid || rt_valid;
  assign dq_select = walk_dq_valid ? walk_dq_select : rt_select;
  assign dq_queued_dec = walk_dq_valid ? walk_dq_bytes : 16'd0;
  assign dq_committed_dec = walk_dq_valid ? walk_dq_bytes : rt_bytes;
  assign dq_packet_dec = walk_dq_valid && walk_dq_packet;

  assign dq_idle = alloc_idle && !walk_busy && !finish_busy && !rl_busy && !flush_busy;

  // CHECKS
  return_alone: assert property (@(posedge clk) disable iff (!rst_n) rt_valid |-> !walk_dq_valid);

endmodule
