// Lookup copy: one 256 x 128 SRAM, written by the smoothing engine and read by one lookup lane.
module kde_lookup_bank (
  input  logic          clk,
  input  logic          we,
  input  logic [7:0]    waddr,
  input  logic [127:0]  wdata,
  input  logic          re,
  input  logic [7:0]    raddr,
  output logic [127:0]  rdata
);

  // PORT SHARING
  // A write takes the port over a read in the same cycle, and that read returns the written word's old value.
  logic       enable;
  logic [7:0] address;

  assign enable = we | re;
  assign address = we ? waddr : raddr;

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
