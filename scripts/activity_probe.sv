// Counts the clock edges at which an enable is high, over the whole run and over a window of it.
module activity_probe (
  input logic clk,
  input logic enable
);
  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned window_cycles = 0;
  longint unsigned window_enabled = 0;
  longint unsigned unknown = 0;
  real             from_ns = 22409.0;
  real             to_ns = 73254.0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  // An unknown enable counts as low and is reported apart
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      enabled <= enabled + 1;
    if (enable !== 1'b0 && enable !== 1'b1)
      unknown <= unknown + 1;
    if ($realtime >= from_ns && $realtime < to_ns) begin
      window_cycles <= window_cycles + 1;
      if (enable === 1'b1)
        window_enabled <= window_enabled + 1;
    end
  end

  final
    $display("ACTIVITY %m cycles %0d enabled %0d window_cycles %0d window_enabled %0d unknown %0d window %0.1f %0.1f",
             cycles, enabled, window_cycles, window_enabled, unknown, from_ns, to_ns);
endmodule

// SRAM MACROS
bind fakeram_256x64 activity_probe u_activity (.clk(clk), .enable(ce_in));
bind fakeram_256x128 activity_probe u_activity (.clk(clk), .enable(ce_in));
bind fakeram7_128x64 activity_probe u_activity (.clk(clk), .enable(ce_in));
bind fakeram7_256x32 activity_probe u_activity (.clk(clk), .enable(ce_in));

// CLOCK GATES OF THE NETLIST
// The probe reads the gate's own latch, so that the share is that of the edges it lets through.
`ifdef ACTIVITY_GATES
bind ICGx1_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx1_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx2_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx2_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx2p67DC_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx2p67DC_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx3_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx3_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx4DC_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx4DC_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx4_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx4_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx5_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx5_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx5p33DC_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx5p33DC_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx6p67DC_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx6p67DC_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx8DC_ASAP7_75t_L activity_probe u_activity (.clk(CLK), .enable(enable_latched));
bind ICGx8DC_ASAP7_75t_SL activity_probe u_activity (.clk(CLK), .enable(enable_latched));
`endif
