`timescale 1ns/1ps

// Self-checking top-level testbench of dolerite_dpd, one scenario per +test=NAME
module dolerite_dpd_tb;

  localparam int LATENCY = 14;

  // Register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] ADDR_ENV_SHIFT     = 12'h014;
  localparam logic [11:0] ADDR_OBS_DELAY     = 12'h018;
  localparam logic [11:0] ADDR_ALPHA         = 12'h01C;
  localparam logic [11:0] ADDR_MU            = 12'h020;
  localparam logic [11:0] ADDR_SECANT_THRESH = 12'h024;
  localparam logic [11:0] ADDR_ENERGY_FLOOR  = 12'h028;
  localparam logic [11:0] ADDR_CORR_FLOOR    = 12'h02C;
  localparam logic [11:0] ADDR_GAIN_WINDOW   = 12'h030;
  localparam logic [11:0] ADDR_RESULT_LAG    = 12'h040;
  localparam logic [11:0] ADDR_RESULT_GAIN   = 12'h044;
  localparam logic [11:0] ADDR_RESULT_PEAK   = 12'h048;
  localparam logic [11:0] ADDR_TABLE         = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4450_4431;

  localparam int IRQ_READY = 0;
  localparam int IRQ_SWAPPED = 1;
  localparam int IRQ_ERROR = 2;

  localparam int EVENT_CLEAR = 0;
  localparam int EVENT_MAY = 1;
  localparam int EVENT_SET = 2;

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_STREAM = 1;
  localparam int TRAFFIC_GAPS = 2;
  localparam int TRAFFIC_VECTOR = 3;
  localparam int TRAFFIC_FIXED = 4;

  localparam int KIND_SKIP = 0;
  localparam int KIND_EXACT = 1;
  localparam int KIND_MAYBE = 2;
  localparam int KIND_ZERO = 3;

  localparam int X_RING = 131072;
  localparam int OBS_RING = 16384;

  // Status bits
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_READY = 32'h2;
  localparam logic [31:0] STATUS_INIT_DONE = 32'h4;
  localparam logic [31:0] STATUS_ERROR = 32'h8;

  // Clocks and resets
  real  core_period;
  int   core_half_ps;
  real  core_half;
  real  obs_half;
  real  obs_phase;
  // Declared low, so that a four-state simulator sees no falling edge at time 0
  logic core_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n;
  logic obs_rst_n;
  logic apb_rst_n;

  // Ports
  logic [31:0] tx_in_tdata;
  logic        tx_in_tvalid;
  logic        frame_strobe;
  logic [31:0] tx_out_tdata;
  logic        tx_out_tvalid;
  logic [31:0] obs_tdata;
  logic        obs_tvalid;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  dolerite_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .obs_clk       (obs_clk),
    .obs_rst_n     (obs_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .tx_in_tdata   (tx_in_tdata),
    .tx_in_tvalid  (tx_in_tvalid),
    .frame_strobe  (frame_strobe),
    .tx_out_tdata  (tx_out_tdata),
    .tx_out_tvalid (tx_out_tvalid),
    .obs_tdata     (obs_tdata),
    .obs_tvalid    (obs_tvalid),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dpd_reference u_ref ();

  // PA and loop delay
  int pa_loop_delay;
  int pa_quarter_delay;
  int pa_mode;
  bit pa_valid_gaps;
  int pa_drop_requests;
  bit pa_stopped;

  pa_model u_pa (
    .core_clk      (core_clk),
    .tx_out_tdata  (tx_out_tdata),
    .tx_out_tvalid (tx_out_tvalid),
    .obs_clk       (obs_clk),
    .loop_delay    (pa_loop_delay),
    .quarter_delay (pa_quarter_delay),
    .mode          (pa_mode),
    .valid_gaps    (pa_valid_gaps),
    .drop_requests (pa_drop_requests),
    .stopped       (pa_stopped),
    .obs_tdata     (obs_tdata),
    .obs_tvalid    (obs_tvalid)
  );

  // Run state
  string test_name;
  int    errors;
  int    cycle;
  int    apb_cycle;

  // Transmit traffic
  int          traffic;
  int          amplitude;
  logic [31:0] random_i;
  logic [31:0] random_q;
  logic [31:0] random_gap;
  int          boxcar_i [0:3];
  int          boxcar_q [0:3];
  logic [31:0] fixed_sample;
  bit          replay;
  int          replay_seed;

  // Frame strobes on a grid of frame_period cycles
  int frame_period;
  int strobe_base;
  bit strobe_hold;
  bit strobe_request;
  int last_strobe_cycle;
  int strobe_count;

  // Iteration bookkeeping
  bit capture_armed;
  bit capture_taken;
  int capture_cycle;
  int capture_obs_delay;
  bit iteration_open;
  int irq_rise_cycle;
  logic irq_last;

  // Forward expectations, indexed by output cycle
  logic [31:0] expect_data [0:31];
  bit          expect_valid [0:31];
  int          expect_kind [0:31];
  int          valid_outputs;
  int          checked_outputs;
  int          first_valid_in;
  int          first_valid_out;

  // Core reset requests from the sequence: 1 assert, 2 release. A request with a length
  // releases the reset by itself after that many cycles.
  int core_reset_request;
  int core_reset_length;
  int core_reset_countdown;
  int core_reset_low_cycle;
  int core_reset_high_cycle;
  int apb_rise_count;
  int apb_rises_at_reset;
  int apb_rises_in_reset;

  // Stream disturbances placed relative to the capture strobe
  bit tx_gap_on [0:1];
  int tx_gap_offset [0:1];
  bit obs_gap_on;
  int obs_gap_offset;
  bit obs_stop_on;
  int obs_stop_offset;

  // Every valid output must equal the input 14 cycles earlier
  bit passthrough_check;
  int passthrough_outputs;

  // Captured streams
  logic [31:0] x_ring [0:X_RING-1];
  logic [31:0] obs_ring_data [0:OBS_RING-1];
  int          obs_ring_cycle [0:OBS_RING-1];
  int          obs_count;

  // Forward vectors
  logic [33:0] vector_in [0:4095];
  logic [31:0] vector_out [0:4095];
  logic [31:0] vector_config [0:5];
  logic [63:0] vector_table [0:191];
  int          vector_index;
  int          vector_out_index;
  bit          vector_compare;

  // APB side of the register model
  logic [31:0] reg_value [0:18];
  bit          core_stale [0:18];
  int          irq_state [0:2];
  int          irq_settle;
  bit          irq_check_on;
  bit          apb_aligned;
  bit          apb_burst;
  logic [31:0] result_lag;
  logic [31:0] result_gain;
  logic [31:0] result_peak;

  // Figures
  longint residual_history [0:7];
  int     iteration_count;
  int     last_iteration_cycles;

  // Failure report; the run ends after a handful so that logs stay short
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, time %0t)", message, cycle, $time);
    if (errors >= 8) begin
      $display("too many errors");
      $finish;
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.904224;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Half periods are whole picoseconds, so obs_clk stays at exactly six core cycles. The quarter
    // picosecond keeps a simulator that truncates delays on the same picosecond as one that rounds.
    core_half_ps = $rtoi(core_period * 500.0 + 0.5);
    core_half = (real'(core_half_ps) + 0.25) / 1000.0;
    obs_half = (real'(6 * core_half_ps) + 0.25) / 1000.0;
    obs_phase = 0.3;

    // One run lets the observation clock drift through every phase of core_clk
    if (test_name == "resets_obs_apb") begin
      obs_half = 2.71325;
      obs_phase = 1.17;
    end
    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #(obs_phase);
        forever #(obs_half) obs_clk = ~obs_clk;
      end
      begin
        #(0.77);
        forever #5.0 apb_clk = ~apb_clk;
      end
    join_none
  end

  // Initial state of the bench's own variables
  initial begin
    errors = 0;
    cycle = 0;
    apb_cycle = 0;
    traffic = TRAFFIC_IDLE;
    amplitude = 128;
    random_i = 32'h2545_f491;
    random_q = 32'h9e37_79b9;
    random_gap = 32'h7f4a_7c15;
    for (int i = 0; i < 4; i++) begin
      boxcar_i[i] = 0;
      boxcar_q[i] = 0;
    end
    fixed_sample = '0;
    replay = 1'b0;
    replay_seed = 0;
    frame_period = 0;
    strobe_base = 0;
    strobe_hold = 1'b0;
    strobe_request = 1'b0;
    last_strobe_cycle = -100000;
    strobe_count = 0;
    capture_armed = 1'b0;
    capture_taken = 1'b0;
    capture_cycle = 0;
    capture_obs_delay = 40;
    iteration_open = 1'b0;
    irq_rise_cycle = 0;
    irq_last = 1'b0;
    for (int i = 0; i < 32; i++) begin
      expect_data[i] = '0;
      expect_valid[i] = 1'b0;
      expect_kind[i] = KIND_SKIP;
    end
    valid_outputs = 0;
    checked_outputs = 0;
    first_valid_in = -1;
    first_valid_out = -1;
    core_reset_request = 0;
    core_reset_length = 0;
    core_reset_countdown = 0;
    core_reset_low_cycle = 0;
    core_reset_high_cycle = -100;
    apb_rise_count = 0;
    apb_rises_at_reset = 0;
    apb_rises_in_reset = 0;
    for (int i = 0; i < 2; i++) begin
      tx_gap_on[i] = 1'b0;
      tx_gap_offset[i] = 0;
    end
    obs_gap_on = 1'b0;
    obs_gap_offset = 0;
    obs_stop_on = 1'b0;
    obs_stop_offset = 0;
    passthrough_check = 1'b0;
    passthrough_outputs = 0;
    obs_count = 0;
    vector_index = 0;
    vector_out_index = 0;
    vector_compare = 1'b0;
    irq_settle = 0;
    irq_check_on = 1'b0;
    apb_aligned = 1'b0;
    apb_burst = 1'b0;
    for (int i = 0; i < 3; i++)
      irq_state[i] = EVENT_CLEAR;
    result_lag = '0;
    result_gain = '0;
    result_peak = '0;
    iteration_count = 0;
    last_iteration_cycles = 0;
    for (int i = 0; i < 8; i++)
      residual_history[i] = 0;
    pa_loop_delay = 20;
    pa_quarter_delay = 0;
    pa_mode = 0;
    pa_valid_gaps = 1'b0;
    pa_drop_requests = 0;
    pa_stopped = 1'b0;
    for (int i = 0; i < 19; i++)
      core_stale[i] = 1'b0;

    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tx_in_tdata = '0;
    tx_in_tvalid = 1'b0;
    frame_strobe = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    scan_en = 1'b0;
    scan_in = '0;
    u_ref.reset_core();
    reset_register_model();
  end

  // Transmit side, driven and checked at the falling edge of core_clk

  function automatic logic [31:0] step_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Band-limited noise: a four-sample boxcar over uniform samples
  task automatic next_stream_sample(output logic [31:0] sample);
    int sum_i;
    int sum_q;
    random_i = step_random(random_i);
    random_q = step_random(random_q);
    for (int i = 3; i > 0; i--) begin
      boxcar_i[i] = boxcar_i[i - 1];
      boxcar_q[i] = boxcar_q[i - 1];
    end
    boxcar_i[0] = ($signed(random_i[31:16]) * amplitude) >>> 8;
    boxcar_q[0] = ($signed(random_q[31:16]) * amplitude) >>> 8;
    sum_i = (boxcar_i[0] + boxcar_i[1] + boxcar_i[2] + boxcar_i[3]) >>> 1;
    sum_q = (boxcar_q[0] + boxcar_q[1] + boxcar_q[2] + boxcar_q[3]) >>> 1;
    if (sum_i > 32767)
      sum_i = 32767;
    if (sum_i < -32768)
      sum_i = -32768;
    if (sum_q > 32767)
      sum_q = 32767;
    if (sum_q < -32768)
      sum_q = -32768;
    sample = {16'(sum_q), 16'(sum_i)};
  endtask

  task automatic reseed_stream(input int seed);
    random_i = 32'h2545_f491 ^ seed;
    random_q = 32'h9e37_79b9 ^ seed;
    for (int i = 0; i < 4; i++) begin
      boxcar_i[i] = 0;
      boxcar_q[i] = 0;
    end
  endtask

  // Output check of the current cycle
  task automatic check_output();
    int slot;
    slot = cycle & 31;

    if (tx_out_tvalid === 1'b1)
      valid_outputs++;

    case (expect_kind[slot])
      KIND_EXACT: begin
        if (tx_out_tvalid !== expect_valid[slot])
          fail($sformatf("tx_out_tvalid %b, expected %b", tx_out_tvalid, expect_valid[slot]));
        else if (expect_valid[slot] && tx_out_tdata !== expect_data[slot])
          fail($sformatf("tx_out_tdata %h, expected %h", tx_out_tdata, expect_data[slot]));
        else if (expect_valid[slot])
          checked_outputs++;
      end
      KIND_MAYBE: begin
        if (tx_out_tvalid === 1'b1 && !expect_valid[slot])
          fail("tx_out_tvalid high for an invalid sample around a core reset");
        else if (tx_out_tvalid === 1'b1 && tx_out_tdata !== expect_data[slot])
          fail($sformatf("tx_out_tdata %h around a core reset, expected %h", tx_out_tdata, expect_data[slot]));
        else if (tx_out_tvalid !== 1'b1 && tx_out_tvalid !== 1'b0)
          fail("tx_out_tvalid unknown around a core reset");
      end
      KIND_ZERO: begin
        if (tx_out_tvalid !== 1'b0)
          fail($sformatf("tx_out_tvalid %b during or right after a core reset", tx_out_tvalid));
      end
      default: ;
    endcase

    if (vector_compare && tx_out_tvalid === 1'b1) begin
      if (tx_out_tdata !== vector_out[vector_out_index])
        fail($sformatf("forward vector output %0d: %h, model gives %h", vector_out_index, tx_out_tdata,
                       vector_out[vector_out_index]));
      vector_out_index++;
    end

    if (passthrough_check && tx_out_tvalid === 1'b1) begin
      passthrough_outputs++;
      if (tx_out_tdata !== x_ring[(cycle - LATENCY) % X_RING])
        fail($sformatf("tx_out_tdata %h, but the predistorter is off and tx_in was %h", tx_out_tdata,
                       x_ring[(cycle - LATENCY) % X_RING]));
    end

    if (first_valid_in >= 0 && first_valid_out < 0 && tx_out_tvalid === 1'b1)
      first_valid_out = cycle;
  endtask

  function automatic bit strobe_due();
    if (strobe_request)
      return 1'b1;
    if (frame_period == 0 || strobe_hold)
      return 1'b0;
    if (iteration_open && capture_taken && cycle > capture_cycle + 18000)
      return 1'b0;
    return ((cycle - strobe_base) % frame_period) == 0;
  endfunction

  always @(negedge core_clk) begin
    logic [31:0] sample;
    logic        valid;
    logic [31:0] result;
    bit          strobe;
    bit          swapped;
    bit          vector_strobe;
    int          slot;
    int          kind;

    cycle = cycle + 1;
    check_output();

    if (irq === 1'b1 && irq_last !== 1'b1)
      irq_rise_cycle = cycle;
    irq_last = irq;

    // Reset requests
    if (core_reset_countdown > 0) begin
      core_reset_countdown--;
      if (core_reset_countdown == 0)
        core_reset_request = 2;
    end
    if (core_reset_request == 1) begin
      core_rst_n = 1'b0;
      core_reset_low_cycle = cycle;
      apb_rises_at_reset = apb_rise_count;
      core_reset_countdown = core_reset_length;
      core_reset_length = 0;
      core_reset_request = 0;
      for (int c = 0; c < LATENCY; c++) begin
        slot = (cycle + c) & 31;
        if (c <= 4)
          expect_kind[slot] = (expect_kind[slot] == KIND_SKIP) ? KIND_SKIP : KIND_MAYBE;
        else
          expect_kind[slot] = KIND_ZERO;
      end
      u_ref.reset_core();
      swapped = 1'b0;
    end else if (core_reset_request == 2) begin
      core_rst_n = 1'b1;
      core_reset_high_cycle = cycle;
      apb_rises_in_reset = apb_rise_count - apb_rises_at_reset;
      core_reset_request = 0;
    end

    // Next transmit sample
    if (replay && capture_armed && frame_period > 0 && ((cycle + 8 - strobe_base) % frame_period) == 0)
      reseed_stream(replay_seed);
    valid = 1'b0;
    vector_strobe = 1'b0;
    random_gap = step_random(random_gap);
    case (traffic)
      TRAFFIC_STREAM: begin
        next_stream_sample(sample);
        valid = 1'b1;
      end
      TRAFFIC_GAPS: begin
        next_stream_sample(sample);
        valid = (random_gap[4:0] != 5'd0);
        if (!valid)
          sample = random_gap;
      end
      TRAFFIC_VECTOR: begin
        sample = vector_in[vector_index][31:0];
        valid = vector_in[vector_index][32];
        vector_strobe = vector_in[vector_index][33];
        if (vector_index < 4095)
          vector_index++;
        else
          traffic = TRAFFIC_IDLE;
      end
      TRAFFIC_FIXED: begin
        sample = fixed_sample;
        valid = 1'b1;
      end
      default: begin
        sample = random_gap;
      end
    endcase
    if (valid && first_valid_in < 0 && test_name == "workload" && cycle > 200)
      first_valid_in = cycle;

    strobe = strobe_due();
    if (vector_strobe)
      strobe = 1'b1;
    strobe_request = 1'b0;
    if (strobe) begin
      last_strobe_cycle = cycle;
      strobe_count++;
      if (capture_armed && core_rst_n) begin
        capture_armed = 1'b0;
        capture_taken = 1'b1;
        capture_cycle = cycle;
        capture_obs_delay = u_ref.obs_delay;
      end
    end

    // Gaps around the capture strobe. A negative offset lies before the strobe, so it is
    // placed on the strobe grid that the armed capture will take.
    for (int g = 0; g < 2; g++) begin
      if (!tx_gap_on[g])
        continue;
      if ((tx_gap_offset[g] < 0 && capture_armed && frame_period > 0 &&
           ((cycle - tx_gap_offset[g] - strobe_base) % frame_period) == 0) ||
          (tx_gap_offset[g] >= 0 && capture_taken && cycle == capture_cycle + tx_gap_offset[g])) begin
        valid = 1'b0;
        sample = random_gap;
        tx_gap_on[g] = 1'b0;
      end
    end
    if (obs_gap_on && capture_taken && cycle == capture_cycle + obs_gap_offset) begin
      pa_drop_requests++;
      obs_gap_on = 1'b0;
    end
    if (obs_stop_on && capture_taken && cycle == capture_cycle + obs_stop_offset) begin
      pa_stopped = 1'b1;
      obs_stop_on = 1'b0;
    end

    x_ring[cycle % X_RING] = valid ? sample : 32'h0;
    u_ref.forward(valid ? sample : 32'h0, strobe, result, swapped);

    // Expectation for cycle + 14
    if (core_rst_n !== 1'b1)
      kind = KIND_ZERO;
    else if (cycle <= core_reset_high_cycle + 4)
      kind = KIND_MAYBE;
    else
      kind = KIND_EXACT;
    slot = (cycle + LATENCY) & 31;
    expect_data[slot] = result;
    expect_valid[slot] = valid;
    expect_kind[slot] = kind;

    tx_in_tdata = sample;
    tx_in_tvalid = valid;
    frame_strobe = strobe;
  end

  always @(posedge apb_clk)
    apb_rise_count++;

  // Observation samples as the block samples them
  always @(posedge obs_clk) begin
    if (obs_tvalid === 1'b1 && obs_rst_n === 1'b1) begin
      obs_ring_data[obs_count % OBS_RING] = obs_tdata;
      obs_ring_cycle[obs_count % OBS_RING] = cycle;
      obs_count++;
    end
  end

  // APB side of the register model

  task automatic reset_register_model();
    for (int i = 0; i < 19; i++)
      reg_value[i] = '0;
    reg_value[0] = ID_VALUE;
    reset_core_registers();
    result_lag = '0;
    result_gain = '0;
    result_peak = '0;
    for (int i = 0; i < 3; i++)
      irq_state[i] = EVENT_CLEAR;
    irq_settle = apb_cycle + 4;
  endtask

  function automatic logic [31:0] core_default(input int index);
    case (index)
      5: return 32'd25;
      6: return 32'd40;
      7: return 32'h8000;
      8: return 32'h2000;
      9: return 32'd16;
      10, 11: return 32'd1;
      12: return 32'h7FFF_0800;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reset_core_registers();
    for (int i = 1; i <= 12; i++) begin
      if (is_core_register(i)) begin
        reg_value[i] = core_default(i);
        core_stale[i] = 1'b0;
      end
    end
  endtask

  // The core's copy of one (core) register, as the reference uses it
  task automatic set_core_copy(input int index, input logic [31:0] value);
    case (index)
      1: u_ref.enable = value[0];
      5: u_ref.env_shift = int'(value);
      6: u_ref.obs_delay = int'(value);
      7: u_ref.alpha = longint'(value);
      8: u_ref.mu = longint'(value);
      9: u_ref.secant_thresh = longint'(value);
      10: u_ref.energy_floor = longint'(value);
      11: u_ref.corr_floor = longint'(value);
      12: begin
        u_ref.gain_min = longint'(value[15:0]);
        u_ref.gain_max = longint'(value[31:16]);
      end
      default: ;
    endcase
  endtask

  // After an APB reset the core keeps its copies until it is idle, and then takes the
  // default of every register that was not written since the reset
  task automatic mark_core_stale();
    for (int i = 1; i <= 12; i++)
      core_stale[i] = is_core_register(i);
  endtask

  task automatic apply_stale_defaults();
    for (int i = 1; i <= 12; i++) begin
      if (core_stale[i]) begin
        set_core_copy(i, core_default(i));
        core_stale[i] = 1'b0;
      end
    end
  endtask

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      1: return 32'h0000_0001;
      4: return 32'h0000_0007;
      5: return 32'h0000_001F;
      6: return 32'h0000_00FF;
      7, 8: return 32'h0000_FFFF;
      9, 10, 11, 12: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_core_register(input int index);
    return (index == 1) || (index >= 5 && index <= 12);
  endfunction

  function automatic bit is_mapped(input logic [11:0] addr);
    int index;
    index = int'(addr[11:2]);
    if (index <= 12 || (index >= 16 && index <= 18))
      return 1'b1;
    return (addr >= ADDR_TABLE && addr < 12'h700);
  endfunction

  function automatic bit outcome_ok(input int outcome, input bit slave_error);
    if (outcome == EXPECT_EITHER)
      return 1'b1;
    return slave_error == (outcome == EXPECT_ERROR);
  endfunction

  // Register engine. The scenarios post one request at a time and wait for it; keeping the
  // transfer and its checks in one process stops the simulator from copying them into every caller.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_STATUS = 3;
  localparam int OP_IRQ = 4;

  bit          op_go;
  int          op_kind;
  logic [11:0] op_addr;
  logic [31:0] op_data;
  logic [3:0]  op_strobe;
  int          op_outcome;
  logic [31:0] op_mask;
  logic [31:0] op_read_data;
  bit          op_error;

  initial begin
    op_go = 1'b0;
    op_kind = OP_READ;
    op_addr = '0;
    op_data = '0;
    op_strobe = '0;
    op_outcome = EXPECT_OK;
    op_mask = '0;
    op_read_data = '0;
    op_error = 1'b0;
  end

  // Model update of a write that the block took
  task automatic commit_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] byte_mask;
    logic [31:0] merged;
    int index;

    index = int'(addr[11:2]);
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (addr >= ADDR_TABLE) begin
      u_ref.write_table(int'(addr[9:8]), int'(addr[7:2]), data);
      return;
    end
    if (index == 3) begin
      for (int i = 0; i < 3; i++) begin
        if (data[i] && strobe[0] && irq_state[i] == EVENT_SET)
          irq_state[i] = EVENT_CLEAR;
      end
      irq_settle = apb_cycle + 4;
      return;
    end
    if (field_mask(index) == 0)
      return;
    merged = ((reg_value[index] & ~byte_mask) | (data & byte_mask)) & field_mask(index);
    reg_value[index] = merged;
    if (index == 4)
      irq_settle = apb_cycle + 4;
    set_core_copy(index, merged);
    core_stale[index] = 1'b0;
  endtask

  // Inputs change at the falling edge, and apb_pready is read there for the access cycle
  // that the next rising edge ends. Every access must see at least one wait state.
  always begin
    int waits;
    bit write;
    logic [31:0] expected;
    int index;

    wait (op_go);
    write = (op_kind == OP_WRITE);

    // irq may follow a write of IRQ_STATUS or IRQ_ENABLE at any edge of the transfer
    if (write && (op_addr[11:2] == 10'd3 || op_addr[11:2] == 10'd4))
      irq_settle = apb_cycle + 1000;
    if (apb_aligned)
      apb_aligned = 1'b0;
    else
      @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = op_addr;
    apb_pwdata = op_data;
    apb_pstrb = write ? op_strobe : 4'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0 && apb_rst_n === 1'b1)
        fail($sformatf("apb_pready %b at address %h", apb_pready, op_addr));
      @(negedge apb_clk);
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h never completes", op_addr));
        break;
      end
    end
    if (waits == 0)
      fail($sformatf("APB access to %h completed without a wait state", op_addr));
    op_read_data = apb_prdata;
    op_error = apb_pslverr;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("apb_pslverr unknown at address %h", op_addr));
    if (!write && ^apb_prdata === 1'bx)
      fail($sformatf("apb_prdata unknown at address %h", op_addr));

    // Checks of the answer
    if (!outcome_ok(op_outcome, op_error))
      fail($sformatf("%s %h at %h: PSLVERR %b, expected %0d", write ? "write of" : "read", op_data, op_addr, op_error,
                     op_outcome));
    if (!write && op_error && op_read_data !== 32'h0)
      fail($sformatf("read of %h with PSLVERR returned %h, not 0", op_addr, op_read_data));
    if (write && !op_error)
      commit_write(op_addr, op_data, op_strobe);
    if (write && (op_addr[11:2] == 10'd3 || op_addr[11:2] == 10'd4))
      irq_settle = apb_cycle + 4;
    index = int'(op_addr[11:2]);
    case (op_kind)
      OP_CHECK: begin
        case (index)
          16: expected = result_lag;
          17: expected = result_gain;
          18: expected = result_peak;
          default: expected = reg_value[index];
        endcase
        if (op_read_data !== expected)
          fail($sformatf("register %h reads %h, expected %h", op_addr, op_read_data, expected));
      end
      OP_STATUS: begin
        if ((op_read_data & op_mask) !== (op_data & op_mask))
          fail($sformatf("STATUS %h, expected %h under mask %h", op_read_data, op_data, op_mask));
      end
      OP_IRQ: begin
        if (op_read_data[31:3] !== '0)
          fail($sformatf("IRQ_STATUS reserved bits set: %h", op_read_data));
        for (int i = 0; i < 3; i++) begin
          if (op_read_data[i] === 1'b1 && irq_state[i] == EVENT_CLEAR)
            fail($sformatf("IRQ_STATUS bit %0d set without its event", i));
          if (op_read_data[i] !== 1'b1 && irq_state[i] == EVENT_SET)
            fail($sformatf("IRQ_STATUS bit %0d lost", i));
          if (op_read_data[i] === 1'b1 && irq_state[i] != EVENT_SET) begin
            irq_state[i] = EVENT_SET;
            irq_settle = apb_cycle + 3;
          end
        end
      end
      default: ;
    endcase

    // Idle bus carries noise, which must be ignored without PSEL
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random_gap[0];
    apb_paddr = random_gap[13:2];
    apb_pwdata = random_i;
    apb_pstrb = random_q[3:0];

    // In a burst the next transfer's setup phase replaces the idle cycle
    apb_aligned = apb_burst;
    op_go = 1'b0;
  end

  task automatic register_op(input int kind, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             input int outcome, input logic [31:0] mask);
    op_kind = kind;
    op_addr = addr;
    op_data = data;
    op_strobe = strobe;
    op_outcome = outcome;
    op_mask = mask;
    op_go = 1'b1;
    wait (!op_go);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int outcome, output bit taken);
    register_op(OP_WRITE, addr, data, strobe, outcome, 32'h0);
    taken = !op_error;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    register_op(OP_WRITE, addr, data, 4'hF, EXPECT_OK, 32'h0);
  endtask

  task automatic read_reg(input logic [11:0] addr, input int outcome, output logic [31:0] data);
    register_op(OP_READ, addr, 32'h0, 4'h0, outcome, 32'h0);
    data = op_read_data;
  endtask

  // Read of a register whose value the model knows exactly
  task automatic check_reg(input logic [11:0] addr);
    register_op(OP_CHECK, addr, 32'h0, 4'h0, EXPECT_OK, 32'h0);
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask);
    register_op(OP_STATUS, ADDR_STATUS, expected, 4'h0, EXPECT_OK, mask);
  endtask

  // IRQ_STATUS read against the event model; events that may have come are learnt here
  task automatic read_irq_status(output logic [2:0] bits);
    register_op(OP_IRQ, ADDR_IRQ_STATUS, 32'h0, 4'h0, EXPECT_OK, 32'h0);
    bits = op_read_data[2:0];
  endtask

  task automatic clear_irq(input logic [2:0] bits);
    register_op(OP_WRITE, ADDR_IRQ_STATUS, {29'h0, bits}, 4'hF, EXPECT_OK, 32'h0);
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE through one flop
  always @(negedge apb_clk) begin
    bit possible;
    bit definite;
    apb_cycle = apb_cycle + 1;
    if (apb_rst_n !== 1'b1)
      irq_settle = apb_cycle + 4;
    if (irq_check_on && apb_cycle > irq_settle) begin
      possible = 1'b0;
      definite = 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (reg_value[4][i] && irq_state[i] != EVENT_CLEAR)
          possible = 1'b1;
        if (reg_value[4][i] && irq_state[i] == EVENT_SET)
          definite = 1'b1;
      end
      if (irq !== 1'b0 && irq !== 1'b1)
        fail("irq unknown");
      else if (irq === 1'b1 && !possible)
        fail("irq high without an enabled event");
      else if (irq === 1'b0 && definite)
        fail("irq low with an enabled event pending");
    end
  end

  task automatic expect_event(input int cause);
    if (irq_state[cause] == EVENT_CLEAR)
      irq_state[cause] = EVENT_MAY;
  endtask

  task automatic forget_event(input int cause);
    if (irq_state[cause] == EVENT_MAY)
      irq_state[cause] = EVENT_CLEAR;
    irq_settle = apb_cycle + 4;
  endtask

  // Sequence helpers

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  task automatic assert_core_reset();
    core_reset_request = 1;
    while (core_reset_request != 0)
      @(negedge core_clk);
    forget_event(IRQ_READY);
    forget_event(IRQ_ERROR);
    forget_event(IRQ_SWAPPED);
    reset_core_registers();
    iteration_open = 1'b0;
    capture_armed = 1'b0;
    capture_taken = 1'b0;
  endtask

  task automatic release_core_reset();
    core_reset_request = 2;
    while (core_reset_request != 0)
      @(negedge core_clk);
  endtask

  // Core reset of a given length in core cycles, released by the transmit process
  task automatic pulse_core_reset(input int length);
    core_reset_length = length;
    assert_core_reset();
    while (core_rst_n !== 1'b1)
      @(negedge core_clk);
    if (length <= 4 && apb_rises_in_reset != 0)
      fail("the shortest core reset spans an apb_clk edge");
  endtask

  // A write that needs the core, with core_rst_n falling just after the given rising edge
  // of its access phase. After edge 1 the request has not yet left the APB side. After
  // edge 2 the core takes it just as the synchronized reset arrives, so its answer is lost.
  // Either way the access must end with PSLVERR.
  task automatic reset_during_access(input logic [11:0] addr, input logic [31:0] data, input int access_edge,
                                     input int length);
    bit taken;
    fork
      reg_write(addr, data, 4'hF, EXPECT_ERROR, taken);
      begin
        do
          @(posedge apb_clk);
        while (!(apb_psel === 1'b1 && apb_penable === 1'b1));
        repeat (access_edge - 1)
          @(posedge apb_clk);
        if (apb_pready !== 1'b0)
          fail("access already answered when the core reset was due");
        pulse_core_reset(length);
      end
    join
  endtask

  task automatic wait_init_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read_reg(ADDR_STATUS, EXPECT_OK, data);
      if (data[2] === 1'b1)
        break;
      polls++;
      if (polls > 60) begin
        fail("INIT_DONE never rises");
        break;
      end
    end
    if (data[1:0] !== 2'b00)
      fail($sformatf("STATUS %h after initialisation, BUSY and UPDATE_READY expected low", data));
  endtask

  task automatic power_on(input int shift, input int delay, input logic [2:0] irq_enables);
    wait_core(120);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge obs_clk);
    obs_rst_n = 1'b1;
    release_core_reset();
    wait_apb(4);
    irq_check_on = 1'b1;
    wait_init_done();
    check_status(STATUS_INIT_DONE, 32'hFFFF_FFFF);
    check_reg(ADDR_ID);
    write_ok(ADDR_IRQ_ENABLE, {29'h0, irq_enables});
    write_ok(ADDR_ENV_SHIFT, shift);
    write_ok(ADDR_OBS_DELAY, delay);
  endtask

  // Configuration change with the transmit stream paused, so that its landing cycle does not matter
  task automatic quiet_write(input logic [11:0] addr, input logic [31:0] data);
    int saved;
    saved = traffic;
    traffic = TRAFFIC_IDLE;
    wait_core(8);
    write_ok(addr, data);
    wait_core(8);
    traffic = saved;
  endtask

  // Wait until a strobe has just gone by, so that a START lands well inside one frame
  task automatic wait_after_strobe();
    while (cycle - last_strobe_cycle > frame_period / 3 || cycle - last_strobe_cycle < 2)
      @(negedge apb_clk);
  endtask

  // Start one iteration and return once START was taken
  task automatic start_iteration();
    bit taken;
    wait_after_strobe();
    strobe_hold = 1'b1;
    capture_taken = 1'b0;
    reg_write(ADDR_CTRL, {23'h0, 1'b1, 7'h0, reg_value[1][0]}, 4'hF, EXPECT_OK, taken);
    expect_event(IRQ_READY);
    expect_event(IRQ_ERROR);
    iteration_open = 1'b1;
    capture_armed = 1'b1;
    strobe_hold = 1'b0;
    wait_apb(3);
    check_status(STATUS_BUSY | STATUS_INIT_DONE, 32'hFF);
  endtask

  // Copy the captured reference into the model
  task automatic load_reference();
    logic [31:0] word;
    for (int j = 0; j < 6208; j++) begin
      word = x_ring[(capture_cycle - 2 + j) % X_RING];
      u_ref.xr_i[j] = int'($signed(word[15:0]));
      u_ref.xr_q[j] = int'($signed(word[31:16]));
    end
  endtask

  task automatic load_observation(input int first);
    logic [31:0] word;
    for (int n = 0; n < 1024; n++) begin
      word = obs_ring_data[(first + n) % OBS_RING];
      u_ref.y_i[n] = int'($signed(word[15:2]));
      u_ref.y_q[n] = int'($signed(word[31:18]));
    end
  endtask

  // Find which observation sample the block stored first: the one whose correlation at the
  // reported lag and phase gives the reported peak. The FIFO latency is not part of the interface.
  task automatic find_first_observation(input logic [31:0] lag_word, input logic [31:0] peak_word,
                                        output int first, output bit found);
    longint c_i;
    longint c_q;
    longint e;
    longint metric;
    int lo;
    int hi;
    lo = capture_cycle + capture_obs_delay - 36;
    hi = capture_cycle + capture_obs_delay + 16;
    found = 1'b0;
    first = -1;
    for (int k = obs_count - 1; k >= 0 && k > obs_count - OBS_RING + 1100; k--) begin
      if (obs_ring_cycle[k % OBS_RING] < lo)
        break;
      if (obs_ring_cycle[k % OBS_RING] > hi || k + 1024 > obs_count)
        continue;
      load_observation(k);
      u_ref.correlate(int'(lag_word[5:0]), int'(lag_word[11:8]), c_i, c_q, e);
      metric = u_ref.peak_metric(c_i, c_q) >> 20;
      if (metric > 64'hFFFF_FFFF)
        metric = 64'hFFFF_FFFF;
      if (metric == longint'(peak_word)) begin
        first = k;
        found = 1'b1;
      end
    end
  endtask

  // Wait for the end of the iteration, check every result against the model, and swap
  task automatic iteration_checks(input int expected_error, input bit do_swap);
    logic [2:0]  bits;
    logic [31:0] lag_word;
    logic [31:0] gain_word;
    logic [31:0] peak_word;
    logic [31:0] status;
    int          first;
    bit          found;
    int          latency;

    while (!capture_taken)
      @(negedge core_clk);
    while (irq !== 1'b1) begin
      @(negedge apb_clk);
      if (cycle - capture_cycle > 90000) begin
        fail("no READY or ERROR interrupt within 90,000 cycles of the capture strobe");
        return;
      end
    end
    latency = irq_rise_cycle - capture_cycle;
    last_iteration_cycles = latency;
    read_irq_status(bits);
    if (bits[IRQ_READY] === bits[IRQ_ERROR])
      fail($sformatf("IRQ_STATUS %b at the end of an iteration", bits));
    clear_irq(bits);
    forget_event(IRQ_READY);
    forget_event(IRQ_ERROR);

    read_reg(ADDR_STATUS, EXPECT_OK, status);
    read_reg(ADDR_RESULT_LAG, EXPECT_OK, lag_word);
    read_reg(ADDR_RESULT_GAIN, EXPECT_OK, gain_word);
    read_reg(ADDR_RESULT_PEAK, EXPECT_OK, peak_word);

    load_reference();
    find_first_observation(lag_word, peak_word, first, found);
    if (!found) begin
      for (int k = obs_count - 1; k > 0; k--) begin
        if (obs_ring_cycle[k % OBS_RING] <= capture_cycle + capture_obs_delay - 12) begin
          load_observation(k);
          break;
        end
      end
      u_ref.iterate();
      fail($sformatf("no observation start reproduces RESULT_LAG %h and RESULT_PEAK %h (STATUS %h); the model near the nominal start gives d %0d p %0d peak %h error %0d",
                     lag_word, peak_word, status, u_ref.lag, u_ref.phase, u_ref.result_peak(), u_ref.error_code));
      return;
    end
    load_observation(first);
    u_ref.iterate();
    iteration_count++;
    $display("iteration %0d: %0d cycles from the capture strobe to the interrupt, first observation at +%0d, d %0d p %0d G %0d,%0d error %0d, %0d fixed (%0d with F equal to F_prev) and %0d secant steps, residual %0d",
             iteration_count, latency, obs_ring_cycle[first % OBS_RING] - capture_cycle, u_ref.lag, u_ref.phase,
             u_ref.big_i, u_ref.big_q, u_ref.error_code, u_ref.bins_fixed, u_ref.bins_frozen, u_ref.bins_secant,
             u_ref.residual_energy);
    if (iteration_count <= 8)
      residual_history[iteration_count - 1] = u_ref.residual_energy;

    if (expected_error >= 0 && u_ref.error_code != expected_error)
      fail($sformatf("model gives error code %0d for this case, the scenario needs %0d", u_ref.error_code, expected_error));
    if (lag_word !== {20'h0, 4'(u_ref.phase), 2'b00, 6'(u_ref.lag)})
      fail($sformatf("RESULT_LAG %h, model d %0d p %0d", lag_word, u_ref.lag, u_ref.phase));
    if (peak_word !== 32'(u_ref.result_peak()))
      fail($sformatf("RESULT_PEAK %h, model %h", peak_word, u_ref.result_peak()));
    if (u_ref.error_code == 0 || u_ref.error_code == 3) begin
      if (gain_word !== {16'(u_ref.big_q), 16'(u_ref.big_i)})
        fail($sformatf("RESULT_GAIN %h, model GI %0d GQ %0d", gain_word, u_ref.big_i, u_ref.big_q));
    end
    result_lag = lag_word;
    result_gain = gain_word;
    result_peak = peak_word;

    if (u_ref.error_code == 0) begin
      if (bits !== 3'b001)
        fail($sformatf("IRQ_STATUS %b, model completes without error", bits));
      if ((status & (STATUS_READY | STATUS_ERROR)) !== STATUS_READY)
        fail($sformatf("STATUS %h after READY", status));
    end else begin
      if (bits !== 3'b100)
        fail($sformatf("IRQ_STATUS %b, model ends with error %0d", bits, u_ref.error_code));
      if ((status & 32'hFB) !== {24'h0, 4'(u_ref.error_code), 4'b1000})
        fail($sformatf("STATUS %h after error %0d", status, u_ref.error_code));
    end

    iteration_open = 1'b0;
    capture_taken = 1'b0;
    if (u_ref.error_code == 0 && do_swap)
      swap_checks();
  endtask

  // The next strobe swaps; wait for SWAPPED
  task automatic swap_checks();
    logic [2:0] bits;
    int start;
    expect_event(IRQ_SWAPPED);
    start = cycle;
    while (u_ref.swap_armed)
      @(negedge core_clk);
    while (irq !== 1'b1 && reg_value[4][IRQ_SWAPPED]) begin
      @(negedge apb_clk);
      if (cycle - start > 3 * frame_period + 2000) begin
        fail("no SWAPPED interrupt after the swap strobe");
        return;
      end
    end
    wait_apb(4);
    read_irq_status(bits);
    if (bits !== 3'b010)
      fail($sformatf("IRQ_STATUS %b after the swap", bits));
    clear_irq(bits);
    forget_event(IRQ_SWAPPED);
    check_status(32'h0, STATUS_BUSY | STATUS_READY | STATUS_ERROR);
  endtask

  // An iteration that a stream gap (5) or the observation deadline (6) ends. The error is
  // raised once the reference capture and the snapshot are over, and nothing else changes.
  task automatic stream_error_checks(input int expected_error);
    logic [2:0]  bits;
    logic [31:0] status;
    int          latency;

    while (!capture_taken)
      @(negedge core_clk);
    while (irq !== 1'b1) begin
      @(negedge apb_clk);
      if (cycle - capture_cycle > 90000) begin
        fail($sformatf("no interrupt within 90,000 cycles of the capture strobe, error %0d expected", expected_error));
        return;
      end
    end
    latency = irq_rise_cycle - capture_cycle;
    $display("error %0d expected: interrupt %0d cycles after the capture strobe", expected_error, latency);
    if (latency < 6208)
      fail($sformatf("ERROR interrupt %0d cycles after the capture strobe, before the reference capture ended", latency));

    // The deadline is 8,192 core cycles, and the event then takes a few APB cycles to irq
    if (expected_error == 6 && (latency < 8192 || latency > 8192 + 100))
      fail($sformatf("observation timeout signalled %0d cycles after the capture strobe, expected 8,192 plus the crossing",
                     latency));

    read_irq_status(bits);
    if (bits !== 3'b100)
      fail($sformatf("IRQ_STATUS %b, error %0d expected", bits, expected_error));
    clear_irq(bits);
    forget_event(IRQ_READY);
    forget_event(IRQ_ERROR);
    read_reg(ADDR_STATUS, EXPECT_OK, status);
    if ((status & 32'hFF) !== {24'h0, 4'(expected_error), 4'b1100})
      fail($sformatf("STATUS %h, error %0d expected with INIT_DONE and without BUSY", status, expected_error));
    check_reg(ADDR_RESULT_LAG);
    check_reg(ADDR_RESULT_GAIN);
    check_reg(ADDR_RESULT_PEAK);
    iteration_open = 1'b0;
    capture_taken = 1'b0;
  endtask

  // Iteration engine, one process for the same reason as the register engine
  localparam int CHECK_ITERATION = 0;
  localparam int CHECK_SWAP = 1;
  localparam int CHECK_STREAM_ERROR = 2;

  bit iteration_go;
  int iteration_check;
  int iteration_expected_error;
  bit iteration_do_swap;

  initial begin
    iteration_go = 1'b0;
    iteration_check = CHECK_ITERATION;
    iteration_expected_error = 0;
    iteration_do_swap = 1'b0;
  end

  always begin
    wait (iteration_go);
    case (iteration_check)
      CHECK_SWAP: swap_checks();
      CHECK_STREAM_ERROR: stream_error_checks(iteration_expected_error);
      default: iteration_checks(iteration_expected_error, iteration_do_swap);
    endcase
    iteration_go = 1'b0;
  end

  task automatic finish_iteration(input int expected_error, input bit do_swap);
    iteration_check = CHECK_ITERATION;
    iteration_expected_error = expected_error;
    iteration_do_swap = do_swap;
    iteration_go = 1'b1;
    wait (!iteration_go);
  endtask

  task automatic finish_swap();
    iteration_check = CHECK_SWAP;
    iteration_go = 1'b1;
    wait (!iteration_go);
  endtask

  task automatic run_stream_error(input int expected_error);
    start_iteration();
    iteration_check = CHECK_STREAM_ERROR;
    iteration_expected_error = expected_error;
    iteration_go = 1'b1;
    wait (!iteration_go);
  endtask

  task automatic passthrough_window(input int cycles);
    int outputs_at_start;
    outputs_at_start = passthrough_outputs;
    passthrough_check = 1'b1;
    wait_core(cycles);
    passthrough_check = 1'b0;
    if (passthrough_outputs - outputs_at_start < cycles / 4)
      fail("too few valid outputs to show the predistorter off");
  endtask

  task automatic run_iteration(input int expected_error);
    start_iteration();
    finish_iteration(expected_error, 1'b1);
  endtask

  // Scenarios

  task automatic test_workload();
    int window_start;
    int window_valid;
    int window_cycles;

    power_on(23, 100, 3'b111);
    pa_loop_delay = 40;
    pa_quarter_delay = 1;
    frame_period = 3000;
    strobe_base = 0;
    write_ok(ADDR_CTRL, 32'h1);
    wait_core(30);
    traffic = TRAFFIC_STREAM;

    run_iteration(0);
    window_start = cycle;
    window_valid = valid_outputs;
    run_iteration(0);
    window_cycles = cycle - window_start;

    // The iteration is counted at the ports, from the cycle that carries the capture strobe to the
    // first core cycle with irq high, so it includes the event's crossing to apb_clk (a few APB cycles)
    $display("FIGURE latency_cycles %0d", first_valid_out - first_valid_in);
    $display("FIGURE iteration_cycles %0d", last_iteration_cycles);
    $display("FIGURE forward_samples_per_cycle %0.4f", real'(valid_outputs - window_valid) / real'(window_cycles));
    $display("FIGURE cycles %0d", cycle);
    if (first_valid_out - first_valid_in != LATENCY)
      fail("latency is not 14 cycles");
    if (last_iteration_cycles >= 60000)
      fail("iteration longer than 60,000 cycles");
  endtask

  task automatic test_forward();
    bit taken;
    $readmemh("tests/cases/fwd_tables/config.hex", vector_config);
    $readmemh("tests/cases/fwd_tables/table.hex", vector_table);
    $readmemh("tests/cases/fwd_tables/input.hex", vector_in);
    $readmemh("tests/cases/fwd_tables/output.hex", vector_out);
    power_on(int'(vector_config[1]), 40, 3'b111);

    // Own stream through identity tables with ENABLE low, then with gaps
    traffic = TRAFFIC_GAPS;
    wait_core(600);

    // Tables of the model case
    traffic = TRAFFIC_IDLE;
    for (int i = 0; i < 192; i++) begin
      if (vector_table[i][63:32] != vector_table[i][31:0])
        fail("forward case has different halves, which APB cannot write");
      write_ok(ADDR_TABLE + 12'(256 * (i / 64) + 4 * (i % 64)), vector_table[i][31:0]);
    end
    write_ok(ADDR_CTRL, vector_config[0] & 32'h1);
    wait_core(20);

    vector_index = 0;
    vector_out_index = 0;
    vector_compare = 1'b1;
    traffic = TRAFFIC_VECTOR;
    while (traffic == TRAFFIC_VECTOR)
      @(negedge core_clk);
    wait_core(30);
    vector_compare = 1'b0;
    if (vector_out_index != int'(vector_config[4]))
      fail($sformatf("%0d valid outputs in the forward case, model gives %0d", vector_out_index, vector_config[4]));

    // Other shifts and ENABLE low again
    traffic = TRAFFIC_GAPS;
    amplitude = 250;
    wait_core(500);
    quiet_write(ADDR_ENV_SHIFT, 21);
    wait_core(500);
    quiet_write(ADDR_ENV_SHIFT, 31);
    wait_core(300);
    quiet_write(ADDR_ENV_SHIFT, 0);
    wait_core(300);
    quiet_write(ADDR_CTRL, 32'h0);
    wait_core(300);
    traffic = TRAFFIC_IDLE;
    wait_core(30);
  endtask

  // The first stored observation sample was taken about OBS_DELAY - 3 cycles after the capture
  // strobe, and the PA drives it half an obs_clk earlier, so d = OBS_DELAY - 20 - loop delay.
  // The lag must land exactly on its target, or the edge of the window goes untested.
  task automatic test_align(input int target_lag, input int quarter);
    power_on(24, 120, 3'b111);
    pa_quarter_delay = quarter;
    pa_loop_delay = 100 - target_lag;
    frame_period = 2400;
    write_ok(ADDR_CTRL, (target_lag == 63) ? 32'h0 : 32'h1);
    traffic = TRAFFIC_STREAM;
    wait_core(50);
    run_iteration(0);
    if (u_ref.lag != target_lag)
      fail($sformatf("lag %0d, the loop delay aims at %0d", u_ref.lag, target_lag));

    // A constant sample through a loop gain of exactly 1 + j ties every lag and phase, so d and p
    // are 0, and G is exact, with nothing left over in either division
    if (target_lag == 0) begin
      quiet_write(ADDR_CTRL, 32'h0);
      fixed_sample = 32'h0000_2000;
      traffic = TRAFFIC_FIXED;
      pa_mode = 4;
      wait_core(400);
      run_iteration(0);
      if (result_lag !== 32'h0 || result_gain !== 32'h2000_2000)
        fail($sformatf("constant sample gives RESULT_LAG %h and RESULT_GAIN %h, expected 0 and 20002000", result_lag,
                       result_gain));
      pa_mode = 0;
      traffic = TRAFFIC_STREAM;
    end

    // A true lag of 65, just outside the window
    if (target_lag == 63) begin
      quiet_write(ADDR_CTRL, 32'h1);
      wait_core(2000);
      pa_loop_delay = 35;
      run_iteration(-1);
    end
    if (quarter != 0 && u_ref.phase == 8)
      fail("fractional delay gave phase 8");
  endtask

  task automatic test_secant();
    power_on(23, 100, 3'b111);
    pa_loop_delay = 44;
    frame_period = 2400;
    write_ok(ADDR_CTRL, 32'h1);
    write_ok(ADDR_ALPHA, 32'h4000);
    amplitude = 200;
    traffic = TRAFFIC_STREAM;
    wait_core(50);
    for (int i = 0; i < 3; i++)
      run_iteration(0);
    if (u_ref.bins_secant == 0)
      fail("no secant step in the last iteration");
    if (!(residual_history[1] < residual_history[0] && residual_history[2] < residual_history[1]))
      fail($sformatf("residual did not fall: %0d, %0d, %0d", residual_history[0], residual_history[1], residual_history[2]));
  endtask

  task automatic test_muted();
    power_on(25, 90, 3'b111);
    pa_loop_delay = 30;
    frame_period = 2400;
    write_ok(ADDR_CTRL, 32'h1);
    traffic = TRAFFIC_GAPS;
    wait_core(50);

    // Gaps in both streams end the iteration at the capture, before the muted
    // observation could fail the correlation floor
    pa_mode = 1;
    pa_valid_gaps = 1'b1;
    run_stream_error(5);

    // Muted without gaps fails the floor. Gaps just outside the reference window and
    // among the dropped observation samples are no error.
    traffic = TRAFFIC_STREAM;
    pa_valid_gaps = 1'b0;
    wait_core(100);
    tx_gap_on = '{1'b1, 1'b1};
    tx_gap_offset = '{-3, 6206};
    obs_gap_on = 1'b1;
    obs_gap_offset = 20;
    run_iteration(2);
    if (tx_gap_on[0] || tx_gap_on[1] || obs_gap_on)
      fail("a gap of the muted iteration was never placed");

    // One missing transmit sample at each end of the reference window
    pa_mode = 0;
    tx_gap_on[0] = 1'b1;
    tx_gap_offset[0] = -2;
    run_stream_error(5);
    tx_gap_on[0] = 1'b1;
    tx_gap_offset[0] = 6205;
    run_stream_error(5);

    // One missing observation sample between two stored ones
    obs_gap_on = 1'b1;
    obs_gap_offset = 90 + 3000;
    run_stream_error(5);

    // Observation stopped after about 300 stored samples
    obs_stop_on = 1'b1;
    obs_stop_offset = 90 + 1800;
    run_stream_error(6);
    pa_stopped = 1'b0;
    wait_core(200);

    // Uncorrelated observation stored from the capture strobe on, so that the observation capture
    // ends before the reference capture
    pa_mode = 2;
    write_ok(ADDR_OBS_DELAY, 32'd0);
    run_iteration(-1);
    if (u_ref.error_code == 0)
      fail("uncorrelated observation passed the gain checks");

    // A loop gain near 16 overflows both divisions of G, and both parts saturate
    pa_mode = 3;
    amplitude = 20;
    write_ok(ADDR_OBS_DELAY, 32'd90);
    run_iteration(3);
    if (u_ref.big_i != -32768 || u_ref.big_q != 32767)
      fail($sformatf("model G %0d,%0d, the scenario needs both parts saturated", u_ref.big_i, u_ref.big_q));

    // Strobes after an error must not swap anything
    wait_core(3 * frame_period);
  endtask

  task automatic test_swap();
    bit taken;
    logic [2:0] bits;
    int bin;
    logic [31:0] sample;
    logic [31:0] old_output;
    logic [31:0] new_output;
    power_on(23, 100, 3'b111);
    pa_loop_delay = 40;
    frame_period = 2400;
    write_ok(ADDR_CTRL, 32'h1);
    write_ok(ADDR_MU, 32'h7FFF);
    amplitude = 200;
    traffic = TRAFFIC_STREAM;
    wait_core(50);
    start_iteration();
    while (!capture_taken)
      @(negedge core_clk);
    frame_period = 0;
    finish_iteration(0, 1'b0);

    // START while the swap is pending
    reg_write(ADDR_CTRL, 32'h101, 4'hF, EXPECT_ERROR, taken);
    check_status(STATUS_READY, STATUS_READY | STATUS_ERROR);

    // A constant sample in a changed bin on both sides of the strobe
    bin = -1;
    for (int b = 63; b >= 0; b--) begin
      sample = u_ref.sample_in_bin(b);
      u_ref.boundary_outputs(sample, old_output, new_output);
      if (u_ref.pending[0][b] && old_output != new_output && bin < 0)
        bin = b;
    end
    if (bin < 0) begin
      fail("no updated bin changes the output, so the swap boundary is not seen");
      return;
    end
    fixed_sample = u_ref.sample_in_bin(bin);
    u_ref.boundary_outputs(fixed_sample, old_output, new_output);
    $display("swap boundary in bin %0d: %h before the strobe, %h from it on", bin, old_output, new_output);
    traffic = TRAFFIC_FIXED;
    wait_core(10);
    strobe_request = 1'b1;
    wait_core(10);

    // APB reset while the SWAPPED event crosses. The event may land before the reset, which
    // clears it, or be sent again after it, so either outcome is accepted. The core is idle,
    // so it takes the defaults at once, and the stream waits until then.
    traffic = TRAFFIC_IDLE;
    expect_event(IRQ_SWAPPED);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    wait_apb(5);
    apb_rst_n = 1'b1;
    reset_register_model();
    mark_core_stale();
    expect_event(IRQ_SWAPPED);
    apb_aligned = 1'b1;
    check_reg(ADDR_IRQ_ENABLE);
    wait_apb(20);
    read_irq_status(bits);
    $display("SWAPPED after the APB reset: %b", bits[IRQ_SWAPPED]);
    clear_irq(bits);
    forget_event(IRQ_SWAPPED);
    check_status(32'h4, 32'hFF);
    write_ok(ADDR_IRQ_ENABLE, 32'h7);
    apply_stale_defaults();
    traffic = TRAFFIC_STREAM;
    passthrough_window(300);

    // Strobes with nothing pending, back to back and without a valid sample
    traffic = TRAFFIC_GAPS;
    strobe_request = 1'b1;
    wait_core(1);
    strobe_request = 1'b1;
    wait_core(300);
    traffic = TRAFFIC_IDLE;
    strobe_request = 1'b1;
    wait_core(100);
    traffic = TRAFFIC_GAPS;
    wait_core(500);
    read_irq_status(old_output[2:0]);

    // START after SWAPPED is taken, and the next snapshot holds the swapped-in table. The
    // APB reset above has returned the configuration to its defaults.
    traffic = TRAFFIC_STREAM;
    quiet_write(ADDR_CTRL, 32'h1);
    quiet_write(ADDR_ENV_SHIFT, 32'd23);
    quiet_write(ADDR_OBS_DELAY, 32'd100);
    frame_period = 2400;
    strobe_base = cycle;
    wait_core(50);
    start_iteration();
    while (!capture_taken)
      @(negedge core_clk);
    frame_period = 0;

    // During the iteration the shift and the tables are locked, and other registers are not
    wait_core(3000);
    reg_write(ADDR_ENV_SHIFT, 32'd20, 4'hF, EXPECT_ERROR, taken);
    reg_write(ADDR_TABLE + 12'h010, 32'h1234_5678, 4'hF, EXPECT_ERROR, taken);
    reg_write(ADDR_ALPHA, 32'h6000, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_ENV_SHIFT);
    check_reg(ADDR_ALPHA);
    finish_iteration(0, 1'b0);
    if (u_ref.bins_secant == 0)
      fail("no secant step, so ALPHA is not seen");

    // The same while the swap is pending, and START again
    reg_write(ADDR_ENV_SHIFT, 32'd20, 4'hF, EXPECT_ERROR, taken);
    reg_write(ADDR_TABLE + 12'h010, 32'h1234_5678, 4'hF, EXPECT_ERROR, taken);
    reg_write(ADDR_CTRL, 32'h101, 4'hF, EXPECT_ERROR, taken);
    check_reg(ADDR_ENV_SHIFT);
    check_status(STATUS_BUSY | STATUS_READY | STATUS_INIT_DONE, 32'hFF);
    strobe_request = 1'b1;
    finish_swap();

    // After the swap both are taken again
    quiet_write(ADDR_ENV_SHIFT, 32'd22);
    quiet_write(ADDR_TABLE + 12'h010, 32'h0100_3800);
    check_reg(ADDR_ENV_SHIFT);
    wait_core(1000);
  endtask

  task automatic test_backtoback();
    power_on(20, 100, 3'b111);
    pa_loop_delay = 40;
    frame_period = 1800;
    replay = 1'b1;
    replay_seed = 32'h55aa_1234;
    write_ok(ADDR_CTRL, 32'h1);
    write_ok(ADDR_MU, 32'h0);
    write_ok(ADDR_SECANT_THRESH, 32'h0);
    write_ok(ADDR_GAIN_WINDOW, 32'h3000_1200);
    traffic = TRAFFIC_STREAM;
    wait_core(50);
    run_iteration(0);
    if (u_ref.bins_changed != 0)
      fail("a zero step changed the table");
    write_ok(ADDR_MU, 32'h4000);
    run_iteration(0);
    if (u_ref.bins_secant != 0 || u_ref.bins_fixed == 0)
      fail("equal residuals must take the fixed step in every bin");

    // Tap 2 of bin 0 moves by 1.0, but its samples are so small that the residual moves by a
    // few LSB, and the secant ratio saturates
    quiet_write(ADDR_TABLE + 12'h200, 32'h0000_4000);
    run_iteration(0);
    if (u_ref.ratios_saturated == 0)
      fail("no secant ratio saturated");

    // With ALPHA and MU at 0 no bin moves, so F equals F_prev everywhere afterwards. The
    // loop without compression or memory leaves a residual near 0.
    write_ok(ADDR_ALPHA, 32'h0);
    write_ok(ADDR_MU, 32'h0);
    pa_mode = 4;
    run_iteration(0);
    if (u_ref.bins_changed != 0)
      fail("a zero step changed the table");

    // Back on the compressing PA the residual drifts in every bin, and a bin that did not
    // move must take the fixed step, because its secant step is 0
    write_ok(ADDR_ALPHA, 32'h8000);
    write_ok(ADDR_MU, 32'h4000);
    pa_mode = 0;
    run_iteration(0);
    if (u_ref.bins_frozen == 0 || u_ref.bins_changed == 0)
      fail($sformatf("%0d bins took the fixed step with F equal to F_prev and %0d changed", u_ref.bins_frozen,
                     u_ref.bins_changed));
    wait_core(3000);
  endtask

  // One core reset during a write that waits for the core. Before it the predistorter is
  // on with a programmed shift and table, and after it the registers read their defaults
  // and tx_out equals tx_in. The refused write must never land: the refused table write
  // goes to bin 1 of tap 0 and the refused shift is 3, and both would change the output
  // once ENABLE is set again.
  task automatic core_reset_case(input bit table_write, input int access_edge, input int length);
    quiet_write(ADDR_CTRL, 32'h1);
    quiet_write(ADDR_ENV_SHIFT, 32'd20);
    quiet_write(ADDR_TABLE + 12'h008, 32'h0000_3000);
    wait_core(200);

    if (table_write)
      reset_during_access(ADDR_TABLE + 12'h004, 32'h0000_2000, access_edge, length);
    else
      reset_during_access(ADDR_ENV_SHIFT, 32'd3, access_edge, length);
    wait_init_done();
    check_reg(ADDR_CTRL);
    check_reg(ADDR_ENV_SHIFT);

    // The next access that needs the core completes
    quiet_write(ADDR_TABLE + 12'h00C, 32'h0000_2800);
    passthrough_window(400);
    quiet_write(ADDR_CTRL, 32'h1);
    wait_core(600);
  endtask

  task automatic test_resets_core();
    bit taken;
    logic [31:0] data;
    power_on(23, 100, 3'b111);
    pa_loop_delay = 40;
    frame_period = 2400;
    write_ok(ADDR_CTRL, 32'h1);
    traffic = TRAFFIC_STREAM;
    wait_core(50);

    // Core reset in the coarse search, with a table write in flight
    start_iteration();
    while (!capture_taken)
      @(negedge core_clk);
    wait_core(15000);
    fork
      begin
        reg_write(ADDR_TABLE + 12'h104, 32'h0123_4567, 4'hF, EXPECT_EITHER, taken);
      end
      begin
        wait_apb(3);
        assert_core_reset();
      end
    join

    // Whatever the answer to the write in flight, the reset initialises the tables after it
    u_ref.reset_core();
    wait_apb(8);
    reg_write(ADDR_ENV_SHIFT, 32'd7, 4'hF, EXPECT_ERROR, taken);
    reg_write(ADDR_IRQ_ENABLE, 32'h7, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_ID);
    wait_apb(10);
    release_core_reset();
    reg_write(ADDR_TABLE + 12'h208, 32'h0000_2000, 4'hF, EXPECT_EITHER, taken);
    wait_init_done();
    check_reg(ADDR_ENV_SHIFT);
    check_reg(ADDR_CTRL);
    check_status(32'h4, 32'hFF);

    // Nothing may come of the abandoned iteration
    wait_core(48000);
    read_irq_status(data[2:0]);

    // The block works again: table write, ENABLE, one iteration
    quiet_write(ADDR_ENV_SHIFT, 23);
    quiet_write(ADDR_TABLE + 12'h010, 32'h0100_3c00);
    quiet_write(ADDR_CTRL, 32'h1);
    wait_core(2000);

    // Core reset while idle
    assert_core_reset();
    wait_core(60);
    release_core_reset();
    wait_init_done();
    quiet_write(ADDR_CTRL, 32'h1);
    wait_core(1000);

    // Core reset during a waiting table or register write, long and shortest
    amplitude = 160;
    for (int access_edge = 1; access_edge <= 2; access_edge++) begin
      core_reset_case(1'b1, access_edge, 40);
      core_reset_case(1'b0, access_edge, 40);
      core_reset_case(1'b1, access_edge, 4);
      core_reset_case(1'b0, access_edge, 4);
    end
  endtask

  task automatic test_resets_obs_apb();
    bit taken;
    logic [2:0] bits;
    logic [31:0] data;
    power_on(23, 100, 3'b111);
    pa_loop_delay = 40;
    frame_period = 2400;
    write_ok(ADDR_CTRL, 32'h1);
    traffic = TRAFFIC_STREAM;
    wait_core(50);

    // Observation reset while idle: no event
    @(negedge obs_clk);
    obs_rst_n = 1'b0;
    repeat (5) @(negedge obs_clk);
    obs_rst_n = 1'b1;
    wait_core(300);
    read_irq_status(bits);
    check_status(STATUS_INIT_DONE, 32'hFF);

    // Observation reset while the capture stores samples
    start_iteration();
    while (!capture_taken)
      @(negedge core_clk);
    wait_core(2000);
    @(negedge obs_clk);
    obs_rst_n = 1'b0;
    repeat (6) @(negedge obs_clk);
    obs_rst_n = 1'b1;
    while (irq !== 1'b1) begin
      @(negedge apb_clk);
      if (cycle - capture_cycle > 20000) begin
        fail("no ERROR interrupt after an observation reset in the capture");
        break;
      end
    end
    read_irq_status(bits);
    if (bits !== 3'b100)
      fail($sformatf("IRQ_STATUS %b after an observation reset in the capture", bits));
    clear_irq(bits);
    forget_event(IRQ_READY);
    forget_event(IRQ_ERROR);
    check_status(32'h48, 32'hFB);
    iteration_open = 1'b0;
    capture_taken = 1'b0;

    // APB reset in the middle of an iteration, which completes with the settings it
    // started with. The swap strobe is sent by hand further down. The floors lie between
    // the energy and peak of this iteration and those of the quieter one after the reset,
    // so that one fails if the core keeps them.
    write_ok(ADDR_ENERGY_FLOOR, 32'd700000);
    write_ok(ADDR_CORR_FLOOR, 32'd15000);
    write_ok(ADDR_ALPHA, 32'h6000);
    write_ok(ADDR_MU, 32'h3000);
    write_ok(ADDR_SECANT_THRESH, 32'd0);
    start_iteration();
    while (!capture_taken)
      @(negedge core_clk);
    frame_period = 0;
    wait_core(20000);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    wait_apb(6);
    apb_rst_n = 1'b1;
    reset_register_model();
    mark_core_stale();
    expect_event(IRQ_READY);
    apb_aligned = 1'b1;
    check_reg(ADDR_ID);
    check_reg(ADDR_ENV_SHIFT);
    check_reg(ADDR_IRQ_ENABLE);

    // Written after the APB reset, so kept when the other registers return to their defaults
    write_ok(ADDR_OBS_DELAY, 32'd160);

    // With IRQ_ENABLE back at 0, READY shows in IRQ_STATUS alone
    while (cycle - capture_cycle < 62000)
      @(negedge apb_clk);
    read_irq_status(bits);
    if (bits !== 3'b001)
      fail($sformatf("IRQ_STATUS %b after an APB reset, READY expected", bits));
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE at reset");
    write_ok(ADDR_IRQ_ENABLE, 32'h7);
    wait_apb(3);
    if (irq !== 1'b1)
      fail("irq low after enabling a pending READY");
    irq_rise_cycle = cycle;
    finish_iteration(0, 1'b0);

    // The core takes the defaults once the swap has ended the iteration, so the stream
    // pauses over the swap. ENABLE is then low and tx_out equals tx_in.
    traffic = TRAFFIC_IDLE;
    wait_core(20);
    strobe_request = 1'b1;
    finish_swap();
    apply_stale_defaults();
    for (int i = 1; i <= 12; i++) begin
      if (is_core_register(i))
        check_reg(12'(4 * i));
    end
    traffic = TRAFFIC_STREAM;
    passthrough_window(600);

    // ENABLE again, now with the default shift
    quiet_write(ADDR_CTRL, 32'h1);
    wait_core(600);

    // The next iteration uses the OBS_DELAY written after the APB reset: with the longer loop
    // the lag is 160 - 20 - 100 = 40 again
    pa_loop_delay = 100;
    frame_period = 2400;
    strobe_base = cycle;
    amplitude = 32;
    run_iteration(0);
    if (u_ref.lag != 40)
      fail($sformatf("lag %0d after the APB reset, 40 expected from OBS_DELAY 160", u_ref.lag));
  endtask

  task automatic test_apb();
    bit taken;
    logic [31:0] data;
    power_on(25, 40, 3'b000);

    // Reset values
    for (int i = 0; i < 19; i++) begin
      if (i == 2 || i == 3 || (i >= 13 && i <= 15))
        continue;
      check_reg(12'(4 * i));
    end
    check_status(32'h4, 32'hFF);

    // Byte strobes on local and core registers
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFA, 4'h1, EXPECT_OK, taken);
    check_reg(ADDR_IRQ_ENABLE);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE, EXPECT_OK, taken);
    check_reg(ADDR_IRQ_ENABLE);
    reg_write(ADDR_GAIN_WINDOW, 32'h1122_3344, 4'h5, EXPECT_OK, taken);
    check_reg(ADDR_GAIN_WINDOW);
    reg_write(ADDR_GAIN_WINDOW, 32'h5566_7788, 4'hA, EXPECT_OK, taken);
    check_reg(ADDR_GAIN_WINDOW);
    reg_write(ADDR_SECANT_THRESH, 32'hDEAD_BEEF, 4'hC, EXPECT_OK, taken);
    check_reg(ADDR_SECANT_THRESH);
    reg_write(ADDR_ENV_SHIFT, 32'hFFFF_FFF7, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_ENV_SHIFT);
    reg_write(ADDR_OBS_DELAY, 32'h0000_1234, 4'h2, EXPECT_OK, taken);
    check_reg(ADDR_OBS_DELAY);
    reg_write(ADDR_ALPHA, 32'h0001_2345, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_ALPHA);
    reg_write(ADDR_MU, 32'hFFFF_4321, 4'h3, EXPECT_OK, taken);
    check_reg(ADDR_MU);
    reg_write(ADDR_ENERGY_FLOOR, 32'h8000_0001, 4'h9, EXPECT_OK, taken);
    check_reg(ADDR_ENERGY_FLOOR);
    reg_write(ADDR_CORR_FLOOR, 32'h0F0F_0F0F, 4'h6, EXPECT_OK, taken);
    check_reg(ADDR_CORR_FLOOR);
    reg_write(ADDR_CTRL, 32'hFFFF_FEFF, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0, 4'hE, EXPECT_OK, taken);
    check_reg(ADDR_CTRL);

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_ID);
    reg_write(ADDR_RESULT_LAG, 32'hFFFF_FFFF, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_RESULT_LAG);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, EXPECT_OK, taken);
    check_status(32'h4, 32'hFF);

    // Back-to-back transfers, each setup phase right after the access phase before it
    apb_burst = 1'b1;
    reg_write(ADDR_ALPHA, 32'h0000_6000, 4'hF, EXPECT_OK, taken);
    reg_write(ADDR_MU, 32'h0000_1000, 4'hF, EXPECT_OK, taken);
    reg_write(ADDR_TABLE + 12'h0FC, 32'h0000_4000, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_ALPHA);
    reg_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, EXPECT_OK, taken);
    read_reg(ADDR_TABLE, EXPECT_ERROR, data);
    reg_write(ADDR_OBS_DELAY, 32'd40, 4'hF, EXPECT_OK, taken);
    apb_burst = 1'b0;
    check_reg(ADDR_MU);

    // Unmapped locations and table reads
    read_reg(12'h034, EXPECT_ERROR, data);
    read_reg(12'h04C, EXPECT_ERROR, data);
    read_reg(12'h3FC, EXPECT_ERROR, data);
    read_reg(12'h700, EXPECT_ERROR, data);
    read_reg(12'hFFC, EXPECT_ERROR, data);
    read_reg(12'h400, EXPECT_ERROR, data);
    read_reg(12'h5A8, EXPECT_ERROR, data);
    read_reg(12'h6FC, EXPECT_ERROR, data);
    reg_write(12'h038, 32'hFFFF_FFFF, 4'hF, EXPECT_ERROR, taken);
    reg_write(12'h7F0, 32'hFFFF_FFFF, 4'hF, EXPECT_ERROR, taken);
    reg_write(12'h804, 32'hFFFF_FFFF, 4'hF, EXPECT_ERROR, taken);
    check_reg(ADDR_CTRL);
    check_reg(ADDR_IRQ_ENABLE);

    // Table writes: partial strobes refused, full ones land in both halves
    reg_write(12'h404, 32'h0000_2000, 4'h7, EXPECT_ERROR, taken);
    reg_write(12'h408, 32'h0000_2000, 4'h1, EXPECT_ERROR, taken);
    reg_write(12'h40C, 32'h0000_2000, 4'hF, EXPECT_OK, taken);
    reg_write(12'h504, 32'h0800_0800, 4'hF, EXPECT_OK, taken);
    reg_write(12'h6FC, 32'hF000_1000, 4'hF, EXPECT_OK, taken);
    reg_write(ADDR_ENV_SHIFT, 32'd26, 4'hF, EXPECT_OK, taken);
    reg_write(ADDR_CTRL, 32'h1, 4'hF, EXPECT_OK, taken);
    reg_write(ADDR_IRQ_ENABLE, 32'h7, 4'hF, EXPECT_OK, taken);
    amplitude = 256;
    traffic = TRAFFIC_GAPS;
    wait_core(3000);

    // Accesses during a core reset: local registers answer, core ones fail
    traffic = TRAFFIC_IDLE;
    wait_core(20);
    assert_core_reset();
    wait_apb(6);
    reg_write(ADDR_OBS_DELAY, 32'd9, 4'hF, EXPECT_ERROR, taken);
    reg_write(ADDR_TABLE, 32'h0, 4'hF, EXPECT_ERROR, taken);
    reg_write(ADDR_CTRL, 32'h101, 4'hF, EXPECT_ERROR, taken);
    reg_write(ADDR_IRQ_ENABLE, 32'h5, 4'hF, EXPECT_OK, taken);
    check_reg(ADDR_IRQ_ENABLE);
    check_reg(ADDR_OBS_DELAY);
    check_reg(ADDR_ID);
    release_core_reset();

    // Accesses during the table initialisation may be refused, and a refused one changes nothing
    reg_write(ADDR_OBS_DELAY, 32'd77, 4'hF, EXPECT_EITHER, taken);
    check_reg(ADDR_OBS_DELAY);
    wait_init_done();
    check_reg(ADDR_OBS_DELAY);
    reg_write(ADDR_IRQ_ENABLE, 32'h7, 4'hF, EXPECT_OK, taken);
    traffic = TRAFFIC_GAPS;
    wait_core(1000);

    // ENERGY_FLOOR above any energy: error 1 after the search
    traffic = TRAFFIC_STREAM;
    frame_period = 1800;
    write_ok(ADDR_ENERGY_FLOOR, 32'hFFFF_FFFF);
    pa_loop_delay = 30;
    start_iteration();
    reg_write(ADDR_CTRL, 32'h100, 4'hF, EXPECT_ERROR, taken);
    finish_iteration(1, 1'b1);
    check_reg(ADDR_CTRL);

    // APB reset while idle: the core takes the defaults at once, so ENABLE is low and
    // tx_out equals tx_in. The stream pauses over the reset.
    quiet_write(ADDR_TABLE + 12'h0A0, 32'h0200_5000);
    quiet_write(ADDR_ENV_SHIFT, 32'd22);
    quiet_write(ADDR_CTRL, 32'h1);
    wait_core(500);
    traffic = TRAFFIC_IDLE;
    wait_core(20);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    wait_apb(5);
    apb_rst_n = 1'b1;
    reset_register_model();
    mark_core_stale();
    apb_aligned = 1'b1;
    check_reg(ADDR_ENV_SHIFT);
    check_reg(ADDR_CTRL);
    check_reg(ADDR_IRQ_ENABLE);
    check_reg(ADDR_RESULT_PEAK);
    apply_stale_defaults();
    traffic = TRAFFIC_STREAM;
    passthrough_window(1000);

    // Registers written after the APB reset are used as written
    quiet_write(ADDR_ENV_SHIFT, 32'd26);
    quiet_write(ADDR_CTRL, 32'h1);
    wait_core(2000);
  endtask

  // Main sequence with its watchdog

  initial begin
    int limit_us;
    wait_core(2);
    limit_us = 400;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "forward": test_forward();
      "align_d0": test_align(0, 0);
      "align_d32": test_align(32, 1);
      "align_d63": test_align(63, 0);
      "secant": test_secant();
      "muted": test_muted();
      "swap": test_swap();
      "backtoback": test_backtoback();
      "resets_core": test_resets_core();
      "resets_obs_apb": test_resets_obs_apb();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(40);
    $display("%0d valid outputs checked bit for bit, %0d strobes, %0d core cycles", checked_outputs, strobe_count, cycle);
    if (errors == 0 && checked_outputs > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      fail("no output was checked");
    $finish;
  end

endmodule
