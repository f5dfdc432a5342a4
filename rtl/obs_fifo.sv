// Eight-entry asynchronous FIFO that carries observation samples from obs_clk to core_clk, with
// Gray pointers through two-flop synchronizers. A written sample shows at rd_valid two to three core
// cycles after its write edge, and there is no full flag because the core reads in every cycle.
// The two sides keep a request and acknowledge link and hold their pointers at zero while it is down,
// so a reset of either domain alone empties both ends.
module obs_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [28:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [28:0] rd_data,
  output logic        rd_wr_in_reset
);

  // Link, read side. The read side asks for the link only after it has seen the
  // write side idle, so a core reset too short for obs_clk to sample still takes
  // the write side down before the link comes back.
  logic link_request;
  logic link_up;
  logic write_idle;
  logic write_idle_seen;

  sync_bit u_idle_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_idle),
    .q     (write_idle_seen)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      link_request <= 1'b0;
      link_up <= 1'b0;
    end else if (!link_request) begin
      link_request <= write_idle_seen;
    end else if (!link_up) begin
      link_up <= ~write_idle_seen;
    end else if (write_idle_seen) begin
      link_request <= 1'b0;
      link_up <= 1'b0;
    end
  end

  assign rd_wr_in_reset = ~link_up;

  // Link, write side
  logic request_seen;
  logic write_active;
  logic write_accept;

  sync_bit u_request_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (link_request),
    .q     (request_seen)
  );

  // The write pointer clears at least one obs_clk cycle after the acknowledge
  // falls, so the read side has left the link before the pointer jumps.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_idle <= 1'b1;
      write_active <= 1'b0;
    end else begin
      write_idle <= ~request_seen;
      write_active <= ~write_idle;
    end
  end

  assign write_accept = wr_en & wr_rst_n & ~write_idle & write_active;

  // Storage and write pointer
  logic [28:0] entry [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;

  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      entry[write_pointer[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!write_active) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Write pointer into the core domain
  logic [3:0] write_gray_seen;

  for (genvar k = 0; k < 4; k++) begin : g_pointer_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[k]),
      .q     (write_gray_seen[k])
    );
  end

  // Read pointer
  logic [3:0] read_pointer;
  logic [3:0] read_next;
  logic [3:0] read_gray;

  assign read_next = read_pointer + 4'd1;
  assign rd_valid = link_up & (read_gray != write_gray_seen);
  assign rd_data = entry[read_pointer[2:0]];

  always_ff @(posedge rd_clk) begin
    if (!link_up) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (rd_en && rd_valid) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
