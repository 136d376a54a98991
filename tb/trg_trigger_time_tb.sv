// Trigger time testbench

module trg_trigger_time_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trg_bench_pkg::*;

  localparam int AXI_TIMEOUT = 400;
  localparam int WATCHDOG_CYCLES = 20000;

  // GARC[0][0]: enable, need_arm, next state 0, trigger
  localparam logic [17:0] GARC_0_0 = 18'h00100;
  localparam logic [31:0] ARM_TRIGGER_ARC = 32'h0000_0001 | 32'h0000_8000 | 32'h0020_0000;
  localparam logic [31:0] GLOBAL_ARM = 32'h0000_0100;

  // Ports of the design
  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic [639:0] lane_data;
  logic [7:0]   lane_valid;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [17:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [17:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_phase;
  logic         trig_out;
  logic         trig_arm;
  logic         trig_qualify;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  trg_top dut (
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

  // Run settings
  real period_ns;
  real drive_delay_ns;

  // Edge bookkeeping
  longint core_edges;
  logic   last_edge_axi;
  longint release_edge;
  bit     judge;

  // Slave outputs and trig_out sampled in the middle of each core cycle
  logic        snap_phase;
  logic        snap_awready;
  logic        snap_wready;
  logic        snap_bvalid;
  logic [1:0]  snap_bresp;
  logic        snap_arready;
  logic        snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0]  snap_rresp;
  longint      trig_edges[$];

  // Results
  int checks;
  int failures;

  // Variables start known because gate-level runs fill them randomly
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_data = '0;
    lane_valid = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    trig_arm = 1'b0;
    trig_qualify = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_edges = 0;
    last_edge_axi = 1'b0;
    release_edge = 0;
    judge = 1'b0;
    snap_phase = 1'b0;
    snap_awready = 1'b0;
    snap_wready = 1'b0;
    snap_bvalid = 1'b0;
    snap_bresp = '0;
    snap_arready = 1'b0;
    snap_rvalid = 1'b0;
    snap_rdata = '0;
    snap_rresp = '0;
    checks = 0;
    failures = 0;
  end

  // Core clock from +period_ns
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 5.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Count edges and note the AXI edges
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    last_edge_axi <= snap_phase === 1'b1;
  end

  // Sample the slave and the trigger mid-cycle
  always @(negedge clk) begin
    snap_phase = axi_phase;
    snap_awready = s_axi_awready;
    snap_wready = s_axi_wready;
    snap_bvalid = s_axi_bvalid;
    snap_bresp = s_axi_bresp;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_rdata = s_axi_rdata;
    snap_rresp = s_axi_rresp;
    if (judge && trig_out !== 1'b0) begin
      trig_edges.push_back(core_edges);
    end
  end

  // Reporting

  task automatic finish_run();
    $display("bench: %0d checks, %0d core cycles", checks, core_edges);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else if (failures == 0) begin
      $display("BENCH FAIL no check was made");
    end else begin
      $display("BENCH FAIL %0d failed checks", failures);
    end
    $finish;
    #(period_ns);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      $display("BENCH FAIL %s", message);
      failures++;
    end
  endtask

  task automatic fatal(string message);
    $display("BENCH FAIL %s", message);
    failures++;
    finish_run();
  endtask

  initial begin
    @(posedge clk);
    #(period_ns * WATCHDOG_CYCLES);
    fatal($sformatf("watchdog: run still going after %0d core cycles", WATCHDOG_CYCLES));
  end

  // Clock steps

  task automatic core_cycle();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count) core_cycle();
  endtask

  task automatic axi_cycle();
    int guard;
    guard = 0;
    do begin
      core_cycle();
      guard++;
      if (guard > 4) begin
        fatal("axi_phase stopped alternating");
      end
    end while (!last_edge_axi);
  endtask

  task automatic axi_align();
    if (!last_edge_axi) begin
      axi_cycle();
    end
  endtask

  // AXI4-Lite master, one access at a time

  task automatic axi_write(logic [17:0] address, logic [31:0] data, output logic [1:0] response);
    int cycle;
    axi_align();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    response = 2'bxx;
    for (cycle = 0; cycle < AXI_TIMEOUT; cycle++) begin
      axi_cycle();
      if (snap_bvalid === 1'b1 && !s_axi_awvalid && !s_axi_wvalid) begin
        response = snap_bresp;
        break;
      end
      if (snap_awready === 1'b1) begin
        s_axi_awvalid = 1'b0;
      end
      if (snap_wready === 1'b1) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (cycle == AXI_TIMEOUT) begin
      fatal($sformatf("no write response from 0x%05h", address));
    end
  endtask

  task automatic axi_read(logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycle;
    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    data = 'x;
    response = 2'bxx;
    for (cycle = 0; cycle < AXI_TIMEOUT; cycle++) begin
      axi_cycle();
      if (snap_rvalid === 1'b1 && !s_axi_arvalid) begin
        data = snap_rdata;
        response = snap_rresp;
        break;
      end
      if (snap_arready === 1'b1) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (cycle == AXI_TIMEOUT) begin
      fatal($sformatf("no read response from 0x%05h", address));
    end
  endtask

  task automatic write_ok(logic [17:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    check(response === OKAY, $sformatf("write 0x%08h to 0x%05h answered %b", data, address, response));
  endtask

  // Resets

  // Release the core reset between edges; the next edge is the first to sample it high
  task automatic core_reset();
    rst_n = 1'b0;
    core_cycles(8);
    judge = 1'b1;
    rst_n = 1'b1;
    release_edge = core_edges;
  endtask

  task automatic power_up_reset();
    $display("bench: power-up reset, period %0.3f ns", period_ns);
    axi_rst_n = 1'b0;
    core_cycles(8);
    core_reset();
    core_cycles(16);
    axi_rst_n = 1'b1;
    core_cycles(16);
  endtask

  // Trigger time checks

  // Timestamp of an edge: 0 at the edge after the first one that samples rst_n high
  function automatic logic [47:0] timestamp_of(longint clock_edge);
    return 48'(clock_edge - release_edge - 2);
  endfunction

  task automatic expect_trigger_time(logic [47:0] expected, string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(TRIG_TS_LO, data, response);
    check(response === OKAY && data === expected[31:0],
          $sformatf("%s: TRIG_TS_LO read 0x%08h (%b), expected 0x%08h", what, data, response, expected[31:0]));
    axi_read(TRIG_TS_HI, data, response);
    check(response === OKAY && data === {16'h0, expected[47:32]},
          $sformatf("%s: TRIG_TS_HI read 0x%08h (%b), expected 0x%08h", what, data, response, {16'h0, expected[47:32]}));
  endtask

  // Hold trig_arm high for a number of edges, then check trig_out and TRIG_TS
  // A level sampled at edge a triggers at edge a+1 and sets trig_out at edge
  // a+2, and TRIG_TS holds the timestamp of the last such edge.
  task automatic trigger_burst(int idle, int length, string what);
    longint first_sample;
    core_cycles(idle);
    trig_edges.delete();
    trig_arm = 1'b1;
    first_sample = core_edges + 1;
    core_cycles(length);
    trig_arm = 1'b0;
    core_cycles(4);
    check(trig_edges.size() == length
          && trig_edges[0] == first_sample + 2
          && trig_edges[trig_edges.size() - 1] == first_sample + length + 1,
          $sformatf("%s: trig_out at %0d edges from edge %0d, expected %0d from edge %0d",
                    what, trig_edges.size(), trig_edges.size() > 0 ? trig_edges[0] : -1,
                    length, first_sample + 2));
    expect_trigger_time(timestamp_of(first_sample + length + 1), what);
    $display("bench: %s, trigger time %0d", what, timestamp_of(first_sample + length + 1));
  endtask

  // Program a trigger on trig_arm and arm the global sequencer
  task automatic arm_on_pin();
    write_ok(GARC_0_0, ARM_TRIGGER_ARC);
    write_ok(CONTROL, GLOBAL_ARM);
    core_cycles(8);
  endtask

  // Run

  initial begin
    #0;
    power_up_reset();
    expect_trigger_time(48'h0, "after power-up");
    arm_on_pin();

    // Single triggers after idle gaps that double each time
    for (int doubling = 0; doubling < 13; doubling++) begin
      trigger_burst(1 << doubling, 1, $sformatf("single trigger after %0d idle cycles", 1 << doubling));
    end

    // Triggers in consecutive cycles leave the last one's time
    trigger_burst(3, 5, "five consecutive triggers");

    // A core reset clears TRIG_TS and restarts the time
    core_reset();
    core_cycles(16);
    expect_trigger_time(48'h0, "after a core reset");
    arm_on_pin();
    trigger_burst(37, 1, "trigger after the core reset");
    trigger_burst(1, 2, "two triggers after the core reset");

    finish_run();
  end

endmodule
