// Lane symbol aligner

module lane_aligner
  import trg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [WORD_BITS-1:0]    lane_data,
  input  logic                    lane_valid,
  input  logic                    coding,
  input  logic                    realign,
  output logic [SYMBOLS-1:0][9:0] align_group,
  output logic [3:0]              align_count,
  output logic                    align_valid,
  output logic                    align_header_error,
  output logic                    align_locked,
  output logic                    align_lock_lost,
  output logic [SYMBOLS-1:0]      align_restart
);

  // Window of the previous word's last bits and the current word
  localparam int HISTORY = 9;
  localparam int SPAN = WORD_BITS + HISTORY;

  // 8b/10b positions: group slot j and residue t give position 10j+t
  localparam int SLOTS = WORD_BITS / 10;
  localparam int RESIDUES = 10;

  // 128b/130b header positions u = 0 to 79 sit at window bits u+8 and u+9
  localparam int BLOCK_STEP = 130 - WORD_BITS;
  localparam int BYTES = WORD_BITS / 8;

  // Lane input register, edge 0

  logic [WORD_BITS-1:0] input_data;
  logic                 input_valid;

  always_ff @(posedge clk) begin
    input_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  // Comma and header search, edge 1

  logic [HISTORY-1:0] history;
  logic               primed;
  logic [SPAN-1:0]    window;

  assign window = {input_data, history};

  // Keep the tail of the last valid word
  always_ff @(posedge clk) begin
    if (input_valid) begin
      history <= input_data[WORD_BITS-1 -: HISTORY];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (input_valid) begin
      primed <= 1'b1;
    end
  end

  // Find commas at every bit position
  // Positions that start in the history are not part of the stream until
  // the first word after reset has been seen.
  logic [WORD_BITS-1:0] comma;

  always_comb begin
    for (int w = 0; w < WORD_BITS; w++) begin
      comma[w] = input_valid
               && (primed || w >= HISTORY)
               && (window[w +: 7] == 7'b1111100 || window[w +: 7] == 7'b0000011);
    end
  end

  // Mark gaps between positions of one residue that hold no comma
  logic [SLOTS-1:0][RESIDUES-1:0] gap_clear;
  logic [RESIDUES-1:0]            tail_clear;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int t = 0; t < RESIDUES; t++) begin
        gap_clear[j][t] = 1'b1;
        for (int back = 1; back < RESIDUES; back++) begin
          if (10 * j + t - back >= 0) begin
            gap_clear[j][t] = gap_clear[j][t] && !comma[10 * j + t - back];
          end
        end
      end
    end
    for (int t = 0; t < RESIDUES; t++) begin
      tail_clear[t] = 1'b1;
      for (int w = 10 * (SLOTS - 1) + t + 1; w < WORD_BITS; w++) begin
        tail_clear[t] = tail_clear[t] && !comma[w];
      end
    end
  end

  // Count commas of each residue since the last comma of another residue
  // seen_one is set where the last comma so far has this residue, and
  // seen_two where the last two have it, which is a lock within the word.
  // A parallel prefix over the eight slots keeps this within the stage.
  logic [SLOTS-1:0][RESIDUES-1:0] seen_one;
  logic [SLOTS-1:0][RESIDUES-1:0] seen_two;

  always_comb begin
    logic [SLOTS-1:0][RESIDUES-1:0] broken;
    logic [SLOTS-1:0][RESIDUES-1:0] one;
    logic [SLOTS-1:0][RESIDUES-1:0] two;
    logic [SLOTS-1:0][RESIDUES-1:0] broken_next;
    logic [SLOTS-1:0][RESIDUES-1:0] one_next;
    logic [SLOTS-1:0][RESIDUES-1:0] two_next;

    for (int j = 0; j < SLOTS; j++) begin
      for (int t = 0; t < RESIDUES; t++) begin
        broken[j][t] = !gap_clear[j][t];
        one[j][t] = comma[10 * j + t];
        two[j][t] = 1'b0;
      end
    end

    for (int step = 1; step < SLOTS; step = step * 2) begin
      broken_next = broken;
      one_next = one;
      two_next = two;
      for (int j = step; j < SLOTS; j++) begin
        for (int t = 0; t < RESIDUES; t++) begin
          broken_next[j][t] = broken[j][t] || broken[j - step][t];
          one_next[j][t] = one[j][t] || (!broken[j][t] && one[j - step][t]);
          two_next[j][t] = two[j][t]
                        || (!broken[j][t] && (two[j - step][t] || (one[j - step][t] && one[j][t])));
        end
      end
      broken = broken_next;
      one = one_next;
      two = two_next;
    end

    seen_one = one;
    seen_two = two;
  end

  // Count commas ahead of each position, saturating at two
  logic [WORD_BITS-1:0] one_before;
  logic [WORD_BITS-1:0] two_before;
  logic [SLOTS-1:0]     through_one;
  logic [SLOTS-1:0]     through_two;

  always_comb begin
    logic ahead_one;
    logic ahead_two;
    logic local_one;
    logic local_two;

    ahead_one = 1'b0;
    ahead_two = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      local_one = 1'b0;
      local_two = 1'b0;
      for (int t = 0; t < RESIDUES; t++) begin
        one_before[10 * j + t] = ahead_one || local_one;
        two_before[10 * j + t] = ahead_two || (ahead_one && local_one) || local_two;
        local_two = local_two || (local_one && comma[10 * j + t]);
        local_one = local_one || comma[10 * j + t];
      end
      ahead_two = ahead_two || local_two || (ahead_one && local_one);
      ahead_one = ahead_one || local_one;
      through_one[j] = ahead_one;
      through_two[j] = ahead_two;
    end
  end

  logic [WORD_BITS-1:0] first_comma;
  logic [WORD_BITS-1:0] second_comma;

  assign first_comma = comma & ~one_before;
  assign second_comma = comma & one_before & ~two_before;

  // Summarize the first and second comma by slot and residue
  logic                 has_first;
  logic                 has_second;
  logic [SLOTS-1:0]     first_slot_at;
  logic [SLOTS-1:0]     first_slot_after;
  logic [RESIDUES-1:0]  first_residue;
  logic [SLOTS-1:0]     second_slot_at;
  logic [SLOTS-1:0]     second_slot_after;
  logic [RESIDUES-1:0]  second_residue;
  logic [RESIDUES-1:0]  second_residue_after;

  always_comb begin
    has_first = |first_comma;
    has_second = |second_comma;
    for (int j = 0; j < SLOTS; j++) begin
      first_slot_at[j] = |first_comma[10 * j +: 10];
      second_slot_at[j] = |second_comma[10 * j +: 10];
      first_slot_after[j] = !through_one[j];
      second_slot_after[j] = !through_two[j];
    end
    for (int t = 0; t < RESIDUES; t++) begin
      first_residue[t] = 1'b0;
      second_residue[t] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        first_residue[t] = first_residue[t] || first_comma[10 * j + t];
        second_residue[t] = second_residue[t] || second_comma[10 * j + t];
      end
    end
    for (int t = 0; t < RESIDUES; t++) begin
      second_residue_after[t] = 1'b0;
      for (int later = t + 1; later < RESIDUES; later++) begin
        second_residue_after[t] = second_residue_after[t] || second_residue[later];
      end
    end
  end

  // Find locks and losses that do not depend on the carried state
  // From the third comma on, everything is decided by the word alone. A
  // restart marks the comma that acquires lock, which is the first group
  // delivered after it.
  logic [SLOTS-1:0]    late_restart;
  logic                late_lost;
  logic                late_locked;
  logic [RESIDUES-1:0] last_residue;

  always_comb begin
    late_lost = 1'b0;
    late_locked = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      late_restart[j] = 1'b0;
      for (int t = 0; t < RESIDUES; t++) begin
        if (j > 0) begin
          late_restart[j] = late_restart[j]
                         || (comma[10 * j + t] && !second_comma[10 * j + t]
                             && gap_clear[j][t] && seen_one[j - 1][t] && !seen_two[j - 1][t]);
          late_lost = late_lost || (seen_two[j - 1][t] && !gap_clear[j][t]);
        end
      end
    end
    for (int t = 0; t < RESIDUES; t++) begin
      late_lost = late_lost || (seen_two[SLOTS - 1][t] && !tail_clear[t]);
      late_locked = late_locked || (seen_two[SLOTS - 1][t] && tail_clear[t]);
      last_residue[t] = seen_one[SLOTS - 1][t] && tail_clear[t];
    end
  end

  // Compare candidate headers and search for the first valid one
  logic [WORD_BITS-1:0] header_transition;
  logic [WORD_BITS-1:0] header_ordered_set;

  always_comb begin
    for (int u = 0; u < WORD_BITS; u++) begin
      header_transition[u] = window[u + 8] ^ window[u + 9];
      header_ordered_set[u] = window[u + 8] && !window[u + 9];
    end
  end

  logic        sync_locked;
  logic [7:0]  sync_next;
  logic [1:0]  sync_count;
  logic [1:0]  error_count;
  logic [3:0]  valid_run;
  logic        block_ordered_set;

  logic                 header_here;
  logic [WORD_BITS-1:0] candidate;
  logic [WORD_BITS-1:0] search;
  logic [WORD_BITS-1:0] search_first;
  logic                 search_found;
  logic [7:0]           found_next;
  logic                 header_valid;
  logic                 header_type;

  always_comb begin
    logic [WORD_BITS-1:0] seen;
    logic [WORD_BITS-1:0] seen_next;

    header_here = sync_next < 8'(WORD_BITS);
    for (int u = 0; u < WORD_BITS; u++) begin
      candidate[u] = sync_next == 8'(u);
      search[u] = header_transition[u] && sync_next <= 8'(u);
    end
    header_valid = |(candidate & header_transition);
    header_type = |(candidate & header_ordered_set);

    seen = search;
    for (int step = 1; step < WORD_BITS; step = step * 2) begin
      seen_next = seen;
      for (int u = step; u < WORD_BITS; u++) begin
        seen_next[u] = seen[u] || seen[u - step];
      end
      seen = seen_next;
    end
    search_first = search & ~{seen[WORD_BITS-2:0], 1'b0};
    search_found = seen[WORD_BITS-1];

    found_next = '0;
    for (int u = 0; u < WORD_BITS; u++) begin
      found_next = found_next | ({8{search_first[u]}} & 8'(u + BLOCK_STEP));
    end
  end

  // Decide the block sync events of this word
  logic sync_acquire;
  logic sync_error;
  logic sync_lost;
  logic sync_keep;

  assign sync_acquire = input_valid && !sync_locked && header_here && header_valid && sync_count == 2'd3;
  assign sync_error = input_valid && sync_locked && header_here && !header_valid;
  assign sync_lost = sync_error && error_count == 2'd3;
  assign sync_keep = sync_locked && !sync_lost;

  // Update the block sync state
  // The state is held at its start value while the lane runs 8b/10b, so a
  // change of coding starts the search afresh at the next word.
  always_ff @(posedge clk) begin
    if (!rst_n || realign || !coding) begin
      sync_locked <= 1'b0;
      sync_next <= 8'd1;
      sync_count <= 2'd0;
      error_count <= 2'd0;
      valid_run <= 4'd0;
      block_ordered_set <= 1'b0;
    end else if (input_valid) begin
      if (!header_here) begin
        sync_next <= sync_next - 8'(WORD_BITS);
      end else if (sync_keep) begin
        sync_next <= sync_next + 8'(BLOCK_STEP);
        block_ordered_set <= header_type;
        if (header_valid) begin
          valid_run <= valid_run + 4'd1;
          if (valid_run == 4'd15) begin
            error_count <= 2'd0;
          end
        end else begin
          valid_run <= 4'd0;
          error_count <= error_count + 2'd1;
        end
      end else begin
        sync_next <= search_found ? found_next : 8'd0;
        if (sync_acquire) begin
          sync_locked <= 1'b1;
          error_count <= 2'd0;
          valid_run <= 4'd0;
          block_ordered_set <= header_type;
        end else begin
          sync_locked <= 1'b0;
          sync_count <= search_found ? (header_valid ? sync_count + 2'd1 : 2'd1) : 2'd0;
        end
      end
    end
  end

  // Work out which bytes of the word are delivered
  // Bytes end on a grid of eight that steps over the two header bits. The
  // shift is counted from window bit 0 after the header bits are removed.
  logic [2:0] grid_phase;
  logic [3:0] grid_start;
  logic [3:0] bytes_before;
  logic [3:0] bytes_after;
  logic [3:0] bytes_all;

  always_comb begin
    grid_phase = sync_next[2:0] + 3'd6;
    grid_start = 4'd2 + 4'(grid_phase);
    bytes_before = (sync_next >= 8'(grid_start)) ? 4'((sync_next - 8'(grid_start)) >> 3) + 4'd1 : 4'd0;
    bytes_after = (sync_next <= 8'd71) ? 4'((8'd71 - sync_next) >> 3) + 4'd1 : 4'd0;
    bytes_all = (header_here && grid_start > 4'd7) ? 4'd9 : 4'd10;
  end

  // Search registers, edge 1

  logic [SPAN-1:0] stage_window;
  logic            stage_valid;
  logic            stage_coding;
  logic            stage_realign;

  logic [SLOTS-1:0][RESIDUES-1:0] stage_lock_here;
  logic                           stage_has_first;
  logic                           stage_has_second;
  logic [SLOTS-1:0]               stage_first_slot_at;
  logic [SLOTS-1:0]               stage_first_slot_after;
  logic [RESIDUES-1:0]            stage_first_residue;
  logic [SLOTS-1:0]               stage_second_slot_at;
  logic [SLOTS-1:0]               stage_second_slot_after;
  logic                           stage_same_residue;
  logic [RESIDUES-1:0]            stage_second_residue_after;
  logic [SLOTS-1:0]               stage_late_restart;
  logic                           stage_late_lost;
  logic                           stage_late_locked;
  logic [RESIDUES-1:0]            stage_last_residue;

  logic       stage_header_here;
  logic [6:0] stage_header_position;
  logic [6:0] stage_shift;
  logic [3:0] stage_bytes;
  logic [3:0] stage_bytes_before;
  logic       stage_type_before;
  logic       stage_type_after;
  logic       stage_sync_locked;
  logic       stage_sync_error;
  logic       stage_sync_lost;

  always_ff @(posedge clk) begin
    stage_window <= window;
    stage_lock_here <= seen_two;
    stage_first_slot_at <= first_slot_at;
    stage_first_slot_after <= first_slot_after;
    stage_first_residue <= first_residue;
    stage_second_slot_at <= second_slot_at;
    stage_second_slot_after <= second_slot_after;
    stage_same_residue <= |(first_residue & second_residue);
    stage_second_residue_after <= second_residue_after;
    stage_late_restart <= late_restart;
    stage_late_locked <= late_locked;
    stage_last_residue <= last_residue;
    stage_header_here <= header_here;
    stage_header_position <= sync_next[6:0];
    stage_type_before <= block_ordered_set;
    stage_type_after <= header_type;
  end

  // Select the byte window of this word
  always_ff @(posedge clk) begin
    if (sync_acquire) begin
      stage_shift <= sync_next[6:0] + 7'd8;
      stage_bytes <= bytes_after;
      stage_bytes_before <= 4'd0;
    end else if (sync_lost) begin
      stage_shift <= 7'(grid_start);
      stage_bytes <= bytes_before;
      stage_bytes_before <= bytes_before;
    end else if (sync_keep && input_valid) begin
      stage_shift <= 7'(grid_start);
      stage_bytes <= bytes_all;
      stage_bytes_before <= header_here ? bytes_before : 4'd10;
    end else begin
      stage_shift <= 7'(grid_start);
      stage_bytes <= 4'd0;
      stage_bytes_before <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_coding <= 1'b0;
      stage_realign <= 1'b0;
      stage_has_first <= 1'b0;
      stage_has_second <= 1'b0;
      stage_late_lost <= 1'b0;
      stage_sync_locked <= 1'b0;
      stage_sync_error <= 1'b0;
      stage_sync_lost <= 1'b0;
    end else begin
      stage_valid <= input_valid;
      stage_coding <= coding;
      stage_realign <= realign;
      stage_has_first <= has_first;
      stage_has_second <= has_second;
      stage_late_lost <= late_lost;
      stage_sync_locked <= sync_acquire || sync_keep;
      stage_sync_error <= sync_error;
      stage_sync_lost <= sync_lost;
    end
  end

  // Lock decision and pack, edge 2

  // Carried comma state
  logic                carry_seen;
  logic                carry_locked;
  logic [RESIDUES-1:0] carry_residue;

  // Check whether the word's first comma repeats the carried residue
  logic first_locks;

  assign first_locks = carry_seen && |(carry_residue & stage_first_residue);

  // Choose the delivered group position of each slot
  // Before the first comma the carried lock holds. Between the first and
  // second comma the first comma's residue is locked if the carried state
  // had proposed it. From the second comma on the word decides alone.
  logic [SLOTS-1:0][RESIDUES-1:0] deliver;
  logic [SLOTS-1:0]               slot_used;
  logic [SLOTS-1:0]               slot_restart;
  logic [SLOTS-1:0][9:0]          slot_group;

  // Residues after the first comma, from the staged first residue
  logic [RESIDUES-1:0] stage_first_residue_after;

  always_comb begin
    for (int t = 0; t < RESIDUES; t++) begin
      stage_first_residue_after[t] = 1'b0;
      for (int later = t + 1; later < RESIDUES; later++) begin
        stage_first_residue_after[t] = stage_first_residue_after[t] || stage_first_residue[later];
      end
    end
  end

  always_comb begin
    logic before_first;
    logic before_second;

    for (int j = 0; j < SLOTS; j++) begin
      for (int t = 0; t < RESIDUES; t++) begin
        before_first = stage_first_slot_after[j] || (stage_first_slot_at[j] && stage_first_residue_after[t]);
        before_second = stage_second_slot_after[j] || (stage_second_slot_at[j] && stage_second_residue_after[t]);
        deliver[j][t] = stage_valid
                     && (stage_lock_here[j][t]
                         || (before_first && carry_locked && carry_residue[t])
                         || (!before_first && before_second && first_locks && stage_first_residue[t]));
      end
      slot_used[j] = |deliver[j];
      slot_restart[j] = stage_late_restart[j]
                     || (stage_first_slot_at[j] && first_locks && !carry_locked)
                     || (stage_second_slot_at[j] && stage_same_residue && !first_locks);
      slot_group[j] = '0;
      for (int t = 0; t < RESIDUES; t++) begin
        slot_group[j] = slot_group[j] | ({10{deliver[j][t]}} & stage_window[10 * j + t +: 10]);
      end
    end
  end

  // Pack the used slots from group 0
  logic [SLOTS-1:0][9:0] packed_group;
  logic [SLOTS-1:0]      packed_restart;
  logic [3:0]            packed_count;

  always_comb begin
    logic [3:0] target;

    packed_group = '0;
    packed_restart = '0;
    target = 4'd0;
    for (int j = 0; j < SLOTS; j++) begin
      for (int k = 0; k <= j; k++) begin
        if (slot_used[j] && target == 4'(k)) begin
          packed_group[k] = packed_group[k] | slot_group[j];
          packed_restart[k] = packed_restart[k] | slot_restart[j];
        end
      end
      target = target + 4'(slot_used[j]);
    end
    packed_count = target;
  end

  // Resolve alignment loss and the next carried state
  logic                comma_lost;
  logic                next_seen;
  logic                next_locked;
  logic [RESIDUES-1:0] next_residue;

  always_comb begin
    comma_lost = stage_late_lost
              || (stage_has_first && carry_locked && !first_locks)
              || (stage_has_second && first_locks && !stage_same_residue);
    if (stage_has_second) begin
      next_seen = 1'b1;
      next_locked = stage_late_locked;
      next_residue = stage_last_residue;
    end else if (stage_has_first) begin
      next_seen = 1'b1;
      next_locked = first_locks;
      next_residue = stage_first_residue;
    end else begin
      next_seen = carry_seen;
      next_locked = carry_locked;
      next_residue = carry_residue;
    end
  end

  // Update the carried comma state
  // A realign pulse acts one cycle late here, so that the same word starts
  // the new search in both codings.
  always_ff @(posedge clk) begin
    if (!rst_n || stage_realign || stage_coding) begin
      carry_seen <= 1'b0;
      carry_locked <= 1'b0;
      carry_residue <= '0;
    end else begin
      carry_seen <= next_seen;
      carry_locked <= next_locked;
      carry_residue <= next_residue;
    end
  end

  // Remove the header bits and shift the first delivered byte to bit 0
  logic [SPAN-1:0]      byte_window;
  logic [SPAN-1:0]      byte_shifted;
  logic [BYTES-1:0][9:0] byte_group;

  always_comb begin
    logic [SPAN+1:0] padded;

    padded = {2'b00, stage_window};
    for (int i = 0; i < SPAN; i++) begin
      if (stage_header_here && 7'(i) >= stage_header_position + 7'd8) begin
        byte_window[i] = padded[i + 2];
      end else begin
        byte_window[i] = padded[i];
      end
    end
    byte_shifted = byte_window >> stage_shift;
    for (int k = 0; k < BYTES; k++) begin
      byte_group[k] = {1'b0,
                       (4'(k) < stage_bytes_before) ? stage_type_before : stage_type_after,
                       byte_shifted[8 * k +: 8]};
    end
  end

  // Aligned word registers, edge 2

  always_ff @(posedge clk) begin
    for (int k = 0; k < SYMBOLS; k++) begin
      if (stage_coding) begin
        align_group[k] <= byte_group[k];
      end else if (k < SLOTS) begin
        align_group[k] <= packed_group[k];
      end else begin
        align_group[k] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_count <= 4'd0;
      align_valid <= 1'b0;
      align_header_error <= 1'b0;
      align_locked <= 1'b0;
      align_lock_lost <= 1'b0;
      align_restart <= '0;
    end else if (stage_coding) begin
      align_count <= stage_bytes;
      align_valid <= stage_valid;
      align_header_error <= stage_sync_error;
      align_locked <= stage_sync_locked;
      align_lock_lost <= stage_sync_lost;
      align_restart <= '0;
    end else begin
      align_count <= packed_count;
      align_valid <= stage_valid;
      align_header_error <= 1'b0;
      align_locked <= next_locked;
      align_lock_lost <= comma_lost;
      align_restart <= SYMBOLS'(packed_restart);
    end
  end

endmodule
