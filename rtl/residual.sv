// We scale each observation sample by g, subtract the interpolated reference and
// correlate the residual with the three tap samples, adding each product into its tap's
// accumulator RAM at the bin of that sample. A read-modify-write that bypasses the three
// writes still in flight keeps runs of samples in one bin exact. ctrl_residual_start
// clears the RAMs in 64 cycles, so the first stream sample must come at least 64 cycles
// after it, and the update's read port returns residual_acc_word two cycles after upd_acc_re.
module residual (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_residual_start,
  input  logic [15:0] gain_g_i,
  input  logic [15:0] gain_g_q,
  input  logic [4:0]  cfg_env_shift,

  input  logic        align_stream_valid,
  input  logic        align_stream_last,
  input  logic [27:0] align_stream_y,
  input  logic [31:0] align_stream_xi,
  input  logic [31:0] align_stream_x0,
  input  logic [31:0] align_stream_x1,
  input  logic [31:0] align_stream_x2,

  output logic        residual_done,

  input  logic        upd_acc_re,
  input  logic [1:0]  upd_acc_tap,
  input  logic [5:0]  upd_acc_bin,
  output logic [63:0] residual_acc_word
);

  localparam int TAPS = 3;

  // Stream input register
  logic                     in_valid;
  logic                     in_last;
  logic signed [13:0]       in_y_i;
  logic signed [13:0]       in_y_q;
  logic signed [15:0]       in_xi_i;
  logic signed [15:0]       in_xi_q;
  logic [TAPS-1:0][31:0]    in_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= align_stream_valid;
      in_last <= align_stream_valid & align_stream_last;
    end
  end

  always_ff @(posedge clk) begin
    in_y_i <= align_stream_y[13:0];
    in_y_q <= align_stream_y[27:14];
    in_xi_i <= align_stream_xi[15:0];
    in_xi_q <= align_stream_xi[31:16];
    in_x[0] <= align_stream_x0;
    in_x[1] <= align_stream_x1;
    in_x[2] <= align_stream_x2;
  end

  // Gain and envelope shift held for the whole pass
  logic signed [15:0] g_i;
  logic signed [15:0] g_q;
  logic [4:0]         env_shift;

  always_ff @(posedge clk) begin
    if (ctrl_residual_start) begin
      g_i <= gain_g_i;
      g_q <= gain_g_q;
      env_shift <= cfg_env_shift;
    end
  end

  // Control pipeline after the input register
  logic [5:1] valid_pipe;
  logic [6:1] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], in_valid};
      last_pipe <= {last_pipe[5:1], in_last};
    end
  end

  // g y - xi, stages 1 and 2. The interpolated reference enters as the bias,
  // 2^10 - xi 2^11, so the shift by 11 that follows already yields the residual.
  logic signed [15:0] xi_i_1;
  logic signed [15:0] xi_q_1;
  logic signed [30:0] bias_i;
  logic signed [30:0] bias_q;
  logic signed [30:0] scaled_i;
  logic signed [30:0] scaled_q;

  always_ff @(posedge clk) begin
    xi_i_1 <= in_xi_i;
    xi_q_1 <= in_xi_q;
  end

  assign bias_i = 31'sd1024 - (31'(xi_i_1) <<< 11);
  assign bias_q = 31'sd1024 - (31'(xi_q_1) <<< 11);

  product_sum #(
    .A_WIDTH   (16),
    .B_WIDTH   (14),
    .LOW_WIDTH (7),
    .SUBTRACT  (1'b1)
  ) u_scale_i (
    .clk  (clk),
    .a    (g_i),
    .b    (in_y_i),
    .c    (g_q),
    .d    (in_y_q),
    .bias (bias_i),
    .sum  (scaled_i)
  );

  product_sum #(
    .A_WIDTH   (16),
    .B_WIDTH   (14),
    .LOW_WIDTH (7)
  ) u_scale_q (
    .clk  (clk),
    .a    (g_i),
    .b    (in_y_q),
    .c    (g_q),
    .d    (in_y_i),
    .bias (bias_q),
    .sum  (scaled_q)
  );

  // Residual, stage 3
  logic signed [17:0] r_i;
  logic signed [17:0] r_q;
  logic signed [18:0] r_sum;
  logic signed [17:0] next_r_i;
  logic signed [17:0] next_r_q;

  assign next_r_i = saturate_18(scaled_i[30:11]);
  assign next_r_q = saturate_18(scaled_q[30:11]);

  always_ff @(posedge clk) begin
    r_i <= next_r_i;
    r_q <= next_r_q;
    r_sum <= 19'(next_r_i) + 19'(next_r_q);
  end

  // Per tap: envelope bin and correlation with the residual
  logic [TAPS-1:0][5:0]         bin_3;
  logic [TAPS-1:0][18:0]        corr_i_5;
  logic [TAPS-1:0][18:0]        corr_q_5;

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic [31:0]        envelope;
    logic [31:0]        shifted;
    logic signed [15:0] x_i_1;
    logic signed [15:0] x_q_1;
    logic signed [15:0] x_i_2;
    logic signed [15:0] x_q_2;
    logic signed [15:0] x_i_3;
    logic signed [16:0] x_sum_3;
    logic signed [16:0] x_difference_3;
    logic signed [34:0] product_i;
    logic signed [34:0] product_q;

    assign x_i = in_x[m][15:0];
    assign x_q = in_x[m][31:16];

    // Envelope, stages 1 and 2
    square_sum u_envelope (
      .clk      (clk),
      .sample_i (x_i),
      .sample_q (x_q),
      .envelope (envelope)
    );

    // Bin, stage 3
    assign shifted = envelope >> env_shift;

    always_ff @(posedge clk) begin
      bin_3[m] <= (shifted[31:6] != '0) ? 6'd63 : shifted[5:0];
    end

    // Tap sample delayed to meet the residual, with its sum and difference
    always_ff @(posedge clk) begin
      x_i_1 <= x_i;
      x_q_1 <= x_q;
      x_i_2 <= x_i_1;
      x_q_2 <= x_q_1;
      x_i_3 <= x_i_2;
      x_sum_3 <= 17'(x_i_2) + 17'(x_q_2);
      x_difference_3 <= 17'(x_i_2) - 17'(x_q_2);
    end

    // r * conj(x), stages 4 and 5
    conj_product u_correlate (
      .clk          (clk),
      .r_i          (r_i),
      .r_q          (r_q),
      .r_sum        (r_sum),
      .x_i          (x_i_3),
      .x_sum        (x_sum_3),
      .x_difference (x_difference_3),
      .product_i    (product_i),
      .product_q    (product_q)
    );

    assign corr_i_5[m] = product_i[34:16];
    assign corr_q_5[m] = product_q[34:16];
  end

  // Accumulator clear
  logic       clearing;
  logic [5:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= '0;
    end else if (ctrl_residual_start) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 6'd63)
        clearing <= 1'b0;
    end
  end

  // Read-modify-write per tap. The read is made with the bin at stage 3, the RAM word
  // is registered at stage 5 where the correlation is ready, and the new word is written
  // at stage 6. The three slots ahead of a sample (stages 6, 7 and 8) may hold writes to
  // its bin that its read did not see, so their address matches are registered at
  // stage 4 and the newest match wins at stage 5.
  logic [TAPS-1:0][63:0] ram_word;
  logic [TAPS-1:0]       ram_read_enable;
  logic [TAPS-1:0][5:0]  ram_read_address;
  logic [TAPS-1:0][63:0] ram_read_data;
  logic [TAPS-1:0]       ram_write_enable;
  logic [TAPS-1:0][5:0]  ram_write_address;
  logic [TAPS-1:0][63:0] ram_write_data;

  // Accumulator memories, one per tap
  sram_2p_64x64 u_acc_ram_0 (
    .clk   (clk),
    .re    (ram_read_enable[0]),
    .raddr (ram_read_address[0]),
    .rdata (ram_read_data[0]),
    .we    (ram_write_enable[0]),
    .waddr (ram_write_address[0]),
    .wdata (ram_write_data[0]),
    .wmask ({64{1'b1}})
  );

  sram_2p_64x64 u_acc_ram_1 (
    .clk   (clk),
    .re    (ram_read_enable[1]),
    .raddr (ram_read_address[1]),
    .rdata (ram_read_data[1]),
    .we    (ram_write_enable[1]),
    .waddr (ram_write_address[1]),
    .wdata (ram_write_data[1]),
    .wmask ({64{1'b1}})
  );

  sram_2p_64x64 u_acc_ram_2 (
    .clk   (clk),
    .re    (ram_read_enable[2]),
    .raddr (ram_read_address[2]),
    .rdata (ram_read_data[2]),
    .we    (ram_write_enable[2]),
    .waddr (ram_write_address[2]),
    .wdata (ram_write_data[2]),
    .wmask ({64{1'b1}})
  );

  for (genvar m = 0; m < TAPS; m++) begin : g_accumulate
    logic               read_enable;
    logic [5:0]         read_address;
    logic [63:0]        read_data;
    logic [5:0]         bin_4;
    logic [5:0]         bin_5;
    logic               write_enable;
    logic [5:0]         write_address;
    logic [63:0]        write_data;
    logic               written_7;
    logic [5:0]         address_7;
    logic [63:0]        data_7;
    logic [63:0]        data_8;
    logic               match_6;
    logic               match_7;
    logic               match_8;
    logic [63:0]        base;
    logic signed [26:0] sum_i;
    logic signed [26:0] sum_q;
    logic [10:0]        count;
    logic [63:0]        next_word;
    logic               next_write;
    logic [5:0]         next_address;

    // Read port, shared with the update
    assign read_enable = upd_acc_re ? (upd_acc_tap == 2'(m)) : valid_pipe[3];
    assign read_address = upd_acc_re ? upd_acc_bin : bin_3[m];

    assign ram_read_enable[m] = read_enable;
    assign ram_read_address[m] = read_address;
    assign read_data = ram_read_data[m];
    assign ram_write_enable[m] = write_enable;
    assign ram_write_address[m] = write_address;
    assign ram_write_data[m] = write_data;

    always_ff @(posedge clk) begin
      ram_word[m] <= read_data;
    end

    // Bin delay and bypass selects
    always_ff @(posedge clk) begin
      bin_4 <= bin_3[m];
      bin_5 <= bin_4;
      match_6 <= next_write & (bin_4 == next_address);
      match_7 <= write_enable & (bin_4 == write_address);
      match_8 <= written_7 & (bin_4 == address_7);
    end

    always_comb begin
      if (match_6)
        base = write_data;
      else if (match_7)
        base = data_7;
      else if (match_8)
        base = data_8;
      else
        base = ram_word[m];
    end

    // Accumulate
    assign sum_i = 27'($signed(base[25:0])) + 27'($signed(corr_i_5[m]));
    assign sum_q = 27'($signed(base[51:26])) + 27'($signed(corr_q_5[m]));
    assign count = base[63:53] + 1'b1;
    assign next_word = {count, 1'b0, saturate_26(sum_q), saturate_26(sum_i)};

    // Write stage, also used by the clear
    assign next_write = clearing | valid_pipe[5];
    assign next_address = clearing ? clear_address : bin_5;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
        written_7 <= 1'b0;
      end else begin
        write_enable <= next_write;
        written_7 <= write_enable;
      end
    end

    always_ff @(posedge clk) begin
      write_address <= next_address;
      if (clearing)
        write_data <= '0;
      else
        write_data <= next_word;
      address_7 <= write_address;
      data_7 <= write_data;
      data_8 <= data_7;
    end
  end

  // Done once the last write is in the RAM
  always_ff @(posedge clk) begin
    if (!rst_n)
      residual_done <= 1'b0;
    else
      residual_done <= last_pipe[6];
  end

  // Update read port, two cycles
  logic [1:0] read_tap_1;
  logic [1:0] read_tap_2;

  always_ff @(posedge clk) begin
    read_tap_1 <= upd_acc_tap;
    read_tap_2 <= read_tap_1;
  end

  always_comb begin
    case (read_tap_2)
      2'd1:    residual_acc_word = ram_word[1];
      2'd2:    residual_acc_word = ram_word[2];
      default: residual_acc_word = ram_word[0];
    endcase
  end

  function automatic logic [17:0] saturate_18(input logic signed [19:0] value);
    if (value > 20'sd131071)
      return 18'h1FFFF;
    else if (value < -20'sd131072)
      return 18'h20000;
    else
      return value[17:0];
  endfunction

  function automatic logic [25:0] saturate_26(input logic signed [26:0] value);
    if (value[26] != value[25])
      return value[26] ? 26'h2000000 : 26'h1FFFFFF;
    else
      return value[25:0];
  endfunction

endmodule
