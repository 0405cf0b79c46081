// Shared sizes and register addresses of the queue manager.
package uqm_pkg;

  // SIZES
  localparam int NUM_TCONT = 16;
  localparam int MAX_PACKET_BYTES = 2048;
  localparam int MACROS = 11;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h002;
  localparam logic [11:0] ADDR_COMMAND = 12'h003;
  localparam logic [11:0] ADDR_FREE_COUNT = 12'h004;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h005;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h006;
  localparam logic [11:0] ADDR_UNKNOWN_COUNT = 12'h007;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h009;
  localparam logic [11:0] ADDR_TCONT_CFG = 12'h100;
  localparam logic [11:0] ADDR_TCONT_THRESHOLD = 12'h140;
  localparam logic [11:0] ADDR_TCONT_BYTES = 12'h180;
  localparam logic [11:0] ADDR_TCONT_PACKETS = 12'h1C0;

  // REGISTER VALUES
  localparam logic [31:0] ID_VALUE = 32'h55514D01;
  localparam logic [15:0] THRESHOLD_RESET = 16'hFFFF;

endpackage
