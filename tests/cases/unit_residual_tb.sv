// Residual on one aligned stream, its three accumulator RAMs dumped and checked against the model
module unit_residual_tb;

  localparam int SAMPLES = 1024;
  localparam int TAPS = 3;
  localparam int BINS = 64;
  localparam int CLEAR_WAIT = 72;
  localparam int DONE_TIMEOUT = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic        ctrl_residual_start = 1'b0;
  logic [15:0] gain_g_i = '0;
  logic [15:0] gain_g_q = '0;
  logic [4:0]  cfg_env_shift = '0;
  logic        align_stream_valid = 1'b0;
  logic        align_stream_last = 1'b0;
  logic [27:0] align_stream_y = '0;
  logic [31:0] align_stream_xi = '0;
  logic        residual_done;
  logic        upd_acc_re = 1'b0;
  logic [1:0]  upd_acc_tap = '0;
  logic [5:0]  upd_acc_bin = '0;
  logic [63:0] residual_acc_word;

`ifdef RESIDUAL_PASSES
  // One tap a pass, as align replays the stream: the next pass's first sample is issued four
  // cycles after the last of the one before, and only pass 2 ends with the last flag. A
  // shorter gap (+pass_gap) must fail, because the bypass ignores the tap.
  localparam int PASSES = 3;
  int pass_gap = 3;

  logic [31:0] align_stream_x = '0;
  logic [1:0]  align_stream_tap = '0;

  residual dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ctrl_residual_start (ctrl_residual_start),
    .gain_g_i            (gain_g_i),
    .gain_g_q            (gain_g_q),
    .cfg_env_shift       (cfg_env_shift),
    .align_stream_valid  (align_stream_valid),
    .align_stream_last   (align_stream_last),
    .align_stream_tap    (align_stream_tap),
    .align_stream_y      (align_stream_y),
    .align_stream_xi     (align_stream_xi),
    .align_stream_x      (align_stream_x),
    .residual_done       (residual_done),
    .upd_acc_re          (upd_acc_re),
    .upd_acc_tap         (upd_acc_tap),
    .upd_acc_bin         (upd_acc_bin),
    .residual_acc_word   (residual_acc_word)
  );
`else
  // The three taps side by side in one pass
  localparam int PASSES = 1;
  int pass_gap = 0;

  logic [31:0] align_stream_x0 = '0;
  logic [31:0] align_stream_x1 = '0;
  logic [31:0] align_stream_x2 = '0;

  residual dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ctrl_residual_start (ctrl_residual_start),
    .gain_g_i            (gain_g_i),
    .gain_g_q            (gain_g_q),
    .cfg_env_shift       (cfg_env_shift),
    .align_stream_valid  (align_stream_valid),
    .align_stream_last   (align_stream_last),
    .align_stream_y      (align_stream_y),
    .align_stream_xi     (align_stream_xi),
    .align_stream_x0     (align_stream_x0),
    .align_stream_x1     (align_stream_x1),
    .align_stream_x2     (align_stream_x2),
    .residual_done       (residual_done),
    .upd_acc_re          (upd_acc_re),
    .upd_acc_tap         (upd_acc_tap),
    .upd_acc_bin         (upd_acc_bin),
    .residual_acc_word   (residual_acc_word)
  );
`endif

  logic [155:0] stream [SAMPLES];
  logic [15:0]  config_words [3];
  logic [63:0]  expected [TAPS * BINS];
  logic [63:0]  dumped [TAPS * BINS];
  int           done_pulses = 0;
  int           errors = 0;

  always @(posedge clk)
    if (residual_done)
      done_pulses++;

  task automatic fail(input string message);
    $display("UNIT FAIL %s", message);
    errors++;
  endtask

  task automatic drive_sample(input int n, input int pass, input logic last);
    logic [31:0] x [TAPS];
    {align_stream_y, align_stream_xi, x[0], x[1], x[2]} = stream[n];
    align_stream_valid = 1'b1;
    align_stream_last = last;
`ifdef RESIDUAL_PASSES
    align_stream_tap = 2'(pass);
    align_stream_x = x[pass];
`else
    align_stream_x0 = x[0];
    align_stream_x1 = x[1];
    align_stream_x2 = x[2];
`endif
  endtask

  initial begin
    string stream_path;
    string config_path;
    string expected_path;
    string dump_path;
    int dump;
    int waited;

    if (!$value$plusargs("stream=%s", stream_path) || !$value$plusargs("config=%s", config_path)
        || !$value$plusargs("expected=%s", expected_path) || !$value$plusargs("dump=%s", dump_path)) begin
      $display("UNIT FAIL residual: +stream, +config, +expected and +dump are all needed");
      $finish;
    end
    void'($value$plusargs("pass_gap=%d", pass_gap));
    for (int n = 0; n < SAMPLES; n++)
      stream[n] = 'x;
    for (int i = 0; i < TAPS * BINS; i++)
      expected[i] = 'x;
    config_words[2] = 'x;
    $readmemh(stream_path, stream);
    $readmemh(config_path, config_words);
    $readmemh(expected_path, expected);
    if ($isunknown(stream[SAMPLES - 1]) || $isunknown(config_words[2]) || $isunknown(expected[TAPS * BINS - 1])) begin
      $display("UNIT FAIL residual: a vector file is short or missing");
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // The stream runs twice, so the second run also checks the clear of the first one's words
    for (int round = 0; round < 2; round++) begin
      gain_g_i = config_words[0];
      gain_g_q = config_words[1];
      cfg_env_shift = config_words[2][4:0];
      ctrl_residual_start = 1'b1;
      @(negedge clk);
      ctrl_residual_start = 1'b0;
      repeat (CLEAR_WAIT - 1) @(negedge clk);

      for (int pass = 0; pass < PASSES; pass++) begin
        for (int n = 0; n < SAMPLES; n++) begin
          drive_sample(n, pass, (pass == PASSES - 1) && (n == SAMPLES - 1));
          @(negedge clk);
        end
        align_stream_valid = 1'b0;
        align_stream_last = 1'b0;
        repeat (pass_gap) @(negedge clk);
      end

      waited = 0;
      while (done_pulses == round && waited < DONE_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (done_pulses == round) begin
        $display("UNIT FAIL residual: no residual_done within %0d cycles of the last sample", DONE_TIMEOUT);
        $finish;
      end
      repeat (8) @(negedge clk);
      if (done_pulses != round + 1)
        fail($sformatf("residual: residual_done pulsed %0d times in run %0d", done_pulses - round, round));
    end

    // Every word through the update's read port, which returns it two cycles later
    for (int i = 0; i <= TAPS * BINS; i++) begin
      upd_acc_re = (i < TAPS * BINS);
      upd_acc_tap = 2'(i / BINS);
      upd_acc_bin = 6'(i % BINS);
      @(negedge clk);
      if (i >= 1)
        dumped[i - 1] = residual_acc_word;
    end
    upd_acc_re = 1'b0;

    dump = $fopen(dump_path, "w");
    if (dump == 0) begin
      $display("UNIT FAIL residual: cannot write %s", dump_path);
      $finish;
    end
    for (int i = 0; i < TAPS * BINS; i++) begin
      $fdisplay(dump, "%0d %0d %h", i / BINS, i % BINS, dumped[i]);
      if (dumped[i] !== expected[i])
        fail($sformatf("residual: tap %0d bin %0d holds %h, the model %h", i / BINS, i % BINS, dumped[i],
                       expected[i]));
    end
    $fclose(dump);

    if (errors == 0)
      $display("UNIT PASS residual, %0d words equal to the model", TAPS * BINS);
    else
      $display("UNIT FAIL residual, %0d words differ", errors);
    $finish;
  end

endmodule
