// Delay and phase search, and the aligned stream for the residual passes.
// The coarse search correlates y[n] with xr[6n + d + 2] for d = 0 to 63, CORR_LAGS lags
// per pass of 1,024 cycles, and the fine search then correlates y with the interpolated
// reference at d* for the 16 phases, CORR_LAGS phases per pass. Both run through the same
// lanes, the coarse search at phase 8, and passes follow each other without a gap while
// the peak of the previous pass is found. The stream then replays y at d* and p* beside
// the interpolated reference three times, once for each tap, with that tap's sample, and
// leaves a gap between the replays so that the residual's bypass never spans two of them.
module align #(
  parameter int CORR_LAGS = 2,
  parameter int REF_WORDS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ctrl_search_start,
  output logic                   align_search_done,
  output logic [5:0]             align_lag,
  output logic [3:0]             align_phase,
  output logic [41:0]            align_corr_i,
  output logic [41:0]            align_corr_q,
  output logic [41:0]            align_energy,
  output logic [51:0]            align_peak,

  input  logic                   ctrl_stream_start,
  output logic                   align_stream_valid,
  output logic                   align_stream_last,
  output logic [27:0]            align_stream_y,
  output logic [1:0]             align_stream_tap,
  output logic [31:0]            align_stream_xi,
  output logic [31:0]            align_stream_x,

  output logic                   align_ref_re,
  output logic [10:0]            align_ref_word,
  input  logic [128*REF_WORDS-1:0] ref_words,
  output logic                   align_obs_re,
  output logic [9:0]             align_obs_index,
  input  logic [27:0]            obs_sample
);

  localparam int LANES = CORR_LAGS;
  localparam int WINDOW = 4 * REF_WORDS;

  // Pipeline positions, in cycles after the read request
  localparam int DATA = 2;
  localparam int TAPS = DATA + 1;
  localparam int XI = TAPS + 3;
  localparam int ADD = XI + 2;
  localparam int CAPTURE = ADD + 1;
  localparam int PEAK = CAPTURE + 1;

  // Cycles from the last request of one replay to the first of the next. The residual's bypass
  // looks three samples back and does not know the tap, so four is the least.
  localparam int PASS_GAP = 4;

  typedef enum logic [2:0] {
    IDLE,
    COARSE,
    COARSE_WAIT,
    FINE,
    FINE_WAIT,
    STREAM,
    STREAM_GAP
  } state_t;

  typedef enum logic [1:0] {
    MODE_COARSE,
    MODE_FINE,
    MODE_STREAM
  } mode_t;

  state_t      state;
  logic        issue_valid;
  mode_t       issue_mode;
  logic [9:0]  issue_n;
  logic [12:0] issue_sample;
  logic [6:0]  issue_base;
  logic        last_sample;
  logic [6:0]  next_base;
  logic        peak_done;
  logic [5:0]  peak_index;
  logic        peak_clear;
  logic [1:0]  stream_tap;
  logic [1:0]  gap_count;

  assign last_sample = (issue_n == 10'd1023);
  assign next_base = issue_base + 7'(LANES);

  // Request sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_valid <= 1'b0;
      issue_mode <= MODE_COARSE;
      issue_n <= '0;
      issue_sample <= '0;
      issue_base <= '0;
      align_search_done <= 1'b0;
      align_lag <= '0;
      align_phase <= '0;
      peak_clear <= 1'b0;
      stream_tap <= '0;
      gap_count <= '0;
    end else begin
      align_search_done <= 1'b0;
      peak_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (ctrl_search_start) begin
            state <= COARSE;
            issue_valid <= 1'b1;
            issue_mode <= MODE_COARSE;
            issue_n <= '0;
            issue_base <= '0;
            issue_sample <= 13'd1;
            peak_clear <= 1'b1;
          end else if (ctrl_stream_start) begin
            state <= STREAM;
            issue_valid <= 1'b1;
            issue_mode <= MODE_STREAM;
            issue_n <= '0;
            issue_sample <= 13'(align_lag);
            stream_tap <= '0;
          end
        end

        COARSE: begin
          issue_n <= issue_n + 10'd1;
          issue_sample <= issue_sample + 13'd6;
          if (last_sample) begin
            if (next_base < 7'd64) begin
              issue_base <= next_base;
              issue_sample <= 13'(next_base) + 13'd1;
            end else begin
              state <= COARSE_WAIT;
              issue_valid <= 1'b0;
            end
          end
        end

        COARSE_WAIT: begin
          if (peak_done) begin
            state <= FINE;
            align_lag <= peak_index;
            issue_valid <= 1'b1;
            issue_mode <= MODE_FINE;
            issue_n <= '0;
            issue_base <= '0;
            issue_sample <= 13'(peak_index) + 13'd1;
            peak_clear <= 1'b1;
          end
        end

        FINE: begin
          issue_n <= issue_n + 10'd1;
          issue_sample <= issue_sample + 13'd6;
          if (last_sample) begin
            if (next_base < 7'd16) begin
              issue_base <= next_base;
              issue_sample <= 13'(align_lag) + 13'd1;
            end else begin
              state <= FINE_WAIT;
              issue_valid <= 1'b0;
            end
          end
        end

        FINE_WAIT: begin
          if (peak_done) begin
            state <= IDLE;
            align_phase <= peak_index[3:0];
            align_search_done <= 1'b1;
          end
        end

        STREAM: begin
          issue_n <= issue_n + 10'd1;
          issue_sample <= issue_sample + 13'd6;
          if (last_sample) begin
            issue_valid <= 1'b0;
            gap_count <= '0;
            if (stream_tap == 2'd2)
              state <= IDLE;
            else
              state <= STREAM_GAP;
          end
        end

        STREAM_GAP: begin
          gap_count <= gap_count + 2'd1;
          if (gap_count == 2'(PASS_GAP - 2)) begin
            state <= STREAM;
            issue_valid <= 1'b1;
            issue_n <= '0;
            issue_sample <= 13'(align_lag);
            stream_tap <= stream_tap + 2'd1;
          end
        end

        default: begin
          state <= IDLE;
          issue_valid <= 1'b0;
        end
      endcase
    end
  end

  assign align_ref_re = issue_valid;
  assign align_ref_word = issue_sample[12:2];
  assign align_obs_re = issue_valid;
  assign align_obs_index = issue_n;

  // Request tags, index = cycles after the request
  logic       tag_valid [1:PEAK];
  logic       tag_first [1:PEAK];
  logic       tag_last [1:PEAK];
  mode_t      tag_mode [1:PEAK];
  logic [6:0] tag_base [1:PEAK];
  logic [1:0] tag_offset [1:DATA];
  logic [1:0] tag_tap [1:XI];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= PEAK; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issue_valid;
      for (int s = 2; s <= PEAK; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_first[1] <= (issue_n == 10'd0);
    tag_last[1] <= last_sample;
    tag_mode[1] <= issue_mode;
    tag_base[1] <= issue_base;
    tag_offset[1] <= issue_sample[1:0];
    tag_tap[1] <= stream_tap;
    for (int s = 2; s <= PEAK; s++) begin
      tag_first[s] <= tag_first[s-1];
      tag_last[s] <= tag_last[s-1];
      tag_mode[s] <= tag_mode[s-1];
      tag_base[s] <= tag_base[s-1];
    end
    for (int s = 2; s <= DATA; s++) begin
      tag_offset[s] <= tag_offset[s-1];
    end
    for (int s = 2; s <= XI; s++) begin
      tag_tap[s] <= tag_tap[s-1];
    end
  end

  // Tap offset and phase of each lane. Coarse lanes sit one lag apart at phase 8, fine
  // lanes share the lag and step the phase, and the stream takes lane 0 one sample later
  // because its window also holds the two older tap samples.
  logic [3:0] lane_offset [LANES];
  logic [3:0] lane_phase [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (tag_mode[DATA])
        MODE_COARSE: begin
          lane_offset[l] = 4'(tag_offset[DATA]) + 4'(l);
          lane_phase[l] = 4'd8;
        end
        MODE_FINE: begin
          lane_offset[l] = 4'(tag_offset[DATA]);
          lane_phase[l] = 4'(tag_base[DATA]) + 4'(l);
        end
        default: begin
          lane_offset[l] = 4'(tag_offset[DATA]) + 4'd1;
          lane_phase[l] = align_phase;
        end
      endcase
    end
  end

  // Observation samples, delayed to meet the interpolated reference
  logic [27:0] y_delay [TAPS:XI];

  always_ff @(posedge clk) begin
    y_delay[TAPS] <= obs_sample;
    for (int s = TAPS + 1; s <= XI; s++) begin
      y_delay[s] <= y_delay[s-1];
    end
  end

  // Lanes
  logic                add_valid;
  logic                add_first;
  logic                capture;
  logic [31:0]         lane_xi [LANES];
  logic [42*LANES-1:0] lane_ci;
  logic [42*LANES-1:0] lane_cq;
  logic [42*LANES-1:0] lane_energy;

  assign add_valid = tag_valid[ADD] && (tag_mode[ADD] != MODE_STREAM);
  assign add_first = tag_first[ADD];
  assign capture = tag_valid[CAPTURE] && tag_last[CAPTURE] && (tag_mode[CAPTURE] != MODE_STREAM);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane #(
      .WINDOW (WINDOW)
    ) u_lane (
      .clk          (clk),
      .window       (ref_words),
      .tap_offset   (lane_offset[l]),
      .phase        (lane_phase[l]),
      .y            (y_delay[XI]),
      .add_valid    (add_valid),
      .add_first    (add_first),
      .capture      (capture),
      .tap_before   (),
      .tap_centre   (),
      .xi           (lane_xi[l]),
      .total_ci     (lane_ci[42*l +: 42]),
      .total_cq     (lane_cq[42*l +: 42]),
      .total_energy (lane_energy[42*l +: 42])
    );
  end

  // Peak over each finished pass
  logic       peak_start;
  logic [6:0] peak_limit;

  assign peak_start = tag_valid[PEAK] && tag_last[PEAK] && (tag_mode[PEAK] != MODE_STREAM);
  assign peak_limit = (tag_mode[PEAK] == MODE_COARSE) ? 7'd64 : 7'd16;

  peak_search #(
    .LANES (LANES)
  ) u_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (peak_clear),
    .start       (peak_start),
    .index_base  (tag_base[PEAK]),
    .index_limit (peak_limit),
    .lane_ci     (lane_ci),
    .lane_cq     (lane_cq),
    .lane_energy (lane_energy),
    .done        (peak_done),
    .best_index  (peak_index),
    .best_ci     (align_corr_i),
    .best_cq     (align_corr_q),
    .best_energy (align_energy),
    .best_metric (align_peak)
  );

  // Stream tap sample. Lane 0's centre tap is xr[k], which sits at offset + 2 in the window,
  // so x_m = xr[k - m] is taken from offset + 2 - m.
  logic [2:0]  stream_index;
  logic [31:0] x_delay [TAPS:XI];

  assign stream_index = 3'(tag_offset[DATA]) + 3'd2 - 3'(tag_tap[DATA]);

  always_ff @(posedge clk) begin
    x_delay[TAPS] <= ref_words[32*stream_index +: 32];
    for (int s = TAPS + 1; s <= XI; s++) begin
      x_delay[s] <= x_delay[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_stream_valid <= 1'b0;
      align_stream_last <= 1'b0;
    end else begin
      align_stream_valid <= tag_valid[XI-1] && (tag_mode[XI-1] == MODE_STREAM);
      align_stream_last <= tag_valid[XI-1] && (tag_mode[XI-1] == MODE_STREAM) && tag_last[XI-1]
                           && (tag_tap[XI-1] == 2'd2);
    end
  end

  assign align_stream_tap = tag_tap[XI];
  assign align_stream_y = y_delay[XI];
  assign align_stream_xi = lane_xi[0];
  assign align_stream_x = x_delay[XI];

endmodule
