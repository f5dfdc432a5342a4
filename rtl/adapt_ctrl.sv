// Adaptation sequencer. An accepted START arms the reference capture, and the capture
// strobe starts the observation capture and the coefficient snapshot. The units then run
// one after the other (search, gain, residual, update), each on its own gated clock, and
// the finished iteration waits with UPDATE_READY until the swap at a frame strobe. An
// observation reset, a gap in either stream or a late observation capture ends the
// iteration after the capture with an error.
module adapt_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sync_start_req,
  output logic        ctrl_start_ack,
  output logic        ctrl_start_refused,

  output logic        ctrl_busy,
  output logic        ctrl_update_ready,
  output logic        ctrl_ev_ready,
  output logic        ctrl_ev_swapped,
  output logic        ctrl_ev_error,
  output logic [3:0]  ctrl_error_code,
  output logic [5:0]  ctrl_result_lag,
  output logic [3:0]  ctrl_result_phase,
  output logic [31:0] ctrl_result_gain,
  output logic [31:0] ctrl_result_peak,

  output logic        ctrl_en_align,
  output logic        ctrl_en_gain,
  output logic        ctrl_en_residual,
  output logic        ctrl_en_update,

  output logic        ctrl_capture_arm,
  output logic        ctrl_obs_start,
  output logic        ctrl_obs_abort,
  output logic        ctrl_snap_we,
  output logic [5:0]  ctrl_snap_bin,
  output logic [95:0] ctrl_snap_data,
  output logic        ctrl_search_start,
  output logic        ctrl_gain_start,
  output logic        ctrl_stream_start,
  output logic        ctrl_residual_start,
  output logic        ctrl_update_start,

  input  logic        tt_init_done,
  input  logic        tt_swapped,
  input  logic [95:0] tt_active_s8,
  input  logic [5:0]  tt_bin_s8,
  input  logic        fwd_strobe_s1,
  input  logic        ref_capture_start,
  input  logic        ref_capture_done,
  input  logic        ref_capture_gap,
  input  logic        obs_capture_done,
  input  logic        obs_capture_error,
  input  logic        obs_capture_gap,
  input  logic        align_search_done,
  input  logic [5:0]  align_lag,
  input  logic [3:0]  align_phase,
  input  logic [51:0] align_peak,
  input  logic        gain_done,
  input  logic        gain_error,
  input  logic [3:0]  gain_error_code,
  input  logic [15:0] gain_big_i,
  input  logic [15:0] gain_big_q,
  input  logic        residual_done,
  input  logic        update_done
);

  // The capture strobe comes with x[s] at stage 1, and a sample reaches stage 8 seven
  // cycles later, so the stored samples x[s-2] .. x[s+6205] pass stage 8 in cycles
  // 5 .. 6212 after the strobe.
  localparam int SNAP_FIRST = 5;
  localparam int SNAP_LAST = 6212;

  // The residual unit clears its accumulators for 64 cycles after its start, so the
  // stream is started 72 cycles after it.
  localparam int STREAM_DELAY = 72;

  // The observation capture needs at most 255 + 6 x 1,024 cycles and about 20 of FIFO and
  // synchronizer latency at the nominal rate, so 8,192 cycles leave a wide margin.
  localparam int OBS_DEADLINE = 8192;

  localparam logic [3:0] OBS_RESET_CODE = 4'd4;
  localparam logic [3:0] GAP_CODE = 4'd5;
  localparam logic [3:0] TIMEOUT_CODE = 4'd6;

  typedef enum logic [3:0] {
    IDLE,
    ARM,
    CAPTURE,
    SEARCH,
    GAIN,
    CLEAR,
    STREAM,
    UPDATE,
    READY
  } state_t;

  state_t state;
  state_t state_next;
  logic   entry;

  logic ref_done_seen;
  logic obs_finished;
  logic obs_error_seen;
  logic gap_seen;
  logic timeout_seen;
  logic obs_late;
  logic capture_finished;
  logic capture_failed;
  logic [3:0] capture_error_code;
  logic [6:0] clear_count;

  // Iteration length from the capture strobe to UPDATE_READY, read by the testbench
  logic [16:0] iteration_cycles;
  logic        counting;

  // Snapshot pipeline
  logic        snap_on;
  logic        snap_window;
  logic [63:0] seen;
  logic        first_valid;
  logic [5:0]  first_bin;
  logic [31:0] first_tap0;
  logic        second_valid;
  logic [5:0]  second_bin;
  logic [31:0] second_tap0;
  logic [31:0] second_tap1;
  logic        snap_idle;

  // Start and finish conditions
  logic start_accept;
  logic capture_begin;
  logic gain_failed;

  assign start_accept = sync_start_req && (state == IDLE) && tt_init_done;
  assign capture_begin = fwd_strobe_s1 && ctrl_capture_arm;
  assign snap_idle = !snap_on && !first_valid && !second_valid && !ctrl_snap_we;

  // After a capture error we still wait for the reference capture and the snapshot,
  // so that the banks are quiet before another START can arm them.
  assign capture_finished = ref_done_seen && obs_finished && snap_idle;
  assign capture_failed = obs_error_seen || gap_seen || timeout_seen;
  assign gain_failed = gain_done && gain_error;

  // The capture strobe is taken from stage 1 directly, because ref_capture_start is
  // registered and comes a cycle later than the sample it refers to.
  assign ctrl_obs_start = capture_begin;

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_accept) begin
          state_next = ARM;
        end
      end
      ARM: begin
        if (capture_begin) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (capture_finished && capture_failed) begin
          state_next = IDLE;
        end else if (capture_finished) begin
          state_next = SEARCH;
        end
      end
      SEARCH: begin
        if (align_search_done && !entry) begin
          state_next = GAIN;
        end
      end
      GAIN: begin
        if (gain_done && !entry && gain_error) begin
          state_next = IDLE;
        end else if (gain_done && !entry) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (clear_count == 7'(STREAM_DELAY - 2)) begin
          state_next = STREAM;
        end
      end
      STREAM: begin
        if (residual_done && !entry) begin
          state_next = UPDATE;
        end
      end
      UPDATE: begin
        if (update_done && !entry) begin
          state_next = READY;
        end
      end
      READY: begin
        if (tt_swapped) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      entry <= 1'b0;
    end else begin
      state <= state_next;
      entry <= (state_next != state);
    end
  end

  // START handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_start_ack <= 1'b0;
      ctrl_start_refused <= 1'b0;
    end else begin
      ctrl_start_ack <= sync_start_req;
      ctrl_start_refused <= sync_start_req && !start_accept;
    end
  end

  // Unit starts, one cycle after the unit's clock is enabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_search_start <= 1'b0;
      ctrl_gain_start <= 1'b0;
      ctrl_residual_start <= 1'b0;
      ctrl_stream_start <= 1'b0;
      ctrl_update_start <= 1'b0;
    end else begin
      ctrl_search_start <= entry && (state == SEARCH);
      ctrl_gain_start <= entry && (state == GAIN);
      ctrl_residual_start <= entry && (state == CLEAR);
      ctrl_stream_start <= entry && (state == STREAM);
      ctrl_update_start <= entry && (state == UPDATE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || entry) begin
      clear_count <= '0;
    end else if (state == CLEAR) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  // Capture completion and errors
  assign obs_late = (state == CAPTURE) && !obs_finished && (iteration_cycles == 17'(OBS_DEADLINE));

  always_ff @(posedge clk) begin
    if (!rst_n || capture_begin) begin
      ref_done_seen <= 1'b0;
      obs_finished <= 1'b0;
      obs_error_seen <= 1'b0;
      gap_seen <= 1'b0;
      timeout_seen <= 1'b0;
    end else if (state == CAPTURE) begin
      ref_done_seen <= ref_done_seen || ref_capture_done;
      obs_finished <= obs_finished || obs_capture_done || obs_capture_error || obs_capture_gap || obs_late;
      obs_error_seen <= obs_error_seen || obs_capture_error;
      gap_seen <= gap_seen || obs_capture_gap || (ref_capture_done && ref_capture_gap);
      timeout_seen <= timeout_seen || obs_late;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_obs_abort <= 1'b0;
    end else begin
      ctrl_obs_abort <= obs_late;
    end
  end

  always_comb begin
    if (obs_error_seen) begin
      capture_error_code = OBS_RESET_CODE;
    end else if (gap_seen) begin
      capture_error_code = GAP_CODE;
    end else begin
      capture_error_code = TIMEOUT_CODE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_capture_arm <= 1'b0;
    end else begin
      ctrl_capture_arm <= (state_next == ARM);
    end
  end

  // Clock-gate enables. Each is raised in the cycle before the unit's start and held for
  // two cycles after the unit is left, so that its done pulse and last writes get edges.
  logic raw_align;
  logic raw_gain;
  logic raw_residual;
  logic raw_update;
  logic held_align;
  logic held_gain;
  logic held_residual;
  logic held_update;

  assign raw_align = (state_next == SEARCH) || (state_next == STREAM);
  assign raw_gain = (state_next == GAIN);
  assign raw_residual = (state_next == CLEAR) || (state_next == STREAM) || (state_next == UPDATE);
  assign raw_update = (state_next == UPDATE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_en_align <= 1'b0;
      ctrl_en_gain <= 1'b0;
      ctrl_en_residual <= 1'b0;
      ctrl_en_update <= 1'b0;
      held_align <= 1'b0;
      held_gain <= 1'b0;
      held_residual <= 1'b0;
      held_update <= 1'b0;
    end else begin
      held_align <= (state == SEARCH) || (state == STREAM);
      held_gain <= (state == GAIN);
      held_residual <= (state == CLEAR) || (state == STREAM) || (state == UPDATE);
      held_update <= (state == UPDATE);
      ctrl_en_align <= raw_align || (state == SEARCH) || (state == STREAM) || held_align;
      ctrl_en_gain <= raw_gain || (state == GAIN) || held_gain;
      ctrl_en_residual <= raw_residual || (state == CLEAR) || (state == STREAM) || (state == UPDATE) || held_residual;
      ctrl_en_update <= raw_update || (state == UPDATE) || held_update;
    end
  end

  // Status and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_busy <= 1'b0;
      ctrl_update_ready <= 1'b0;
      ctrl_ev_ready <= 1'b0;
      ctrl_ev_swapped <= 1'b0;
      ctrl_ev_error <= 1'b0;
      ctrl_error_code <= '0;
    end else begin
      ctrl_busy <= (state_next != IDLE);
      ctrl_update_ready <= (state == READY) && (state_next == READY);
      ctrl_ev_ready <= (state == UPDATE) && (state_next == READY);
      ctrl_ev_swapped <= (state == READY) && (state_next == IDLE);
      ctrl_ev_error <= (state != IDLE) && (state_next == IDLE) && (state != READY);
      if (state == CAPTURE && capture_finished && capture_failed) begin
        ctrl_error_code <= capture_error_code;
      end else if (state == GAIN && !entry && gain_failed) begin
        ctrl_error_code <= gain_error_code;
      end else if (state == UPDATE && state_next == READY) begin
        ctrl_error_code <= '0;
      end
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_result_lag <= '0;
      ctrl_result_phase <= '0;
      ctrl_result_peak <= '0;
      ctrl_result_gain <= '0;
    end else begin
      if (state == SEARCH && !entry && align_search_done) begin
        ctrl_result_lag <= align_lag;
        ctrl_result_phase <= align_phase;
        ctrl_result_peak <= align_peak[51:20];
      end
      if (state == GAIN && !entry && gain_done) begin
        ctrl_result_gain <= {gain_big_q, gain_big_i};
      end
    end
  end

  // Iteration length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_cycles <= '0;
      counting <= 1'b0;
    end else if (capture_begin) begin
      iteration_cycles <= 17'd1;
      counting <= 1'b1;
    end else if (counting) begin
      iteration_cycles <= iteration_cycles + 17'd1;
      counting <= (state_next != READY) && (state_next != IDLE);
    end
  end

  // Snapshot window over the captured samples at stage 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_on <= 1'b0;
    end else if (capture_begin) begin
      snap_on <= 1'b1;
    end else if (iteration_cycles == 17'(SNAP_LAST)) begin
      snap_on <= 1'b0;
    end
  end

  assign snap_window = snap_on && (iteration_cycles >= 17'(SNAP_FIRST));

  // The first time a tap-0 bin is seen, tap 1 reads the same bin one cycle later and
  // tap 2 two cycles later, so the three halves are gathered over three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || capture_begin) begin
      seen <= '0;
    end else if (snap_window) begin
      seen[tt_bin_s8] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      ctrl_snap_we <= 1'b0;
    end else begin
      first_valid <= snap_window && !seen[tt_bin_s8];
      second_valid <= first_valid;
      ctrl_snap_we <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_bin <= tt_bin_s8;
    first_tap0 <= tt_active_s8[31:0];
    second_bin <= first_bin;
    second_tap0 <= first_tap0;
    second_tap1 <= tt_active_s8[63:32];
    ctrl_snap_bin <= second_bin;
    ctrl_snap_data <= {tt_active_s8[95:64], second_tap1, second_tap0};
  end

endmodule
