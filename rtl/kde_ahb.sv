// AHB-Lite slave that forwards every word access to the core registers.
module kde_ahb (
  input  logic        clk,
  input  logic        reset,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        req_start,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,
  input  logic        req_error,
  input  logic [31:0] req_rdata,
  input  logic        core_in_reset
);

  // ADDRESS PHASE
  logic capture;
  logic local_error;

  assign capture     = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign local_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | core_in_reset;

  always_ff @(posedge clk) begin
    if (capture) begin
      req_write <= ahb_hwrite;
      req_addr  <= ahb_haddr;
    end
  end

  // Write data is valid from the first data-phase cycle, when req_start is high.
  assign req_wdata = ahb_hwdata;

  // DATA PHASE
  // hreadyout and hresp encode the phase: (1,0) free or OKAY, (0,0) waiting for the core,
  // (0,1) first ERROR cycle, (1,1) second ERROR cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      req_start     <= 1'b0;
    end else begin
      req_start <= 1'b0;

      if (ahb_hreadyout) begin
        if (capture) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= local_error;
          req_start     <= ~local_error;
        end else begin
          ahb_hresp <= 1'b0;
        end
      end else if (ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else if (req_done) begin
        ahb_hreadyout <= ~req_error;
        ahb_hresp     <= req_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      ahb_hrdata <= 32'd0;
    else if (!ahb_hreadyout && !ahb_hresp && req_done && !req_error)
      ahb_hrdata <= req_rdata;
  end

endmodule
