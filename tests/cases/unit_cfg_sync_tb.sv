// Register block and crossing with an APB reset that meets an event in its handshake
module unit_cfg_sync_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_RESULT_LAG = 12'h040;
  localparam logic [11:0] ADDR_RESULT_GAIN = 12'h044;
  localparam logic [11:0] ADDR_RESULT_PEAK = 12'h048;

  localparam int EVENT_READY = 0;
  localparam int EVENT_SWAPPED = 1;
  localparam int EVENT_ERROR = 2;

  // Results that the core holds when it raises the event, and the code of the gain window's
  // error, which also writes them
  localparam logic [5:0]  RESULT_LAG = 6'd37;
  localparam logic [3:0]  RESULT_PHASE = 4'd5;
  localparam logic [31:0] RESULT_GAIN = 32'h1234_0567;
  localparam logic [31:0] RESULT_PEAK = 32'h000B_ADF0;
  localparam logic [3:0]  ERROR_CODE = 4'd3;

  localparam int RESET_EDGES = 10;
  localparam int RESET_CYCLES = 4;

  // Clocks at the block's rates. The ratio is not a whole number, so the phase of the two
  // moves from one case to the next.
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.452 core_clk = ~core_clk;

  initial begin
    #0.77;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Resets as their synchronizers give them, from a flop of their own clock. The sequence sets
  // the requests between edges.
  bit   core_reset_on = 1'b1;
  bit   apb_reset_on = 1'b1;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always_ff @(posedge core_clk)
    core_rst_n <= !core_reset_on;

  always_ff @(posedge apb_clk)
    apb_rst_n <= !apb_reset_on;

  // APB port
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  // Between the register block and the crossing
  logic        regs_req;
  logic [1:0]  regs_req_kind;
  logic [9:0]  regs_req_index;
  logic [31:0] regs_req_data;
  logic        sync_req_done;
  logic        sync_req_error;
  logic        sync_ev_valid;
  logic [2:0]  sync_ev_flags;
  logic [3:0]  sync_ev_error_code;
  logic [5:0]  sync_ev_lag;
  logic [3:0]  sync_ev_phase;
  logic [31:0] sync_ev_gain;
  logic [31:0] sync_ev_peak;
  logic        sync_busy;
  logic        sync_update_ready;
  logic        sync_init_done;
  logic        sync_core_in_reset;

  // Core side
  logic        cfg_enable;
  logic [4:0]  cfg_env_shift;
  logic [7:0]  cfg_obs_delay;
  logic [15:0] cfg_alpha;
  logic [15:0] cfg_mu;
  logic [31:0] cfg_secant_thresh;
  logic [31:0] cfg_energy_floor;
  logic [31:0] cfg_corr_floor;
  logic [15:0] cfg_gain_min;
  logic [15:0] cfg_gain_max;
  logic        sync_start_req;
  logic        sync_discard;
  logic        ctrl_start_ack;
  logic        ctrl_start_refused;
  logic        sync_tbl_req;
  logic [1:0]  sync_tbl_tap;
  logic [5:0]  sync_tbl_bin;
  logic [31:0] sync_tbl_data;
  logic        tt_tbl_done;
  logic        tt_init_done;
  logic        ctrl_busy;
  logic        ctrl_update_ready;
  logic        ctrl_ev_ready;
  logic        ctrl_ev_swapped;
  logic        ctrl_ev_error;
  logic [3:0]  ctrl_error_code;
  logic [5:0]  ctrl_result_lag;
  logic [3:0]  ctrl_result_phase;
  logic [31:0] ctrl_result_gain;
  logic [31:0] ctrl_result_peak;

  apb_regs u_apb_regs (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .*
  );

  cfg_sync u_cfg_sync (.*);

  // Core: tables ready 64 cycles after its reset, START and table writes answered in the next
  // cycle, and from the reset on an iteration that the requested event ends, with the levels
  // that change with it
  int init_count;
  int case_kind = EVENT_ERROR;
  int event_request = -1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_count <= 0;
      tt_init_done <= 1'b0;
      ctrl_start_ack <= 1'b0;
      ctrl_start_refused <= 1'b0;
      tt_tbl_done <= 1'b0;
      ctrl_busy <= 1'b1;
      ctrl_update_ready <= (case_kind == EVENT_SWAPPED);
      ctrl_ev_ready <= 1'b0;
      ctrl_ev_swapped <= 1'b0;
      ctrl_ev_error <= 1'b0;
      ctrl_error_code <= '0;
      ctrl_result_lag <= RESULT_LAG;
      ctrl_result_phase <= RESULT_PHASE;
      ctrl_result_gain <= RESULT_GAIN;
      ctrl_result_peak <= RESULT_PEAK;
    end else begin
      if (init_count < 64)
        init_count <= init_count + 1;
      tt_init_done <= (init_count == 64);
      ctrl_start_ack <= sync_start_req;
      ctrl_start_refused <= sync_start_req && ctrl_busy;
      tt_tbl_done <= sync_tbl_req;
      ctrl_ev_ready <= (event_request == EVENT_READY);
      ctrl_ev_swapped <= (event_request == EVENT_SWAPPED);
      ctrl_ev_error <= (event_request == EVENT_ERROR);
      if (event_request == EVENT_SWAPPED || event_request == EVENT_ERROR)
        ctrl_busy <= 1'b0;
      if (event_request == EVENT_SWAPPED)
        ctrl_update_ready <= 1'b0;
      if (ctrl_ev_ready)
        ctrl_update_ready <= 1'b1;
      if (event_request == EVENT_ERROR)
        ctrl_error_code <= ERROR_CODE;
    end
  end

  // Rising edges of irq, seen at the falling edge of apb_clk
  int   irq_rises;
  logic irq_last = 1'b0;

  always @(negedge apb_clk) begin
    if (irq === 1'b1 && irq_last !== 1'b1)
      irq_rises++;
    irq_last = irq;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("UNIT FAIL %s (time %0t)", message, $time);
  endtask

  // One APB transfer, driven at the falling edge
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 200) begin
      @(negedge apb_clk);
      waits++;
    end
    if (waits >= 200)
      fail($sformatf("access to %h never completes", addr));
    if (apb_pslverr !== 1'b0)
      fail($sformatf("access to %h ends with PSLVERR %b", addr, apb_pslverr));
    read_data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'h0, data);
  endtask

  // Both sides reset, then the core inside an iteration that the event is about to end
  task automatic start_case(input int kind);
    case_kind = kind;
    @(negedge apb_clk);
    apb_reset_on = 1'b1;
    @(negedge core_clk);
    core_reset_on = 1'b1;
    repeat (6) @(negedge apb_clk);
    apb_reset_on = 1'b0;
    @(negedge core_clk);
    core_reset_on = 1'b0;
    repeat (20) @(negedge apb_clk);
    write(ADDR_IRQ_ENABLE, 32'h7);
    repeat (4) @(negedge apb_clk);
  endtask

  // The event raised in the given core cycle after an apb_clk edge, and the APB reset falling
  // at the given apb_clk edge after it, as its synchronizer's output. Counting the rises of
  // irq, with every cause enabled before the reset and again in the first access after it, the
  // event must come exactly once: before the reset took hold or after it.
  task automatic run_case(input int kind, input int phase, input int edge_count, input string late,
                          output bit after_reset);
    logic [31:0] bits;
    logic [31:0] status;
    logic [31:0] lag_word;
    logic [31:0] gain_word;
    logic [31:0] peak_word;
    logic [31:0] expected_status;
    int          rises;
    string       name;
    string       where;

    name = (kind == EVENT_READY) ? "READY" : (kind == EVENT_SWAPPED) ? "SWAPPED" : "ERROR";
    where = $sformatf("%s with the APB reset at apb_clk edge %0d after it, phase %0d, %s", name, edge_count, phase,
                      (late == "") ? "no synchronizer late" : {late, " one cycle late"});
    start_case(kind);
    repeat (phase + 1)
      @(negedge core_clk);
    irq_rises = 0;
    event_request = kind;
    @(negedge core_clk);
    event_request = -1;
    repeat (edge_count)
      @(negedge apb_clk);
    apb_reset_on = 1'b1;
    repeat (RESET_CYCLES)
      @(negedge apb_clk);
    apb_reset_on = 1'b0;
    @(negedge apb_clk);

    // First access after the reset, then time for the event to be sent again
    write(ADDR_IRQ_ENABLE, 32'h7);
    repeat (60) @(posedge apb_clk);
    read(ADDR_IRQ_STATUS, bits);
    read(ADDR_STATUS, status);
    read(ADDR_RESULT_LAG, lag_word);
    read(ADDR_RESULT_GAIN, gain_word);
    read(ADDR_RESULT_PEAK, peak_word);
    after_reset = (bits[kind] === 1'b1);
    if (irq_rises != 1)
      fail($sformatf("%s delivered %0d times: %s", name, irq_rises, where));
    if (bits !== 32'(after_reset) << kind)
      fail($sformatf("IRQ_STATUS %h after %s", bits, where));

    // What the event writes shows only where it came after the reset
    expected_status = 32'h4;
    if (kind == EVENT_READY)
      expected_status = 32'h7;
    if (kind == EVENT_ERROR && after_reset)
      expected_status = {24'h0, ERROR_CODE, 4'hC};
    if ((status & 32'hFF) !== expected_status)
      fail($sformatf("STATUS %h after %s, %h expected", status, where, expected_status));
    if (after_reset && kind != EVENT_SWAPPED) begin
      if (lag_word !== {20'h0, RESULT_PHASE, 2'b00, RESULT_LAG} || gain_word !== RESULT_GAIN || peak_word !== RESULT_PEAK)
        fail($sformatf("RESULT registers %h %h %h after %s", lag_word, gain_word, peak_word, where));
    end else if (lag_word !== 32'h0 || gain_word !== 32'h0 || peak_word !== 32'h0) begin
      fail($sformatf("RESULT registers %h %h %h after %s, cleared by the reset", lag_word, gain_word, peak_word, where));
    end

    // Nothing more once the cause is cleared
    rises = irq_rises;
    write(ADDR_IRQ_STATUS, 32'h7);
    repeat (40) @(posedge apb_clk);
    read(ADDR_IRQ_STATUS, bits);
    if (bits !== 32'h0 || irq_rises != rises)
      fail($sformatf("IRQ_STATUS %h and %0d more rises of irq once the cause was cleared, after %s", bits, irq_rises - rises,
                     where));
  endtask

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every synchronizer in turn takes one cycle more, each case with none late first. +late=TEXT
  // keeps the synchronizers whose path holds TEXT.
  initial begin
    string pattern;
    string late [$];
    int    cases;
    int    after_count;
    bit    after_reset;

    if (!$value$plusargs("late=%s", pattern))
      pattern = "";
    late.push_back("");
    #1;
    foreach (sync_late::paths[i]) begin
      if (contains(sync_late::paths[i], pattern))
        late.push_back(sync_late::paths[i]);
    end
    if (late.size() < 2)
      fail($sformatf("no synchronizer path holds \"%s\"", pattern));

    cases = 0;
    foreach (late[l]) begin
      sync_late::late_path = late[l];
      after_count = 0;
      for (int kind = 0; kind < 3; kind++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int edge_count = 1; edge_count <= RESET_EDGES; edge_count++) begin
            run_case(kind, phase, edge_count, late[l], after_reset);
            cases++;
            if (after_reset)
              after_count++;
          end
        end
      end
      $display("%s: %0d events, %0d of them sent again after the APB reset",
               (late[l] == "") ? "no synchronizer late" : {late[l], " one cycle late"}, 6 * RESET_EDGES, after_count);
    end

    if (errors == 0)
      $display("UNIT PASS cfg_sync: %0d events met by an APB reset, each delivered once, with %0d synchronizers late in turn",
               cases, late.size() - 1);
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

endmodule
