// Sequencer and tap tables around the wait for the swap, with discards at its edges
module unit_discard_tb;

  localparam int CAPTURE_CYCLES = 6300;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int WATCH_CYCLES = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Sequencer inputs, driven between edges
  logic        sync_start_req = 1'b0;
  logic        sync_discard = 1'b0;
  logic        cfg_enable = 1'b1;
  logic        fwd_strobe_s1 = 1'b0;
  logic        ref_capture_start = 1'b0;
  logic        ref_capture_done = 1'b0;
  logic        ref_capture_gap = 1'b0;
  logic        obs_capture_done = 1'b0;
  logic        obs_capture_error = 1'b0;
  logic        obs_capture_gap = 1'b0;
  logic        align_search_done = 1'b0;
  logic        gain_done = 1'b0;
  logic        gain_error = 1'b0;
  logic        residual_done = 1'b0;
  logic        update_done = 1'b0;

  // Table inputs
  logic [17:0] fwd_addr_s6 = '0;
  logic        fwd_strobe_s7 = 1'b0;
  logic        upd_we = 1'b0;
  logic [1:0]  upd_tap = '0;
  logic [5:0]  upd_bin = '0;
  logic [31:0] upd_data = '0;

  // Outputs
  logic        ctrl_start_ack;
  logic        ctrl_start_refused;
  logic        ctrl_busy;
  logic        ctrl_update_ready;
  logic        ctrl_ev_ready;
  logic        ctrl_ev_swapped;
  logic        ctrl_ev_error;
  logic [3:0]  ctrl_error_code;
  logic        ctrl_capture_arm;
  logic        ctrl_search_start;
  logic        ctrl_gain_start;
  logic        ctrl_stream_start;
  logic        ctrl_residual_start;
  logic        ctrl_update_start;
  logic        tt_init_done;
  logic        tt_swapped;
  logic [95:0] tt_active_s8;
  logic [95:0] tt_coef_s8;
  logic [5:0]  tt_bin_s8;

  adapt_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sync_start_req      (sync_start_req),
    .sync_discard        (sync_discard),
    .ctrl_start_ack      (ctrl_start_ack),
    .ctrl_start_refused  (ctrl_start_refused),
    .ctrl_busy           (ctrl_busy),
    .ctrl_update_ready   (ctrl_update_ready),
    .ctrl_ev_ready       (ctrl_ev_ready),
    .ctrl_ev_swapped     (ctrl_ev_swapped),
    .ctrl_ev_error       (ctrl_ev_error),
    .ctrl_error_code     (ctrl_error_code),
    .ctrl_result_lag     (),
    .ctrl_result_phase   (),
    .ctrl_result_gain    (),
    .ctrl_result_peak    (),
    .ctrl_en_align       (),
    .ctrl_en_gain        (),
    .ctrl_en_residual    (),
    .ctrl_en_update      (),
    .ctrl_capture_arm    (ctrl_capture_arm),
    .ctrl_obs_start      (),
    .ctrl_obs_abort      (),
    .ctrl_snap_we        (),
    .ctrl_snap_bin       (),
    .ctrl_snap_data      (),
    .ctrl_search_start   (ctrl_search_start),
    .ctrl_gain_start     (ctrl_gain_start),
    .ctrl_stream_start   (ctrl_stream_start),
    .ctrl_residual_start (ctrl_residual_start),
    .ctrl_update_start   (ctrl_update_start),
    .cfg_enable          (cfg_enable),
    .tt_init_done        (tt_init_done),
    .tt_swapped          (tt_swapped),
    .tt_active_s8        (tt_active_s8),
    .tt_bin_s8           (tt_bin_s8),
    .fwd_strobe_s1       (fwd_strobe_s1),
    .ref_capture_start   (ref_capture_start),
    .ref_capture_done    (ref_capture_done),
    .ref_capture_gap     (ref_capture_gap),
    .obs_capture_done    (obs_capture_done),
    .obs_capture_error   (obs_capture_error),
    .obs_capture_gap     (obs_capture_gap),
    .align_search_done   (align_search_done),
    .align_lag           (6'd17),
    .align_phase         (4'd8),
    .align_peak          (52'h123456789ABCD),
    .gain_done           (gain_done),
    .gain_error          (gain_error),
    .gain_error_code     (4'd0),
    .gain_big_i          (16'h2000),
    .gain_big_q          (16'h0000),
    .residual_done       (residual_done),
    .update_done         (update_done)
  );

  tap_tables u_tables (
    .clk               (clk),
    .rst_n             (rst_n),
    .fwd_addr_s6       (fwd_addr_s6),
    .fwd_strobe_s7     (fwd_strobe_s7),
    .cfg_enable        (cfg_enable),
    .tt_coef_s8        (tt_coef_s8),
    .tt_active_s8      (tt_active_s8),
    .tt_bin_s8         (tt_bin_s8),
    .ctrl_swap_pending (ctrl_update_ready),
    .tt_swapped        (tt_swapped),
    .upd_we            (upd_we),
    .upd_tap           (upd_tap),
    .upd_bin           (upd_bin),
    .upd_data          (upd_data),
    .sync_tbl_req      (1'b0),
    .sync_tbl_tap      (2'd0),
    .sync_tbl_bin      (6'd0),
    .sync_tbl_data     (32'd0),
    .tt_tbl_done       (),
    .tt_init_done      (tt_init_done)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("UNIT FAIL %s", message);
    errors++;
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  int waited;

  task automatic give_up(input string what);
    fail($sformatf("%s never came", what));
    $display("UNIT FAIL discard, %0d errors", errors);
    $finish;
  endtask

  // A ref argument would make the bench a second driver of the signal, so this is a macro
  `define WAIT_FOR(signal, what) \
    waited = 0; \
    while (!(signal)) begin \
      step(); \
      waited++; \
      if (waited == TIMEOUT_CYCLES) give_up(what); \
    end

  // The units answer their starts a few cycles later. Residual passes are answered one
  // by one, however many the sequencer runs.
  initial forever begin
    step();
    if (ctrl_search_start) begin
      step(5);
      align_search_done = 1'b1;
      step();
      align_search_done = 1'b0;
    end
  end

  initial forever begin
    step();
    if (ctrl_gain_start) begin
      step(5);
      gain_done = 1'b1;
      step();
      gain_done = 1'b0;
    end
  end

  initial forever begin
    step();
    if (ctrl_stream_start) begin
      step(20);
      residual_done = 1'b1;
      step();
      residual_done = 1'b0;
    end
  end

  // The update writes one bin of each tap, and its done pulse comes three cycles after
  // the last write, as the tables require
  logic [31:0] update_value [3];
  logic [5:0]  update_bin [3];

  initial forever begin
    step();
    if (ctrl_update_start) begin
      step(3);
      for (int m = 0; m < 3; m++) begin
        upd_we = 1'b1;
        upd_tap = 2'(m);
        upd_bin = update_bin[m];
        upd_data = update_value[m];
        step();
      end
      upd_we = 1'b0;
      step(3);
      update_done = 1'b1;
      step();
      update_done = 1'b0;
    end
  end

  // Runs an iteration up to the first cycle of the wait, where the call returns
  task automatic run_to_wait(input logic [7:0] tag, input logic [5:0] bin_0, input logic [5:0] bin_1,
                             input logic [5:0] bin_2);
    update_bin[0] = bin_0;
    update_bin[1] = bin_1;
    update_bin[2] = bin_2;
    for (int m = 0; m < 3; m++) begin
      update_value[m] = {8'h5A, tag, 8'(m), 2'b00, update_bin[m]};
    end

    sync_start_req = 1'b1;
    step();
    sync_start_req = 1'b0;
    `WAIT_FOR(ctrl_capture_arm, "the capture arm")
    step(4);
    fwd_strobe_s1 = 1'b1;
    step();
    fwd_strobe_s1 = 1'b0;
    step(CAPTURE_CYCLES);
    ref_capture_done = 1'b1;
    obs_capture_done = 1'b1;
    step();
    ref_capture_done = 1'b0;
    obs_capture_done = 1'b0;
    `WAIT_FOR(ctrl_ev_ready, "READY")
    if (ctrl_update_ready)
      fail("UPDATE_READY is already high in the first cycle of the wait");
  endtask

  // Active coefficient of one bin on every tap, read through stage 8
  task automatic read_active(input logic [5:0] bin_index, output logic [95:0] value);
    fwd_addr_s6 = {bin_index, bin_index, bin_index};
    step(2);
    value = tt_active_s8;
  endtask

  task automatic expect_active(input string label, input logic [5:0] bin_index, input logic [1:0] tap,
                               input logic [31:0] expected);
    logic [95:0] value;
    read_active(bin_index, value);
    if (value[32*tap +: 32] !== expected)
      fail($sformatf("%s: tap %0d bin %0d reads %h on air, expected %h", label, tap, bin_index,
                     value[32*tap +: 32], expected));
  endtask

  // One cycle with a frame strobe at stage 7 and, if asked, a discard beside it
  task automatic strobe(input logic with_discard);
    fwd_strobe_s7 = 1'b1;
    sync_discard = with_discard;
    step();
    fwd_strobe_s7 = 1'b0;
    sync_discard = 1'b0;
  endtask

  // Counts SWAPPED events and checks that BUSY and UPDATE_READY are low at the end
  task automatic watch_end(input string label, input int expected_swaps);
    int swaps = 0;
    for (int t = 0; t < WATCH_CYCLES; t++) begin
      if (ctrl_ev_swapped)
        swaps++;
      step();
    end
    if (swaps != expected_swaps)
      fail($sformatf("%s: SWAPPED raised %0d times, expected %0d", label, swaps, expected_swaps));
    if (ctrl_busy || ctrl_update_ready)
      fail($sformatf("%s: BUSY %0d and UPDATE_READY %0d after the end of the wait", label, ctrl_busy,
                     ctrl_update_ready));
  endtask

  logic [31:0] on_air [3][64];

  task automatic expect_tables(input string label);
    for (int m = 0; m < 3; m++)
      for (int b = 0; b < 64; b++)
        expect_active(label, 6'(b), 2'(m), on_air[m][b]);
  endtask

  task automatic take_update();
    for (int m = 0; m < 3; m++)
      on_air[m][update_bin[m]] = update_value[m];
  endtask

  initial begin
    for (int m = 0; m < 3; m++)
      for (int b = 0; b < 64; b++)
        on_air[m][b] = (m == 0) ? 32'h0000_4000 : 32'd0;

    step(4);
    rst_n = 1'b1;
    `WAIT_FOR(tt_init_done, "the table initialisation")
    step(2);

    // A discard in the first cycle of the wait is not taken, and the next strobe swaps
    run_to_wait(8'h01, 6'd5, 6'd6, 6'd7);
    sync_discard = 1'b1;
    step();
    sync_discard = 1'b0;
    for (int t = 0; t < WATCH_CYCLES; t++) begin
      if (!ctrl_update_ready || !ctrl_busy) begin
        fail($sformatf("discard in the first cycle of the wait: taken, BUSY %0d and UPDATE_READY %0d %0d cycles later",
                       ctrl_busy, ctrl_update_ready, t + 1));
        break;
      end
      step();
    end
    expect_tables("discard in the first cycle of the wait, before the strobe");
    strobe(1'b0);
    take_update();
    watch_end("discard in the first cycle of the wait, strobe", 1);
    expect_tables("discard in the first cycle of the wait, after the strobe");

    // A discard in the swapping strobe's cycle: the swap happens and SWAPPED is raised
    run_to_wait(8'h02, 6'd5, 6'd6, 6'd7);
    step(8);
    strobe(1'b1);
    take_update();
    watch_end("discard in the swapping strobe's cycle", 1);
    expect_tables("discard in the swapping strobe's cycle");
    strobe(1'b0);
    watch_end("strobe after the swap", 0);
    expect_tables("strobe after the swap");

    // A discard in the cycle after the swapping strobe does nothing
    run_to_wait(8'h03, 6'd40, 6'd6, 6'd63);
    step(8);
    strobe(1'b0);
    sync_discard = 1'b1;
    step();
    sync_discard = 1'b0;
    take_update();
    watch_end("discard after the swapping strobe", 1);
    expect_tables("discard after the swapping strobe");

    // A discard later in the wait, one cycle before the strobe, is taken: no swap, and the
    // dropped bins stay off the air when the next update swaps
    run_to_wait(8'h04, 6'd40, 6'd0, 6'd63);
    step(8);
    sync_discard = 1'b1;
    step();
    sync_discard = 1'b0;
    strobe(1'b0);
    watch_end("discard one cycle before the swapping strobe", 0);
    expect_tables("discard one cycle before the swapping strobe");
    run_to_wait(8'h05, 6'd1, 6'd2, 6'd3);
    step(8);
    strobe(1'b0);
    take_update();
    watch_end("update after a discard", 1);
    expect_tables("update after a discard");

    $display("%0d cycles", $time);
    if (errors == 0)
      $display("UNIT PASS discard");
    else
      $display("UNIT FAIL discard, %0d errors", errors);
    $finish;
  end

endmodule
