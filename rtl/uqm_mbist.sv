// March C- memory test of all eleven macros through their BIST ports.
module uqm_mbist
  import uqm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cmd_bist,
  input  logic                 cmd_bist_flush,
  input  logic [NUM_TCONT-1:0] cfg_enable,
  input  logic                 dq_idle,
  input  logic                 enq_idle,
  input  logic                 free_init_busy,

  output logic                 bist_busy,
  output logic                 bist_done,
  output logic                 bist_end,
  output logic                 bist_refused,
  output logic [MACROS-1:0]    bist_fail,

  output logic                 bist_en,
  output logic [3:0]           bank_wen,
  output logic [3:0]           bank_ren,
  output logic                 pair_wen,
  output logic                 pair_ren,
  output logic [8:0]           bist_addr,
  output logic                 bist_data,

  input  logic [7:0]           bank_ones,
  input  logic [7:0]           bank_zeros,
  input  logic [15:0]          link_rd_data,
  input  logic [15:0]          free_rd_data,
  input  logic [31:0]          desc_rd_data
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] pass;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic [1:0] drain_count;

  // START AND REFUSAL
  logic start;

  assign start = cmd_bist & ~cmd_bist_flush & (state == IDLE) & ~|cfg_enable & dq_idle & enq_idle
                 & ~free_init_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else begin
      bist_refused <= cmd_bist & ~start;
    end
  end

  // MARCH ELEMENTS
  // Elements 0 to 5 are w0, (r0 w1) up, (r1 w0) up, (r0 w1) down, (r1 w0) down, r0.
  logic       pair_element;
  logic       op_write;
  logic       op_value;
  logic [8:0] op_addr;
  logic       last_op;

  assign pair_element = (element != 3'd0) & (element != 3'd5);
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign op_addr = (element == 3'd3 || element == 3'd4) ? ~address : address;
  assign last_op = (pass == 2'd3) & (element == 3'd5) & (address == 9'd511);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 2'd0;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      drain_count <= 2'd0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      bist_end <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            bist_busy <= 1'b1;
            pass <= 2'd0;
            element <= 3'd0;
            address <= 9'd0;
            second_op <= 1'b0;
          end
        end
        RUN: begin
          if (pair_element && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address <= address + 9'd1;
            if (address == 9'd511) begin
              element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
              if (element == 3'd5) begin
                pass <= pass + 2'd1;
              end
            end
          end
          if (last_op) begin
            state <= DRAIN;
            drain_count <= 2'd0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          bist_end <= (drain_count == 2'd0);
          if (drain_count == 2'd3) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          bist_busy <= 1'b0;
        end
      endcase
    end
  end

  // MACRO PORTS
  logic [1:0] issued_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bank_wen <= 4'd0;
      bank_ren <= 4'd0;
      pair_wen <= 1'b0;
      pair_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      issued_pass <= 2'd0;
    end else begin
      bist_en <= (state == RUN);
      bank_wen <= 4'd0;
      bank_ren <= 4'd0;
      pair_wen <= 1'b0;
      pair_ren <= 1'b0;
      if (state == RUN) begin
        bank_wen[pass] <= op_write;
        bank_ren[pass] <= ~op_write;
        pair_wen <= (pass == 2'd0) & op_write;
        pair_ren <= (pass == 2'd0) & ~op_write;
      end
      bist_addr <= op_addr;
      bist_data <= op_value;
      issued_pass <= pass;
    end
  end

  // READ CHECK PIPELINE
  // A read on the macro pins in cycle c is in the capture registers in c + 2 and in the
  // all-ones and all-zeros flags in c + 3, where it is compared.
  logic [2:0] check_valid;
  logic [2:0] check_value;
  logic [1:0] check_pass [3];
  logic [2:0] check_pair;
  logic       link_ones;
  logic       link_zeros;
  logic       free_ones;
  logic       free_zeros;
  logic       desc_ones;
  logic       desc_zeros;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 3'd0;
    end else begin
      check_valid <= {check_valid[1:0], |bank_ren};
    end
  end

  always_ff @(posedge clk) begin
    check_value <= {check_value[1:0], bist_data};
    check_pair <= {check_pair[1:0], pair_ren};
    check_pass[0] <= issued_pass;
    check_pass[1] <= check_pass[0];
    check_pass[2] <= check_pass[1];
    link_ones <= &link_rd_data;
    link_zeros <= ~|link_rd_data;
    free_ones <= &free_rd_data;
    free_zeros <= ~|free_rd_data;
    desc_ones <= &desc_rd_data;
    desc_zeros <= ~|desc_rd_data;
  end

  // FAIL FLAGS
  logic [MACROS-1:0] mismatch;
  logic              expect_one;

  assign expect_one = check_value[2];

  always_comb begin
    mismatch = '0;
    for (int half = 0; half < 2; half++) begin
      mismatch[2*check_pass[2] + half] = expect_one ? ~bank_ones[2*check_pass[2] + half]
                                                    : ~bank_zeros[2*check_pass[2] + half];
    end
    if (check_pair[2]) begin
      mismatch[8] = expect_one ? ~link_ones : ~link_zeros;
      mismatch[9] = expect_one ? ~free_ones : ~free_zeros;
      mismatch[10] = expect_one ? ~desc_ones : ~desc_zeros;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (start) begin
      bist_fail <= '0;
    end else if (check_valid[2]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
