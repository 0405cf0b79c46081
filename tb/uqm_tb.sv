`timescale 1ns/1ps

module uqm_tb;

  import uqm_bench_pkg::*;

  real period_ns = 8.333;
  real test_period_ns = 5.0;
  string test_name = "workload";
  int seed = 1;

  uqm_pins pins();

  logic test_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  uqm dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .test_clk(pins.test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out),
    .in_valid(pins.in_valid),
    .in_data(pins.in_data),
    .in_sop(pins.in_sop),
    .in_eop(pins.in_eop),
    .in_empty(pins.in_empty),
    .in_tcont(pins.in_tcont),
    .in_port_id(pins.in_port_id),
    .in_ready(pins.in_ready),
    .eg_valid(pins.eg_valid),
    .eg_data(pins.eg_data),
    .eg_keep(pins.eg_keep),
    .eg_start(pins.eg_start),
    .eg_end(pins.eg_end),
    .al_valid(pins.al_valid),
    .al_alloc_id(pins.al_alloc_id),
    .al_size(pins.al_size),
    .al_dbru(pins.al_dbru),
    .dbru_valid(pins.dbru_valid),
    .dbru_data(pins.dbru_data),
    .reg_req(pins.reg_req),
    .reg_we(pins.reg_we),
    .reg_addr(pins.reg_addr),
    .reg_wdata(pins.reg_wdata),
    .reg_ack(pins.reg_ack),
    .reg_rdata(pins.reg_rdata)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever begin
      #(period_ns / 2.0);
      if (pins.clk || pins.clk_run)
        pins.clk = ~pins.clk;
    end
  end

  initial
    forever begin
      #(test_period_ns / 2.0);
      if (pins.test_clk || pins.test_clk_run)
        pins.test_clk = ~pins.test_clk;
    end

  // TEST PINS
  // These pins reach logic without a clock edge. The two-state simulator does not evaluate that logic again when a
  // class writes a pin through the interface, so they are copied here, a quarter test-clock period off its edges.
  initial begin
    #(test_period_ns / 4.0);
    forever begin
      test_rst_n = pins.test_rst_n;
      test_mode = pins.test_mode;
      scan_en = pins.scan_en;
      #(test_period_ns / 2.0);
    end
  end

  always @(posedge pins.clk)
    pins.cycle <= pins.cycle + 1;

  initial begin
    uqm_bench bench;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench = new(pins, period_ns, test_period_ns);
    bench.main(test_name, seed);
  end

endmodule
