// Cross-lane compare

module xlane_compare
  import trg_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(PATTERN_SLOTS)
)
(
  input  logic                            clk,
  input  logic                            core_reset_n,
  input  logic [LANES-1:0]                lanes_enabled,
  input  logic                            compare_link,
  input  logic                            compare_lane_number,
  input  logic                            compare_preset,
  input  logic [2:0]                      tolerance,
  input  logic [1:0]                      window_cycles,
  input  logic [LANES-1:0]                record_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] record_slot,
  input  logic [LANES-1:0][7:0]           record_link,
  input  logic [LANES-1:0][7:0]           record_preset,
  input  logic [LANES-1:0]                record_lane_ok,
  input  logic [LANES-1:0][TAG_BITS-1:0]  record_tag,
  input  logic                            clear_counts,
  output logic                            match,
  output logic                            mismatch,
  output logic [15:0]                     match_count,
  output logic [15:0]                     mismatch_count
);

  localparam int RECORD_BITS = TAG_BITS + SLOT_BITS + 17;

  logic [LANES-1:0]                      present;
  logic [LANES-1:0][TAG_BITS-1:0]        head_tag;
  logic [LANES-1:0][SLOT_BITS-1:0]       head_slot;
  logic [LANES-1:0][7:0]                 head_link;
  logic [LANES-1:0][7:0]                 head_preset;
  logic [LANES-1:0]                      head_lane_ok;
  logic                                  all_present;
  logic [LANES-1:0][LANES-1:0]           near;
  logic [LANES-1:0][LANES-1:0]           later;
  logic [LANES-1:0]                      close_to_all;
  logic                                  set_formed;
  logic [LANES-1:0]                      earliest;
  logic [LANES-1:0]                      remove;
  logic [LANES-1:0]                      at_limit;
  logic [LANES-1:0]                      behind_at_limit;
  logic                                  slot_equal;
  logic                                  link_equal;
  logic                                  preset_equal;
  logic                                  lane_numbers_ok;
  logic                                  fields_match;
  logic                                  match_next;
  logic                                  mismatch_next;

  // Each lane keeps its records of the last three cycles, since a record waits at most WINDOW (3) cycles
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [RECORD_BITS-1:0] newest;
    logic [RECORD_BITS-1:0] age_one;
    logic [RECORD_BITS-1:0] age_two;
    logic                   alive_zero;
    logic                   alive_one;
    logic                   alive_two;
    logic [RECORD_BITS-1:0] head;
    logic                   kept_zero;
    logic                   kept_one;
    logic                   next_alive_one;
    logic                   next_alive_two;
    logic                   pick_one;
    logic                   pick_newest;

    assign newest = {record_tag[lane], record_slot[lane], record_preset[lane], record_link[lane], record_lane_ok[lane]};
    assign alive_zero = record_valid[lane] && lanes_enabled[lane];

    // Pick the oldest waiting record, the new one from the centre register included.
    // The other two picks are registered beside the alive flags that they decode, which keeps
    // the decode off the compare loop.
    assign head = ({RECORD_BITS{alive_two}} & age_two)
                  | ({RECORD_BITS{pick_one}} & age_one)
                  | ({RECORD_BITS{pick_newest}} & newest);

    assign present[lane] = alive_zero || alive_one || alive_two;
    assign {head_tag[lane], head_slot[lane], head_preset[lane], head_link[lane], head_lane_ok[lane]} = head;

    // Remove the head, then age what stays within the window
    assign kept_one = alive_one && !(remove[lane] && !alive_two);
    assign kept_zero = alive_zero && !(remove[lane] && !alive_two && !alive_one);

    // Find the records at the end of their window from the registers alone, to keep them off the compare path
    assign at_limit[lane] = alive_two || (alive_one && window_cycles <= 2'd2) || (alive_zero && window_cycles <= 2'd1);
    assign behind_at_limit[lane] = (alive_two && alive_one && window_cycles <= 2'd2)
                                   || ((alive_two || alive_one) && alive_zero && window_cycles <= 2'd1);

    assign next_alive_one = core_reset_n && lanes_enabled[lane] && kept_zero && window_cycles >= 2'd2;
    assign next_alive_two = core_reset_n && lanes_enabled[lane] && kept_one && window_cycles >= 2'd3;

    always_ff @(posedge clk) begin
      alive_one <= next_alive_one;
      alive_two <= next_alive_two;
      pick_one <= next_alive_one && !next_alive_two;
      pick_newest <= !next_alive_one && !next_alive_two;
    end

    always_ff @(posedge clk) begin
      age_one <= newest;
      age_two <= age_one;
    end
  end

  assign all_present = lanes_enabled != '0 && (present | ~lanes_enabled) == '1;

  // Compare every pair of head tags as signed differences
  for (genvar first = 0; first < LANES; first++) begin : gen_first
    for (genvar second = 0; second < LANES; second++) begin : gen_second
      if (first < second) begin : gen_pair
        logic [TAG_BITS-1:0] difference;

        assign difference = head_tag[first] - head_tag[second];
        assign near[first][second] = (difference[TAG_BITS-1:3] == '0 && difference[2:0] <= tolerance)
                                     || (difference[TAG_BITS-1:3] == '1 && 4'(difference[2:0]) + 4'(tolerance) >= 4'd8);
        assign later[first][second] = !difference[TAG_BITS-1] && difference != '0;
        assign later[second][first] = difference[TAG_BITS-1];
        assign near[second][first] = near[first][second];
      end else if (first == second) begin : gen_self
        assign near[first][second] = 1'b1;
        assign later[first][second] = 1'b0;
      end
    end

    // Flag the heads near every other head, and the earliest heads
    assign close_to_all[first] = !lanes_enabled[first] || (near[first] | ~lanes_enabled) == '1;
    assign earliest[first] = (later[first] & lanes_enabled) == '0;
  end

  assign set_formed = all_present && close_to_all == '1;

  // Compare the slots and the enabled fields of a set
  always_comb begin
    logic [SLOT_BITS-1:0] slot_any;
    logic [SLOT_BITS-1:0] slot_all;
    logic [7:0] link_any;
    logic [7:0] link_all;
    logic [7:0] preset_any;
    logic [7:0] preset_all;
    slot_any = '0;
    slot_all = '1;
    link_any = '0;
    link_all = '1;
    preset_any = '0;
    preset_all = '1;
    lane_numbers_ok = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes_enabled[lane]) begin
        slot_any = slot_any | head_slot[lane];
        slot_all = slot_all & head_slot[lane];
        link_any = link_any | head_link[lane];
        link_all = link_all & head_link[lane];
        preset_any = preset_any | head_preset[lane];
        preset_all = preset_all & head_preset[lane];
        lane_numbers_ok = lane_numbers_ok && head_lane_ok[lane];
      end
    end
    slot_equal = slot_any == slot_all;
    link_equal = link_any == link_all;
    preset_equal = preset_any == preset_all;
    fields_match = slot_equal
                   && (!compare_link || link_equal)
                   && (!compare_lane_number || lane_numbers_ok)
                   && (!compare_preset || preset_equal);
  end

  // Pop a set, or drop the earliest heads when all lanes have one
  assign remove = present & {LANES{set_formed}} | present & earliest & {LANES{all_present}};

  assign match_next = set_formed && fields_match;
  // A set pops every head, so only a younger record can expire with it
  assign mismatch_next = set_formed ? !fields_match || behind_at_limit != '0 : remove != '0 || at_limit != '0;

  // Event pulses to the global sequencer
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      match <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      match <= match_next;
      mismatch <= mismatch_next;
    end
  end

  // Event counts, saturating, cleared at the global arm edge
  always_ff @(posedge clk) begin
    if (!core_reset_n || clear_counts) begin
      match_count <= '0;
      mismatch_count <= '0;
    end else begin
      if (match && match_count != '1) begin
        match_count <= match_count + 1'b1;
      end
      if (mismatch && mismatch_count != '1) begin
        mismatch_count <= mismatch_count + 1'b1;
      end
    end
  end

endmodule
