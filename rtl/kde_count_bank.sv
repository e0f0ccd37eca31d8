// Count bank: one 256x64 macro shared by the accumulator, the smoothing engine and the reset sweep.
module kde_count_bank (
  input  logic        clk,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic        owner_smooth,
  input  logic        acc_ce,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [63:0] acc_wdata,
  input  logic        sm_ce,
  input  logic        sm_we,
  input  logic [7:0]  sm_addr,
  output logic [63:0] rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // Sweep and smoothing only ever write zero.
  always_comb begin
    if (sweep) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = sweep_addr;
    end else if (owner_smooth) begin
      ram_ce   = sm_ce;
      ram_we   = sm_we;
      ram_addr = sm_addr;
    end else begin
      ram_ce   = acc_ce;
      ram_we   = acc_we;
      ram_addr = acc_addr;
    end
  end

  assign ram_wdata = sweep || owner_smooth ? '0 : acc_wdata;

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

endmodule
