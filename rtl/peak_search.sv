// Peak search over the lane sums of one pass. After each pass we take the lanes one
// after the other, form M = (CI >> 16)^2 + (CQ >> 16)^2 from six 13 by 13 products on
// one multiplier, and compare M with the best so far. Candidates arrive in increasing
// order and only a larger M replaces the best, so the smallest index wins a tie.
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

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Step 0 loads the magnitudes, 1 to 6 feed the products, 3 to 8 accumulate them,
  // 9 adds the last carry, 10 compares and 11 decides
  localparam logic [3:0] LAST_STEP = 4'd11;

  logic                 busy;
  logic [3:0]           step;
  logic [LANE_BITS-1:0] lane;
  logic [6:0]           pass_base;
  logic [6:0]           pass_limit;
  logic                 last_lane;

  assign last_lane = (32'(lane) == LANES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      lane <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        lane <= '0;
      end else if (busy) begin
        if (step == LAST_STEP) begin
          step <= '0;
          lane <= lane + 1'b1;
          if (last_lane) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end else begin
          step <= step + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_base <= index_base;
      pass_limit <= index_limit;
    end
  end

  // Magnitudes of CI >> 16 and CQ >> 16
  logic signed [25:0] top_i;
  logic signed [25:0] top_q;
  logic [25:0]        mag_i;
  logic [25:0]        mag_q;

  assign top_i = lane_ci[42*lane+16 +: 26];
  assign top_q = lane_cq[42*lane+16 +: 26];

  always_ff @(posedge clk) begin
    if (busy && step == 4'd0) begin
      mag_i <= top_i[25] ? 26'(-top_i) : 26'(top_i);
      mag_q <= top_q[25] ? 26'(-top_q) : 26'(top_q);
    end
  end

  // Products, low halves first: iL^2, qL^2, iH iL, qH qL, iH^2, qH^2
  logic [12:0] factor_a;
  logic [12:0] factor_b;
  logic [18:0] pp_high;
  logic [19:0] pp_low;
  logic [25:0] product;

  always_comb begin
    case (step)
      4'd1: begin
        factor_a = mag_i[12:0];
        factor_b = mag_i[12:0];
      end
      4'd2: begin
        factor_a = mag_q[12:0];
        factor_b = mag_q[12:0];
      end
      4'd3: begin
        factor_a = mag_i[25:13];
        factor_b = mag_i[12:0];
      end
      4'd4: begin
        factor_a = mag_q[25:13];
        factor_b = mag_q[12:0];
      end
      4'd5: begin
        factor_a = mag_i[25:13];
        factor_b = mag_i[25:13];
      end
      default: begin
        factor_a = mag_q[25:13];
        factor_b = mag_q[25:13];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    pp_high <= factor_a * factor_b[12:7];
    pp_low <= factor_a * factor_b[6:0];
    product <= (26'(pp_high) << 7) + 26'(pp_low);
  end

  // Metric accumulator in two 26-bit halves with a registered carry. The cross
  // products count twice, so they go in at bit 14 rather than 13.
  logic [51:0] addend;
  logic [26:0] metric_low_sum;
  logic [25:0] metric_low;
  logic [25:0] metric_high;
  logic        metric_carry;

  always_comb begin
    case (step)
      4'd3, 4'd4: addend = 52'(product);
      4'd5, 4'd6: addend = 52'(product) << 14;
      default:    addend = 52'(product) << 26;
    endcase
  end

  assign metric_low_sum = {1'b0, metric_low} + {1'b0, addend[25:0]};

  always_ff @(posedge clk) begin
    if (step == 4'd3) begin
      metric_low <= addend[25:0];
      metric_high <= addend[51:26];
      metric_carry <= 1'b0;
    end else if (step >= 4'd4 && step <= 4'd8) begin
      metric_low <= metric_low_sum[25:0];
      metric_high <= metric_high + addend[51:26] + 26'(metric_carry);
      metric_carry <= metric_low_sum[26];
    end else if (step == 4'd9) begin
      metric_high <= metric_high + 26'(metric_carry);
      metric_carry <= 1'b0;
    end
  end

  // Comparison with the best, in two halves
  logic above_high;
  logic equal_high;
  logic above_low;

  always_ff @(posedge clk) begin
    above_high <= metric_high > best_metric[51:26];
    equal_high <= metric_high == best_metric[51:26];
    above_low <= metric_low > best_metric[25:0];
  end

  // Decision
  logic       best_valid;
  logic [6:0] candidate_index;
  logic       replace;

  assign candidate_index = pass_base + 7'(lane);
  assign replace = busy && (step == LAST_STEP) && (candidate_index < pass_limit)
                && (!best_valid || above_high || (equal_high && above_low));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_index <= '0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else if (replace) begin
      best_valid <= 1'b1;
      best_index <= candidate_index[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (replace) begin
      best_metric <= {metric_high, metric_low};
      best_ci <= lane_ci[42*lane +: 42];
      best_cq <= lane_cq[42*lane +: 42];
      best_energy <= lane_energy[42*lane +: 42];
    end
  end

endmodule
