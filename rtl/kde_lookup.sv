// Lookup lanes: read each pixel's density code from its own copy and flag it against the segment threshold.
module kde_lookup (
  input  logic          clk,
  input  logic          reset,
  input  logic          in_valid,       // R3 stage, beat of an accepted replay
  input  logic          in_first,
  input  logic          in_last,
  input  logic [15:0]   in_tag,
  input  logic [15:0]   in_addr,        // 2 x {seg, z, y[2:1]}
  input  logic [7:0]    in_byte,        // 2 x {y[0], x}
  input  logic [5:0]    in_seg,
  input  logic [47:0]   thresholds,     // 8 x 6
  output logic [1:0]    copy_re,
  output logic [15:0]   copy_raddr,
  input  logic [255:0]  copy_rdata,     // 2 x 128, copy p serves pixel p
  output logic          flg_valid,
  output logic          flg_first,
  output logic          flg_last,
  output logic [1:0]    flg_flag,
  output logic [15:0]   flg_code,
  output logic [5:0]    flg_seg,
  output logic [15:0]   flg_tag
);

  // COPY READ PORTS
  assign copy_re = {2{in_valid}};
  assign copy_raddr = in_addr;

  // READ STAGE
  // These fields wait one cycle beside the SRAM access.
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [15:0] read_tag;
  logic [7:0]  read_byte;
  logic [5:0]  read_seg;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      read_first <= in_first;
      read_last <= in_last;
      read_tag <= in_tag;
      read_byte <= in_byte;
      read_seg <= in_seg;
    end
  end

  // BYTE SELECT AND COMPARE
  logic [7:0] code [2];
  logic [5:0] threshold [2];
  logic [1:0] below;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      code[p] = copy_rdata[128*p + 8*read_byte[4*p +: 4] +: 8];
      threshold[p] = thresholds[6*read_seg[3*p +: 3] +: 6];
      below[p] = code[p][7:2] < threshold[p];
    end
  end

  // R4 FLAG REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      flg_valid <= 1'b0;
      flg_first <= 1'b0;
      flg_last <= 1'b0;
    end else begin
      flg_valid <= read_valid;
      flg_first <= read_valid & read_first;
      flg_last <= read_valid & read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      flg_flag <= below;
      flg_code <= {code[1], code[0]};
      flg_seg <= read_seg;
      flg_tag <= read_tag;
    end
  end

endmodule
