// Buffer occupancy snapshot and DBRu report word.
module uqm_dbru #(
  parameter int NUM_TCONT = uqm_pkg::NUM_TCONT
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // QUEUE COUNTERS
  input  logic [NUM_TCONT*16-1:0]  st_queued,
  input  logic [NUM_TCONT*16-1:0]  st_committed,

  // IN-FLIGHT COMMIT
  input  logic                     cm_valid,
  input  logic [NUM_TCONT-1:0]     cm_select,
  input  logic [15:0]              cm_bytes,

  // SNAPSHOT REQUEST
  input  logic [NUM_TCONT-1:0]     sn_select,        // one-hot, zero when no T-CONT matched
  input  logic                     sn_dbru,
  input  logic                     sn_unknown,
  output logic [15:0]              sn_avail,

  // DBRU PORT
  output logic                     dbru_valid,
  output logic [31:0]              dbru_data
);

  localparam logic [7:0] CRC_POLY = 8'h07;       // x^8 + x^2 + x + 1

  logic [15:0] queued;
  logic [15:0] committed;
  logic [15:0] forward;
  logic        report_valid;
  logic        report_unknown;
  logic [15:0] report_avail;
  logic [23:0] buffer_occupancy;
  logic [7:0]  crc;

  // SNAPSHOT SELECT
  always_comb begin
    queued = 16'd0;
    committed = 16'd0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      queued = queued | (st_queued[t*16 +: 16] & {16{sn_select[t]}});
      committed = committed | (st_committed[t*16 +: 16] & {16{sn_select[t]}});
    end
  end

  // The commit of the previous request is still on its way into the counters.
  assign forward = (cm_valid && ((sn_select & cm_select) != '0)) ? cm_bytes : 16'd0;
  assign sn_avail = queued - committed - forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_unknown <= 1'b0;
    end else begin
      report_valid <= sn_dbru;
      report_unknown <= sn_unknown;
    end
  end

  always_ff @(posedge clk) begin
    report_avail <= sn_avail;
  end

  // BUFOCC AND CRC-8
  assign buffer_occupancy = report_unknown ? 24'hFFFFFF : {8'd0, 16'(({1'b0, report_avail} + 17'd3) >> 2)};

  always_comb begin
    logic feedback;
    crc = 8'd0;
    for (int i = 23; i >= 0; i--) begin
      feedback = buffer_occupancy[i] ^ crc[7];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbru_valid <= 1'b0;
    end else begin
      dbru_valid <= report_valid;
    end
  end

  always_ff @(posedge clk) begin
    dbru_data <= {buffer_occupancy, crc};
  end

endmodule
