// XGEM frame header with its BCH and parity check bits.
module uqm_xgem (
  input  logic [13:0] xg_pli,
  input  logic [15:0] xg_port_id,
  input  logic        xg_last,
  output logic [63:0] xg_header
);

  localparam logic [11:0] BCH_POLY = 12'h539;    // x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1

  logic [50:0] fields;
  logic [11:0] remainder;

  assign fields = {xg_pli, 2'b00, xg_port_id, 18'd0, xg_last};

  // BCH REMAINDER OF FIELDS TIMES X^12
  always_comb begin
    logic feedback;
    remainder = 12'd0;
    for (int i = 50; i >= 0; i--) begin
      feedback = fields[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ BCH_POLY;
      end
    end
  end

  assign xg_header[63:13] = fields;
  assign xg_header[12:1] = remainder;
  assign xg_header[0] = ^{fields, remainder};

endmodule
