// Allocation port, Alloc-ID match, commit, request FIFO and unspent-commit transfer.
module uqm_alloc #(
  parameter int NUM_TCONT = uqm_pkg::NUM_TCONT,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // ALLOCATION PORT
  input  logic                     al_valid,
  input  logic [13:0]              al_alloc_id,
  input  logic [13:0]              al_size,
  input  logic                     al_dbru,
  input  logic [NUM_TCONT-1:0]     cfg_enable,
  input  logic [NUM_TCONT*14-1:0]  cfg_alloc_id,
  input  logic                     free_init_busy,
  input  logic                     bist_busy,

  // SNAPSHOT AND COMMIT
  output logic [NUM_TCONT-1:0]     sn_select,
  output logic                     sn_dbru,
  output logic                     sn_unknown,
  input  logic [15:0]              sn_avail,
  output logic                     cm_valid,
  output logic [NUM_TCONT-1:0]     cm_select,
  output logic [15:0]              cm_bytes,

  // JOBS FOR THE WALK
  output logic                     job_valid,
  output logic [4:0]               job_tcont,
  output logic                     job_known,
  output logic [13:0]              job_size,
  input  logic                     job_take,
  output logic [15:0]              job_commit,       // commit of the job taken in the previous cycle
  input  logic                     job_done,
  input  logic [15:0]              job_unspent,
  input  logic                     eg_start,

  // UNSPENT COMMIT RETURN
  output logic                     rt_valid,
  output logic [NUM_TCONT-1:0]     rt_select,
  output logic [15:0]              rt_bytes,

  // STATUS
  output logic [NUM_TCONT-1:0]     alloc_pending,
  output logic                     alloc_idle,
  output logic                     alloc_overflow,
  output logic                     size1_error,
  output logic                     unknown_alloc
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int INDEX_BITS = $clog2(NUM_TCONT);

  // PORT REGISTERS
  logic        request_valid;
  logic [13:0] request_id;
  logic [13:0] request_size;
  logic        request_dbru;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= al_valid && !free_init_busy && !bist_busy;
    end
  end

  always_ff @(posedge clk) begin
    request_id <= al_alloc_id;
    request_size <= al_size;
    request_dbru <= al_dbru;
  end

  // ALLOC-ID MATCH
  logic [NUM_TCONT-1:0] hit;
  logic [NUM_TCONT-1:0] hit_lowest;
  logic [4:0]           hit_index;

  always_comb begin
    logic found;
    found = 1'b0;
    hit_index = 5'd0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      hit[t] = cfg_enable[t] && (cfg_alloc_id[t*14 +: 14] == request_id);
      hit_lowest[t] = hit[t] && !found;
      if (hit[t] && !found) begin
        hit_index = 5'(t);
      end
      found = found || hit[t];
    end
  end

  logic                 match_valid;
  logic [NUM_TCONT-1:0] match_select;
  logic [4:0]           match_tcont;
  logic                 match_known;
  logic [13:0]          match_size;
  logic                 match_dbru;
  logic [15:0]          match_limit;             // 4 S - 8, floored at 0

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      unknown_alloc <= 1'b0;
      size1_error <= 1'b0;
    end else begin
      match_valid <= request_valid;
      unknown_alloc <= request_valid && (hit == '0);
      size1_error <= request_valid && (request_size == 14'd1);
    end
  end

  always_ff @(posedge clk) begin
    match_select <= hit_lowest;
    match_tcont <= hit_index;
    match_known <= (hit != '0);
    match_size <= request_size;
    match_dbru <= request_dbru;
    match_limit <= (request_size < 14'd2) ? 16'd0 : {request_size, 2'b00} - 16'd8;
  end

  // SNAPSHOT AND COMMIT
  logic [15:0] commit;
  logic        enter;
  logic        fifo_full;

  assign sn_select = match_valid ? match_select : '0;
  assign sn_dbru = match_valid && match_dbru;
  assign sn_unknown = match_valid && !match_known;

  assign commit = !match_known ? 16'd0 : (sn_avail < match_limit) ? sn_avail : match_limit;
  assign enter = match_valid && (match_size != 14'd0) && !fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
      alloc_overflow <= 1'b0;
    end else begin
      cm_valid <= enter && (commit != 16'd0);
      alloc_overflow <= match_valid && (match_size != 14'd0) && fifo_full;
    end
  end

  always_ff @(posedge clk) begin
    cm_select <= match_select;
    cm_bytes <= commit;
  end

  // REQUEST FIFO
  // An entry stays until its burst's first beat is on the port, so the fill level counts every request whose
  // burst has not started yet. The walk plans ahead through plan_ptr.
  logic [4:0]        entry_tcont [DEPTH];
  logic [DEPTH-1:0]  entry_known;
  logic [13:0]       entry_size [DEPTH];
  logic [15:0]       entry_commit [DEPTH];
  logic [15:0]       entry_limit [DEPTH];      // 4 S - 8: the commit may grow up to it
  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] read_ptr;
  logic [PTR_BITS:0] plan_ptr;
  logic [PTR_BITS-1:0] plan_slot;
  logic [4:0]        job_owner;               // T-CONT of the job in the walk
  logic              bypass;
  logic              direct_valid;
  logic [15:0]       direct_headroom;
  logic [15:0]       direct_grant;
  logic [15:0]       direct_rest;             // what the next job cannot take
  logic              direct_short;            // the request can take the whole unspent commit
  logic [PTR_BITS-1:0] add_slot;              // one adder serves both kinds of transfer
  logic [15:0]       add_amount;
  logic [15:0]       commit_added;

  assign fifo_full = ((write_ptr - read_ptr) == (PTR_BITS+1)'(DEPTH));
  assign bypass = (plan_ptr == write_ptr);
  assign plan_slot = PTR_BITS'(plan_ptr);

  assign job_valid = !bypass || enter;
  assign job_tcont = bypass ? match_tcont : entry_tcont[plan_slot];
  assign job_known = bypass ? match_known : entry_known[plan_slot];
  assign job_size = bypass ? match_size : entry_size[plan_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      plan_ptr <= '0;
    end else begin
      if (enter) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (eg_start) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (job_take) begin
        plan_ptr <= plan_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_owner <= job_tcont;
      job_commit <= bypass ? commit : direct_valid ? commit_added : entry_commit[plan_slot];
    end
  end

  // UNSPENT COMMIT
  // The unspent commit of a finished job passes to the next waiting request of its T-CONT, up to that request's
  // 4 S - 8, and the rest returns to the committed count in the next cycle. When that request is the next job, it
  // takes its share in the cycle of job_done, so that the walk can start it in that cycle. A request further back
  // takes it in the next cycle, before the walk can reach it. A return of 0 bytes changes no count.
  logic                behind_found;             // a request of job_owner's T-CONT waits behind the next job
  logic [PTR_BITS-1:0] behind_slot;
  logic                candidate_found;
  logic [PTR_BITS-1:0] candidate_slot;
  logic [15:0]         candidate_headroom;
  logic [15:0]         candidate_rest;
  logic                candidate_short;          // the request can take the whole unspent commit
  logic [15:0]         return_bytes;
  logic                transfer_add;             // the request in transfer_slot takes transfer_grant
  logic [PTR_BITS-1:0] transfer_slot;
  logic [15:0]         transfer_grant;

  assign direct_valid = job_done && !bypass && entry_known[plan_slot] && (entry_tcont[plan_slot] == job_owner);
  assign direct_headroom = entry_limit[plan_slot] - entry_commit[plan_slot];
  assign {direct_short, direct_rest} = {1'b0, job_unspent} - {1'b0, direct_headroom};
  assign direct_grant = !direct_valid ? 16'd0 : direct_short ? job_unspent : direct_headroom;

  // The request further back and its headroom are looked up a cycle ahead. job_done comes two cycles after the
  // take at the earliest, so plan_ptr and job_owner are the same in both cycles, and no transfer changes that
  // request in between. A request that enters in between is simply not a candidate.
  always_comb begin
    logic [PTR_BITS-1:0] index;
    behind_found = 1'b0;
    behind_slot = '0;
    for (int i = 1; i < DEPTH; i++) begin
      index = PTR_BITS'(plan_ptr) + PTR_BITS'(i);
      if (!behind_found && ((PTR_BITS+1)'(i) < (write_ptr - plan_ptr)) && entry_known[index]
          && (entry_tcont[index] == job_owner)) begin
        behind_found = 1'b1;
        behind_slot = index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_found <= 1'b0;
    end else begin
      candidate_found <= behind_found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= behind_slot;
    candidate_headroom <= entry_limit[behind_slot] - entry_commit[behind_slot];
  end

  assign {candidate_short, candidate_rest} = {1'b0, job_unspent} - {1'b0, candidate_headroom};
  assign return_bytes = direct_valid ? (direct_short ? 16'd0 : direct_rest)
                                     : candidate_found ? (candidate_short ? 16'd0 : candidate_rest) : job_unspent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_add <= 1'b0;
      rt_valid <= 1'b0;
    end else begin
      transfer_add <= job_done && !direct_valid && candidate_found;
      rt_valid <= job_done;
    end
  end

  always_ff @(posedge clk) begin
    if (job_done) begin
      transfer_slot <= candidate_slot;
      transfer_grant <= candidate_short ? job_unspent : candidate_headroom;
      for (int t = 0; t < NUM_TCONT; t++) begin
        rt_select[t] <= (job_owner == 5'(t));
      end
      rt_bytes <= return_bytes;
    end
  end

  // ENTRY FIELDS
  assign add_slot = direct_valid ? plan_slot : transfer_slot;
  assign add_amount = direct_valid ? direct_grant : transfer_grant;
  assign commit_added = entry_commit[add_slot] + add_amount;

  always_ff @(posedge clk) begin
    if (enter) begin
      entry_tcont[PTR_BITS'(write_ptr)] <= match_tcont;
      entry_size[PTR_BITS'(write_ptr)] <= match_size;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (enter && (PTR_BITS'(write_ptr) == PTR_BITS'(i))) begin
        entry_commit[i] <= commit;
        entry_limit[i] <= match_limit;
      end else if (direct_valid && (plan_slot == PTR_BITS'(i))) begin
        entry_commit[i] <= commit_added;
      end else if (transfer_add && (transfer_slot == PTR_BITS'(i))) begin
        entry_commit[i] <= commit_added;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_known <= '0;
    end else if (enter) begin
      entry_known[PTR_BITS'(write_ptr)] <= match_known;
    end
  end

  // PENDING REQUESTS PER T-CONT
  always_comb begin
    logic [PTR_BITS-1:0] index;
    alloc_pending = (match_valid && match_known) ? match_select : '0;
    for (int i = 0; i < DEPTH; i++) begin
      index = PTR_BITS'(read_ptr) + PTR_BITS'(i);
      if (((PTR_BITS+1)'(i) < (write_ptr - read_ptr)) && entry_known[index]) begin
        alloc_pending[entry_tcont[index][INDEX_BITS-1:0]] = 1'b1;
      end
    end
  end

  assign alloc_idle = !request_valid && !match_valid && (write_ptr == read_ptr) && !transfer_add && !rt_valid;

  // CHECKS
  fifo_bounded: assert property (@(posedge clk) disable iff (!rst_n) (write_ptr - read_ptr) <= (PTR_BITS+1)'(DEPTH));
  plan_inside: assert property (@(posedge clk) disable iff (!rst_n)
                                (plan_ptr - read_ptr) <= (write_ptr - read_ptr));
  take_known: assert property (@(posedge clk) disable iff (!rst_n) job_take |-> job_valid);
  transfer_apart: assert property (@(posedge clk) disable iff (!rst_n)
                                    transfer_add |-> !job_done && !(job_take && (plan_slot == transfer_slot)));
  // A job of an unknown request has T-CONT 0 as its owner, so right behind a job of T-CONT 0 or of another unknown
  // request it can finish in the cycle after the add, with a headroom read before it. Such a job has no commit, and
  // with nothing unspent the headroom changes neither grant nor return.
  headroom_fresh: assert property (@(posedge clk) disable iff (!rst_n)
                                   transfer_add && behind_found && (behind_slot == transfer_slot)
                                   |=> !job_done || (job_unspent == 16'd0));

endmodule
