`timescale 1ns/1ps

// Four-state reset bench: no control output may stay unknown after the resets, from power-up and after a scan shift
module reset_x_tb;

  localparam int CORE_HALF_PS = 452;
  localparam int OBS_HALF_PS = 2713;
  localparam int APB_HALF_PS = 5000;
  localparam int SHIFT_HALF_PS = 5000;
  localparam int RESET_APB_CYCLES = 8;
  localparam int CHECK_APB_CYCLES = 40;
  localparam int SHIFT_CYCLES = 600;

  // Clocks, each with its own half period so that the shift can run them all at 100 MHz
  int core_half_ps = CORE_HALF_PS;
  int obs_half_ps = OBS_HALF_PS;
  int apb_half_ps = APB_HALF_PS;
  logic core_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(core_half_ps / 1000.0) core_clk = ~core_clk;
  always #(obs_half_ps / 1000.0) obs_clk = ~obs_clk;
  always #(apb_half_ps / 1000.0) apb_clk = ~apb_clk;

  // Ports
  logic        core_rst_n = 1'b0;
  logic        obs_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [31:0] tx_in_tdata = '0;
  logic        tx_in_tvalid = 1'b0;
  logic        frame_strobe = 1'b0;
  logic [31:0] tx_out_tdata;
  logic        tx_out_tvalid;
  logic [31:0] obs_tdata = '0;
  logic        obs_tvalid = 1'b0;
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
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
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

  // Output checks
  string phase = "";
  logic  checking = 1'b0;
  int    failures = 0;
  int    samples = 0;
  int    shown [string];

  // The first three failures of each signal in each phase are printed
  task automatic report(string signal, string problem);
    string key = {phase, signal};
    failures++;
    if (!shown.exists(key))
      shown[key] = 0;
    if (shown[key] < 3)
      $display("RESET X FAIL %s: %s %s at %0.1f ns", phase, signal, problem, $realtime);
    shown[key]++;
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(tx_out_tvalid))
        report("tx_out_tvalid", "is unknown after reset");
      else if (tx_out_tvalid)
        report("tx_out_tvalid", "is high with no valid input");
    end
  end

  // tx_out_tdata may stay unknown until a valid sample has passed, so it is not judged
  always @(posedge apb_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(apb_pready))
        report("apb_pready", "is unknown after reset");
      else if (apb_pready)
        report("apb_pready", "is high with no access");
      if ($isunknown(apb_pslverr))
        report("apb_pslverr", "is unknown after reset");
      if ($isunknown(irq))
        report("irq", "is unknown after reset");
      else if (irq)
        report("irq", "is high with every cause disabled");
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("is unknown after reset with scan_en low (%b)", scan_out));
    end
  end

  // Resets with every clock running, released one domain at a time
  task automatic reset_and_check(string name);
    phase = name;
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (RESET_APB_CYCLES) @(negedge apb_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge apb_clk);
    obs_rst_n = 1'b1;
    repeat (2) @(negedge apb_clk);
    apb_rst_n = 1'b1;

    checking = 1'b1;
    repeat (CHECK_APB_CYCLES) @(negedge apb_clk);
    checking = 1'b0;
    $display("RESET X %s: checked %0d APB cycles, %0d failures so far", name, CHECK_APB_CYCLES, failures);
  endtask

  // Shift random data with every clock at the shift period, and random traffic on the functional inputs
  task automatic scan_shift();
    core_half_ps = SHIFT_HALF_PS;
    obs_half_ps = SHIFT_HALF_PS;
    apb_half_ps = SHIFT_HALF_PS;
    @(negedge apb_clk);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge core_clk);
      scan_in = $urandom;
      tx_in_tdata = $urandom;
      tx_in_tvalid = $urandom;
      frame_strobe = $urandom;
      obs_tdata = $urandom;
      obs_tvalid = $urandom;
    end
    @(negedge core_clk);
    scan_en = 1'b0;
    scan_in = '0;
    tx_in_tdata = '0;
    tx_in_tvalid = 1'b0;
    frame_strobe = 1'b0;
    obs_tdata = '0;
    obs_tvalid = 1'b0;
    core_half_ps = CORE_HALF_PS;
    obs_half_ps = OBS_HALF_PS;
    apb_half_ps = APB_HALF_PS;
  endtask

  initial begin
    reset_and_check("from power-up");
    scan_shift();
    reset_and_check("after a scan shift");

    if (failures == 0) begin
      $display("RESET X PASS (%0d APB samples)", samples);
    end else begin
      $error("RESET X FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
