// The update's dividers for e = acc / count and R against the model's quotients
module unit_divider_tb;

  localparam int CASES = 1024;
  localparam int E_STEPS = 8;
  localparam int R_STEPS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [103:0] vectors [CASES];
  logic         start = 1'b0;
  logic         use_r = 1'b0;
  logic [25:0]  magnitude = '0;
  logic [10:0]  count = 11'd1;
  logic [32:0]  numerator = '0;
  logic [32:0]  distance = 33'd1;
  logic         done;
  logic         overflow;
  logic [23:0]  quotient;

`ifdef SHARED_DIVIDER
  // One divider, with the operands placed and the step count given per use
  logic [46:0] dividend;
  logic [32:0] divisor;

  assign dividend = use_r ? {numerator, 14'd0} : {13'd0, magnitude, 8'd0};
  assign divisor = use_r ? distance : 33'(count);

  divider_radix4 #(
    .DIVIDEND_WIDTH (47),
    .DIVISOR_WIDTH  (33),
    .QUOTIENT_WIDTH (24)
  ) u_divide (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .steps    (use_r ? 4'(R_STEPS) : 4'(E_STEPS)),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (done),
    .overflow (overflow),
    .quotient (quotient)
  );
`else
  // Release 2.1's two dividers of one lane
  logic        e_done;
  logic        e_overflow;
  logic [15:0] e_quotient;
  logic        r_done;
  logic        r_overflow;
  logic [23:0] r_quotient;

  divider_radix4 #(
    .DIVIDEND_WIDTH (26),
    .DIVISOR_WIDTH  (11),
    .QUOTIENT_WIDTH (16)
  ) u_divide_e (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start & !use_r),
    .dividend (magnitude),
    .divisor  (count),
    .done     (e_done),
    .overflow (e_overflow),
    .quotient (e_quotient)
  );

  divider_radix4 #(
    .DIVIDEND_WIDTH (47),
    .DIVISOR_WIDTH  (33),
    .QUOTIENT_WIDTH (24)
  ) u_divide_r (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start & use_r),
    .dividend ({numerator, 14'd0}),
    .divisor  (distance),
    .done     (r_done),
    .overflow (r_overflow),
    .quotient (r_quotient)
  );

  assign done = use_r ? r_done : e_done;
  assign overflow = use_r ? r_overflow : e_overflow;
  assign quotient = use_r ? r_quotient : 24'(e_quotient);
`endif

  int errors = 0;
  int checked = 0;

  task automatic fail(input string message);
    $display("UNIT FAIL %s", message);
    errors++;
  endtask

  initial begin
    string path;
    int lines;
    logic [3:0]  kind;
    logic [35:0] operand;
    logic [35:0] divisor_value;
    logic [23:0] expected_quotient;
    logic [3:0]  expected_overflow;
    int cycles;
    int steps;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("UNIT FAIL divider: no +vectors=FILE");
      $finish;
    end
    for (int i = 0; i < CASES; i++)
      vectors[i] = 'x;
    $readmemh(path, vectors);
    lines = 0;
    while (lines < CASES && !$isunknown(vectors[lines]))
      lines++;
    if (lines == 0) begin
      $display("UNIT FAIL divider: no vectors in %s", path);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int i = 0; i < lines; i++) begin
      {kind, operand, divisor_value, expected_quotient, expected_overflow} = vectors[i];
      use_r = kind[0];
      magnitude = operand[25:0];
      count = divisor_value[10:0];
      numerator = operand[32:0];
      distance = divisor_value[32:0];
      steps = use_r ? R_STEPS : E_STEPS;

      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < 40) begin
        @(negedge clk);
        cycles++;
      end

      // Sharing must not add a cycle, so done is expected steps + 1 cycles after the start
      // cycle, as from release 2.1's own dividers
      if (cycles != steps + 1)
        fail($sformatf("divider: case %0d took %0d cycles to done, expected %0d", i, cycles, steps + 1));
      if (overflow !== expected_overflow[0])
        fail($sformatf("divider: %s of %h by %h gives overflow %b, expected %b", use_r ? "R" : "e",
                       operand, divisor_value, overflow, expected_overflow[0]));
      else if (!overflow && (use_r ? quotient : 24'(quotient[15:0])) !== expected_quotient)
        fail($sformatf("divider: %s of %h by %h gives %h, expected %h", use_r ? "R" : "e", operand,
                       divisor_value, use_r ? quotient : 24'(quotient[15:0]), expected_quotient));
      checked++;
      @(negedge clk);
    end

    if (errors == 0)
      $display("UNIT PASS divider, %0d divisions", checked);
    else
      $display("UNIT FAIL divider, %0d of %0d divisions wrong", errors, checked);
    $finish;
  end

endmodule
