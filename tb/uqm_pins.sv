`timescale 1ns/1ps

interface uqm_pins;

  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  bit clk_run = 1'b1;                     // 0 stops the clock low after its high phase
  bit test_clk_run = 1'b1;

  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic [3:0] in_empty = '0;
  logic [4:0] in_tcont = '0;
  logic [15:0] in_port_id = '0;
  logic in_ready;

  logic eg_valid;
  logic [127:0] eg_data;
  logic [3:0] eg_keep;
  logic eg_start;
  logic eg_end;

  logic al_valid = 1'b0;
  logic [13:0] al_alloc_id = '0;
  logic [13:0] al_size = '0;
  logic al_dbru = 1'b0;

  logic dbru_valid;
  logic [31:0] dbru_data;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  longint cycle = 0;

endinterface
