// Flush of a disabled T-CONT: returns its segments and clears its queue state.
module uqm_flush #(
  parameter int NUM_TCONT = uqm_pkg::NUM_TCONT
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // COMMAND AND PRECONDITIONS
  input  logic                  cmd_flush,
  input  logic [4:0]            cmd_flush_tcont,
  input  logic [NUM_TCONT-1:0]  cfg_enable,
  input  logic [NUM_TCONT-1:0]  enq_pending,
  input  logic [NUM_TCONT-1:0]  alloc_pending,
  input  logic                  walk_busy,
  input  logic [4:0]            walk_tcont,
  input  logic                  finish_busy,
  input  logic [4:0]            finish_tcont,

  // QUEUE STATE
  output logic [4:0]            fl_tcont,
  output logic                  fl_clear,
  input  logic [8:0]            fl_head_seg,
  input  logic [8:0]            fl_tail_seg,
  input  logic [9:0]            fl_packets,

  // LINK READ AND FREE PUSH
  output logic                  link_req,
  output logic [8:0]            link_addr,
  input  logic                  link_grant,
  input  logic [8:0]            link_rd_data,
  output logic                  free_req,
  output logic [8:0]            free_seg,
  input  logic                  free_grant,

  // STATUS
  output logic                  flush_busy,
  output logic                  flush_done
);

  localparam int INDEX_BITS = $clog2(NUM_TCONT);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    FREE,
    LINK,
    CLEAR
  } state_t;

  state_t     state;
  logic [8:0] segment;
  logic [2:0] link_wait;                         // shift register of the outstanding link read
  logic       link_wait_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fl_tcont <= 5'd0;
      link_wait <= 3'd0;
    end else begin
      link_wait <= {link_wait[1:0], link_req && link_grant};
      case (state)
        IDLE: begin
          if (cmd_flush && ({1'b0, cmd_flush_tcont} < 6'(NUM_TCONT)) && !cfg_enable[cmd_flush_tcont[INDEX_BITS-1:0]]) begin
            state <= WAIT;
            fl_tcont <= cmd_flush_tcont;
          end
        end
        WAIT: begin
          if (!alloc_pending[fl_tcont[INDEX_BITS-1:0]] && !enq_pending[fl_tcont[INDEX_BITS-1:0]] && !(walk_busy && (walk_tcont == fl_tcont))
              && !(finish_busy && (finish_tcont == fl_tcont))) begin
            state <= (fl_packets == 10'd0) ? CLEAR : FREE;
          end
        end
        FREE: begin
          if (free_grant) begin
            state <= (segment == fl_tail_seg) ? CLEAR : LINK;
          end
        end
        LINK: begin
          if (link_wait[2]) begin
            state <= FREE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      segment <= fl_head_seg;
    end else if (link_wait[2]) begin
      segment <= link_rd_data;
    end
  end

  assign link_req = (state == LINK) && !link_wait_sent;
  assign link_addr = segment;
  assign free_req = (state == FREE);
  assign free_seg = segment;
  assign fl_clear = (state == CLEAR);
  assign flush_busy = (state != IDLE);

  // ONE READ PER HOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_wait_sent <= 1'b0;
    end else if (state != LINK || link_wait[2]) begin
      link_wait_sent <= 1'b0;
    end else if (link_req && link_grant) begin
      link_wait_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= (state == CLEAR);
    end
  end

endmodule
