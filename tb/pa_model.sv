// Behavioural PA and observation receiver closing the loop from tx_out to obs_tdata
module pa_model (
  input  logic        core_clk,
  input  logic [31:0] tx_out_tdata,
  input  logic        tx_out_tvalid,
  input  logic        obs_clk,
  input  int          loop_delay,
  input  int          quarter_delay,
  input  int          mode,
  input  bit          valid_gaps,
  input  int          drop_requests,
  input  bit          stopped,
  output logic [31:0] obs_tdata,
  output logic        obs_tvalid
);

  localparam int MODE_PA = 0;
  localparam int MODE_MUTED = 1;
  localparam int MODE_NOISE = 2;
  localparam int MODE_HOT = 3;
  localparam int MODE_EXACT = 4;

  // Memory term -0.08 + 0.055j and linear gain 0.85 + 0.24j, Q2.14
  localparam longint MEMORY_I = -1300;
  localparam longint MEMORY_Q = 900;
  localparam longint LINEAR_I = 14000;
  localparam longint LINEAR_Q = 4000;

  int     ring_i [0:1023];
  int     ring_q [0:1023];
  int     exact_i [0:1023];
  int     exact_q [0:1023];
  int     cycle;
  longint last_i;
  longint last_q;
  longint last_v_i;
  longint last_v_q;
  logic [31:0] noise_state;
  logic [31:0] gap_state;
  int          drops_done;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      ring_i[i] = 0;
      ring_q[i] = 0;
      exact_i[i] = 0;
      exact_q[i] = 0;
    end
    cycle = 0;
    last_i = 0;
    last_q = 0;
    last_v_i = 0;
    last_v_q = 0;
    noise_state = 32'h1234_5678;
    gap_state = 32'h0bad_cafe;
    drops_done = 0;
    obs_tdata = '0;
    obs_tvalid = 1'b0;
  end

  function automatic longint clamp(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // PA at the core rate
  always @(negedge core_clk) begin
    longint u_i;
    longint u_q;
    longint v_i;
    longint v_q;
    longint w_i;
    longint w_q;
    longint envelope;
    longint g_i;
    longint g_q;
    longint z_i;
    longint z_q;
    longint o_i;
    longint o_q;

    u_i = tx_out_tvalid ? longint'($signed(tx_out_tdata[15:0])) : 0;
    u_q = tx_out_tvalid ? longint'($signed(tx_out_tdata[31:16])) : 0;

    // Fractional delay in quarters of a sample
    v_i = ((4 - quarter_delay) * u_i + quarter_delay * last_i) >>> 2;
    v_q = ((4 - quarter_delay) * u_q + quarter_delay * last_q) >>> 2;
    last_i = u_i;
    last_q = u_q;

    // Memory
    w_i = v_i + ((MEMORY_I * last_v_i - MEMORY_Q * last_v_q) >>> 14);
    w_q = v_q + ((MEMORY_I * last_v_q + MEMORY_Q * last_v_i) >>> 14);
    last_v_i = v_i;
    last_v_q = v_q;

    // Compression and phase shift growing with the envelope
    envelope = (w_i * w_i + w_q * w_q) >>> 24;
    g_i = 16384 - 40 * envelope;
    g_q = 28 * envelope;
    z_i = (w_i * g_i - w_q * g_q) >>> 14;
    z_q = (w_i * g_q + w_q * g_i) >>> 14;
    o_i = (z_i * LINEAR_I - z_q * LINEAR_Q) >>> 14;
    o_q = (z_i * LINEAR_Q + z_q * LINEAR_I) >>> 14;

    cycle = cycle + 1;
    ring_i[cycle & 1023] = int'(clamp((o_i + 2) >>> 2, 14));
    ring_q[cycle & 1023] = int'(clamp((o_q + 2) >>> 2, 14));

    // Loop gain of exactly 1 + j with no compression, memory or fractional delay
    exact_i[cycle & 1023] = int'(clamp((u_i - u_q) >>> 2, 14));
    exact_q[cycle & 1023] = int'(clamp((u_i + u_q) >>> 2, 14));
  end

  // Observation receiver, one sample per obs_clk
  always @(negedge obs_clk) begin
    int y_i;
    int y_q;
    logic [31:0] pad;

    noise_state = next_random(noise_state);
    gap_state = next_random(gap_state);
    pad = noise_state;
    case (mode)
      MODE_MUTED: begin
        y_i = 0;
        y_q = 0;
      end
      MODE_NOISE: begin
        y_i = int'($signed(noise_state[13:1]));
        y_q = int'($signed(noise_state[29:17]));
      end
      // Loop gain of -8 + 16j on top of the PA, so that both divisions of G overflow
      MODE_HOT: begin
        y_i = int'(clamp(-8 * longint'(ring_i[(cycle - loop_delay) & 1023]) - 16 * longint'(ring_q[(cycle - loop_delay) & 1023]), 14));
        y_q = int'(clamp(16 * longint'(ring_i[(cycle - loop_delay) & 1023]) - 8 * longint'(ring_q[(cycle - loop_delay) & 1023]), 14));
      end
      MODE_EXACT: begin
        y_i = exact_i[(cycle - loop_delay) & 1023];
        y_q = exact_q[(cycle - loop_delay) & 1023];
      end
      default: begin
        y_i = ring_i[(cycle - loop_delay) & 1023];
        y_q = ring_q[(cycle - loop_delay) & 1023];
      end
    endcase
    obs_tdata[15:2] = 14'(y_i);
    obs_tdata[31:18] = 14'(y_q);
    obs_tdata[1:0] = pad[1:0];
    obs_tdata[17:16] = pad[3:2];
    obs_tvalid = !(valid_gaps && (gap_state[5:0] == 6'd0)) && !stopped;

    // Each new request drops exactly one sample
    if (drop_requests > drops_done) begin
      obs_tvalid = 1'b0;
      drops_done++;
    end
  end

endmodule
