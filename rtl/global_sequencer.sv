// Global sequencer

module global_sequencer
  import trg_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_reset_n,
  input  logic                                   scan_en,
  input  logic                                   control_arm,
  input  logic [3:0]                             initial_state,
  input  logic [1:0]                             window_cycles,

  input  logic [LANES-1:0][LANE_FLAGS-1:0]       lane_flags,
  input  logic [LANES-1:0][3:0]                  lane_hits,
  input  logic                                   compare_match,
  input  logic                                   compare_mismatch,
  input  logic                                   arm_level,
  input  logic                                   qualify_level,

  input  logic                                   table_write,
  input  logic [5:0]                             table_index,
  input  logic [31:0]                            table_wdata,
  output logic [31:0]                            table_rdata,

  output logic [3:0]                             state,
  output logic                                   armed,
  output logic                                   triggered,
  output logic                                   arm_edge,
  output logic                                   trigger,
  output logic [GLOBAL_FLAGS-1:0]                flags,
  output logic                                   capture_stop
);

  localparam int ARC_WORDS = GLOBAL_STATES * ARCS;
  localparam int ARC_BITS = 27;
  localparam int SOURCES = 8;

  logic [ARC_WORDS-1:0][ARC_BITS-1:0]  arc_table;
  logic [ARC_WORDS-1:0]                table_clock;
  logic [ARC_BITS-1:0]                 table_data;
  logic [ARC_BITS-1:0]                 read_word;
  logic                                unused_table_bits;
  logic                                running;

  logic [LANES-1:0][SOURCES-1:0]       pulse;
  logic [LANES-1:0][SOURCES-1:0]       seen;

  logic [ARCS-1:0][ARC_BITS-1:0]       arc;
  logic [ARCS-1:0][3:0]                candidate_state;
  logic [ARCS-1:0][ARCS-1:0][ARC_BITS-1:0] candidate;
  logic [ARCS-1:0][ARC_BITS-1:0]       next_arc;
  logic [ARCS-1:0][SOURCES-1:0]        source_onehot;
  logic [ARCS-1:0]                     arc_true;
  logic [ARCS-1:0]                     take;
  logic                                taken;
  logic [3:0]                          next_state;
  logic                                taken_trigger;
  logic [GLOBAL_FLAGS-1:0]             taken_flags;
  logic                                taken_capture_stop;
  logic [LANES-1:0][SOURCES-1:0]       consume;

  // Arc table in flops, one gated word per arc, bits 31 to 27 not stored
  assign unused_table_bits = ^table_wdata[31:ARC_BITS];
  assign table_data = core_reset_n ? table_wdata[ARC_BITS-1:0] : '0;

  for (genvar word = 0; word < ARC_WORDS; word++) begin : gen_arc
    clock_gate u_arc_gate (
      .clk         (clk),
      .enable      ((table_write && table_index == 6'(word)) || !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (table_clock[word])
    );

    logic [ARC_BITS-1:0] arc_register;

    always_ff @(posedge table_clock[word]) begin
      arc_register <= table_data;
    end

    assign arc_table[word] = arc_register;
  end

  // Register the read port to keep the 64-way select off the hub's response path
  always_ff @(posedge clk) begin
    read_word <= arc_table[table_index];
  end

  assign table_rdata = 32'(read_word);

  // Set the initial state at the arm edge and evaluate arcs from the next edge on
  assign arm_edge = control_arm && !armed;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else begin
      armed <= control_arm;
      running <= control_arm && armed;
    end
  end

  // Hold each pulse for the window, cleared while not running and when consumed
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_hold
    assign pulse[lane] = {lane_hits[lane], lane_flags[lane]};

    for (genvar source = 0; source < SOURCES; source++) begin : gen_source
      logic [1:0] hold;

      assign seen[lane][source] = pulse[lane][source] || hold != 2'd0;

      always_ff @(posedge clk) begin
        if (!core_reset_n || !running || consume[lane][source]) begin
          hold <= 2'd0;
        end else if (pulse[lane][source]) begin
          hold <= window_cycles - 2'd1;
        end else if (hold != 2'd0) begin
          hold <= hold - 2'd1;
        end
      end
    end
  end

  // Read ahead the arcs of each state that the current arcs lead to, and of GSEQ_INIT at the arm edge.
  // The current state's arcs then come from registers, and the table select stays off the transition loop.
  for (genvar target = 0; target < ARCS; target++) begin : gen_candidate
    logic [GLOBAL_STATES-1:0] row_select;

    assign candidate_state[target] = (target == 0 && arm_edge) ? initial_state : arc[target][20:17];
    assign row_select = GLOBAL_STATES'(1) << candidate_state[target];

    always_comb begin
      candidate[target] = '0;
      for (int row = 0; row < GLOBAL_STATES; row++) begin
        for (int index = 0; index < ARCS; index++) begin
          candidate[target][index] = candidate[target][index] | ({ARC_BITS{row_select[row]}} & arc_table[row * ARCS + index]);
        end
      end
    end
  end

  // Evaluate the four arcs of the current state
  for (genvar index = 0; index < ARCS; index++) begin : gen_evaluate
    logic [ARC_BITS-1:0] word;
    logic [LANES-1:0] lanes;
    logic [LANES-1:0] lane_seen;
    logic             lane_condition;

    assign word = arc[index];
    assign lanes = word[8:1];
    assign source_onehot[index] = SOURCES'(1) << word[11:9];

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign lane_seen[lane] = (seen[lane] & source_onehot[index]) != '0;
    end

    assign lane_condition = word[12] ? (lane_seen | ~lanes) == '1 : (lane_seen & lanes) != '0;
    assign arc_true[index] = word[0]
                             && (lanes == '0 || lane_condition)
                             && (!word[13] || compare_match)
                             && (!word[14] || compare_mismatch)
                             && (!word[15] || arm_level)
                             && (!word[16] || qualify_level);
  end

  // Take the lowest true arc
  always_comb begin
    for (int index = 0; index < ARCS; index++) begin
      take[index] = running && arc_true[index] && (arc_true & ((ARCS'(1) << index) - 1'b1)) == '0;
    end
    taken = take != '0;
  end

  // Select the taken arc's next state, actions, consumed pulses and the next state's arcs
  always_comb begin
    logic [ARC_BITS-1:0] taken_word;
    next_state = state;
    next_arc = arc;
    if (taken) begin
      next_state = '0;
      next_arc = '0;
    end
    taken_trigger = 1'b0;
    taken_flags = '0;
    taken_capture_stop = 1'b0;
    consume = '0;
    for (int index = 0; index < ARCS; index++) begin
      taken_word = arc[index];
      if (take[index]) begin
        next_state = next_state | taken_word[20:17];
        next_arc = next_arc | candidate[index];
        taken_trigger = taken_trigger | taken_word[21];
        taken_flags = taken_flags | taken_word[25:22];
        taken_capture_stop = taken_capture_stop | taken_word[26];
        for (int lane = 0; lane < LANES; lane++) begin
          if (taken_word[1 + lane]) begin
            consume[lane] = consume[lane] | source_onehot[index];
          end
        end
      end
    end
  end

  // State, trigger and outputs to the lanes
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= '0;
      arc <= '0;
      trigger <= 1'b0;
      flags <= '0;
      capture_stop <= 1'b0;
      triggered <= 1'b0;
    end else begin
      if (arm_edge) begin
        state <= initial_state;
        arc <= candidate[0];
      end else begin
        state <= next_state;
        arc <= next_arc;
      end
      trigger <= taken_trigger;
      flags <= taken_flags;
      capture_stop <= taken_capture_stop;
      if (arm_edge) begin
        triggered <= 1'b0;
      end else if (taken_trigger) begin
        triggered <= 1'b1;
      end
    end
  end

endmodule
