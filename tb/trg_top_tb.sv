// Kampot-TRG top-level testbench

module trg_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trg_bench_pkg::*;

  localparam int LANES = 8;
  localparam int MAX_COMMANDS = 65536;
  localparam int MAX_LINES = 131072;
  localparam int AXI_TIMEOUT = 400;
  localparam int MAX_FAILURES = 40;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int SPECIFIED_LATENCY = 11;
  localparam int LATENCY_BOUND = 16;

  // Global flag path: transition to the lane's event register, then the lane's
  // transition on it, which reaches trig_out as the hit path does from edge 6 to 11
  localparam int GLOBAL_FLAG_LATENCY = 2;
  localparam int LANE_TRANSITION_TO_TRIGGER = 5;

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

  // Checks judged from the outside of the design only
  logic judge;
  logic phase_judge;

  trg_port_checks u_port_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .judge         (judge),
    .phase_judge   (phase_judge),
    .axi_phase     (axi_phase),
    .trig_out      (trig_out),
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
    .s_axi_rresp   (s_axi_rresp)
  );

  // Run settings
  real   period_ns;
  real   drive_delay_ns;
  real   traffic_delay_ns;
  string test_name;

  // Edge bookkeeping
  longint core_edges;
  logic   last_edge_axi;
  longint core_release_edge;
  longint scheduled_release_edge;

  // Slave outputs sampled in the middle of each core cycle
  logic        snap_phase;
  logic        snap_awready;
  logic        snap_wready;
  logic        snap_bvalid;
  logic [1:0]  snap_bresp;
  logic        snap_arready;
  logic        snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0]  snap_rresp;

  // Handshake edges of the last access
  longint aw_edge;
  longint w_edge;
  longint ar_edge;
  longint b_edge;
  longint r_edge;

  // Edges after which trig_out read 1
  longint trig_edges[$];

  // Access requested of the AXI master
  localparam int CHECK_NONE = 0;
  localparam int CHECK_WRITE = 1;
  localparam int CHECK_READ = 2;
  bit          request_pending;
  bit          request_write;
  logic [17:0] request_write_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_write_strobe;
  int          request_aw_delay;
  int          request_w_delay;
  bit          request_read;
  logic [17:0] request_read_address;
  int          request_ar_delay;
  int          request_ready_delay;
  bit          request_wait_response;
  int          request_check;
  logic [1:0]  request_expected_response;
  logic [31:0] request_expected_data;
  logic [31:0] request_mask;
  string       request_label;
  logic [1:0]  result_write_response;
  logic [1:0]  result_read_response;
  logic [31:0] result_read_data;

  // Pattern slots of the design, from ID
  int pattern_slots;

  // Results
  int failures;
  int checks;
  int latency_worst;
  int latency_measured;

  // Case files
  logic [127:0] commands [MAX_COMMANDS];
  logic [649:0] lane_lines [MAX_LINES];
  int           command_count;
  int           line_count;
  int           next_line;
  longint       play_base;
  bit           play_started;
  longint       trig_expected[$];
  longint       trig_marks[$];
  bit           trig_in_arm;
  bit           trig_in_qualify;

  // Case shadows for the workload figure
  logic [31:0]  control_shadow;
  logic [31:0]  counter_config_shadow [LANES][4];
  longint       words_armed [LANES];
  logic [31:0]  hit_count_read [LANES];
  bit           hit_count_seen [LANES];

  // Directed lane traffic
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_COMMA = 1;
  localparam int TRAFFIC_FILLER = 2;
  bit     traffic_enable;
  int     traffic_mode [LANES];
  bit     inject_pending [LANES];
  bit     disparity_positive [LANES];
  longint inject_edge [LANES];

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
    judge = 1'b0;
    phase_judge = 1'b0;
    core_edges = 0;
    last_edge_axi = 1'b0;
    core_release_edge = 0;
    scheduled_release_edge = 0;
    snap_phase = 1'b0;
    snap_awready = 1'b0;
    snap_wready = 1'b0;
    snap_bvalid = 1'b0;
    snap_bresp = '0;
    snap_arready = 1'b0;
    snap_rvalid = 1'b0;
    snap_rdata = '0;
    snap_rresp = '0;
    aw_edge = 0;
    w_edge = 0;
    ar_edge = 0;
    b_edge = 0;
    r_edge = 0;
    request_pending = 1'b0;
    pattern_slots = 0;
    failures = 0;
    checks = 0;
    latency_worst = -1;
    latency_measured = 0;
    command_count = 0;
    line_count = 0;
    next_line = 0;
    play_base = 0;
    play_started = 1'b0;
    trig_in_arm = 1'b0;
    trig_in_qualify = 1'b0;
    control_shadow = '0;
    traffic_enable = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      words_armed[lane] = 0;
      hit_count_read[lane] = '0;
      hit_count_seen[lane] = 1'b0;
      traffic_mode[lane] = TRAFFIC_OFF;
      inject_pending[lane] = 1'b0;
      disparity_positive[lane] = 1'b0;
      inject_edge[lane] = 0;
      for (int counter = 0; counter < 4; counter++) begin
        counter_config_shadow[lane][counter] = '0;
      end
    end
  end

  // Core clock from +period_ns
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 5.0;
    traffic_delay_ns = period_ns / 10.0;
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
    if (judge && trig_out === 1'b1) begin
      trig_edges.push_back(core_edges);
    end
  end

  // Reporting

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    failures++;
  endfunction

  task automatic finish_run();
    if (failures == 0 && checks > 0) begin
      $display("bench: %0d checks, %0d core cycles", checks, core_edges);
      $display("BENCH PASS");
    end else if (failures == 0) begin
      $display("BENCH FAIL no check was made");
    end else begin
      $display("bench: %0d checks, %0d core cycles", checks, core_edges);
      $display("BENCH FAIL %0d failed checks", failures);
    end
    $finish;

    // Hold the caller so that nothing is printed after the verdict
    #(period_ns);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
      if (failures >= MAX_FAILURES) begin
        $display("bench: stopping after %0d failures", failures);
        finish_run();
      end
    end
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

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

  // AXI4-Lite master

  function automatic string access_text(logic [1:0] response, logic [31:0] data);
    return $sformatf("0x%08h %s", data, response_name(response));
  endfunction

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Run the request: a write, a read or both, each channel offered from a given AXI cycle
  task automatic serve_access();
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int cycle;
    int b_wait;
    int r_wait;

    aw_done = !request_write;
    w_done = !request_write;
    b_done = !request_write || !request_wait_response;
    ar_done = !request_read;
    r_done = !request_read || !request_wait_response;
    result_write_response = 2'b11;
    result_read_response = 2'b11;
    result_read_data = '0;
    cycle = 0;
    b_wait = 0;
    r_wait = 0;
    axi_align();

    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      s_axi_awvalid = !aw_done && cycle >= request_aw_delay;
      s_axi_awaddr = request_write_address;
      s_axi_wvalid = !w_done && cycle >= request_w_delay;
      s_axi_wdata = request_write_data;
      s_axi_wstrb = request_write_strobe;
      s_axi_arvalid = !ar_done && cycle >= request_ar_delay;
      s_axi_araddr = request_read_address;
      s_axi_bready = !b_done && b_wait >= request_ready_delay;
      s_axi_rready = !r_done && r_wait >= request_ready_delay;
      axi_cycle();

      // Handshakes at this AXI edge
      if (s_axi_awvalid && snap_awready) begin
        aw_done = 1'b1;
        aw_edge = core_edges;
      end
      if (s_axi_wvalid && snap_wready) begin
        w_done = 1'b1;
        w_edge = core_edges;
      end
      if (s_axi_arvalid && snap_arready) begin
        ar_done = 1'b1;
        ar_edge = core_edges;
      end
      if (!b_done && snap_bvalid) begin
        if (s_axi_bready) begin
          b_done = 1'b1;
          b_edge = core_edges;
          result_write_response = snap_bresp;
        end else begin
          b_wait++;
        end
      end
      if (!r_done && snap_rvalid) begin
        if (s_axi_rready) begin
          r_done = 1'b1;
          r_edge = core_edges;
          result_read_response = snap_rresp;
          result_read_data = snap_rdata;
        end else begin
          r_wait++;
        end
      end

      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fatal($sformatf("AXI access timed out after %0d AXI cycles (write %0b at 0x%05h, read %0b at 0x%05h)",
                        AXI_TIMEOUT, request_write, request_write_address, request_read, request_read_address));
      end
    end
    axi_idle();

    // Compare with the expected response
    if (request_check == CHECK_WRITE) begin
      check(result_write_response === request_expected_response,
            $sformatf("%s: write 0x%08h to 0x%05h (wstrb 0x%h) expected %s, seen %s",
                      request_label, request_write_data, request_write_address, request_write_strobe,
                      response_name(request_expected_response), response_name(result_write_response)));
    end
    if (request_check == CHECK_READ) begin
      check(result_read_response === request_expected_response &&
            (result_read_data & request_mask) === (request_expected_data & request_mask),
            $sformatf("%s: read 0x%05h expected %s (mask 0x%08h), seen %s",
                      request_label, request_read_address,
                      access_text(request_expected_response, request_expected_data), request_mask,
                      access_text(result_read_response, result_read_data)));
    end
  endtask

  // One process serves every access, so that the engine is generated once
  initial begin
    @(posedge clk);
    forever begin
      wait (request_pending);
      serve_access();
      request_pending = 1'b0;
    end
  end

  task automatic axi_request(bit do_write, logic [17:0] write_address, logic [31:0] write_data,
                             logic [3:0] write_strobe, int aw_delay, int w_delay,
                             bit do_read, logic [17:0] read_address, int ar_delay,
                             int ready_delay, bit wait_response, int check_kind,
                             logic [1:0] expected_response, logic [31:0] expected_data,
                             logic [31:0] mask, string label);
    request_write = do_write;
    request_write_address = write_address;
    request_write_data = write_data;
    request_write_strobe = write_strobe;
    request_aw_delay = aw_delay;
    request_w_delay = w_delay;
    request_read = do_read;
    request_read_address = read_address;
    request_ar_delay = ar_delay;
    request_ready_delay = ready_delay;
    request_wait_response = wait_response;
    request_check = check_kind;
    request_expected_response = expected_response;
    request_expected_data = expected_data;
    request_mask = mask;
    request_label = label;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic axi_access(input bit do_write, input logic [17:0] write_address,
                            input logic [31:0] write_data, input logic [3:0] write_strobe,
                            input int aw_delay, input int w_delay,
                            input bit do_read, input logic [17:0] read_address, input int ar_delay,
                            input int ready_delay, input bit wait_response,
                            output logic [1:0] write_response, output logic [1:0] read_response,
                            output logic [31:0] read_data);
    axi_request(do_write, write_address, write_data, write_strobe, aw_delay, w_delay,
                do_read, read_address, ar_delay, ready_delay, wait_response, CHECK_NONE, OKAY, '0, '0, "");
    write_response = result_write_response;
    read_response = result_read_response;
    read_data = result_read_data;
  endtask

  task automatic axi_write(logic [17:0] address, logic [31:0] data, output logic [1:0] response);
    axi_request(1'b1, address, data, 4'hF, 0, 0, 1'b0, '0, 0, 0, 1'b1, CHECK_NONE, OKAY, '0, '0, "");
    response = result_write_response;
  endtask

  task automatic axi_read(logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_request(1'b0, '0, '0, 4'h0, 0, 0, 1'b1, address, 0, 0, 1'b1, CHECK_NONE, OKAY, '0, '0, "");
    data = result_read_data;
    response = result_read_response;
  endtask

  // Wait for the response of an access issued without waiting
  task automatic axi_collect(bit is_write, output logic [1:0] response, output logic [31:0] data);
    int cycle;
    cycle = 0;
    response = 2'b11;
    data = '0;
    axi_align();
    forever begin
      s_axi_bready = is_write;
      s_axi_rready = !is_write;
      axi_cycle();
      if (is_write && snap_bvalid) begin
        response = snap_bresp;
        b_edge = core_edges;
        break;
      end
      if (!is_write && snap_rvalid) begin
        response = snap_rresp;
        data = snap_rdata;
        r_edge = core_edges;
        break;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fatal("no response to the access in flight");
      end
    end
    axi_idle();
  endtask

  // Register checks

  task automatic expect_write_strobe(logic [17:0] address, logic [31:0] data, logic [3:0] strobe,
                                     logic [1:0] expected, string what);
    axi_request(1'b1, address, data, strobe, 0, 0, 1'b0, '0, 0, 0, 1'b1, CHECK_WRITE, expected, '0, '0, what);
  endtask

  task automatic expect_write(logic [17:0] address, logic [31:0] data, logic [1:0] expected, string what);
    axi_request(1'b1, address, data, 4'hF, 0, 0, 1'b0, '0, 0, 0, 1'b1, CHECK_WRITE, expected, '0, '0, what);
  endtask

  task automatic expect_read(logic [17:0] address, logic [31:0] expected_data, logic [31:0] mask,
                             logic [1:0] expected, string what);
    axi_request(1'b0, '0, '0, 4'h0, 0, 0, 1'b1, address, 0, 0, 1'b1, CHECK_READ, expected, expected_data, mask, what);
  endtask

  task automatic write_ok(logic [17:0] address, logic [31:0] data, string what);
    axi_request(1'b1, address, data, 4'hF, 0, 0, 1'b0, '0, 0, 0, 1'b1, CHECK_WRITE, OKAY, '0, '0, what);
  endtask

  task automatic write_arc(int lane, int page, int state, int arc, logic [63:0] word);
    logic [17:0] address;
    address = lane_address(lane, table_offset(page, state, arc));
    write_ok(address, word[31:0], $sformatf("lane %0d arc %0d of state %0d low word", lane, arc, state));
    write_ok(address + 18'h4, word[63:32], $sformatf("lane %0d arc %0d of state %0d high word", lane, arc, state));
  endtask

  // Fill every arc of a state, unused arcs disabled
  task automatic write_state(int lane, int page, int state, logic [63:0] arc0);
    write_arc(lane, page, state, 0, arc0);
    for (int arc = 1; arc < 4; arc++) begin
      write_arc(lane, page, state, arc, 64'h0);
    end
  endtask

  // Resets

  task automatic power_up_reset();
    int transitions;
    logic previous;

    $display("bench: power-up reset, period %0.3f ns", period_ns);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(8);
    judge = 1'b1;
    core_cycles(8);

    // Release the core first so that the divider starts
    rst_n = 1'b1;
    core_release_edge = core_edges;
    transitions = 0;
    previous = last_edge_axi;
    for (int cycle = 0; cycle < 64 && !(transitions >= 4 && last_edge_axi); cycle++) begin
      core_cycle();
      if (last_edge_axi != previous) begin
        transitions++;
      end
      previous = last_edge_axi;
    end
    if (!(transitions >= 4 && last_edge_axi)) begin
      fatal("axi_phase does not run after the core reset");
    end

    // Release the AXI reset at the start of an AXI period
    axi_rst_n = 1'b1;
    core_cycle();
    phase_judge = 1'b1;
    axi_cycle();
    axi_cycle();
    axi_cycle();
  endtask

  // Traffic of the directed runs, driven between the edges and the master
  always begin
    @(posedge clk);
    #(traffic_delay_ns);

    // Release a core reset while the master waits on the slave
    if (scheduled_release_edge != 0 && core_edges >= scheduled_release_edge) begin
      rst_n = 1'b1;
      core_release_edge = core_edges;
      scheduled_release_edge = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_mode[lane] = TRAFFIC_OFF;
      end
    end

    if (traffic_enable) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [79:0] word;
        word = '0;
        for (int group = 0; group < 8; group++) begin
          logic [9:0] code;
          code = D21_5;
          if (traffic_mode[lane] == TRAFFIC_COMMA || (group == 7 && inject_pending[lane])) begin
            code = disparity_positive[lane] ? K28_5_POSITIVE : K28_5_NEGATIVE;
            disparity_positive[lane] = !disparity_positive[lane];
          end
          word[group*10 +: 10] = code;
        end
        if (traffic_mode[lane] == TRAFFIC_FILLER && inject_pending[lane]) begin
          inject_pending[lane] = 1'b0;
          inject_edge[lane] = core_edges + 1;
        end
        lane_valid[lane] = traffic_mode[lane] != TRAFFIC_OFF;
        lane_data[lane*80 +: 80] = traffic_mode[lane] != TRAFFIC_OFF ? word : 80'h0;
      end
    end
  end

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_mode[lane] = TRAFFIC_OFF;
    end
    core_cycles(2);
  endtask

  // Case files

  function automatic int count_data_lines(string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(fd)) begin
      int first;
      line = "";
      void'($fgets(line, fd));
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t")) begin
        first++;
      end
      if (first < line.len() && line[first] != "/" && line[first] != "\n" && line[first] != "\r") begin
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic string index_list(longint values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic bit same_indices(longint seen[$], longint expected[$]);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (seen[i]) begin
      if (seen[i] != expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Follow the writes that the workload figure depends on
  task automatic shadow_write(logic [17:0] address, logic [31:0] data);
    int lane;
    if (address == CONTROL) begin
      control_shadow = data;
    end
    if (address >= 18'h20000) begin
      lane = (int'(address) - 32'h20000) >> 14;
      for (int counter = 0; counter < 4; counter++) begin
        if (address == lane_address(lane, counter_config_offset(counter))) begin
          counter_config_shadow[lane][counter] = data;
        end
      end
    end
  endtask

  task automatic shadow_read(logic [17:0] address, logic [31:0] data);
    int lane;
    if (address >= 18'h20000) begin
      lane = (int'(address) - 32'h20000) >> 14;
      for (int counter = 0; counter < 4; counter++) begin
        if (address == lane_address(lane, value_offset(counter)) &&
            counter_config_shadow[lane][counter][1:0] == 2'd2 &&
            counter_config_shadow[lane][counter][6:4] == 3'd0) begin
          hit_count_read[lane] = data;
          hit_count_seen[lane] = 1'b1;
        end
      end
    end
  endtask

  task automatic drive_lanes_idle();
    lane_valid = '0;
    lane_data = '0;
    trig_arm = trig_in_arm;
    trig_qualify = trig_in_qualify;
  endtask

  task automatic run_case(string name);
    string       command_path;
    string       lane_path;
    int          writes;
    int          reads;
    int          plays;
    logic [7:0]  opcode;
    logic [1:0]  expected_response;
    logic [17:0] address;
    logic [31:0] mask;
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          ended;
    int          entry_base;

    command_path = {"tests/cases/", name, ".cmd.hex"};
    lane_path = {"tests/cases/", name, ".lanes.hex"};
    command_count = count_data_lines(command_path);
    line_count = count_data_lines(lane_path);
    if (command_count > MAX_COMMANDS || line_count > MAX_LINES) begin
      fatal($sformatf("case %s is larger than the testbench arrays", name));
    end
    $readmemh(command_path, commands);
    if (line_count > 0) begin
      $readmemh(lane_path, lane_lines);
    end
    $display("bench: case %s, %0d commands, %0d lane lines", name, command_count, line_count);

    writes = 0;
    reads = 0;
    plays = 0;
    next_line = 0;
    ended = 1'b0;
    entry_base = 0;
    drive_lanes_idle();

    for (int pc = 0; pc < command_count && !ended; pc++) begin
      opcode = commands[pc][127:120];
      expected_response = commands[pc][119:118];
      address = commands[pc][113:96];
      mask = commands[pc][95:64];
      data = commands[pc][31:0];

      case (opcode)
        8'h00: begin
          ended = 1'b1;
        end

        8'h01: begin
          axi_write(address, data, response);
          writes++;
          check(response === expected_response,
                $sformatf("case %s command %0d: write 0x%08h to 0x%05h expected %s, seen %s",
                          name, pc, data, address, response_name(expected_response),
                          response_name(response)));
          if (response === OKAY) begin
            shadow_write(address, data);
          end
        end

        8'h02: begin
          axi_read(address, read_data, response);
          reads++;
          check(response === expected_response && (read_data & mask) === (data & mask),
                $sformatf("case %s command %0d: read 0x%05h expected %s (mask 0x%08h), seen %s",
                          name, pc, address, access_text(expected_response, data), mask,
                          access_text(response, read_data)));
          if (response === OKAY) begin
            shadow_read(address, read_data);
          end
          if (address == ID && data[31:8] == 24'h4B_5408 && data[7:0] != 8'(pattern_slots)) begin
            $display("bench: case %s is built for %0d pattern slots and the design has %0d, run python3 model/gen_cases.py",
                     name, data[7:0], pattern_slots);
          end
        end

        8'h03: begin
          drive_lanes_idle();
          core_cycles(int'(data));
        end

        8'h04: begin
          if (next_line + int'(data) > line_count) begin
            fatal($sformatf("case %s command %0d: PLAY of %0d lines from line %0d passes the end of %s (%0d lines)",
                            name, pc, data, next_line, lane_path, line_count));
          end
          check(trig_edges.size() == 0,
                $sformatf("case %s command %0d: trig_out read 1 at unchecked edges (index %s before this PLAY)",
                          name, pc, index_list(trig_edges)));
          plays++;
          $display("bench: case %s command %0d, play %0d lines from line %0d",
                   name, pc, data, next_line);
          trig_edges.delete();
          play_base = core_edges + 1;
          play_started = 1'b1;
          for (int line = 0; line < int'(data); line++) begin
            logic [649:0] word;
            word = lane_lines[next_line];
            lane_data = word[639:0];
            lane_valid = word[647:640];
            trig_arm = word[648];
            trig_qualify = word[649];
            for (int lane = 0; lane < LANES; lane++) begin
              if (word[640 + lane] && control_shadow[lane]) begin
                words_armed[lane]++;
              end
            end
            next_line++;
            core_cycle();
          end
          drive_lanes_idle();
        end

        8'h05: begin
          trig_expected.push_back(longint'(data));
        end

        8'h06: begin
          longint seen[$];
          foreach (trig_edges[i]) begin
            seen.push_back(trig_edges[i] - play_base);
          end
          check(play_started && same_indices(seen, trig_expected),
                $sformatf("case %s command %0d: trig_out at index %s, expected %s",
                          name, pc, index_list(seen), index_list(trig_expected)));
          $display("bench: case %s command %0d, trigger check at index %s",
                   name, pc, index_list(seen));
          check(trig_marks.size() == 0 || trig_marks.size() == trig_expected.size(),
                $sformatf("case %s command %0d: %0d marks for %0d expected triggers",
                          name, pc, trig_marks.size(), trig_expected.size()));

          // Latency from the word that each mark names, else from the expected index
          if (name == "latency" && seen.size() == trig_expected.size()) begin
            foreach (seen[i]) begin
              int latency;
              if (trig_marks.size() == seen.size()) begin
                latency = int'(seen[i] - trig_marks[i]);
              end else begin
                latency = int'(seen[i] - trig_expected[i]) + SPECIFIED_LATENCY;
              end
              $display("bench: trigger at index %0d, latency %0d cycles", seen[i], latency);
              latency_measured++;
              if (latency > latency_worst) begin
                latency_worst = latency;
              end
            end
          end
          trig_edges.delete();
          trig_expected.delete();
          trig_marks.delete();
        end

        8'h07: begin
          trig_in_arm = data[0];
          trig_in_qualify = data[1];
          trig_arm = trig_in_arm;
          trig_qualify = trig_in_qualify;
        end

        8'h08: begin
          axi_read(address, read_data, response);
          reads++;
          check(response === expected_response,
                $sformatf("case %s command %0d: base read 0x%05h expected %s, seen %s",
                          name, pc, address, response_name(expected_response), response_name(response)));
          entry_base = int'((read_data & mask) >> data[5:0]);
        end

        8'h09: begin
          logic [17:0] entry_address;
          entry_address = address + 18'(16 * ((entry_base + int'(commands[pc][39:32])) % 256));
          axi_read(entry_address, read_data, response);
          reads++;
          check(response === expected_response && (read_data & mask) === (data & mask),
                $sformatf("case %s command %0d: read 0x%05h (entry %0d after the base) expected %s (mask 0x%08h), seen %s",
                          name, pc, entry_address, commands[pc][39:32], access_text(expected_response, data),
                          mask, access_text(response, read_data)));
        end

        8'h0A: begin
          trig_marks.push_back(longint'(data));
        end

        default: begin
          fatal($sformatf("case %s command %0d: unknown opcode 0x%02h", name, pc, opcode));
        end
      endcase
    end

    check(ended, $sformatf("case %s has no END command", name));
    check(trig_edges.size() == 0,
          $sformatf("case %s: trig_out read 1 at unchecked index %s", name, index_list(trig_edges)));
    check(trig_expected.size() == 0,
          $sformatf("case %s: expected triggers %s were never checked", name, index_list(trig_expected)));
    trig_edges.delete();
    trig_expected.delete();
    trig_marks.delete();
    $display("bench: case %s done, %0d writes, %0d reads, %0d plays", name, writes, reads, plays);
  endtask

  // Sustained workload figure from the hit counters that the case read
  task automatic report_workload();
    real least;
    bit  complete;
    least = 0.0;
    complete = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      real ratio;
      if (!hit_count_seen[lane] || words_armed[lane] == 0) begin
        complete = 1'b0;
        fail($sformatf("workload: lane %0d has no hit counter reading or no valid word while armed", lane));
        continue;
      end
      ratio = real'(hit_count_read[lane]) / real'(words_armed[lane]);
      $display("bench: lane %0d counted %0d hits in %0d valid words, %0.4f per word",
               lane, hit_count_read[lane], words_armed[lane], ratio);
      if (lane == 0 || ratio < least) begin
        least = ratio;
      end
    end
    if (complete) begin
      $display("FIGURE lane_words_per_cycle %0.4f", least);
      check(least >= 1.0, $sformatf("workload: %0.4f words per cycle, at least 1.0 required", least));
    end
  endtask

  // Directed run: trigger latency on every lane

  task automatic test_latency();
    logic [31:0] control;

    $display("bench: phase latency, one ordered set on each lane in turn");
    traffic_enable = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      int latency;

      // Program a K28.5 match, a lane flag on each hit and a trigger on that flag
      write_ok(lane_address(lane, pattern_offset(0, 15)), {7'h0, 9'h1FF, 7'h0, K28_5_SYMBOL}, "latency pattern");
      write_state(lane, 0, 0, lane_arc(16'h0001, 16'h0001, 6'd0, 8'h00, 4'h1, 1'b0));
      write_ok(global_arc_address(0, 0), global_arc(8'(1 << lane), 3'd0, 1'b0, 4'd0, 1'b1), "latency global arc");

      // Lock on commas, then send words without a comma
      traffic_mode[lane] = TRAFFIC_COMMA;
      core_cycles(6);
      traffic_mode[lane] = TRAFFIC_FILLER;
      core_cycles(4);
      expect_read(lane_address(lane, LANE_STATUS), 32'h1, 32'h1, OKAY, $sformatf("latency lane %0d locked", lane));

      control = 32'h100 | (32'h1 << lane);
      write_ok(CONTROL, control, "latency arm");
      core_cycles(8);
      check(trig_edges.size() == 0, $sformatf("latency lane %0d: trig_out before the ordered set", lane));
      trig_edges.delete();

      // Send one K28.5 as the last symbol of a word
      inject_pending[lane] = 1'b1;
      core_cycles(2 + 2 * LATENCY_BOUND);
      check(trig_edges.size() == 1,
            $sformatf("latency lane %0d: %0d trigger edges after one ordered set, expected 1",
                      lane, trig_edges.size()));
      if (trig_edges.size() > 0) begin
        latency = int'(trig_edges[0] - inject_edge[lane]);
        $display("bench: lane %0d trigger latency %0d cycles", lane, latency);
        check(latency == SPECIFIED_LATENCY,
              $sformatf("latency lane %0d: trig_out %0d cycles after the word, specified %0d",
                        lane, latency, SPECIFIED_LATENCY));
        latency_measured++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
      end
      trig_edges.delete();

      write_ok(CONTROL, 32'h0, "latency disarm");
      traffic_mode[lane] = TRAFFIC_OFF;
    end
    stop_traffic();
    test_global_flag_latency();
  endtask

  // Latency run, global flag into every lane and back to trig_out

  task automatic test_global_flag_latency();
    $display("bench: phase latency, global flag into each lane in turn");
    trig_arm = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      int          flag;
      int          round_trip;
      int          flag_latency;
      longint      arm_edge;
      logic [31:0] send_arc;

      // State 0 raises the flag on trig_arm, state 1 triggers on the lane flag that answers it
      flag = lane % 4;
      send_arc = global_arc(8'h00, 3'd0, 1'b0, 4'd1, 1'b0) | (32'h1 << 15) | (32'(1 << flag) << 22);
      write_ok(global_arc_address(0, 0), send_arc, "flag latency global arc of state 0");
      write_ok(global_arc_address(1, 0), global_arc(8'(1 << lane), 3'd0, 1'b0, 4'd1, 1'b1),
               "flag latency global arc of state 1");
      write_state(lane, 0, 0, lane_arc(16'(1 << (12 + flag)), 16'(1 << (12 + flag)), 6'd0, 8'h00, 4'h1, 1'b0));
      write_ok(CONTROL, 32'h100 | (32'h1 << lane), "flag latency arm");
      core_cycles(8);
      check(trig_edges.size() == 0, $sformatf("flag latency lane %0d: trig_out before trig_arm", lane));
      trig_edges.delete();

      // Raise trig_arm for the one edge that moves state 0
      trig_arm = 1'b1;
      arm_edge = core_edges + 1;
      core_cycle();
      trig_arm = 1'b0;
      core_cycles(2 * LATENCY_BOUND);

      check(trig_edges.size() == 1,
            $sformatf("flag latency lane %0d: %0d trigger edges after one trig_arm, expected 1",
                      lane, trig_edges.size()));
      if (trig_edges.size() > 0) begin
        round_trip = int'(trig_edges[0] - arm_edge);

        // Take off one edge from trig_arm to the global move and one from the event register to the lane's move
        flag_latency = round_trip - 2 - LANE_TRANSITION_TO_TRIGGER;
        $display("bench: lane %0d global flag %0d, trig_out at edge a+%0d for trig_arm sampled at edge a, flag in the event register at edge g+%0d",
                 lane, flag, round_trip, flag_latency);
        check(flag_latency == GLOBAL_FLAG_LATENCY,
              $sformatf("flag latency lane %0d: global flag %0d in the lane's event register at edge g+%0d of the global transition at edge g, specified g+%0d",
                        lane, flag, flag_latency, GLOBAL_FLAG_LATENCY));
      end
      trig_edges.delete();

      write_ok(CONTROL, 32'h0, "flag latency disarm");
    end
  endtask

  task automatic report_latency();
    if (latency_measured == 0) begin
      fail("latency: no trigger latency was measured");
      return;
    end
    $display("FIGURE trigger_latency_cycles %0d", latency_worst);
    check(latency_worst <= LATENCY_BOUND,
          $sformatf("latency: %0d cycles, at most %0d allowed", latency_worst, LATENCY_BOUND));
  endtask

  // Take the slot count from ID, which every slot-dependent check uses
  task automatic read_slot_count();
    logic [31:0] data;
    logic [1:0]  response;
    bit          accepted;
    axi_read(ID, data, response);
    accepted = response === OKAY && !$isunknown(data) && data[31:8] == 24'h4B_5408 && data[7:0] inside {[2:6]};
    check(accepted, $sformatf("ID: expected 0x4b5408 and 2 to 6 pattern slots in bits 7 to 0, seen %s",
                              access_text(response, data)));
    pattern_slots = accepted ? int'(data[7:0]) : 2;
    $display("bench: the design has %0d pattern slots", pattern_slots);
  endtask

  // Hit counters on the last slot and on the first slot past it
  task automatic check_slot_count();
    logic [31:0] data;
    logic [1:0]  response;

    $display("bench: phase axi, lane 7 hit counters on slots %0d and %0d", pattern_slots - 1, pattern_slots);
    write_ok(lane_address(7, pattern_offset(pattern_slots - 1, 15)), {7'h0, 9'h1FF, 7'h0, K28_5_SYMBOL},
             "lane 7 pattern of the last slot");
    expect_read(lane_address(7, pattern_offset(pattern_slots - 1, 15)), {7'h0, 9'h1FF, 7'h0, K28_5_SYMBOL},
                PATTERN_MASK, OKAY, "lane 7 pattern of the last slot");
    write_ok(lane_address(7, counter_config_offset(0)), {25'h0, 3'(pattern_slots - 1), 4'h2}, "lane 7 CNT_CFG[0]");
    write_ok(lane_address(7, counter_config_offset(1)), {25'h0, 3'(pattern_slots), 4'h2}, "lane 7 CNT_CFG[1]");
    write_state(7, 0, 0, lane_arc(16'h0, 16'h0, 6'd1, 8'b00_00_11_11, 4'h0, 1'b0));
    write_state(7, 0, 1, 64'h0);

    // Lock on commas and count them while armed
    traffic_enable = 1'b1;
    traffic_mode[7] = TRAFFIC_COMMA;
    core_cycles(6);
    write_ok(CONTROL, 32'h80, "arm lane 7");
    core_cycles(40);
    write_ok(CONTROL, 32'h0, "disarm lane 7");
    stop_traffic();
    traffic_enable = 1'b0;

    axi_read(lane_address(7, value_offset(0)), data, response);
    check(response === OKAY && data != 0,
          $sformatf("lane 7 hit counter on slot %0d, the last that ID gives: expected to count, seen %s",
                    pattern_slots - 1, access_text(response, data)));
    expect_read(lane_address(7, value_offset(1)), 32'h0, 32'hFFFF_FFFF, OKAY,
                $sformatf("lane 7 hit counter on slot %0d, past the last that ID gives", pattern_slots));

    // Registers of the first slot past the last are unmapped
    expect_write(lane_address(7, pattern_offset(pattern_slots, 15)), {7'h0, 9'h1FF, 7'h0, K28_5_SYMBOL}, SLVERR,
                 $sformatf("lane 7 PATTERN[%0d][15] write", pattern_slots));
    expect_read(lane_address(7, pattern_offset(pattern_slots, 15)), 32'h0, 32'hFFFF_FFFF, SLVERR,
                $sformatf("lane 7 PATTERN[%0d][15] read", pattern_slots));
    expect_write(lane_address(7, slot_config_offset(pattern_slots)), 32'h1, SLVERR,
                 $sformatf("lane 7 SLOT_CFG[%0d] write", pattern_slots));
    expect_read(lane_address(7, slot_config_offset(pattern_slots)), 32'h0, 32'hFFFF_FFFF, SLVERR,
                $sformatf("lane 7 SLOT_CFG[%0d] read", pattern_slots));
  endtask

  // Directed run: AXI slave

  task automatic check_timestamp(string what);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] advance;
    logic [1:0]  response;
    longint      first_edge;
    longint      expected;
    axi_read(TS_LO, first, response);
    first_edge = ar_edge;
    check(response === OKAY, {what, ": TS_LO read refused"});
    expect_read(TS_HI, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": TS_HI"});
    axi_read(TS_LO, second, response);
    check(response === OKAY, {what, ": TS_LO read refused"});

    // Reads of one register take the same path, so the difference is exact
    advance = second - first;
    check(longint'(advance) == ar_edge - first_edge,
          $sformatf("%s: TS_LO advanced by %0d between reads accepted %0d cycles apart",
                    what, advance, ar_edge - first_edge));
    expected = first_edge - core_release_edge;
    check(longint'(first) >= expected - 8 && longint'(first) <= expected + 16,
          $sformatf("%s: TS_LO read %0d, %0d cycles after the core reset pin was released",
                    what, first, expected));
  endtask

  task automatic read_top_reset_values(string what);
    expect_read(ID, 32'h4B54_0800 + 32'(pattern_slots), 32'hFFFF_FFFF, OKAY, {what, ": ID"});
    expect_read(CONTROL, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": CONTROL"});
    expect_read(STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": STATUS"});
    expect_read(GSEQ_INIT, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": GSEQ_INIT"});
    expect_read(WINDOW, 32'h1, 32'hFFFF_FFFF, OKAY, {what, ": WINDOW"});
    expect_read(TRIG_TS_LO, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": TRIG_TS_LO"});
    expect_read(TRIG_TS_HI, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": TRIG_TS_HI"});
    expect_read(XLANE_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": XLANE_CTRL"});
    expect_read(XLANE_MATCHES, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": XLANE_MATCHES"});
    expect_read(XLANE_MISMATCHES, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": XLANE_MISMATCHES"});
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_config_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("%s: LANE_CFG[%0d]", what, lane));
    end
    for (int index = 0; index < 64; index++) begin
      expect_read(global_arc_address(index / 4, index % 4), 32'h0, 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s: GARC[%0d]", what, index));
    end
    check_timestamp(what);
  endtask

  task automatic read_lane_reset_values(int lane, int written_slots, string what);
    string prefix;
    prefix = $sformatf("%s: lane %0d", what, lane);
    expect_read(lane_address(lane, LANE_CTRL), 32'h0, 32'hFFFF_FFFF, OKAY, {prefix, " LANE_CTRL"});
    expect_read(lane_address(lane, LANE_STATUS), 32'h0, 32'hFFFF_FFFF, OKAY, {prefix, " LANE_STATUS"});
    expect_read(lane_address(lane, LANE_SEED), 32'h7F_FFFF, 32'hFFFF_FFFF, OKAY, {prefix, " LANE_SEED"});
    expect_read(lane_address(lane, CAP_CTRL), 32'h0, 32'hFFFF_FFFF, OKAY, {prefix, " CAP_CTRL"});
    expect_read(lane_address(lane, CAP_TS_LO), 32'h0, 32'hFFFF_FFFF, OKAY, {prefix, " CAP_TS_LO"});
    expect_read(lane_address(lane, CAP_TS_HI), 32'h0, 32'hFFFF_FFFF, OKAY, {prefix, " CAP_TS_HI"});
    for (int counter = 0; counter < 4; counter++) begin
      expect_read(lane_address(lane, counter_config_offset(counter)), 32'h0, 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s CNT_CFG[%0d]", prefix, counter));
      expect_read(lane_address(lane, threshold_offset(counter)), 32'hFFFF_FFFF, 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s THRESHOLD[%0d]", prefix, counter));
      expect_read(lane_address(lane, value_offset(counter)), 32'h0, 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s VALUE[%0d]", prefix, counter));
    end
    for (int slot = 0; slot < pattern_slots; slot++) begin
      for (int position = 0; position < 16 && slot < written_slots; position++) begin
        expect_read(lane_address(lane, pattern_offset(slot, position)), 32'h0, 32'hFFFF_FFFF, OKAY,
                    $sformatf("%s PATTERN[%0d][%0d]", prefix, slot, position));
      end
      expect_read(lane_address(lane, slot_config_offset(slot)), 32'h0, 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s SLOT_CFG[%0d]", prefix, slot));
    end
  endtask

  // Capture entry layout with valid low and no events
  task automatic check_idle_entry(int lane, int entry, logic [15:0] stamp, string what);
    logic [127:0] expected;
    expected = '0;
    expected[110:95] = stamp;
    for (int word = 0; word < 4; word++) begin
      expect_read(lane_address(lane, capture_offset(entry, word)), expected[word*32 +: 32], 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s: lane %0d capture entry %0d word %0d", what, lane, entry, word));
    end
  endtask

  task automatic test_axi();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [31:0] garc_values [64];
    int          first_offset;

    $display("bench: phase axi, reset values of the top registers");
    read_top_reset_values("top reset value");

    $display("bench: phase axi, write and read back the top registers");
    write_ok(GSEQ_INIT, 32'hA, "GSEQ_INIT");
    write_ok(WINDOW, 32'h2, "WINDOW");
    write_ok(XLANE_CTRL, 32'h55A5, "XLANE_CTRL");
    for (int lane = 0; lane < LANES; lane++) begin
      write_ok(lane_config_address(lane), {16'h1357 * 16'(lane + 1), 8'(8'h11 * lane), 4'h0, 4'(lane)},
               $sformatf("LANE_CFG[%0d]", lane));
    end
    for (int index = 0; index < 64; index++) begin
      garc_values[index] = 32'h9E37_79B9 * 32'(index + 1) ^ 32'h5A5A_0F0F;
      write_ok(global_arc_address(index / 4, index % 4), garc_values[index], $sformatf("GARC[%0d]", index));
    end
    expect_read(GSEQ_INIT, 32'hA, GSEQ_INIT_MASK, OKAY, "GSEQ_INIT readback");
    expect_read(WINDOW, 32'h2, WINDOW_MASK, OKAY, "WINDOW readback");
    expect_read(XLANE_CTRL, 32'h55A5, XLANE_CTRL_MASK, OKAY, "XLANE_CTRL readback");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_config_address(lane), {16'h1357 * 16'(lane + 1), 8'(8'h11 * lane), 4'h0, 4'(lane)},
                  LANE_CFG_MASK, OKAY, $sformatf("LANE_CFG[%0d] readback", lane));
    end
    for (int index = 0; index < 64; index++) begin
      expect_read(global_arc_address(index / 4, index % 4), garc_values[index] & GARC_MASK, 32'hFFFF_FFFF, OKAY,
                  $sformatf("GARC[%0d] readback", index));
    end

    // Write the complement, so that every stored bit of every arc is seen at both levels
    for (int index = 0; index < 64; index++) begin
      write_ok(global_arc_address(index / 4, index % 4), ~garc_values[index], $sformatf("GARC[%0d] complement", index));
    end
    for (int index = 0; index < 64; index++) begin
      expect_read(global_arc_address(index / 4, index % 4), ~garc_values[index] & GARC_MASK, 32'hFFFF_FFFF, OKAY,
                  $sformatf("GARC[%0d] complement readback", index));
    end

    write_ok(WINDOW, 32'h0, "WINDOW 0");
    expect_read(WINDOW, 32'h0, 32'hFFFF_FFFF, OKAY, "WINDOW 0 reads back 0");

    $display("bench: phase axi, byte address bits 1 and 0 ignored");
    write_ok(WINDOW + 18'h3, 32'h2, "WINDOW at byte 3");
    expect_read(WINDOW + 18'h1, 32'h2, 32'hFFFF_FFFF, OKAY, "WINDOW at byte 1");
    expect_read(GSEQ_INIT + 18'h2, 32'hA, 32'hFFFF_FFFF, OKAY, "GSEQ_INIT at byte 2");
    write_ok(lane_address(4, LANE_SEED) + 18'h1, 32'h00_5A5A, "lane 4 LANE_SEED at byte 1");
    expect_read(lane_address(4, LANE_SEED) + 18'h3, 32'h00_5A5A, 32'hFFFF_FFFF, OKAY, "lane 4 LANE_SEED at byte 3");
    write_ok(lane_address(4, LANE_SEED), 32'h7F_FFFF, "lane 4 LANE_SEED");

    $display("bench: phase axi, read-only registers and unmapped addresses");
    expect_write(ID, 32'h0, SLVERR, "write to ID");
    expect_read(ID, 32'h4B54_0800 + 32'(pattern_slots), 32'hFFFF_FFFF, OKAY, "ID after a refused write");
    expect_write(STATUS, 32'h3F, SLVERR, "write to STATUS");
    expect_read(STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after a refused write");
    expect_write(TS_LO, 32'h0, SLVERR, "write to TS_LO");
    expect_write(TRIG_TS_HI, 32'h1, SLVERR, "write to TRIG_TS_HI");
    expect_write(XLANE_MATCHES, 32'h1, SLVERR, "write to XLANE_MATCHES");
    expect_read(XLANE_MATCHES, 32'h0, 32'hFFFF_FFFF, OKAY, "XLANE_MATCHES after a refused write");
    expect_write(lane_address(2, LANE_STATUS), 32'h1, SLVERR, "write to LANE_STATUS");
    expect_write(lane_address(2, CAP_TS_LO), 32'h1, SLVERR, "write to CAP_TS_LO");
    expect_write(lane_address(2, value_offset(1)), 32'h5, SLVERR, "write to VALUE[1]");
    expect_read(lane_address(2, value_offset(1)), 32'h0, 32'hFFFF_FFFF, OKAY, "VALUE[1] after a refused write");
    expect_write(lane_address(2, capture_offset(3, 0)), 32'h5, SLVERR, "write to CAPTURE");
    expect_read(18'h00030, 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read 0x00030");
    expect_read(18'h0003C, 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read 0x0003C");
    expect_read(18'h00060, 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read 0x00060");
    expect_read(18'h000FC, 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read 0x000FC");
    expect_read(18'h00200, 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read 0x00200");
    expect_read(18'h1FFFC, 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read 0x1FFFC");
    for (int lane = 0; lane < LANES; lane += 3) begin
      expect_read(lane_address(lane, 14'h0018), 32'h0, 32'hFFFF_FFFF, SLVERR, $sformatf("unmapped lane %0d read 0x0018", lane));
      expect_read(lane_address(lane, 14'h0060), 32'h0, 32'hFFFF_FFFF, SLVERR, $sformatf("unmapped lane %0d read 0x0060", lane));
      expect_read(lane_address(lane, 14'h3008), 32'h0, 32'hFFFF_FFFF, SLVERR, $sformatf("unmapped lane %0d read 0x3008", lane));
    end

    // Writes that an incomplete decode would alias onto real registers
    expect_write(18'h00210, 32'h3, SLVERR, "unmapped write 0x00210");
    expect_write(18'h1000C, 32'h5, SLVERR, "unmapped write 0x1000C");
    expect_write(lane_address(1, 14'h3008), 32'h123, SLVERR, "unmapped write lane 1 0x3008");
    expect_write(lane_address(1, 14'h0068), 32'h123, SLVERR, "unmapped write lane 1 0x0068");
    expect_read(WINDOW, 32'h2, WINDOW_MASK, OKAY, "WINDOW after unmapped writes");
    expect_read(GSEQ_INIT, 32'hA, GSEQ_INIT_MASK, OKAY, "GSEQ_INIT after unmapped writes");
    expect_read(lane_address(1, LANE_SEED), 32'h7F_FFFF, 32'hFFFF_FFFF, OKAY, "lane 1 LANE_SEED after unmapped writes");
    expect_read(lane_address(1, threshold_offset(0)), 32'hFFFF_FFFF, 32'hFFFF_FFFF, OKAY,
                "lane 1 THRESHOLD[0] after unmapped writes");

    $display("bench: phase axi, write strobes other than 0xF");
    expect_write_strobe(GSEQ_INIT, 32'h5, 4'h1, SLVERR, "GSEQ_INIT with wstrb 0x1");
    expect_write_strobe(GSEQ_INIT, 32'h5, 4'h0, SLVERR, "GSEQ_INIT with wstrb 0x0");
    expect_write_strobe(GSEQ_INIT, 32'h5, 4'hE, SLVERR, "GSEQ_INIT with wstrb 0xE");
    expect_read(GSEQ_INIT, 32'hA, GSEQ_INIT_MASK, OKAY, "GSEQ_INIT after partial writes");
    expect_write_strobe(lane_address(6, LANE_SEED), 32'h12_3456, 4'h3, SLVERR, "lane 6 LANE_SEED with wstrb 0x3");
    expect_write_strobe(lane_address(6, LANE_SEED), 32'h12_3456, 4'h7, SLVERR, "lane 6 LANE_SEED with wstrb 0x7");
    expect_read(lane_address(6, LANE_SEED), 32'h7F_FFFF, 32'hFFFF_FFFF, OKAY, "lane 6 LANE_SEED after partial writes");

    $display("bench: phase axi, read and write in the same AXI cycle");
    axi_access(1'b1, GSEQ_INIT, 32'h6, 4'hF, 0, 0, 1'b1, GSEQ_INIT, 0, 0, 1'b1, write_response, read_response, data);
    check(write_response === OKAY && read_response === OKAY && (data & GSEQ_INIT_MASK) === 32'h6,
          $sformatf("colliding GSEQ_INIT: write %s, read expected 0x00000006 OKAY, seen %s",
                    response_name(write_response), access_text(read_response, data)));
    axi_access(1'b1, lane_address(3, LANE_SEED), 32'h12_3456, 4'hF, 0, 0,
               1'b1, lane_address(3, LANE_SEED), 0, 0, 1'b1, write_response, read_response, data);
    check(write_response === OKAY && read_response === OKAY && data === 32'h12_3456,
          $sformatf("colliding lane 3 LANE_SEED: write %s, read expected 0x00123456 OKAY, seen %s",
                    response_name(write_response), access_text(read_response, data)));
    axi_access(1'b1, lane_address(5, LANE_CTRL), 32'h0000_0048, 4'hF, 0, 0,
               1'b1, WINDOW, 0, 1, 1'b1, write_response, read_response, data);
    check(write_response === OKAY && read_response === OKAY && (data & WINDOW_MASK) === 32'h2,
          $sformatf("colliding lane 5 LANE_CTRL write and WINDOW read: write %s, read expected 0x00000002 OKAY, seen %s",
                    response_name(write_response), access_text(read_response, data)));
    axi_access(1'b1, ID, 32'h0, 4'hF, 0, 0, 1'b1, ID, 0, 0, 1'b1, write_response, read_response, data);
    check(write_response === SLVERR && read_response === OKAY &&
          data === 32'h4B54_0800 + 32'(pattern_slots),
          $sformatf("colliding ID write and read: write %s (SLVERR expected), read %s",
                    response_name(write_response), access_text(read_response, data)));
    expect_read(lane_address(5, LANE_CTRL), 32'h0000_0048, LANE_CTRL_MASK, OKAY, "lane 5 LANE_CTRL after the collision");

    $display("bench: phase axi, write address and data in different cycles");
    axi_access(1'b1, GSEQ_INIT, 32'h3, 4'hF, 0, 3, 1'b0, '0, 0, 0, 1'b1, write_response, read_response, data);
    check(write_response === OKAY && aw_edge == w_edge,
          $sformatf("AW before W: response %s, AW accepted at edge %0d, W at edge %0d",
                    response_name(write_response), aw_edge, w_edge));
    expect_read(GSEQ_INIT, 32'h3, GSEQ_INIT_MASK, OKAY, "GSEQ_INIT after AW before W");
    axi_access(1'b1, GSEQ_INIT, 32'hC, 4'hF, 4, 0, 1'b0, '0, 0, 0, 1'b1, write_response, read_response, data);
    check(write_response === OKAY && aw_edge == w_edge,
          $sformatf("W before AW: response %s, AW accepted at edge %0d, W at edge %0d",
                    response_name(write_response), aw_edge, w_edge));
    expect_read(GSEQ_INIT, 32'hC, GSEQ_INIT_MASK, OKAY, "GSEQ_INIT after W before AW");
    axi_access(1'b1, lane_address(7, LANE_SEED), 32'h00_0001, 4'hF, 2, 0, 1'b0, '0, 0, 0, 1'b1,
               write_response, read_response, data);
    check(write_response === OKAY && aw_edge == w_edge,
          $sformatf("lane 7 W before AW: response %s, AW accepted at edge %0d, W at edge %0d",
                    response_name(write_response), aw_edge, w_edge));
    expect_read(lane_address(7, LANE_SEED), 32'h00_0001, 32'hFFFF_FFFF, OKAY, "lane 7 LANE_SEED after W before AW");

    $display("bench: phase axi, lane registers and table macros of every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] arc;
      int state;
      int page;
      state = (lane * 7 + 3) % 64;
      page = lane % 2;
      arc = {32'hC001_0000 ^ 32'(lane * 32'h0101_0101), 32'h0BAD_F00D + 32'(lane)};
      write_ok(lane_address(lane, LANE_SEED), 32'h40_0000 | 32'(lane * 32'h1111), $sformatf("lane %0d LANE_SEED", lane));
      write_ok(lane_address(lane, table_offset(page, state, lane % 4)), arc[31:0],
               $sformatf("lane %0d table low word", lane));
      write_ok(lane_address(lane, table_offset(page, state, lane % 4)) + 18'h4, arc[63:32],
               $sformatf("lane %0d table high word", lane));
      axi_access(1'b0, '0, '0, 4'h0, 0, 0, 1'b1, lane_address(lane, table_offset(page, state, lane % 4)), 0,
                 lane % 3, 1'b1, write_response, read_response, data);
      check(read_response === OKAY && data === arc[31:0],
            $sformatf("lane %0d table low word: expected %s, seen %s", lane, access_text(OKAY, arc[31:0]),
                      access_text(read_response, data)));
      expect_read(lane_address(lane, table_offset(page, state, lane % 4)) + 18'h4, arc[63:32], 32'hFFFF_FFFF, OKAY,
                  $sformatf("lane %0d table high word", lane));
      axi_access(1'b0, '0, '0, 4'h0, 0, 0, 1'b1, lane_address(lane, LANE_SEED), 0, (lane + 1) % 3, 1'b1,
                 write_response, read_response, data);
      check(read_response === OKAY && data === (32'h40_0000 | 32'(lane * 32'h1111)),
            $sformatf("lane %0d LANE_SEED: expected 0x%08h OKAY, seen %s", lane, 32'h40_0000 | 32'(lane * 32'h1111),
                      access_text(read_response, data)));
    end

    // Low word is held in the lane until the high word stores both
    write_arc(0, 1, 63, 3, 64'h1111_2222_3333_4444);
    write_ok(lane_address(0, table_offset(1, 63, 3)), 32'h5555_6666, "lane 0 table low word alone");
    expect_read(lane_address(0, table_offset(1, 63, 3)), 32'h3333_4444, 32'hFFFF_FFFF, OKAY,
                "lane 0 table low word before its high word");
    write_ok(lane_address(0, table_offset(1, 63, 3)) + 18'h4, 32'h7777_8888, "lane 0 table high word");
    expect_read(lane_address(0, table_offset(1, 63, 3)), 32'h5555_6666, 32'hFFFF_FFFF, OKAY,
                "lane 0 table low word after its high word");
    expect_read(lane_address(0, table_offset(1, 63, 3)) + 18'h4, 32'h7777_8888, 32'hFFFF_FFFF, OKAY,
                "lane 0 table high word after both");

    $display("bench: phase axi, reads leave the open lane registers unchanged");
    for (int lane = 2; lane < LANES; lane += 3) begin
      string prefix;
      prefix = $sformatf("lane %0d", lane);

      // Write the registers, then another register, whose data stays on the request bus for the reads
      write_ok(lane_address(lane, LANE_CTRL), 32'h0000_0154, {prefix, " LANE_CTRL"});
      write_ok(lane_address(lane, CAP_CTRL), 32'h0000_3C00, {prefix, " CAP_CTRL"});
      write_ok(lane_address(lane, LANE_SEED), 32'h00_2C3D, {prefix, " LANE_SEED"});
      write_ok(lane_address(lane, threshold_offset(1)), 32'h5A5A_A5A5, {prefix, " THRESHOLD[1]"});

      // Read each twice, since a read that also wrote would still return the old value once
      for (int pass = 0; pass < 2; pass++) begin
        string when;
        when = (pass == 0) ? "first read" : "second read";
        expect_read(lane_address(lane, LANE_CTRL), 32'h0000_0154, LANE_CTRL_MASK, OKAY,
                    $sformatf("%s LANE_CTRL, %s", prefix, when));
        expect_read(lane_address(lane, LANE_SEED), 32'h00_2C3D, 32'hFFFF_FFFF, OKAY,
                    $sformatf("%s LANE_SEED, %s", prefix, when));
        expect_read(lane_address(lane, CAP_CTRL), 32'h0000_3C00, 32'hFFFF_FFFF, OKAY,
                    $sformatf("%s CAP_CTRL, %s", prefix, when));
      end

      // Restore the reset values
      write_ok(lane_address(lane, threshold_offset(1)), 32'hFFFF_FFFF, {prefix, " THRESHOLD[1]"});
      write_ok(lane_address(lane, LANE_CTRL), 32'h0, {prefix, " LANE_CTRL"});
      write_ok(lane_address(lane, CAP_CTRL), 32'h0, {prefix, " CAP_CTRL"});
      write_ok(lane_address(lane, LANE_SEED), 32'h7F_FFFF, {prefix, " LANE_SEED"});
    end

    $display("bench: phase axi, capture restart and stop counted once");
    first_offset = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint     restart_edge;
      longint     spacing;
      logic [31:0] status;
      logic [31:0] stamp;
      int          last;
      int          offset;

      write_ok(lane_address(lane, CAP_CTRL), 32'h1, $sformatf("lane %0d capture restart", lane));
      restart_edge = w_edge;
      if (lane % 2 == 1) begin
        expect_read(lane_address(lane, LANE_STATUS), 32'h200, 32'h200, OKAY,
                    $sformatf("lane %0d capture running after restart", lane));
        expect_read(lane_address(lane, capture_offset(0, 0)), 32'h0, 32'hFFFF_FFFF, SLVERR,
                    $sformatf("lane %0d capture read while running", lane));
        core_cycles(2 * lane);
      end
      write_ok(lane_address(lane, CAP_CTRL), 32'h2, $sformatf("lane %0d capture stop", lane));
      spacing = w_edge - restart_edge;
      axi_read(lane_address(lane, LANE_STATUS), status, read_response);
      last = int'(status[23:16]);

      // A restart acted on twice moves the last entry back by an AXI period
      offset = int'(8'(last - int'(spacing % 256)));
      offset = (offset > 127) ? offset - 256 : offset;
      if (lane == 0) begin
        first_offset = offset;
        $display("bench: last capture entry is %0d from the restart-to-stop spacing", offset);
      end
      check(read_response === OKAY && status[9] == 1'b0 && (offset == 0 || offset == -1) && offset == first_offset,
            $sformatf("lane %0d: restart and stop written %0d cycles apart, LANE_STATUS %s, expected capture stopped and last %0d (offset %0d as lane 0, 0 or -1)",
                      lane, spacing, access_text(read_response, status), (spacing + longint'(first_offset)) % 256, first_offset));
      axi_read(lane_address(lane, CAP_TS_LO), stamp, read_response);
      check(read_response === OKAY, $sformatf("lane %0d CAP_TS_LO read refused", lane));
      expect_read(lane_address(lane, CAP_TS_HI), 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("lane %0d CAP_TS_HI", lane));
      check_idle_entry(lane, last, stamp[15:0], "capture");
      check_idle_entry(lane, 0, stamp[15:0] - 16'(last), "capture");
    end

    $display("bench: phase axi, accesses refused while armed");
    write_state(0, 0, 0, 64'h0);
    write_ok(GSEQ_INIT, 32'h0, "GSEQ_INIT");
    write_ok(lane_config_address(0), 32'h0000_0100, "LANE_CFG[0]");
    for (int index = 0; index < 64; index++) begin
      write_ok(global_arc_address(index / 4, index % 4), 32'h0, $sformatf("GARC[%0d] clear", index));
    end
    write_ok(CONTROL, 32'h101, "arm lane 0 and the global sequencer");
    expect_read(CONTROL, 32'h101, 32'h1FF, OKAY, "CONTROL armed");
    expect_read(STATUS, 32'h10, 32'h10, OKAY, "STATUS armed");
    expect_read(lane_address(0, LANE_STATUS), 32'h2, 32'h2, OKAY, "lane 0 LANE_STATUS armed");
    expect_read(lane_address(0, table_offset(0, 0, 0)), 32'h0, 32'hFFFF_FFFF, SLVERR, "table read while armed");
    expect_write(lane_address(0, table_offset(0, 0, 1)), 32'h1, SLVERR, "table write while armed");
    expect_write(lane_address(0, pattern_offset(0, 0)), 32'h1, SLVERR, "PATTERN write while armed");
    expect_write(lane_address(0, slot_config_offset(0)), 32'h1, SLVERR, "SLOT_CFG write while armed");
    expect_write(lane_address(0, counter_config_offset(1)), 32'h1, SLVERR, "CNT_CFG write while armed");
    expect_write(lane_address(0, threshold_offset(2)), 32'h1, SLVERR, "THRESHOLD write while armed");
    expect_write(lane_config_address(0), 32'h0000_0200, SLVERR, "LANE_CFG of an armed lane");
    expect_write(lane_config_address(4), 32'h0000_0400, SLVERR, "LANE_CFG while the global sequencer is armed");
    expect_write(global_arc_address(1, 1), 32'h1, SLVERR, "GARC write while armed");
    expect_write(GSEQ_INIT, 32'h2, SLVERR, "GSEQ_INIT write while armed");
    expect_write(WINDOW, 32'h3, SLVERR, "WINDOW write while armed");
    expect_write(XLANE_CTRL, 32'h1, SLVERR, "XLANE_CTRL write while armed");
    write_ok(lane_address(0, LANE_SEED), 32'h11_1111, "LANE_SEED while armed");
    write_ok(lane_address(0, LANE_CTRL), 32'h0000_002C, "LANE_CTRL while armed");
    expect_read(lane_address(0, LANE_STATUS), 32'h2, 32'h1FE, OKAY, "lane 0 state and page unchanged until the next arm");
    write_ok(lane_address(0, CAP_CTRL), 32'h1, "capture restart while armed");
    expect_read(lane_address(0, capture_offset(5, 1)), 32'h0, 32'hFFFF_FFFF, SLVERR, "capture read while running");
    write_ok(lane_address(0, CAP_CTRL), 32'h2, "capture stop while armed");
    expect_read(lane_address(1, table_offset(0, 0, 0)) + 18'h4, 32'h0, 32'h0, OKAY, "table read of a disarmed lane");
    write_ok(CONTROL, 32'h0, "disarm");
    expect_read(lane_address(0, pattern_offset(0, 0)), 32'h0, 32'hFFFF_FFFF, OKAY, "PATTERN after refused write");
    expect_read(lane_address(0, slot_config_offset(0)), 32'h0, 32'hFFFF_FFFF, OKAY, "SLOT_CFG after refused write");
    expect_read(lane_address(0, counter_config_offset(1)), 32'h0, 32'hFFFF_FFFF, OKAY, "CNT_CFG after refused write");
    expect_read(lane_address(0, threshold_offset(2)), 32'hFFFF_FFFF, 32'hFFFF_FFFF, OKAY, "THRESHOLD after refused write");
    expect_read(lane_config_address(0), 32'h0000_0100, LANE_CFG_MASK, OKAY, "LANE_CFG[0] after refused write");
    expect_read(lane_config_address(4), {16'h1357 * 16'd5, 8'h44, 4'h0, 4'h4}, LANE_CFG_MASK, OKAY,
                "LANE_CFG[4] after refused write");
    expect_read(global_arc_address(1, 1), 32'h0, 32'hFFFF_FFFF, OKAY, "GARC after refused write");
    expect_read(GSEQ_INIT, 32'h0, GSEQ_INIT_MASK, OKAY, "GSEQ_INIT after refused write");
    expect_read(WINDOW, 32'h2, WINDOW_MASK, OKAY, "WINDOW after refused write");
    expect_read(XLANE_CTRL, 32'h55A5, XLANE_CTRL_MASK, OKAY, "XLANE_CTRL after refused write");
    expect_read(lane_address(0, table_offset(0, 0, 1)), 32'h0, 32'hFFFF_FFFF, OKAY, "table after refused write");
    expect_read(lane_address(0, LANE_CTRL), 32'h0000_002C, LANE_CTRL_MASK, OKAY, "LANE_CTRL written while armed");

    // Lane configuration is also refused while the global sequencer alone is armed
    write_ok(CONTROL, 32'h100, "arm the global sequencer alone");
    expect_write(lane_address(3, pattern_offset(1, 7)), 32'h1, SLVERR, "PATTERN write while the global sequencer is armed");
    expect_write(lane_address(3, slot_config_offset(1)), 32'h1, SLVERR, "SLOT_CFG write while the global sequencer is armed");
    expect_write(lane_address(3, counter_config_offset(0)), 32'h1, SLVERR, "CNT_CFG write while the global sequencer is armed");
    expect_write(lane_address(3, threshold_offset(3)), 32'h1, SLVERR, "THRESHOLD write while the global sequencer is armed");
    write_ok(lane_address(3, LANE_SEED), 32'h22_2222, "LANE_SEED while the global sequencer is armed");
    write_ok(CONTROL, 32'h0, "disarm the global sequencer");
    expect_read(lane_address(3, pattern_offset(1, 7)), 32'h0, 32'hFFFF_FFFF, OKAY, "PATTERN after refused write");
    expect_read(lane_address(3, slot_config_offset(1)), 32'h0, 32'hFFFF_FFFF, OKAY, "SLOT_CFG after refused write");
    expect_read(lane_address(3, counter_config_offset(0)), 32'h0, 32'hFFFF_FFFF, OKAY, "CNT_CFG after refused write");
    expect_read(lane_address(3, threshold_offset(3)), 32'hFFFF_FFFF, 32'hFFFF_FFFF, OKAY, "THRESHOLD after refused write");
    expect_read(lane_address(3, LANE_SEED), 32'h22_2222, 32'hFFFF_FFFF, OKAY, "LANE_SEED written while armed");

    $display("bench: phase axi, responses held against a slow master");
    for (int delay = 1; delay <= 4; delay++) begin
      axi_access(1'b1, WINDOW, 32'(delay % 4), 4'hF, 0, 0, 1'b1, lane_address(delay, LANE_SEED), 0,
                 delay, 1'b1, write_response, read_response, data);
      check(write_response === OKAY && read_response === OKAY,
            $sformatf("slow master, ready after %0d cycles: write %s, read %s", delay,
                      response_name(write_response), access_text(read_response, data)));
    end

    check_slot_count();
    check(trig_edges.size() == 0, $sformatf("axi: trig_out read 1 at edges %s", index_list(trig_edges)));
  endtask

  // Directed run: core reset alone

  task automatic configure_for_reset(string what);
    // Lane 0 counts a timer, a step counter and K28.5 hits from initial state 2
    write_ok(lane_address(0, LANE_CTRL), 32'h0000_0010, what);
    write_ok(lane_address(0, LANE_SEED), 32'h12_3456, what);
    write_ok(lane_address(0, counter_config_offset(0)), 32'h01, what);
    write_ok(lane_address(0, counter_config_offset(1)), 32'h30, what);
    write_ok(lane_address(0, counter_config_offset(2)), 32'h02, what);
    write_ok(lane_address(0, counter_config_offset(3)), 32'h13, what);
    for (int counter = 0; counter < 4; counter++) begin
      write_ok(lane_address(0, threshold_offset(counter)), 32'h0001_0000 + 32'(counter), what);
    end
    for (int slot = 0; slot < pattern_slots; slot++) begin
      for (int position = 0; position < 16; position++) begin
        logic [31:0] value;
        value = {7'h0, 9'(slot * 16 + position + 1), 7'h0, 9'(32'h5A + slot * 3 + position)};
        if (slot == 0) begin
          value = (position == 15) ? {7'h0, 9'h1FF, 7'h0, K28_5_SYMBOL} : {23'h0, 9'(position + 1)};
        end
        write_ok(lane_address(0, pattern_offset(slot, position)), value, what);
      end
      write_ok(lane_address(0, slot_config_offset(slot)), 32'h0000_3211 + 32'(slot << 12), what);
    end
    write_state(0, 0, 2, lane_arc(16'h0, 16'h0, 6'd3, 8'b00_11_00_11, 4'h0, 1'b0));
    write_state(0, 0, 3, lane_arc(16'h0, 16'h0, 6'd3, 8'b00_00_01_00, 4'h0, 1'b0));

    // Lane 5 holds configuration only
    write_ok(lane_address(5, LANE_CTRL), 32'h0000_004D, what);
    write_ok(lane_address(5, LANE_SEED), 32'h65_4321, what);
    write_ok(lane_address(5, CAP_CTRL), 32'h0000_2000, what);
    for (int counter = 0; counter < 4; counter++) begin
      write_ok(lane_address(5, counter_config_offset(counter)), 32'h71 - 32'(counter), what);
      write_ok(lane_address(5, threshold_offset(counter)), 32'h0000_0100 * 32'(counter + 1), what);
    end
    for (int position = 0; position < 16; position++) begin
      write_ok(lane_address(5, pattern_offset(0, position)), {7'h0, 9'(position * 5), 7'h0, 9'(32'h100 + position * 7)}, what);
    end
    for (int slot = 0; slot < pattern_slots; slot++) begin
      write_ok(lane_address(5, slot_config_offset(slot)), 32'h0000_1231 + 32'(slot << 8), what);
    end

    // Top registers, global arcs stored but disabled
    write_ok(GSEQ_INIT, 32'h5, what);
    write_ok(WINDOW, 32'h3, what);
    write_ok(XLANE_CTRL, 32'h3103, what);
    for (int lane = 0; lane < LANES; lane++) begin
      write_ok(lane_config_address(lane), {16'h0100 + 16'(lane), 8'(lane + 1), 4'h0, 4'(lane % 9)}, what);
    end
    for (int index = 0; index < 64; index++) begin
      write_ok(global_arc_address(index / 4, index % 4), (32'h2468_ACE0 + 32'(index * 32'h1010_1010)) & ~32'h1, what);
    end
  endtask

  task automatic check_lane0_running(string what);
    logic [31:0] data;
    logic [1:0]  response;
    expect_read(lane_address(0, LANE_STATUS), 32'h0000_020F, 32'h0000_03FF, OKAY,
                {what, ": lane 0 locked, armed in state 3, page 0, capturing"});
    for (int counter = 0; counter < 3; counter++) begin
      axi_read(lane_address(0, value_offset(counter)), data, response);
      check(response === OKAY && data != 0,
            $sformatf("%s: lane 0 VALUE[%0d] expected to count, seen %s", what, counter, access_text(response, data)));
    end
  endtask

  task automatic check_config_kept(string what);
    expect_read(lane_address(5, LANE_CTRL), 32'h0000_004D, LANE_CTRL_MASK, OKAY, {what, ": lane 5 LANE_CTRL"});
    expect_read(lane_address(5, LANE_SEED), 32'h65_4321, LANE_SEED_MASK, OKAY, {what, ": lane 5 LANE_SEED"});
    expect_read(lane_address(5, CAP_CTRL), 32'h0000_2000, CAP_CTRL_MASK, OKAY, {what, ": lane 5 CAP_CTRL"});
    expect_read(lane_address(5, pattern_offset(0, 15)), {7'h0, 9'(15 * 5), 7'h0, 9'(32'h100 + 15 * 7)},
                PATTERN_MASK, OKAY, {what, ": lane 5 PATTERN[0][15]"});
    expect_read(lane_address(0, counter_config_offset(3)), 32'h13, CNT_CFG_MASK, OKAY, {what, ": lane 0 CNT_CFG[3]"});
    expect_read(lane_address(0, slot_config_offset(1)), 32'h0000_4211, SLOT_CFG_MASK, OKAY, {what, ": lane 0 SLOT_CFG[1]"});
    expect_read(GSEQ_INIT, 32'h5, GSEQ_INIT_MASK, OKAY, {what, ": GSEQ_INIT"});
    expect_read(XLANE_CTRL, 32'h3103, XLANE_CTRL_MASK, OKAY, {what, ": XLANE_CTRL"});
    expect_read(global_arc_address(15, 3), (32'h2468_ACE0 + 32'(63 * 32'h1010_1010)) & ~32'h1 & GARC_MASK,
                32'hFFFF_FFFF, OKAY, {what, ": GARC[63]"});
  endtask

  task automatic test_reset_core();
    logic [1:0]  response;
    logic [31:0] data;
    logic [1:0]  unused_response;
    logic [63:0] start_arc;
    logic [63:0] step_arc;
    longint      release_edge;
    longint      reset_edge;

    $display("bench: phase reset_core, configure and start traffic on lane 0");
    configure_for_reset("reset_core configuration");
    check_config_kept("before the core reset");
    traffic_enable = 1'b1;
    traffic_mode[0] = TRAFFIC_COMMA;
    traffic_mode[5] = TRAFFIC_FILLER;
    write_ok(lane_address(0, CAP_CTRL), 32'h0000_4001, "lane 0 capture restart");
    write_ok(CONTROL, 32'h0000_0101, "arm lane 0 and the global sequencer");
    core_cycles(40);
    check_lane0_running("before the core reset");

    $display("bench: phase reset_core, core reset with a lane read in flight");
    axi_access(1'b0, '0, '0, 4'h0, 0, 0, 1'b1, lane_address(0, value_offset(1)), 0, 0, 1'b0,
               unused_response, response, data);
    rst_n = 1'b0;
    release_edge = core_edges + 24;
    scheduled_release_edge = release_edge;
    axi_collect(1'b0, response, data);
    check(response === SLVERR,
          $sformatf("read in flight at the core reset: expected SLVERR, seen %s", response_name(response)));
    check(rst_n == 1'b0, "read in flight at the core reset: response came only after the reset ended");

    // Offer a read during the reset, accepted only once it has ended
    axi_read(GSEQ_INIT, data, response);
    check(ar_edge > core_release_edge,
          $sformatf("read offered during the core reset was accepted at edge %0d, reset released after edge %0d",
                    ar_edge, core_release_edge));
    check(response === OKAY && data === 32'h0,
          $sformatf("first read after the core reset: GSEQ_INIT expected 0x00000000 OKAY, seen %s",
                    access_text(response, data)));

    $display("bench: phase reset_core, reset values after the core reset");
    read_top_reset_values("after the core reset");
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_reset_values(lane, (lane == 0) ? pattern_slots : (lane == 5) ? 1 : 0, "after the core reset");
    end
    start_arc = lane_arc(16'h0, 16'h0, 6'd3, 8'b00_11_00_11, 4'h0, 1'b0);
    step_arc = lane_arc(16'h0, 16'h0, 6'd3, 8'b00_00_01_00, 4'h0, 1'b0);
    expect_read(lane_address(0, table_offset(0, 2, 0)), start_arc[31:0], 32'hFFFF_FFFF, OKAY,
                "table row kept through the core reset");
    expect_read(lane_address(0, table_offset(0, 3, 0)) + 18'h4, step_arc[63:32], 32'hFFFF_FFFF, OKAY,
                "table row kept through the core reset");

    $display("bench: phase reset_core, core reset with a lane write in flight");
    write_ok(lane_address(2, LANE_SEED), 32'h00_0777, "lane 2 LANE_SEED");
    axi_access(1'b1, lane_address(2, LANE_SEED), 32'h00_0999, 4'hF, 0, 0, 1'b0, '0, 0, 0, 1'b0,
               response, unused_response, data);
    rst_n = 1'b0;
    reset_edge = core_edges;
    axi_collect(1'b1, response, data);
    check(response === SLVERR,
          $sformatf("write in flight at the core reset: expected SLVERR, seen %s", response_name(response)));

    // Release in the middle of an AXI period, then access in the first AXI cycle after it
    while (core_edges - reset_edge < 7 || last_edge_axi) begin
      core_cycle();
    end
    rst_n = 1'b1;
    core_release_edge = core_edges;
    axi_read(lane_address(2, LANE_SEED), data, response);
    check(response === OKAY && data === 32'h7F_FFFF,
          $sformatf("first read after the core reset: lane 2 LANE_SEED expected 0x007fffff OKAY, seen %s",
                    access_text(response, data)));
    expect_read(WINDOW, 32'h1, 32'hFFFF_FFFF, OKAY, "WINDOW after the second core reset");
    check_timestamp("after the second core reset");

    check(trig_edges.size() == 0, $sformatf("reset_core: trig_out read 1 at edges %s", index_list(trig_edges)));
    traffic_enable = 1'b0;
  endtask

  // Directed run: AXI reset alone

  task automatic axi_reset_pulse(int cycles);
    axi_align();
    axi_idle();
    axi_rst_n = 1'b0;
    core_cycles(cycles);
    if (!last_edge_axi) begin
      fatal("AXI reset release is not at the start of an AXI period");
    end
    axi_rst_n = 1'b1;
  endtask

  task automatic test_reset_axi();
    logic [1:0]  response;
    logic [1:0]  unused_response;
    logic [31:0] data;
    logic [31:0] timer_before;
    logic [31:0] timer_after;
    logic [31:0] advance;
    logic [31:0] hits_before;
    longint      timer_edge;
    int          guard;

    $display("bench: phase reset_axi, lane 0 counting with traffic");
    write_ok(lane_address(0, counter_config_offset(0)), 32'h01, "lane 0 timer");
    write_ok(lane_address(0, counter_config_offset(2)), 32'h02, "lane 0 hit counter");
    write_ok(lane_address(0, pattern_offset(0, 15)), {7'h0, 9'h1FF, 7'h0, K28_5_SYMBOL}, "lane 0 pattern");
    write_state(0, 0, 0, lane_arc(16'h0, 16'h0, 6'd1, 8'b00_11_00_11, 4'h0, 1'b0));
    write_state(0, 0, 1, 64'h0);
    traffic_enable = 1'b1;
    traffic_mode[0] = TRAFFIC_COMMA;
    write_ok(CONTROL, 32'h1, "arm lane 0");
    core_cycles(20);
    axi_read(lane_address(0, value_offset(0)), timer_before, response);
    timer_edge = ar_edge;
    check(response === OKAY && timer_before != 0,
          $sformatf("lane 0 timer before the AXI reset: %s", access_text(response, timer_before)));
    axi_read(lane_address(0, value_offset(2)), hits_before, response);
    check(response === OKAY && hits_before != 0,
          $sformatf("lane 0 hit counter before the AXI reset: %s", access_text(response, hits_before)));

    $display("bench: phase reset_axi, AXI reset with a lane read in flight");
    axi_access(1'b0, '0, '0, 4'h0, 0, 0, 1'b1, lane_address(0, LANE_SEED), 0, 0, 1'b0,
               unused_response, response, data);
    axi_reset_pulse(8);

    // First AXI cycle after the release
    axi_cycle();
    axi_read(lane_address(0, value_offset(0)), timer_after, response);
    advance = timer_after - timer_before;
    check(response === OKAY && longint'(advance) == ar_edge - timer_edge,
          $sformatf("lane 0 timer across the AXI reset: %s, then %s %0d cycles later",
                    access_text(OKAY, timer_before), access_text(response, timer_after), ar_edge - timer_edge));
    axi_read(lane_address(0, value_offset(2)), data, response);
    check(response === OKAY && data > hits_before,
          $sformatf("lane 0 hit counter across the AXI reset: %0d, then %s", hits_before, access_text(response, data)));
    expect_read(lane_address(0, LANE_STATUS), 32'h0000_0007, 32'h0000_03FF, OKAY,
                "lane 0 locked and armed in state 1 after the AXI reset");
    expect_read(CONTROL, 32'h1, 32'hFFFF_FFFF, OKAY, "CONTROL kept through the AXI reset");

    $display("bench: phase reset_axi, AXI reset with a lane write in flight");
    axi_access(1'b1, lane_address(0, LANE_SEED), 32'h0A_BCDE, 4'hF, 0, 0, 1'b0, '0, 0, 0, 1'b0,
               response, unused_response, data);
    axi_reset_pulse(6);
    axi_cycle();
    expect_read(lane_address(0, LANE_SEED), 32'h0A_BCDE, 32'hFFFF_FFFF, OKAY,
                "write passed to the core before the AXI reset completes there");
    expect_write(GSEQ_INIT, 32'h9, OKAY, "write after the AXI reset");
    expect_read(GSEQ_INIT, 32'h9, GSEQ_INIT_MASK, OKAY, "GSEQ_INIT after the AXI reset");

    $display("bench: phase reset_axi, AXI reset while idle and a write in its first cycle");
    axi_reset_pulse(4);
    axi_cycle();
    expect_write(WINDOW, 32'h2, OKAY, "first write after the AXI reset");
    expect_read(WINDOW, 32'h2, WINDOW_MASK, OKAY, "WINDOW after the AXI reset");

    // The master is reset after the slave raised its readies and before the handshake edge. It drops
    // its valids, and the address and data lines are free, so they change to another register.
    $display("bench: phase reset_axi, AXI reset between the slave's readies and the write handshake");
    axi_align();
    s_axi_awaddr = GSEQ_INIT;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    guard = 0;
    do begin
      axi_cycle();
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fatal("the slave never raised awready and wready for a write to GSEQ_INIT");
      end
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    axi_rst_n = 1'b0;
    axi_idle();
    s_axi_awaddr = WINDOW;
    s_axi_wdata = 32'h3;
    core_cycles(6);
    if (!last_edge_axi) begin
      fatal("AXI reset release is not at the start of an AXI period");
    end
    axi_rst_n = 1'b1;
    axi_cycle();
    expect_read(GSEQ_INIT, 32'h9, GSEQ_INIT_MASK, OKAY, "GSEQ_INIT after an AXI reset that came before the write handshake");
    expect_read(WINDOW, 32'h2, WINDOW_MASK, OKAY, "WINDOW after an AXI reset that came before the write handshake");

    write_ok(CONTROL, 32'h0, "disarm");
    check(trig_edges.size() == 0, $sformatf("reset_axi: trig_out read 1 at edges %s", index_list(trig_edges)));
    stop_traffic();
    traffic_enable = 1'b0;
  endtask

  // Watchdog
  initial begin
    #1;
    wait (period_ns > 0.0);
    #(period_ns * WATCHDOG_CYCLES);
    fatal($sformatf("watchdog: run still going after %0d core cycles", WATCHDOG_CYCLES));
  end

  // Run one test
  initial begin
    string case_path;
    int    fd;
    bit    has_case;
    bit    has_directed;

    #0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("bench: test %s", test_name);
    power_up_reset();
    read_slot_count();

    case_path = {"tests/cases/", test_name, ".cmd.hex"};
    fd = $fopen(case_path, "r");
    has_case = fd != 0;
    if (has_case) begin
      $fclose(fd);
      run_case(test_name);
    end

    // Return the core to its reset values after a case
    has_directed = test_name inside {"latency", "axi", "reset_core", "reset_axi"};
    if (has_case && has_directed) begin
      $display("bench: core reset before the directed checks");
      rst_n = 1'b0;
      core_cycles(8);
      rst_n = 1'b1;
      core_release_edge = core_edges;
      core_cycles(8);
    end

    case (test_name)
      "latency": test_latency();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      default: ;
    endcase

    if (!has_case && !has_directed) begin
      fail({"no case file ", case_path});
    end
    if (test_name == "workload") begin
      report_workload();
    end
    if (test_name == "latency") begin
      report_latency();
    end
    core_cycles(4);
    finish_run();
  end

endmodule
