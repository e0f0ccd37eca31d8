// Accumulator: steers each pair to the four bank update units and tracks frame closes.
module kde_accum #(
  parameter int DEPTH = 16,
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_set,
  input  logic         in_close,
  input  logic [11:0]  in_bin0,
  input  logic [11:0]  in_bin1,
  output logic         room,
  output logic         empty,
  output logic         closed,
  output logic         closed_set,
  output logic [127:0] seg_pixels,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [3:0]   bank_set,
  output logic [31:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [511:0] bank_rdata
);

  // BIN FIELDS
  logic [1:0] bank0;
  logic [1:0] bank1;

  assign bank0 = in_bin0[3:2];
  assign bank1 = in_bin1[3:2];

  // UPDATE UNITS
  logic [3:0] unit_room;
  logic [3:0] unit_idle;
  logic [3:0] unit_drained;
  logic [3:0] unit_drained_set;

  // Every unit takes the close marker, also without an increment from the closing pair.
  for (genvar b = 0; b < 4; b++) begin : g_unit
    logic [1:0] pixel;
    logic       push;

    assign pixel[0] = in_valid && bank0 == 2'(b);
    assign pixel[1] = in_valid && bank1 == 2'(b);
    assign push     = |pixel | (in_valid & in_close);

    kde_accum_unit #(
      .DEPTH   (DEPTH),
      .ENTRIES (ENTRIES)
    ) u_unit (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .push              (push),
      .push_pixel        (pixel),
      .push_key0         ({in_bin0[11:4], in_bin0[1:0]}),
      .push_key1         ({in_bin1[11:4], in_bin1[1:0]}),
      .push_close        (in_close),
      .push_set          (in_set),
      .room_next         (unit_room[b]),
      .idle              (unit_idle[b]),
      .drained           (unit_drained[b]),
      .drained_set       (unit_drained_set[b]),
      .port_ce           (bank_ce[b]),
      .port_we           (bank_we[b]),
      .port_set          (bank_set[b]),
      .port_addr         (bank_addr[8*b +: 8]),
      .port_wdata        (bank_wdata[64*b +: 64]),
      .rdata_set0        (bank_rdata[64*b +: 64]),
      .rdata_set1        (bank_rdata[64*(4+b) +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      room  <= 1'b0;
      empty <= 1'b0;
    end else begin
      room  <= &unit_room;
      empty <= &unit_idle & ~in_valid;
    end
  end

  // FRAME CLOSE
  // A set is closed once every unit has written back its buffer after the close marker.
  logic [3:0] drained0;
  logic [3:0] drained1;
  logic [3:0] done0;
  logic [3:0] done1;
  logic       close0;
  logic       close1;

  assign done0  = drained0 | (unit_drained & ~unit_drained_set);
  assign done1  = drained1 | (unit_drained & unit_drained_set);
  assign close0 = &done0;
  assign close1 = &done1 & ~close0;

  always_ff @(posedge clk) begin
    if (reset) begin
      drained0   <= '0;
      drained1   <= '0;
      closed     <= 1'b0;
      closed_set <= 1'b0;
    end else begin
      drained0   <= close0 ? '0 : done0;
      drained1   <= close1 ? '0 : done1;
      closed     <= close0 | close1;
      closed_set <= close1;
    end
  end

  // SEGMENT PIXEL COUNTS
  logic [2:0]  seg0;
  logic [2:0]  seg1;
  logic [15:0] pixels0 [8];
  logic [15:0] pixels1 [8];

  assign seg0 = in_bin0[11:9];
  assign seg1 = in_bin1[11:9];

  for (genvar s = 0; s < 8; s++) begin : g_seg
    logic [1:0] add;

    assign add = 2'(seg0 == 3'(s)) + 2'(seg1 == 3'(s));

    always_ff @(posedge clk) begin
      if (reset || close0) begin
        pixels0[s] <= '0;
      end else if (in_valid && !in_set) begin
        pixels0[s] <= pixels0[s] + 16'(add);
      end
      if (reset || close1) begin
        pixels1[s] <= '0;
      end else if (in_valid && in_set) begin
        pixels1[s] <= pixels1[s] + 16'(add);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        seg_pixels[16*s +: 16] <= '0;
      end else if (close0) begin
        seg_pixels[16*s +: 16] <= pixels0[s];
      end else if (close1) begin
        seg_pixels[16*s +: 16] <= pixels1[s];
      end
    end
  end

endmodule
