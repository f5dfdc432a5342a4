// Peak search over the lane sums of one pass. After each pass the lanes hold their
// sums, and we square CI >> 16 and CQ >> 16 of one lane after the other through a
// shared squarer. M is compared with the best so far, and the smallest index wins a tie
// because candidates arrive in increasing order and only a larger M replaces the best.
module peak_search #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                start,
  input  logic [6:0]          index_base,
  input  logic [6:0]          index_limit,
  input  logic [42*LANES-1:0] lane_ci,
  input  logic [42*LANES-1:0] lane_cq,
  input  logic [42*LANES-1:0] lane_energy,
  output logic                done,
  output logic [5:0]          best_index,
  output logic [41:0]         best_ci,
  output logic [41:0]         best_cq,
  output logic [41:0]         best_energy,
  output logic [51:0]         best_metric
);

  localparam int STEPS = 2 * LANES;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Operand sequencer, CI then CQ of every lane
  logic                 feed_active;
  logic [3:0]           feed_step;
  logic [6:0]           pass_base;
  logic [6:0]           pass_limit;
  logic [LANE_BITS-1:0] feed_lane;
  logic                 feed_quad;
  logic                 feed_last;

  assign feed_lane = LANE_BITS'(feed_step >> 1);
  assign feed_quad = feed_step[0];
  assign feed_last = (feed_step == 4'(STEPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_step <= '0;
    end else if (start) begin
      feed_active <= 1'b1;
      feed_step <= '0;
    end else if (feed_active) begin
      feed_active <= !feed_last;
      feed_step <= feed_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_base <= index_base;
      pass_limit <= index_limit;
    end
  end

  // Magnitude of the sum shifted down by 16
  logic signed [25:0] feed_top;
  logic [25:0]        magnitude;

  assign feed_top = feed_quad ? lane_cq[42*feed_lane+16 +: 26] : lane_ci[42*feed_lane+16 +: 26];

  always_ff @(posedge clk) begin
    magnitude <= feed_top[25] ? 26'(-feed_top) : 26'(feed_top);
  end

  // Squarer, magnitude split in two 13-bit halves
  logic [12:0] mag_high;
  logic [12:0] mag_low;
  logic [18:0] sq_hh_high;
  logic [19:0] sq_hh_low;
  logic [18:0] sq_hl_high;
  logic [19:0] sq_hl_low;
  logic [18:0] sq_ll_high;
  logic [19:0] sq_ll_low;

  assign mag_high = magnitude[25:13];
  assign mag_low = magnitude[12:0];

  always_ff @(posedge clk) begin
    sq_hh_high <= mag_high * mag_high[12:7];
    sq_hh_low <= mag_high * mag_high[6:0];
    sq_hl_high <= mag_high * mag_low[12:7];
    sq_hl_low <= mag_high * mag_low[6:0];
    sq_ll_high <= mag_low * mag_low[12:7];
    sq_ll_low <= mag_low * mag_low[6:0];
  end

  logic [25:0] prod_hh;
  logic [25:0] prod_hl;
  logic [25:0] prod_ll;

  always_ff @(posedge clk) begin
    prod_hh <= (26'(sq_hh_high) << 7) + 26'(sq_hh_low);
    prod_hl <= (26'(sq_hl_high) << 7) + 26'(sq_hl_low);
    prod_ll <= (26'(sq_ll_high) << 7) + 26'(sq_ll_low);
  end

  // Square = {hh, ll} + 2 hl << 13, added in two halves
  logic [26:0] square_low_sum;
  logic [25:0] square_low;
  logic        square_carry;
  logic [25:0] square_hh;
  logic [13:0] square_hl_top;
  logic [51:0] square;

  assign square_low_sum = {1'b0, prod_ll} + {prod_hl[11:0], 14'd0};

  always_ff @(posedge clk) begin
    square_low <= square_low_sum[25:0];
    square_carry <= square_low_sum[26];
    square_hh <= prod_hh;
    square_hl_top <= prod_hl[25:12];
  end

  always_ff @(posedge clk) begin
    square <= {square_hh + 26'(square_hl_top) + 26'(square_carry), square_low};
  end

  // Metric M = CI part + CQ part, added in two halves
  logic [51:0] square_ci;
  logic [26:0] metric_low_sum;
  logic [25:0] metric_low;
  logic        metric_carry;
  logic [25:0] metric_ci_top;
  logic [25:0] metric_cq_top;
  logic [51:0] metric;

  assign metric_low_sum = {1'b0, square_ci[25:0]} + {1'b0, square[25:0]};

  always_ff @(posedge clk) begin
    square_ci <= square;
    metric_low <= metric_low_sum[25:0];
    metric_carry <= metric_low_sum[26];
    metric_ci_top <= square_ci[51:26];
    metric_cq_top <= square[51:26];
  end

  always_ff @(posedge clk) begin
    metric <= {metric_ci_top + metric_cq_top + 26'(metric_carry), metric_low};
  end

  // Comparison with the best, in two halves
  logic        above_high;
  logic        equal_high;
  logic        above_low;
  logic [51:0] candidate_metric;

  always_ff @(posedge clk) begin
    above_high <= metric[51:26] > best_metric[51:26];
    equal_high <= metric[51:26] == best_metric[51:26];
    above_low <= metric[25:0] > best_metric[25:0];
    candidate_metric <= metric;
  end

  // Candidate tags through the pipeline
  localparam int DEPTH = 8;

  logic                 tag_valid [DEPTH];
  logic                 tag_quad [DEPTH];
  logic                 tag_last [DEPTH];
  logic [LANE_BITS-1:0] tag_lane [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= feed_active;
      for (int s = 1; s < DEPTH; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_quad[0] <= feed_quad;
    tag_last[0] <= feed_last;
    tag_lane[0] <= feed_lane;
    for (int s = 1; s < DEPTH; s++) begin
      tag_quad[s] <= tag_quad[s-1];
      tag_last[s] <= tag_last[s-1];
      tag_lane[s] <= tag_lane[s-1];
    end
  end

  // Stage names along the tags: 0 magnitude, 1 partial products, 2 products,
  // 3 square low, 4 square, 5 metric low, 6 metric, 7 comparison
  logic                 decide;
  logic [6:0]           candidate_index;
  logic                 candidate_in_range;
  logic                 better;
  logic                 best_valid;

  assign decide = tag_valid[7] && tag_quad[7];
  assign candidate_index = pass_base + 7'(tag_lane[7]);
  assign candidate_in_range = candidate_index < pass_limit;
  assign better = !best_valid || above_high || (equal_high && above_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_index <= '0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else if (decide && candidate_in_range && better) begin
      best_valid <= 1'b1;
      best_index <= candidate_index[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (decide && candidate_in_range && better) begin
      best_metric <= candidate_metric;
      best_ci <= lane_ci[42*tag_lane[7] +: 42];
      best_cq <= lane_cq[42*tag_lane[7] +: 42];
      best_energy <= lane_energy[42*tag_lane[7] +: 42];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= decide && tag_last[7];
    end
  end

endmodule
