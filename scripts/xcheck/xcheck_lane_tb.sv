// Four-state reset check of trg_lane

module xcheck_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trg_pkg::*;

  localparam realtime HALF_PERIOD = 0.625ns;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 100;

  logic                      clk;
  logic                      rst_n;
  logic [WORD_BITS-1:0]      lane_data;
  logic                      lane_valid;
  logic                      cfg_req_valid;
  logic                      cfg_req_write;
  logic [CFG_ADDR_BITS-1:0]  cfg_req_addr;
  logic [31:0]               cfg_req_wdata;
  logic                      cfg_rsp_valid;
  logic                      cfg_rsp_error;
  logic [31:0]               cfg_rsp_rdata;
  logic                      glb_arm;
  logic [GLOBAL_FLAGS-1:0]   glb_flags;
  logic                      glb_capture_stop;
  logic                      glb_ts_start;
  logic [LANE_FLAGS-1:0]     evt_flags;
  logic [PATTERN_SLOTS-1:0]  evt_hits;
  logic                      os_valid;
  logic [2:0]                os_slot;
  logic [7:0]                os_link;
  logic [7:0]                os_lane;
  logic [7:0]                os_preset;
  logic [TAG_BITS-1:0]       os_tag;
  logic                      scan_en;
  logic [LANE_CHAINS-1:0]    scan_in;
  logic [LANE_CHAINS-1:0]    scan_out;

  int unknown_samples;
  int data_samples;
  int cycle;

  trg_lane u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_error    (cfg_rsp_error),
    .cfg_rsp_rdata    (cfg_rsp_rdata),
    .glb_arm          (glb_arm),
    .glb_flags        (glb_flags),
    .glb_capture_stop (glb_capture_stop),
    .glb_ts_start     (glb_ts_start),
    .evt_flags        (evt_flags),
    .evt_hits         (evt_hits),
    .os_valid         (os_valid),
    .os_slot          (os_slot),
    .os_link          (os_link),
    .os_lane          (os_lane),
    .os_preset        (os_preset),
    .os_tag           (os_tag),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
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
    // Hold every input at its idle value, reset asserted
    rst_n = 1'b0;
    lane_data = '0;
    lane_valid = 1'b0;
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
    glb_arm = 1'b0;
    glb_flags = '0;
    glb_capture_stop = 1'b0;
    glb_ts_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    unknown_samples = 0;
    data_samples = 0;
    cycle = 0;

    // Release the reset after the minimum width
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("Reset asserted for %0d cycles from power-up, released at %0t", RESET_CYCLES, $realtime);
    rst_n = 1'b1;

    // Sample every output in the middle of each cycle
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_control("cfg_rsp_valid", 64'(cfg_rsp_valid));
      check_control("evt_flags", 64'(evt_flags));
      check_control("evt_hits", 64'(evt_hits));
      check_control("os_valid", 64'(os_valid));
      check_data("cfg_rsp_error", cfg_rsp_valid, 64'(cfg_rsp_error));
      check_data("cfg_rsp_rdata", cfg_rsp_valid, 64'(cfg_rsp_rdata));
      check_data("os_slot", os_valid, 64'(os_slot));
      check_data("os_link", os_valid, 64'(os_link));
      check_data("os_lane", os_valid, 64'(os_lane));
      check_data("os_preset", os_valid, 64'(os_preset));
      check_data("os_tag", os_valid, 64'(os_tag));
    end

    // Show the outputs at the end
    $display("After %0d cycles: cfg_rsp_valid %b, evt_flags %b, evt_hits %b, os_valid %b",
             CHECK_CYCLES, cfg_rsp_valid, evt_flags, evt_hits, os_valid);
    $display("Data outputs: cfg_rsp_error %b, cfg_rsp_rdata %h, os_slot %b, os_link %h, os_lane %h, os_preset %h, os_tag %h, scan_out %b",
             cfg_rsp_error, cfg_rsp_rdata, os_slot, os_link, os_lane, os_preset, os_tag, scan_out);

    if (unknown_samples == 0 && data_samples == 0) begin
      $display("XCHECK OK: 4 control outputs known in all %0d cycles after reset", CHECK_CYCLES);
      $finish;
    end else begin
      $display("XCHECK FAILED: %0d unknown control samples, %0d unknown data samples with valid high",
               unknown_samples, data_samples);
      $fatal(1, "four-state reset check failed");
    end
  end

endmodule
