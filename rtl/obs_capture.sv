// Observation capture from the FIFO into the two 256x64 banks. After ctrl_obs_start the FIFO output
// of the next cfg_obs_delay cycles is dropped, and the 1024 samples after that are stored two a word,
// word i in bank i mod 2 at address i / 2. The capture ends early with obs_capture_error on an
// observation reset and with obs_capture_gap on a gap bit in any stored sample after the first, and
// ctrl_obs_abort or the core reset end it silently. An align read returns its sample two cycles later.
module obs_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rd_valid,
  input  logic [28:0] fifo_rd_data,
  output logic        fifo_rd_en,
  input  logic        obs_in_reset,
  input  logic        ctrl_obs_start,
  input  logic        ctrl_obs_abort,
  input  logic [7:0]  cfg_obs_delay,
  output logic        obs_capture_done,
  output logic        obs_capture_error,
  output logic        obs_capture_gap,
  input  logic        align_obs_re,
  input  logic [9:0]  align_obs_index,
  output logic [27:0] obs_sample
);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    STORING
  } state_t;

  state_t      state;
  logic [7:0]  delay_count;
  logic [9:0]  sample_count;
  logic        store;
  logic        gap;

  assign fifo_rd_en = 1'b1;
  assign store = (state == STORING) & fifo_rd_valid & ~ctrl_obs_abort;
  assign gap = store & fifo_rd_data[28] & (sample_count != 10'd0);

  // Capture sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      delay_count <= '0;
      sample_count <= '0;
      obs_capture_error <= 1'b0;
      obs_capture_gap <= 1'b0;
    end else begin
      obs_capture_error <= 1'b0;
      obs_capture_gap <= 1'b0;
      if (ctrl_obs_start) begin
        delay_count <= cfg_obs_delay;
        sample_count <= '0;
        if (cfg_obs_delay == 8'd0) begin
          state <= STORING;
        end else begin
          state <= WAITING;
        end
      end else if (state != IDLE && obs_in_reset) begin
        state <= IDLE;
        obs_capture_error <= 1'b1;
      end else if (ctrl_obs_abort) begin
        state <= IDLE;
      end else if (state == WAITING) begin
        delay_count <= delay_count - 8'd1;
        if (delay_count == 8'd1) begin
          state <= STORING;
        end
      end else if (store) begin
        sample_count <= sample_count + 10'd1;
        if (gap) begin
          state <= IDLE;
          obs_capture_gap <= 1'b1;
        end else if (sample_count == 10'd1023) begin
          state <= IDLE;
        end
      end
    end
  end

  // Word assembly and write, registered before the banks
  logic [27:0] first_sample;
  logic        write_enable;
  logic        write_last;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (store && !sample_count[0]) begin
      first_sample <= fifo_rd_data[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_last <= 1'b0;
      obs_capture_done <= 1'b0;
    end else begin
      write_enable <= store & sample_count[0];
      write_last <= store & ~gap & (sample_count == 10'd1023);
      obs_capture_done <= write_enable & write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (store && sample_count[0]) begin
      write_bank <= sample_count[1];
      write_address <= sample_count[9:2];
      write_data <= {4'd0, fifo_rd_data[27:0], 4'd0, first_sample};
    end
  end

  // Bank ports. A capture write wins over an align read of the same bank.
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_rdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_address[b] = align_obs_index[9:2];
      if (write_enable && write_bank == b[0]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_address[b] = write_address;
      end else if (align_obs_re && align_obs_index[1] == b[0]) begin
        bank_ce[b] = 1'b1;
      end
    end
  end

  sram_sp_256x64 u_obs_ram_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  sram_sp_256x64 u_obs_ram_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  // Read register beside each bank, then the sample select
  logic [55:0] bank_read [2];
  logic [1:0]  read_select [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] <= {bank_rdata[b][59:32], bank_rdata[b][27:0]};
    end
    read_select[0] <= align_obs_index[1:0];
    read_select[1] <= read_select[0];
  end

  always_comb begin
    if (read_select[1][0]) begin
      obs_sample = bank_read[read_select[1][1]][55:28];
    end else begin
      obs_sample = bank_read[read_select[1][1]][27:0];
    end
  end

endmodule
