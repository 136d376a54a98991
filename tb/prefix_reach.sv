// Short locked words at the aligner

module prefix_reach
  import trg_pkg::*;
(
  input logic                 clk,
  input logic [WORD_BITS-1:0] lane_data,
  input logic                 lane_valid,
  input logic                 coding,
  input logic                 realign
);

  logic [SYMBOLS-1:0][9:0] align_group;
  logic [3:0]              align_count;
  logic                    align_valid;
  logic                    align_header_error;
  logic                    align_locked;
  logic                    align_lock_lost;
  logic [SYMBOLS-1:0]      align_restart;
  logic [1:0]              reset_edges;
  logic                    rst_n;
  logic                    locked_before;

  // Hold reset for the first three edges
  initial reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign rst_n = reset_edges == 2'd3;

  lane_aligner u_aligner (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_data          (lane_data),
    .lane_valid         (lane_valid),
    .coding             (coding),
    .realign            (realign),
    .align_group        (align_group),
    .align_count        (align_count),
    .align_valid        (align_valid),
    .align_header_error (align_header_error),
    .align_locked       (align_locked),
    .align_lock_lost    (align_lock_lost),
    .align_restart      (align_restart)
  );

  always_ff @(posedge clk) begin
    locked_before <= rst_n && align_locked;
  end

  // A word of three or five symbols between two locked edges carries a restart within them.
  // The matcher's prefix survives only such words, and the restart cuts every run through them.
  always_comb begin
    if (rst_n && locked_before && align_locked) begin
      if (align_count == 4'd3) begin
        assert (align_restart[2:0] != '0);
        cover (1'b1);
      end
      if (align_count == 4'd5) begin
        assert (align_restart[4:0] != '0);
        cover (1'b1);
      end
    end
  end

endmodule
