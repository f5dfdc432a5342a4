// We scale each observation sample by g, subtract the interpolated reference and correlate the
// residual with the tap sample beside it, adding the product into that tap's accumulator RAM at
// the sample's bin. Align replays the stream once per tap, so one datapath serves the three RAMs
// in turn. A read-modify-write that bypasses the three writes still in flight keeps runs of
// samples in one bin exact, and since the bypass ignores the tap, a pass must start at least four
// cycles after the last sample of the one before. ctrl_residual_start clears all three RAMs in 64
// cycles, so the first stream sample must come at least 64 cycles after it, and the update's read
// port returns residual_acc_word two cycles after upd_acc_re.
module residual (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_residual_start,
  input  logic [15:0] gain_g_i,
  input  logic [15:0] gain_g_q,
  input  logic [4:0]  cfg_env_shift,

  input  logic        align_stream_valid,
  input  logic        align_stream_last,
  input  logic [1:0]  align_stream_tap,
  input  logic [27:0] align_stream_y,
  input  logic [31:0] align_stream_xi,
  input  logic [31:0] align_stream_x,

  output logic        residual_done,

  input  logic        upd_acc_re,
  input  logic [1:0]  upd_acc_tap,
  input  logic [5:0]  upd_acc_bin,
  output logic [63:0] residual_acc_word
);

  localparam int TAPS = 3;

  // Stream input register
  logic               in_valid;
  logic               in_last;
  logic [1:0]         in_tap;
  logic signed [13:0] in_y_i;
  logic signed [13:0] in_y_q;
  logic signed [15:0] in_xi_i;
  logic signed [15:0] in_xi_q;
  logic signed [15:0] in_x_i;
  logic signed [15:0] in_x_q;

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
    in_tap <= align_stream_tap;
    in_y_i <= align_stream_y[13:0];
    in_y_q <= align_stream_y[27:14];
    in_xi_i <= align_stream_xi[15:0];
    in_xi_q <= align_stream_xi[31:16];
    in_x_i <= align_stream_x[15:0];
    in_x_q <= align_stream_x[31:16];
  end

  // Gain and envelope shift held for the three passes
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
  logic [5:1]      valid_pipe;
  logic [6:1]      last_pipe;
  logic [5:1][1:0] tap_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], in_valid};
      last_pipe <= {last_pipe[5:1], in_last};
    end
  end

  always_ff @(posedge clk) begin
    tap_pipe <= {tap_pipe[4:1], in_tap};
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

  // Envelope, stages 1 and 2
  logic [31:0] envelope;
  logic [31:0] shifted;
  logic [5:0]  bin_3;

  square_sum u_envelope (
    .clk      (clk),
    .sample_i (in_x_i),
    .sample_q (in_x_q),
    .envelope (envelope)
  );

  // Bin, stage 3
  assign shifted = envelope >> env_shift;

  always_ff @(posedge clk) begin
    bin_3 <= (shifted[31:6] != '0) ? 6'd63 : shifted[5:0];
  end

  // Tap sample delayed to meet the residual, with its sum and difference
  logic signed [15:0] x_i_1;
  logic signed [15:0] x_q_1;
  logic signed [15:0] x_i_2;
  logic signed [15:0] x_q_2;
  logic signed [15:0] x_i_3;
  logic signed [16:0] x_sum_3;
  logic signed [16:0] x_difference_3;

  always_ff @(posedge clk) begin
    x_i_1 <= in_x_i;
    x_q_1 <= in_x_q;
    x_i_2 <= x_i_1;
    x_q_2 <= x_q_1;
    x_i_3 <= x_i_2;
    x_sum_3 <= 17'(x_i_2) + 17'(x_q_2);
    x_difference_3 <= 17'(x_i_2) - 17'(x_q_2);
  end

  // r * conj(x), stages 4 and 5
  logic signed [34:0] product_i;
  logic signed [34:0] product_q;
  logic signed [18:0] corr_i_5;
  logic signed [18:0] corr_q_5;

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

  assign corr_i_5 = product_i[34:16];
  assign corr_q_5 = product_q[34:16];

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

  // Accumulator memories, one per tap. A stream read goes to the RAM of the sample's tap and the
  // update's read to the RAM of upd_acc_tap, and each word is registered beside its macro.
  logic [TAPS-1:0]       ram_read_enable;
  logic [5:0]            read_address;
  logic [TAPS-1:0][63:0] ram_read_data;
  logic [TAPS-1:0][63:0] ram_word;
  logic [TAPS-1:0]       write_select;
  logic [5:0]            write_address;
  logic [63:0]           write_data;

  assign read_address = upd_acc_re ? upd_acc_bin : bin_3;

  for (genvar m = 0; m < TAPS; m++) begin : g_read
    assign ram_read_enable[m] = upd_acc_re ? (upd_acc_tap == 2'(m))
                                           : (valid_pipe[3] & (tap_pipe[3] == 2'(m)));

    always_ff @(posedge clk) begin
      ram_word[m] <= ram_read_data[m];
    end
  end

  sram_2p_64x64 u_acc_ram_0 (
    .clk   (clk),
    .re    (ram_read_enable[0]),
    .raddr (read_address),
    .rdata (ram_read_data[0]),
    .we    (write_select[0]),
    .waddr (write_address),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  sram_2p_64x64 u_acc_ram_1 (
    .clk   (clk),
    .re    (ram_read_enable[1]),
    .raddr (read_address),
    .rdata (ram_read_data[1]),
    .we    (write_select[1]),
    .waddr (write_address),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  sram_2p_64x64 u_acc_ram_2 (
    .clk   (clk),
    .re    (ram_read_enable[2]),
    .raddr (read_address),
    .rdata (ram_read_data[2]),
    .we    (write_select[2]),
    .waddr (write_address),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  // Read-modify-write. The read is made with the bin at stage 3, the RAM word is registered at
  // stage 5 where the correlation is ready, and the new word is written at stage 6. The three
  // slots ahead of a sample (stages 6, 7 and 8) may hold writes to its bin that its read did not
  // see, so the newest match and the RAM of the sample's tap are chosen at stage 4, one-hot, and
  // the word is picked at stage 5.
  logic [5:0]         bin_4;
  logic [5:0]         bin_5;
  logic               written_7;
  logic [5:0]         address_7;
  logic [63:0]        data_7;
  logic [63:0]        data_8;
  logic               next_write;
  logic [5:0]         next_address;
  logic [TAPS-1:0]    next_select;
  logic               hit_6;
  logic               hit_7;
  logic               hit_8;
  logic               take_6;
  logic               take_7;
  logic               take_8;
  logic [TAPS-1:0]    take_ram;
  logic [63:0]        base;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic [10:0]        count;
  logic [63:0]        next_word;

  assign hit_6 = next_write & (bin_4 == next_address);
  assign hit_7 = (write_select != '0) & (bin_4 == write_address);
  assign hit_8 = written_7 & (bin_4 == address_7);

  always_ff @(posedge clk) begin
    bin_4 <= bin_3;
    bin_5 <= bin_4;
    take_6 <= hit_6;
    take_7 <= !hit_6 & hit_7;
    take_8 <= !hit_6 & !hit_7 & hit_8;
    for (int m = 0; m < TAPS; m++) begin
      take_ram[m] <= !hit_6 & !hit_7 & !hit_8 & (tap_pipe[4] == 2'(m));
    end
  end

  always_comb begin
    base = ({64{take_6}} & write_data) | ({64{take_7}} & data_7) | ({64{take_8}} & data_8);
    for (int m = 0; m < TAPS; m++) begin
      base = base | ({64{take_ram[m]}} & ram_word[m]);
    end
  end

  // Accumulate
  assign sum_i = 27'($signed(base[25:0])) + 27'(corr_i_5);
  assign sum_q = 27'($signed(base[51:26])) + 27'(corr_q_5);
  assign count = base[63:53] + 1'b1;
  assign next_word = {count, 1'b0, saturate_26(sum_q), saturate_26(sum_i)};

  // Write stage, also used by the clear, which writes the three RAMs together
  assign next_write = clearing | valid_pipe[5];
  assign next_address = clearing ? clear_address : bin_5;

  for (genvar m = 0; m < TAPS; m++) begin : g_select
    assign next_select[m] = clearing | (valid_pipe[5] & (tap_pipe[5] == 2'(m)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
      written_7 <= 1'b0;
    end else begin
      write_select <= next_select;
      written_7 <= (write_select != '0);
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

  // Done once the last write of the last pass is in the RAM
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
