// Four-state reset check of trg_top

module xcheck_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trg_pkg::*;

  localparam realtime HALF_PERIOD = 0.625ns;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 100;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  logic                          clk;
  logic                          rst_n;
  logic                          axi_rst_n;
  logic [LANES*WORD_BITS-1:0]    lane_data;
  logic [LANES-1:0]              lane_valid;
  logic                          s_axi_awvalid;
  logic                          s_axi_awready;
  logic [17:0]                   s_axi_awaddr;
  logic                          s_axi_wvalid;
  logic                          s_axi_wready;
  logic [31:0]                   s_axi_wdata;
  logic [3:0]                    s_axi_wstrb;
  logic                          s_axi_bvalid;
  logic                          s_axi_bready;
  logic [1:0]                    s_axi_bresp;
  logic                          s_axi_arvalid;
  logic                          s_axi_arready;
  logic [17:0]                   s_axi_araddr;
  logic                          s_axi_rvalid;
  logic                          s_axi_rready;
  logic [31:0]                   s_axi_rdata;
  logic [1:0]                    s_axi_rresp;
  logic                          axi_phase;
  logic                          trig_out;
  logic                          trig_arm;
  logic                          trig_qualify;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;

  int unknown_samples;
  int data_samples;
  int cycle;

  trg_top u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .trig_out      (trig_out),
    .trig_arm      (trig_arm),
    .trig_qualify  (trig_qualify),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Report a control output that is not 0 or 1
  task automatic check_control(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("  cycle %0d: %s is %0b", cycle, name, value);
      end
    end
  endtask

  // Report data that is unknown while its valid is high
  task automatic check_data(string name, logic valid, logic [63:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      data_samples++;
      $display("  cycle %0d: %s is %0b with its valid high", cycle, name, value);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = !clk;
  end

  initial begin
    // Hold every input at its idle value, both resets asserted
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_data = '0;
    lane_valid = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    trig_arm = 1'b0;
    trig_qualify = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    unknown_samples = 0;
    data_samples = 0;
    cycle = 0;

    // Release both resets after the minimum width
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("Resets asserted for %0d cycles from power-up, released at %0t", RESET_CYCLES, $realtime);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Sample every output in the middle of each cycle
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_control("trig_out", 64'(trig_out));
      check_control("axi_phase", 64'(axi_phase));
      check_control("s_axi_awready", 64'(s_axi_awready));
      check_control("s_axi_wready", 64'(s_axi_wready));
      check_control("s_axi_bvalid", 64'(s_axi_bvalid));
      check_control("s_axi_arready", 64'(s_axi_arready));
      check_control("s_axi_rvalid", 64'(s_axi_rvalid));
      check_data("s_axi_bresp", s_axi_bvalid, 64'(s_axi_bresp));
      check_data("s_axi_rresp", s_axi_rvalid, 64'(s_axi_rresp));
      check_data("s_axi_rdata", s_axi_rvalid, 64'(s_axi_rdata));
    end

    // Show the outputs at the end
    $display("After %0d cycles: trig_out %b, axi_phase %b, awready %b, wready %b, bvalid %b, arready %b, rvalid %b",
             CHECK_CYCLES, trig_out, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
             s_axi_rvalid);
    $display("Data outputs: bresp %b, rresp %b, rdata %h, scan_out %0d of %0d bits unknown",
             s_axi_bresp, s_axi_rresp, s_axi_rdata, $countbits(scan_out, 1'bx, 1'bz), SCAN_CHAINS);

    if (unknown_samples == 0 && data_samples == 0) begin
      $display("XCHECK OK: 7 control outputs known in all %0d cycles after reset", CHECK_CYCLES);
      $finish;
    end else begin
      $display("XCHECK FAILED: %0d unknown control samples, %0d unknown data samples with valid high",
               unknown_samples, data_samples);
      $fatal(1, "four-state reset check failed");
    end
  end

endmodule
