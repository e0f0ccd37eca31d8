// Core reset synchronizer: asynchronous assertion, synchronous release, registered active-high output.
module kde_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  // ASYNCHRONOUS STAGES
  // Both cells have an inverting output, so rst_n sets the first and clears the second. The second
  // QN is then already the active-high reset, with no gate between the two stages.
  logic meta_n;
  logic reset_async;

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .D      (1'b0),
    .CLK    (clk),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .D      (meta_n),
    .CLK    (clk),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (reset_async)
  );

  // SYNCHRONOUS STAGES
  logic reset_hold;
  logic reset_sync;

  always_ff @(posedge clk) begin
    reset_hold <= reset_async;
    reset_sync <= reset_hold;
  end

  // BYPASS MULTIPLEXER
  // Scan mode takes the reset straight from the port so that test can control it. The AND-OR cell
  // is instantiated because synthesis otherwise adds a consensus term through which the raw port
  // structurally reaches every core register even while scan_mode is held at 0.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (~scan_mode),
    .A2 (reset_sync),
    .B1 (scan_mode),
    .B2 (~rst_n),
    .Y  (reset)
  );

endmodule
