// Crossings between apb_clk and core_clk. Register writes, START and table writes go to the core
// under a four-phase request handshake, and the core's events go back with their results under a
// second one. The state of both handshakes, with every answer and event, outlives a reset of either
// side alone, so that an answer is never changed while the APB end may read it and an event raised
// before a reset is delivered once after it. The busy and update-ready levels that STATUS reads come
// with the event of the same change, so STATUS and the event's registers change in one edge.
module cfg_sync (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        regs_req,
  input  logic [1:0]  regs_req_kind,
  input  logic [9:0]  regs_req_index,
  input  logic [31:0] regs_req_data,
  output logic        sync_req_done,
  output logic        sync_req_error,
  output logic        sync_ev_valid,
  output logic [2:0]  sync_ev_flags,
  output logic [3:0]  sync_ev_error_code,
  output logic [5:0]  sync_ev_lag,
  output logic [3:0]  sync_ev_phase,
  output logic [31:0] sync_ev_gain,
  output logic [31:0] sync_ev_peak,
  output logic        sync_busy,
  output logic        sync_update_ready,
  output logic        sync_init_done,
  output logic        sync_core_in_reset,

  output logic        cfg_enable,
  output logic [4:0]  cfg_env_shift,
  output logic [7:0]  cfg_obs_delay,
  output logic [15:0] cfg_alpha,
  output logic [15:0] cfg_mu,
  output logic [31:0] cfg_secant_thresh,
  output logic [31:0] cfg_energy_floor,
  output logic [31:0] cfg_corr_floor,
  output logic [15:0] cfg_gain_min,
  output logic [15:0] cfg_gain_max,

  output logic        sync_start_req,
  output logic        sync_discard,
  input  logic        ctrl_start_ack,
  input  logic        ctrl_start_refused,
  output logic        sync_tbl_req,
  output logic [1:0]  sync_tbl_tap,
  output logic [5:0]  sync_tbl_bin,
  output logic [31:0] sync_tbl_data,
  input  logic        tt_tbl_done,
  input  logic        tt_init_done,

  input  logic        ctrl_busy,
  input  logic        ctrl_update_ready,
  input  logic        ctrl_ev_ready,
  input  logic        ctrl_ev_swapped,
  input  logic        ctrl_ev_error,
  input  logic [3:0]  ctrl_error_code,
  input  logic [5:0]  ctrl_result_lag,
  input  logic [3:0]  ctrl_result_phase,
  input  logic [31:0] ctrl_result_gain,
  input  logic [31:0] ctrl_result_peak
);

  localparam logic [1:0] KIND_REG = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

  localparam logic [9:0] INDEX_CTRL = 10'h001;
  localparam logic [9:0] INDEX_ENV_SHIFT = 10'h005;
  localparam logic [9:0] INDEX_OBS_DELAY = 10'h006;
  localparam logic [9:0] INDEX_ALPHA = 10'h007;
  localparam logic [9:0] INDEX_MU = 10'h008;
  localparam logic [9:0] INDEX_SECANT_THRESH = 10'h009;
  localparam logic [9:0] INDEX_ENERGY_FLOOR = 10'h00A;
  localparam logic [9:0] INDEX_CORR_FLOOR = 10'h00B;
  localparam logic [9:0] INDEX_GAIN_WINDOW = 10'h00C;

  localparam logic        DEFAULT_ENABLE = 1'b0;
  localparam logic [4:0]  DEFAULT_ENV_SHIFT = 5'd25;
  localparam logic [7:0]  DEFAULT_OBS_DELAY = 8'd40;
  localparam logic [15:0] DEFAULT_ALPHA = 16'h8000;
  localparam logic [15:0] DEFAULT_MU = 16'h2000;
  localparam logic [31:0] DEFAULT_SECANT_THRESH = 32'd16;
  localparam logic [31:0] DEFAULT_ENERGY_FLOOR = 32'd1;
  localparam logic [31:0] DEFAULT_CORR_FLOOR = 32'd1;
  localparam logic [15:0] DEFAULT_GAIN_MIN = 16'h0800;
  localparam logic [15:0] DEFAULT_GAIN_MAX = 16'h7FFF;

  // Bit positions of the (core) registers in the stale and written vectors
  localparam int REG_ENABLE = 0;
  localparam int REG_ENV_SHIFT = 1;
  localparam int REG_OBS_DELAY = 2;
  localparam int REG_ALPHA = 3;
  localparam int REG_MU = 4;
  localparam int REG_SECANT_THRESH = 5;
  localparam int REG_ENERGY_FLOOR = 6;
  localparam int REG_CORR_FLOOR = 7;
  localparam int REG_GAIN_WINDOW = 8;
  localparam int REG_COUNT = 9;

  // Reset crossings
  logic core_down_flag;
  logic core_down_apb;
  logic core_down_echo;
  logic core_down_echo_core;
  logic apb_up_core;
  logic both_reset;

  // The flag is set by the core reset and cleared only after the APB side has echoed it.
  // The echo leaves the APB side in the same edge that drops its request, so the core end
  // never sees the flag clear while a request from before the reset is still up.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_down_flag <= 1'b1;
    end else if (core_down_echo_core) begin
      core_down_flag <= 1'b0;
    end
  end

  // Not cleared by the APB reset, so the first access after it already sees a core reset
  sync_bit u_core_down_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_down_flag),
    .q     (core_down_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      core_down_echo <= 1'b0;
    end else begin
      core_down_echo <= core_down_apb;
    end
  end

  sync_bit u_core_down_echo_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_down_echo),
    .q     (core_down_echo_core)
  );

  // The core reset does not clear this synchronizer, so the core end still sees whether the APB
  // side is up while it is itself in reset.
  sync_bit u_apb_up_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_up_core)
  );

  // The handshakes' state is cleared only when both sides are in reset, as at power-up
  assign both_reset = !core_rst_n && !apb_up_core;

  assign sync_core_in_reset = core_down_apb;

  // Request handshake, APB end. The access completes as soon as the acknowledge is seen,
  // and the next request waits for the acknowledge to fall.
  typedef enum logic {
    APB_IDLE,
    APB_WAIT_ACK
  } apb_state_t;

  apb_state_t apb_state;
  logic       req;
  logic       ack;
  logic       ack_error;
  logic       ack_apb;

  sync_bit u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      req <= 1'b0;
      sync_req_done <= 1'b0;
      sync_req_error <= 1'b0;
    end else begin
      sync_req_done <= 1'b0;
      sync_req_error <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (regs_req && !sync_req_done) begin
            if (core_down_apb) begin
              sync_req_done <= 1'b1;
              sync_req_error <= 1'b1;
            end else if (!ack_apb) begin
              req <= 1'b1;
              apb_state <= APB_WAIT_ACK;
            end
          end
        end
        APB_WAIT_ACK: begin
          if (core_down_apb) begin
            req <= 1'b0;
            sync_req_done <= 1'b1;
            sync_req_error <= 1'b1;
            apb_state <= APB_IDLE;
          end else if (ack_apb) begin
            req <= 1'b0;
            sync_req_done <= 1'b1;
            sync_req_error <= ack_error;
            apb_state <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Request handshake, core end
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_START,
    CORE_TABLE,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        req_core;
  logic        armed;
  logic        hold;
  logic        take;
  logic        apb_was_down;
  logic        apb_still_up;
  logic        start_enable;
  logic        env_shift_write;
  logic        status_busy;
  logic        locked;
  logic        start_held;
  logic        refused;

  // Not cleared by the core reset, so that an answer given before the reset is withdrawn only
  // once the APB end has dropped its request
  sync_bit u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_core)
  );

  assign hold = core_down_flag || !apb_up_core;
  assign take = (core_state == CORE_IDLE) && armed && req_core && !hold;

  // An APB reset during a START or table write leaves that request unanswered, because
  // the APB side has forgotten it.
  assign apb_still_up = !apb_was_down && apb_up_core;

  // From START to the swap, a discard or an error, ENV_SHIFT and the tables are refused, so
  // that the capture, the snapshot and the residual pass all see the same bins and coefficients.
  // The lock and the refusal of START last while STATUS reads BUSY, until the iteration's last
  // event has been delivered. START is refused here rather than by the sequencer, which would
  // take one that arrives in the cycle after its iteration ends.
  assign env_shift_write = (regs_req_kind == KIND_REG) && (regs_req_index == INDEX_ENV_SHIFT);
  assign locked = (ctrl_busy || status_busy) && ((regs_req_kind == KIND_TABLE) || env_shift_write);
  assign start_held = (regs_req_kind == KIND_START) && status_busy;
  assign refused = !tt_init_done || locked || start_held;

  // A request is taken only after it has been seen low once since the last reset on
  // either side, so a request raised before a reset is never acted on.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!req_core && !core_down_flag) begin
      armed <= 1'b1;
    end else if (hold) begin
      armed <= 1'b0;
    end
  end

  // A core reset abandons a START or table write that has not been answered, and the APB end then
  // ends it with PSLVERR. An answer already given stays, with its error bit, until the request falls.
  always_ff @(posedge core_clk) begin
    if (both_reset) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
      ack_error <= 1'b0;
      apb_was_down <= 1'b0;
      sync_start_req <= 1'b0;
      sync_tbl_req <= 1'b0;
    end else begin
      sync_start_req <= 1'b0;
      sync_tbl_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          apb_was_down <= 1'b0;
          if (take) begin
            if (refused) begin
              ack <= 1'b1;
              ack_error <= 1'b1;
              core_state <= CORE_ACK;
            end else if (regs_req_kind == KIND_START) begin
              sync_start_req <= 1'b1;
              core_state <= CORE_START;
            end else if (regs_req_kind == KIND_TABLE) begin
              sync_tbl_req <= 1'b1;
              core_state <= CORE_TABLE;
            end else begin
              ack <= 1'b1;
              ack_error <= (regs_req_kind != KIND_REG) || !valid_index(regs_req_index);
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_START: begin
          apb_was_down <= apb_was_down || !apb_up_core;
          if (!core_rst_n) begin
            core_state <= CORE_IDLE;
          end else if (ctrl_start_ack) begin
            ack <= apb_still_up;
            ack_error <= ctrl_start_refused;
            if (apb_still_up) begin
              core_state <= CORE_ACK;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        CORE_TABLE: begin
          apb_was_down <= apb_was_down || !apb_up_core;
          if (!core_rst_n) begin
            core_state <= CORE_IDLE;
          end else if (tt_tbl_done) begin
            ack <= apb_still_up;
            ack_error <= 1'b0;
            if (apb_still_up) begin
              core_state <= CORE_ACK;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        CORE_ACK: begin
          if (!req_core) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  function automatic logic valid_index(input logic [9:0] index);
    case (index)
      INDEX_CTRL,
      INDEX_ENV_SHIFT,
      INDEX_OBS_DELAY,
      INDEX_ALPHA,
      INDEX_MU,
      INDEX_SECANT_THRESH,
      INDEX_ENERGY_FLOOR,
      INDEX_CORR_FLOOR,
      INDEX_GAIN_WINDOW: valid_index = 1'b1;
      default: valid_index = 1'b0;
    endcase
  endfunction

  // Table write payload
  always_ff @(posedge core_clk) begin
    if (take) begin
      sync_tbl_tap <= regs_req_index[7:6];
      sync_tbl_bin <= regs_req_index[5:0];
      sync_tbl_data <= regs_req_data;
      start_enable <= regs_req_data[0];
    end
  end

  // Core copies of the configuration
  logic                 reg_write;
  logic                 start_taken;
  logic [REG_COUNT-1:0] written;
  logic [REG_COUNT-1:0] stale;
  logic [REG_COUNT-1:0] restore;

  assign reg_write = take && !refused && (regs_req_kind == KIND_REG);

  // CTRL.DISCARD goes with the CTRL write that carries it, in the cycle that ENABLE's copy is
  // written. A write that also sets START is a START request and discards nothing.
  assign sync_discard = reg_write && (regs_req_index == INDEX_CTRL) && regs_req_data[9];
  assign start_taken = (core_state == CORE_START) && ctrl_start_ack && !ctrl_start_refused;

  always_comb begin
    written = '0;
    if (reg_write) begin
      case (regs_req_index)
        INDEX_CTRL: written[REG_ENABLE] = 1'b1;
        INDEX_ENV_SHIFT: written[REG_ENV_SHIFT] = 1'b1;
        INDEX_OBS_DELAY: written[REG_OBS_DELAY] = 1'b1;
        INDEX_ALPHA: written[REG_ALPHA] = 1'b1;
        INDEX_MU: written[REG_MU] = 1'b1;
        INDEX_SECANT_THRESH: written[REG_SECANT_THRESH] = 1'b1;
        INDEX_ENERGY_FLOOR: written[REG_ENERGY_FLOOR] = 1'b1;
        INDEX_CORR_FLOOR: written[REG_CORR_FLOOR] = 1'b1;
        INDEX_GAIN_WINDOW: written[REG_GAIN_WINDOW] = 1'b1;
        default: begin
        end
      endcase
    end
    // A START that an APB reset has made the APB side forget leaves ENABLE stale, as CTRL
    // reads its default again
    if (start_taken && apb_still_up) begin
      written[REG_ENABLE] = 1'b1;
    end
  end

  // An APB reset marks every register stale. The stale ones go back to their defaults once
  // the core is idle, so an iteration in progress finishes with the values it started with,
  // and a register written since the reset keeps its value.
  assign restore = ctrl_busy ? '0 : stale;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale <= '0;
    end else if (!apb_up_core) begin
      stale <= '1;
    end else begin
      stale <= stale & ~written & ~restore;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable <= DEFAULT_ENABLE;
      cfg_env_shift <= DEFAULT_ENV_SHIFT;
      cfg_obs_delay <= DEFAULT_OBS_DELAY;
      cfg_alpha <= DEFAULT_ALPHA;
      cfg_mu <= DEFAULT_MU;
      cfg_secant_thresh <= DEFAULT_SECANT_THRESH;
      cfg_energy_floor <= DEFAULT_ENERGY_FLOOR;
      cfg_corr_floor <= DEFAULT_CORR_FLOOR;
      cfg_gain_min <= DEFAULT_GAIN_MIN;
      cfg_gain_max <= DEFAULT_GAIN_MAX;
    end else begin
      // Stale defaults, overridden below by a write in the same cycle
      if (restore[REG_ENABLE]) begin
        cfg_enable <= DEFAULT_ENABLE;
      end
      if (restore[REG_ENV_SHIFT]) begin
        cfg_env_shift <= DEFAULT_ENV_SHIFT;
      end
      if (restore[REG_OBS_DELAY]) begin
        cfg_obs_delay <= DEFAULT_OBS_DELAY;
      end
      if (restore[REG_ALPHA]) begin
        cfg_alpha <= DEFAULT_ALPHA;
      end
      if (restore[REG_MU]) begin
        cfg_mu <= DEFAULT_MU;
      end
      if (restore[REG_SECANT_THRESH]) begin
        cfg_secant_thresh <= DEFAULT_SECANT_THRESH;
      end
      if (restore[REG_ENERGY_FLOOR]) begin
        cfg_energy_floor <= DEFAULT_ENERGY_FLOOR;
      end
      if (restore[REG_CORR_FLOOR]) begin
        cfg_corr_floor <= DEFAULT_CORR_FLOOR;
      end
      if (restore[REG_GAIN_WINDOW]) begin
        cfg_gain_min <= DEFAULT_GAIN_MIN;
        cfg_gain_max <= DEFAULT_GAIN_MAX;
      end

      // Writes
      if (start_taken) begin
        cfg_enable <= start_enable;
      end else if (reg_write) begin
        case (regs_req_index)
          INDEX_CTRL: cfg_enable <= regs_req_data[0];
          INDEX_ENV_SHIFT: cfg_env_shift <= regs_req_data[4:0];
          INDEX_OBS_DELAY: cfg_obs_delay <= regs_req_data[7:0];
          INDEX_ALPHA: cfg_alpha <= regs_req_data[15:0];
          INDEX_MU: cfg_mu <= regs_req_data[15:0];
          INDEX_SECANT_THRESH: cfg_secant_thresh <= regs_req_data;
          INDEX_ENERGY_FLOOR: cfg_energy_floor <= regs_req_data;
          INDEX_CORR_FLOOR: cfg_corr_floor <= regs_req_data;
          INDEX_GAIN_WINDOW: begin
            cfg_gain_min <= regs_req_data[15:0];
            cfg_gain_max <= regs_req_data[31:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Event handshake, core end. Events and their results are held from the cycle they are raised
  // until the APB end has taken them, and an event counts as delivered when its acknowledge is seen.
  typedef enum logic [1:0] {
    EVENT_IDLE,
    EVENT_WAIT_ACK,
    EVENT_WAIT_RELEASE
  } event_state_t;

  event_state_t event_state;
  logic [2:0]   pending;
  logic [2:0]   event_now;
  logic         event_req;
  logic         event_ack;
  logic         event_ack_core;
  logic         event_send;
  logic         delivered;
  logic         waiting;
  logic         ended_flags;
  logic         results_now;
  logic         status_update_ready;

  assign event_now = {ctrl_ev_error, ctrl_ev_swapped, ctrl_ev_ready};
  assign event_send = (event_state == EVENT_IDLE) && (|pending);
  assign delivered = (event_state == EVENT_WAIT_ACK) && event_ack_core;

  // Not cleared by the core reset, which must not end a handshake in progress
  sync_bit u_event_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (event_ack),
    .q     (event_ack_core)
  );

  always_ff @(posedge core_clk) begin
    if (both_reset) begin
      event_state <= EVENT_IDLE;
      event_req <= 1'b0;
      pending <= '0;
      sync_ev_flags <= '0;
    end else begin
      case (event_state)
        EVENT_IDLE: begin
          if (event_send) begin
            event_req <= 1'b1;
            pending <= event_now;
            sync_ev_flags <= pending;
            event_state <= EVENT_WAIT_ACK;
          end else begin
            pending <= pending | event_now;
          end
        end
        EVENT_WAIT_ACK: begin
          pending <= pending | event_now;
          if (event_ack_core) begin
            event_req <= 1'b0;
            event_state <= EVENT_WAIT_RELEASE;
          end
        end
        EVENT_WAIT_RELEASE: begin
          pending <= pending | event_now;
          if (!event_ack_core) begin
            event_state <= EVENT_IDLE;
          end
        end
        default: begin
          event_state <= EVENT_IDLE;
        end
      endcase
    end
  end

  // Results are taken when READY or an error of the gain checks (codes 1 to 3) is raised, and the
  // error code with READY or any error. The core's own result registers are cleared by its reset,
  // so they are not read later. A new START is refused until every event is delivered, so these
  // never change while the APB end may load them.
  assign results_now = ctrl_ev_ready || (ctrl_ev_error && (ctrl_error_code != 4'd0) && (ctrl_error_code <= 4'd3));

  always_ff @(posedge core_clk) begin
    if (both_reset) begin
      sync_ev_error_code <= '0;
      sync_ev_lag <= '0;
      sync_ev_phase <= '0;
      sync_ev_gain <= '0;
      sync_ev_peak <= '0;
    end else begin
      if (ctrl_ev_ready || ctrl_ev_error) begin
        sync_ev_error_code <= ctrl_error_code;
      end
      if (results_now) begin
        sync_ev_lag <= ctrl_result_lag;
        sync_ev_phase <= ctrl_result_phase;
        sync_ev_gain <= ctrl_result_gain;
        sync_ev_peak <= ctrl_result_peak;
      end
    end
  end

  // Status levels for STATUS. While an event is waiting they keep the state after the last one
  // delivered, and they take it in the edge that drops the event request. Once nothing waits they
  // follow the core, which brings START, a discard and a core reset. The state after an event
  // follows from its flags alone: READY leaves BUSY and UPDATE_READY set, and the swap or an error
  // clears both. Events that travel together belong to one iteration, so READY with SWAPPED
  // leaves both clear.
  assign waiting = (|event_now) || (|pending) || ((event_state == EVENT_WAIT_ACK) && !event_ack_core);
  assign ended_flags = sync_ev_flags[1] || sync_ev_flags[2];

  always_ff @(posedge core_clk) begin
    if (both_reset) begin
      status_busy <= 1'b0;
      status_update_ready <= 1'b0;
    end else if (!waiting) begin
      status_busy <= ctrl_busy;
      status_update_ready <= ctrl_update_ready;
    end else if (delivered) begin
      status_busy <= !ended_flags;
      status_update_ready <= sync_ev_flags[0] && !ended_flags;
    end
  end

  // The APB reset does not clear these synchronizers, so the first access after it reads the
  // core's levels
  logic busy_apb;
  logic update_ready_apb;
  logic init_done_apb;

  sync_bit u_busy_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (status_busy),
    .q     (busy_apb)
  );

  sync_bit u_update_ready_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (status_update_ready),
    .q     (update_ready_apb)
  );

  sync_bit u_init_done_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (tt_init_done),
    .q     (init_done_apb)
  );

  // INIT_DONE waits for the APB side to see the core out of reset, so that an access sent after it
  // is not refused
  assign sync_init_done = init_done_apb && !core_down_apb;

  // Event handshake, APB end. The acknowledge rises in the edge at which the registers take the
  // event, so an APB reset either comes before both or after both.
  logic event_req_apb;

  sync_bit u_event_req_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (event_req),
    .q     (event_req_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      event_ack <= 1'b0;
      sync_ev_valid <= 1'b0;
    end else begin
      sync_ev_valid <= event_req_apb && !event_ack && !sync_ev_valid;
      if (sync_ev_valid) begin
        event_ack <= 1'b1;
      end else if (!event_req_apb) begin
        event_ack <= 1'b0;
      end
    end
  end

  // STATUS takes the levels that come with an event in the edge at which the event is loaded, and
  // keeps them until the level synchronizers show the core's levels after the delivery. Those change
  // in the core edge that drops the event request, so one cycle after the acknowledge has fallen
  // they are through.
  logic level_hold;
  logic held_busy;
  logic held_update_ready;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      level_hold <= 1'b0;
      held_busy <= 1'b0;
      held_update_ready <= 1'b0;
    end else if (sync_ev_valid) begin
      level_hold <= 1'b1;
      held_busy <= !ended_flags;
      held_update_ready <= sync_ev_flags[0] && !ended_flags;
    end else if (!event_ack) begin
      level_hold <= 1'b0;
    end
  end

  assign sync_busy = level_hold ? held_busy : busy_apb;
  assign sync_update_ready = level_hold ? held_update_ready : update_ready_apb;

endmodule
