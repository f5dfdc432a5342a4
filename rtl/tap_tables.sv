// Three tap tables with their active and pending bits, read by the forward path in every cycle.
// Stage 7 is the register file's own output register and stage 8 holds the selected half, or
// unity on tap 0 and zero on taps 1 and 2 while disabled or initialising. The core reset clears
// the active and pending bits and starts 64 cycles of identity writes, after which tt_init_done
// rises. The write port takes initialisation first, then the update, then a held APB write.
module tap_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] fwd_addr_s6,
  input  logic        fwd_strobe_s7,
  input  logic        cfg_enable,
  output logic [95:0] tt_coef_s8,
  output logic [95:0] tt_active_s8,
  output logic [5:0]  tt_bin_s8,
  input  logic        ctrl_swap_pending,
  output logic        tt_swapped,
  input  logic        upd_we,
  input  logic [1:0]  upd_tap,
  input  logic [5:0]  upd_bin,
  input  logic [31:0] upd_data,
  input  logic        sync_tbl_req,
  input  logic [1:0]  sync_tbl_tap,
  input  logic [5:0]  sync_tbl_bin,
  input  logic [31:0] sync_tbl_data,
  output logic        tt_tbl_done,
  output logic        tt_init_done
);

  localparam logic [31:0] UNITY = 32'h0000_4000;

  // Initialisation. tt_init_done follows the last write by one cycle, because a
  // read at the edge of that write still returns the old word.
  logic [6:0] init_count;
  logic       init_write;

  assign init_write = ~init_count[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      tt_init_done <= 1'b0;
    end else begin
      if (init_write) begin
        init_count <= init_count + 7'd1;
      end
      tt_init_done <= init_count[6];
    end
  end

  // Update write, registered on arrival. The update runs at the west edge, so its
  // request crosses the strip in a cycle of its own before the half select and the
  // write-port multiplexer. A write therefore lands one cycle after upd_we.
  logic        update_we;
  logic [1:0]  update_tap;
  logic [5:0]  update_bin;
  logic [31:0] update_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_we <= 1'b0;
    end else begin
      update_we <= upd_we;
    end
  end

  always_ff @(posedge clk) begin
    update_tap <= upd_tap;
    update_bin <= upd_bin;
    update_data <= upd_data;
  end

  // Held APB write
  logic        apb_valid;
  logic [1:0]  apb_tap;
  logic [5:0]  apb_bin;
  logic [31:0] apb_data;
  logic        apb_go;

  assign apb_go = apb_valid & ~init_write & ~(update_we & (update_tap == apb_tap));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_valid <= 1'b0;
      tt_tbl_done <= 1'b0;
    end else begin
      if (sync_tbl_req) begin
        apb_valid <= 1'b1;
      end else if (apb_go) begin
        apb_valid <= 1'b0;
      end
      tt_tbl_done <= apb_go;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_tbl_req) begin
      apb_tap <= sync_tbl_tap;
      apb_bin <= sync_tbl_bin;
      apb_data <= sync_tbl_data;
    end
  end

  // Read side
  logic [5:0]  address_s7 [3];
  logic [63:0] read_word_s7 [3];
  logic [63:0] active [3];
  logic [63:0] pending [3];
  logic        swap_now;
  logic        override;

  // The swap pulse blocks a second strobe in the next cycle, before the
  // controller has dropped ctrl_swap_pending. ctrl_swap_pending must rise two
  // cycles or more after the last write lands, three after the last upd_we, so
  // that the read feeding the swapped sample already sees it.
  assign swap_now = fwd_strobe_s7 & ctrl_swap_pending & ~tt_swapped;
  assign override = ~cfg_enable | ~tt_init_done;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      address_s7[m] <= fwd_addr_s6[6*m +: 6];
    end
  end

  // Write port of each table
  logic [2:0]  upd_hit;
  logic [2:0]  write_enable;
  logic [5:0]  write_address [3];
  logic [63:0] write_data [3];
  logic [63:0] write_mask [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      upd_hit[m] = update_we & (update_tap == 2'(m));
      write_enable[m] = init_write | upd_hit[m] | (apb_go & (apb_tap == 2'(m)));

      if (init_write) begin
        write_address[m] = init_count[5:0];
        write_data[m] = (m == 0) ? {UNITY, UNITY} : 64'd0;
        write_mask[m] = '1;
      end else if (upd_hit[m]) begin
        write_address[m] = update_bin;
        write_data[m] = {update_data, update_data};
        if (active[m][update_bin]) begin
          write_mask[m] = {32'd0, 32'hFFFF_FFFF};
        end else begin
          write_mask[m] = {32'hFFFF_FFFF, 32'd0};
        end
      end else begin
        write_address[m] = apb_bin;
        write_data[m] = {apb_data, apb_data};
        write_mask[m] = '1;
      end
    end
  end

  sram_2p_64x64 u_tap_ram_0 (
    .clk   (clk),
    .re    (1'b1),
    .raddr (fwd_addr_s6[5:0]),
    .rdata (read_word_s7[0]),
    .we    (write_enable[0]),
    .waddr (write_address[0]),
    .wdata (write_data[0]),
    .wmask (write_mask[0])
  );

  sram_2p_64x64 u_tap_ram_1 (
    .clk   (clk),
    .re    (1'b1),
    .raddr (fwd_addr_s6[11:6]),
    .rdata (read_word_s7[1]),
    .we    (write_enable[1]),
    .waddr (write_address[1]),
    .wdata (write_data[1]),
    .wmask (write_mask[1])
  );

  sram_2p_64x64 u_tap_ram_2 (
    .clk   (clk),
    .re    (1'b1),
    .raddr (fwd_addr_s6[17:12]),
    .rdata (read_word_s7[2]),
    .we    (write_enable[2]),
    .waddr (write_address[2]),
    .wdata (write_data[2]),
    .wmask (write_mask[2])
  );

  // Stage 8: half select, then the override
  logic [31:0] half [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      if (active[m][address_s7[m]] ^ (swap_now & pending[m][address_s7[m]])) begin
        half[m] = read_word_s7[m][63:32];
      end else begin
        half[m] = read_word_s7[m][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      tt_active_s8[32*m +: 32] <= half[m];
      if (!override) begin
        tt_coef_s8[32*m +: 32] <= half[m];
      end else if (m == 0) begin
        tt_coef_s8[32*m +: 32] <= UNITY;
      end else begin
        tt_coef_s8[32*m +: 32] <= 32'd0;
      end
    end
  end

  // Active and pending bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 3; m++) begin
        active[m] <= '0;
        pending[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 3; m++) begin
        if (swap_now) begin
          active[m] <= active[m] ^ pending[m];
          pending[m] <= '0;
        end
        if (upd_hit[m]) begin
          pending[m][update_bin] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tt_bin_s8 <= address_s7[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tt_swapped <= 1'b0;
    end else begin
      tt_swapped <= swap_now;
    end
  end

endmodule
