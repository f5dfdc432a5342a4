// Reference capture into the eight 256x128 banks, with the coefficient snapshot in their spare words.
// From the capture strobe on, xr[j] = x[s-2+j] (j = 0 to 6207) is stored four samples a word, word w in
// bank w mod 8 at address w / 8. A snapshot of bin b goes to word 1552 + b, or to word 1620 + b when the
// capture holds that bank in the same cycle, and a location bit per bin remembers which. Align reads
// return two cycles after the request and snapshot reads three. The core reset stops a capture and
// clears the location bits.
module ref_capture #(
  parameter int REF_WORDS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [31:0]              fwd_sample_s1,
  input  logic                     fwd_valid_s1,
  input  logic                     fwd_strobe_s1,
  input  logic                     ctrl_capture_arm,
  output logic                     ref_capture_start,
  output logic                     ref_capture_done,
  output logic                     ref_capture_gap,
  input  logic                     ctrl_snap_we,
  input  logic [5:0]               ctrl_snap_bin,
  input  logic [95:0]              ctrl_snap_data,
  input  logic                     align_ref_re,
  input  logic [10:0]              align_ref_word,
  output logic [128*REF_WORDS-1:0] ref_words,
  input  logic                     upd_snap_re,
  input  logic [5:0]               upd_snap_bin,
  output logic [95:0]              ref_snap_data
);

  localparam int LAST_WORD = 1551;
  localparam logic [7:0] SNAP_ADDRESS = 8'd194;
  localparam logic [7:0] SNAP_ALT_ADDRESS = 8'd202;

  // Three-sample history. With the sample in stage 1 it forms one word.
  logic [31:0] history [1:3];
  logic [3:1]  valid_history;

  always_ff @(posedge clk) begin
    history[1] <= fwd_sample_s1;
    history[2] <= history[1];
    history[3] <= history[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_history <= '0;
    end else begin
      valid_history <= {valid_history[2:1], fwd_valid_s1};
    end
  end

  // Capture sequence
  logic        capturing;
  logic [1:0]  phase;
  logic [10:0] word_count;
  logic        start_now;
  logic        word_ready;

  assign start_now = ctrl_capture_arm & fwd_strobe_s1 & ~capturing;
  assign word_ready = capturing & (phase == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      phase <= '0;
      word_count <= '0;
      ref_capture_start <= 1'b0;
    end else begin
      ref_capture_start <= start_now;
      if (start_now) begin
        capturing <= 1'b1;
        phase <= '0;
        word_count <= '0;
      end else if (capturing) begin
        phase <= phase + 2'd1;
        if (word_ready) begin
          word_count <= word_count + 11'd1;
          if (word_count == 11'(LAST_WORD)) begin
            capturing <= 1'b0;
          end
        end
      end
    end
  end

  // Stream gap. Every stored sample passes here once with its valid flag, the two lead
  // samples included, and the flag is settled when ref_capture_done pulses.
  always_ff @(posedge clk) begin
    if (!rst_n || start_now) begin
      ref_capture_gap <= 1'b0;
    end else if (word_ready && !(fwd_valid_s1 && (&valid_history))) begin
      ref_capture_gap <= 1'b1;
    end
  end

  // Capture write, registered before the banks
  logic         capture_we;
  logic         capture_last;
  logic [7:0]   capture_select;
  logic [7:0]   capture_address;
  logic [127:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_we <= 1'b0;
      capture_select <= '0;
      capture_last <= 1'b0;
      ref_capture_done <= 1'b0;
    end else begin
      capture_we <= word_ready;
      capture_select <= word_ready ? (8'd1 << word_count[2:0]) : 8'd0;
      capture_last <= word_ready & (word_count == 11'(LAST_WORD));
      ref_capture_done <= capture_we & capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      capture_address <= word_count[10:3];
      capture_data <= {fwd_sample_s1, history[1], history[2], history[3]};
    end
  end

  // Snapshot write. The alternate word sits four banks away, so it never
  // meets the capture write that displaced it.
  logic        snap_alternate;
  logic [2:0]  snap_bank;
  logic [63:0] snap_location;
  logic [7:0]  snap_select;
  logic [7:0]  snap_address;
  logic [95:0] snap_data;

  assign snap_alternate = word_ready & (word_count[2:0] == ctrl_snap_bin[2:0]);
  assign snap_bank = snap_alternate ? {~ctrl_snap_bin[2], ctrl_snap_bin[1:0]} : ctrl_snap_bin[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_select <= '0;
      snap_location <= '0;
    end else begin
      snap_select <= ctrl_snap_we ? (8'd1 << snap_bank) : 8'd0;
      if (ctrl_snap_we) begin
        snap_location[ctrl_snap_bin] <= snap_alternate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_snap_we) begin
      snap_data <= ctrl_snap_data;
      if (snap_alternate) begin
        snap_address <= SNAP_ALT_ADDRESS + 8'(ctrl_snap_bin[5:3]) + 8'(ctrl_snap_bin[2]);
      end else begin
        snap_address <= SNAP_ADDRESS + 8'(ctrl_snap_bin[5:3]);
      end
    end
  end

  // Snapshot read request, registered before the banks
  logic       snap_read;
  logic [2:0] snap_read_bank;
  logic [2:0] read_bank;
  logic [7:0] snap_read_select;
  logic [7:0] snap_read_address;

  assign read_bank = snap_location[upd_snap_bin] ? {~upd_snap_bin[2], upd_snap_bin[1:0]} : upd_snap_bin[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_read <= 1'b0;
      snap_read_select <= '0;
    end else begin
      snap_read <= upd_snap_re;
      snap_read_select <= upd_snap_re ? (8'd1 << read_bank) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_snap_re) begin
      snap_read_bank <= read_bank;
      if (snap_location[upd_snap_bin]) begin
        snap_read_address <= SNAP_ALT_ADDRESS + 8'(upd_snap_bin[5:3]) + 8'(upd_snap_bin[2]);
      end else begin
        snap_read_address <= SNAP_ADDRESS + 8'(upd_snap_bin[5:3]);
      end
    end
  end

  // Bank ports. Writes win over reads, although the controller never lets them meet.
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_address [8];
  logic [127:0] bank_wdata [8];
  logic [127:0] bank_rdata [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;

      offset = 3'(b) - align_ref_word[2:0];
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_address[b] = align_ref_word[10:3];
      bank_wdata[b] = snap_select[b] ? {32'd0, snap_data} : capture_data;

      if (capture_select[b]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_address[b] = capture_address;
      end else if (snap_select[b]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_address[b] = snap_address;
      end else if (snap_read_select[b]) begin
        bank_ce[b] = 1'b1;
        bank_address[b] = snap_read_address;
      end else if (align_ref_re && 32'(offset) < REF_WORDS) begin
        bank_ce[b] = 1'b1;
        if (3'(b) < align_ref_word[2:0]) begin
          bank_address[b] = align_ref_word[10:3] + 8'd1;
        end
      end
    end
  end

  sram_sp_256x128 u_ref_ram_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_sp_256x128 u_ref_ram_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_sp_256x128 u_ref_ram_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_sp_256x128 u_ref_ram_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_sp_256x128 u_ref_ram_4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_address[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  sram_sp_256x128 u_ref_ram_5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_address[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  sram_sp_256x128 u_ref_ram_6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_address[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  sram_sp_256x128 u_ref_ram_7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_address[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // Read register beside each bank
  logic [127:0] bank_read [8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] <= bank_rdata[b];
    end
  end

  // Bank order of the words read. A snapshot read comes out as word 0, a
  // cycle later than an align read because its request is registered first.
  logic [2:0] first_bank [2];

  always_ff @(posedge clk) begin
    if (snap_read) begin
      first_bank[0] <= snap_read_bank;
    end else begin
      first_bank[0] <= align_ref_word[2:0];
    end
    first_bank[1] <= first_bank[0];
  end

  always_comb begin
    for (int k = 0; k < REF_WORDS; k++) begin
      ref_words[128*k +: 128] = bank_read[first_bank[1] + 3'(k)];
    end
  end

  assign ref_snap_data = ref_words[95:0];

endmodule
