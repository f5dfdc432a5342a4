// APB4 register slave. Every access is decoded in its first access cycle and completes
// from flops one or more cycles later, because the port budgets leave no room for a path
// from the APB inputs to PREADY or PRDATA. Writes of (core) registers, START and table
// writes wait for the core's acknowledge, and an error there ends the access with PSLVERR.
module apb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        regs_req,
  output logic [1:0]  regs_req_kind,
  output logic [9:0]  regs_req_index,
  output logic [31:0] regs_req_data,
  input  logic        sync_req_done,
  input  logic        sync_req_error,

  input  logic        sync_ev_valid,
  input  logic [2:0]  sync_ev_flags,
  input  logic [3:0]  sync_ev_error_code,
  input  logic [5:0]  sync_ev_lag,
  input  logic [3:0]  sync_ev_phase,
  input  logic [31:0] sync_ev_gain,
  input  logic [31:0] sync_ev_peak,
  input  logic        sync_busy,
  input  logic        sync_update_ready,
  input  logic        sync_init_done,
  input  logic        sync_core_in_reset
);

  localparam logic [1:0] KIND_REG = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

  localparam logic [31:0] ID_VALUE = 32'h4450_4431;

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CTRL = 10'h001;
  localparam logic [9:0] INDEX_STATUS = 10'h002;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'h003;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] INDEX_ENV_SHIFT = 10'h005;
  localparam logic [9:0] INDEX_OBS_DELAY = 10'h006;
  localparam logic [9:0] INDEX_ALPHA = 10'h007;
  localparam logic [9:0] INDEX_MU = 10'h008;
  localparam logic [9:0] INDEX_SECANT_THRESH = 10'h009;
  localparam logic [9:0] INDEX_ENERGY_FLOOR = 10'h00A;
  localparam logic [9:0] INDEX_CORR_FLOOR = 10'h00B;
  localparam logic [9:0] INDEX_GAIN_WINDOW = 10'h00C;
  localparam logic [9:0] INDEX_RESULT_LAG = 10'h010;
  localparam logic [9:0] INDEX_RESULT_GAIN = 10'h011;
  localparam logic [9:0] INDEX_RESULT_PEAK = 10'h012;

  // Register defaults of the (core) registers
  localparam logic        DEFAULT_ENABLE = 1'b0;
  localparam logic [4:0]  DEFAULT_ENV_SHIFT = 5'd25;
  localparam logic [7:0]  DEFAULT_OBS_DELAY = 8'd40;
  localparam logic [15:0] DEFAULT_ALPHA = 16'h8000;
  localparam logic [15:0] DEFAULT_MU = 16'h2000;
  localparam logic [31:0] DEFAULT_SECANT_THRESH = 32'd16;
  localparam logic [31:0] DEFAULT_ENERGY_FLOOR = 32'd1;
  localparam logic [31:0] DEFAULT_CORR_FLOOR = 32'd1;
  localparam logic [31:0] DEFAULT_GAIN_WINDOW = 32'h7FFF_0800;

  // APB side copies of the (core) registers
  logic        enable;
  logic [4:0]  env_shift;
  logic [7:0]  obs_delay;
  logic [15:0] alpha;
  logic [15:0] mu;
  logic [31:0] secant_thresh;
  logic [31:0] energy_floor;
  logic [31:0] corr_floor;
  logic [31:0] gain_window;

  // Local registers
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        status_error;
  logic [3:0]  status_error_code;
  logic [5:0]  result_lag;
  logic [3:0]  result_phase;
  logic [31:0] result_gain;
  logic [31:0] result_peak;

  // Access decode
  logic [9:0]  index;
  logic [31:0] byte_mask;
  logic        access;
  logic        is_table;
  logic        is_core_reg;
  logic [31:0] current;
  logic [31:0] merged;
  logic [31:0] read_data;
  logic        read_error;

  assign index = apb_paddr[11:2];
  assign byte_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign access = apb_psel && apb_penable && !apb_pready && !regs_req;
  assign is_table = (index[9:8] == 2'b01) && (index[7:6] != 2'b11);
  assign merged = (current & ~byte_mask) | (apb_pwdata & byte_mask);

  always_comb begin
    case (index)
      INDEX_ENV_SHIFT,
      INDEX_OBS_DELAY,
      INDEX_ALPHA,
      INDEX_MU,
      INDEX_SECANT_THRESH,
      INDEX_ENERGY_FLOOR,
      INDEX_CORR_FLOOR,
      INDEX_GAIN_WINDOW: is_core_reg = 1'b1;
      default: is_core_reg = 1'b0;
    endcase
  end

  always_comb begin
    read_error = 1'b0;
    case (index)
      INDEX_ID: current = ID_VALUE;
      INDEX_CTRL: current = {31'd0, enable};
      INDEX_STATUS: current = {24'd0, status_error_code, status_error, sync_init_done, sync_update_ready, sync_busy};
      INDEX_IRQ_STATUS: current = {29'd0, irq_status};
      INDEX_IRQ_ENABLE: current = {29'd0, irq_enable};
      INDEX_ENV_SHIFT: current = {27'd0, env_shift};
      INDEX_OBS_DELAY: current = {24'd0, obs_delay};
      INDEX_ALPHA: current = {16'd0, alpha};
      INDEX_MU: current = {16'd0, mu};
      INDEX_SECANT_THRESH: current = secant_thresh;
      INDEX_ENERGY_FLOOR: current = energy_floor;
      INDEX_CORR_FLOOR: current = corr_floor;
      INDEX_GAIN_WINDOW: current = gain_window;
      INDEX_RESULT_LAG: current = {20'd0, result_phase, 2'd0, result_lag};
      INDEX_RESULT_GAIN: current = result_gain;
      INDEX_RESULT_PEAK: current = result_peak;
      default: begin
        current = '0;
        read_error = 1'b1;
      end
    endcase
  end

  assign read_data = read_error ? 32'd0 : current;

  // Transfer control
  logic local_write;
  logic core_done;

  assign local_write = access && apb_pwrite && ((index == INDEX_IRQ_STATUS) || (index == INDEX_IRQ_ENABLE));
  assign core_done = regs_req && sync_req_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      regs_req <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (core_done) begin
        regs_req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= sync_req_error;
      end else if (access && !apb_pwrite) begin
        apb_pready <= 1'b1;
        apb_pslverr <= read_error;
        apb_prdata <= read_data;
      end else if (access && is_table) begin
        if (apb_pstrb == 4'hF) begin
          regs_req <= 1'b1;
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (access && index == INDEX_CTRL) begin
        regs_req <= 1'b1;
      end else if (access && is_core_reg) begin
        regs_req <= 1'b1;
      end else if (access) begin
        apb_pready <= 1'b1;
        apb_pslverr <= read_error;
      end
    end
  end

  // Request payload, held with regs_req
  always_ff @(posedge clk) begin
    if (access && apb_pwrite) begin
      regs_req_index <= index;
      if (is_table) begin
        regs_req_kind <= KIND_TABLE;
        regs_req_data <= apb_pwdata;
      end else if (index == INDEX_CTRL && merged[8]) begin
        regs_req_kind <= KIND_START;
        regs_req_data <= merged;
      end else begin
        regs_req_kind <= KIND_REG;
        regs_req_data <= merged;
      end
    end
  end

  // Copies follow a write only once the core has taken it
  logic core_write;

  assign core_write = core_done && !sync_req_error && (regs_req_kind != KIND_TABLE);

  always_ff @(posedge clk) begin
    if (!rst_n || sync_core_in_reset) begin
      enable <= DEFAULT_ENABLE;
      env_shift <= DEFAULT_ENV_SHIFT;
      obs_delay <= DEFAULT_OBS_DELAY;
      alpha <= DEFAULT_ALPHA;
      mu <= DEFAULT_MU;
      secant_thresh <= DEFAULT_SECANT_THRESH;
      energy_floor <= DEFAULT_ENERGY_FLOOR;
      corr_floor <= DEFAULT_CORR_FLOOR;
      gain_window <= DEFAULT_GAIN_WINDOW;
    end else if (core_write) begin
      case (regs_req_index)
        INDEX_CTRL: enable <= regs_req_data[0];
        INDEX_ENV_SHIFT: env_shift <= regs_req_data[4:0];
        INDEX_OBS_DELAY: obs_delay <= regs_req_data[7:0];
        INDEX_ALPHA: alpha <= regs_req_data[15:0];
        INDEX_MU: mu <= regs_req_data[15:0];
        INDEX_SECANT_THRESH: secant_thresh <= regs_req_data;
        INDEX_ENERGY_FLOOR: energy_floor <= regs_req_data;
        INDEX_CORR_FLOOR: corr_floor <= regs_req_data;
        INDEX_GAIN_WINDOW: gain_window <= regs_req_data;
        default: begin
        end
      endcase
    end
  end

  // Interrupts. An event in the same cycle as a write-one-to-clear stays set.
  logic [2:0] irq_clear;
  logic [2:0] irq_set;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;

  assign irq_clear = (local_write && index == INDEX_IRQ_STATUS && apb_pstrb[0]) ? apb_pwdata[2:0] : 3'd0;
  assign irq_set = sync_ev_valid ? sync_ev_flags : 3'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (local_write && index == INDEX_IRQ_ENABLE && apb_pstrb[0]) ? apb_pwdata[2:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Status arrives with the ready and error events, and the results with READY or an error of the
  // gain checks (codes 1 to 3). The capture errors (4 to 7) end the iteration before the search, so
  // they leave the results of the last iteration that got that far. A START that the core has taken
  // clears the error of the previous iteration.
  logic start_taken;
  logic status_load;
  logic gain_check_error;
  logic results_load;

  assign start_taken = core_done && !sync_req_error && (regs_req_kind == KIND_START);
  assign status_load = sync_ev_valid && (sync_ev_flags[0] || sync_ev_flags[2]);
  assign gain_check_error = sync_ev_flags[2] && (sync_ev_error_code != 4'd0) && (sync_ev_error_code <= 4'd3);
  assign results_load = sync_ev_valid && (sync_ev_flags[0] || gain_check_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_error <= 1'b0;
      status_error_code <= '0;
    end else if (status_load) begin
      status_error <= (sync_ev_error_code != 4'd0);
      status_error_code <= sync_ev_error_code;
    end else if (start_taken) begin
      status_error <= 1'b0;
      status_error_code <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_lag <= '0;
      result_phase <= '0;
      result_gain <= '0;
      result_peak <= '0;
    end else if (results_load) begin
      result_lag <= sync_ev_lag;
      result_phase <= sync_ev_phase;
      result_gain <= sync_ev_gain;
      result_peak <= sync_ev_peak;
    end
  end

endmodule
