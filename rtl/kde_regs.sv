// Core-domain configuration and status registers.
module kde_regs #(
  parameter int WIDTH   = 8,
  parameter int LATENCY = 5
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          req_valid,
  input  logic          req_write,
  input  logic [11:0]   req_addr,
  input  logic [31:0]   req_wdata,
  output logic          resp_valid,
  output logic          resp_error,
  output logic [31:0]   resp_rdata,

  output logic          cfg_enable,
  output logic [14:0]   cfg_frame_pairs,
  output logic [35:0]   cfg_gain,
  output logic [127:0]  cfg_fraction,
  output logic [1679:0] cfg_breakpoints,

  input  logic          status_idle,
  input  logic          status_lkp_open,
  input  logic          status_acc_open,
  input  logic          status_replay,
  input  logic [127:0]  seg_pixels,
  input  logic [47:0]   thresholds,

  input  logic          err_acc_length,
  input  logic          err_lkp_length,
  input  logic          err_drop,
  input  logic          err_acc_discard,
  input  logic          err_lkp_discard
);

  localparam logic [15:0] ID_CODE = 16'h4B44;
  localparam int BP_COUNT = 168;          // 8 segments x 3 axes x 7 slots

  // ADDRESS DECODE
  logic [9:0] word;
  logic       aligned;
  logic       hit_id, hit_ctrl, hit_status, hit_error, hit_frame_pairs, hit_dropped;
  logic       hit_gain, hit_fraction, hit_seg_pixels, hit_threshold, hit_bp;
  logic [1:0] gain_index;
  logic [2:0] low_index;                  // FRACTION, SEG_PIXELS and THRESHOLD index
  logic [4:0] bp_group;                   // 3 * segment + axis
  logic [2:0] bp_slot;

  assign word    = req_addr[11:2];
  assign aligned = req_addr[1:0] == 2'b00;

  assign hit_id          = aligned & (word == 10'h000);
  assign hit_ctrl        = aligned & (word == 10'h001);
  assign hit_status      = aligned & (word == 10'h002);
  assign hit_error       = aligned & (word == 10'h003);
  assign hit_frame_pairs = aligned & (word == 10'h004);
  assign hit_dropped     = aligned & (word == 10'h005);
  assign hit_gain        = aligned & (word[9:2] == 8'h02) & (word[1:0] != 2'd3);
  assign hit_fraction    = aligned & (word[9:3] == 7'h02);
  assign hit_seg_pixels  = aligned & (word[9:3] == 7'h04);
  assign hit_threshold   = aligned & (word[9:3] == 7'h06);

  // BP words run from 0x100 to 0x3FC, 24 groups of eight slots with slot 7 unused
  assign bp_group = word[7:3] - 5'd8;
  assign bp_slot  = word[2:0];
  assign hit_bp   = aligned & (word[9:8] == 2'b00) & (word[7:6] != 2'b00) & (bp_slot != 3'd7);

  assign gain_index = word[1:0];
  assign low_index  = word[2:0];

  // WRITE QUALIFICATION
  logic write;
  logic config_open;
  logic frame_pairs_legal;
  logic enable_legal;
  logic write_error;
  logic read_error;

  assign write       = req_valid & req_write;
  assign config_open = status_idle & ~cfg_enable;

  assign frame_pairs_legal = (req_wdata != 32'd0) & (req_wdata <= 32'd16384);
  assign enable_legal      = ~req_wdata[0] | cfg_enable | config_open;

  assign write_error = ~(hit_ctrl & enable_legal)
                     & ~hit_error
                     & ~((hit_frame_pairs & frame_pairs_legal | hit_gain | hit_fraction | hit_bp) & config_open);

  assign read_error = ~(hit_id | hit_ctrl | hit_status | hit_error | hit_frame_pairs | hit_dropped
                      | hit_gain | hit_fraction | hit_seg_pixels | hit_threshold | hit_bp);

  logic write_ctrl, write_error_reg, write_frame_pairs;
  logic [2:0]          write_gain;
  logic [7:0]          write_fraction;
  logic [BP_COUNT-1:0] write_bp;

  assign write_ctrl        = write & hit_ctrl & enable_legal;
  assign write_error_reg   = write & hit_error;
  assign write_frame_pairs = write & hit_frame_pairs & frame_pairs_legal & config_open;

  always_comb begin
    for (int d = 0; d < 3; d++)
      write_gain[d] = write & hit_gain & config_open & (gain_index == 2'(d));
    for (int s = 0; s < 8; s++)
      write_fraction[s] = write & hit_fraction & config_open & (low_index == 3'(s));
    for (int b = 0; b < BP_COUNT; b++)
      write_bp[b] = write & hit_bp & config_open & (bp_group == 5'(b / 7)) & (bp_slot == 3'(b % 7));
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset)
      cfg_enable <= 1'b0;
    else if (write_ctrl)
      cfg_enable <= req_wdata[0];
  end

  // CONFIGURATION GROUPS
  logic frame_pairs_clk;

  kde_icg u_icg_frame_pairs (
    .clk     (clk),
    .enable  (write_frame_pairs | reset),
    .scan_en (scan_en),
    .gclk    (frame_pairs_clk)
  );

  always_ff @(posedge frame_pairs_clk) begin
    if (reset)
      cfg_frame_pairs <= 15'd16384;
    else
      cfg_frame_pairs <= req_wdata[14:0];
  end

  for (genvar d = 0; d < 3; d++) begin : g_gain
    logic        gain_clk;
    logic [11:0] value;

    kde_icg u_icg (
      .clk     (clk),
      .enable  (write_gain[d] | reset),
      .scan_en (scan_en),
      .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (reset)
        value <= 12'h400;
      else
        value <= req_wdata[11:0];
    end

    assign cfg_gain[12*d +: 12] = value;
  end

  for (genvar s = 0; s < 8; s++) begin : g_fraction
    logic        fraction_clk;
    logic [15:0] value;

    kde_icg u_icg (
      .clk     (clk),
      .enable  (write_fraction[s] | reset),
      .scan_en (scan_en),
      .gclk    (fraction_clk)
    );

    always_ff @(posedge fraction_clk) begin
      if (reset)
        value <= 16'd0;
      else
        value <= req_wdata[15:0];
    end

    assign cfg_fraction[16*s +: 16] = value;
  end

  // Breakpoints drive the quantizers of all four lanes straight from these flops.
  for (genvar b = 0; b < BP_COUNT; b++) begin : g_bp
    localparam logic [9:0] BP_RESET = 10'((b % 7 - 3) * 64);
    logic       bp_clk;
    logic [9:0] value;

    kde_icg u_icg (
      .clk     (clk),
      .enable  (write_bp[b] | reset),
      .scan_en (scan_en),
      .gclk    (bp_clk)
    );

    always_ff @(posedge bp_clk) begin
      if (reset)
        value <= BP_RESET;
      else
        value <= req_wdata[9:0];
    end

    assign cfg_breakpoints[10*b +: 10] = value;
  end

  // ERROR FLAGS
  logic [4:0] error_flags;
  logic [4:0] error_events;

  assign error_events = {err_lkp_discard, err_acc_discard, err_drop, err_lkp_length, err_acc_length};

  // An event in the cycle of a clearing write keeps its bit set, so no error is lost.
  always_ff @(posedge clk) begin
    if (reset)
      error_flags <= 5'd0;
    else if (write_error_reg)
      error_flags <= error_flags & ~req_wdata[4:0] | error_events;
    else
      error_flags <= error_flags | error_events;
  end

  // DROPPED COUNTER
  logic [15:0] dropped;

  always_ff @(posedge clk) begin
    if (reset)
      dropped <= 16'd0;
    else if (err_drop & (dropped != 16'hFFFF))
      dropped <= dropped + 16'd1;
  end

  // READ MULTIPLEXER
  logic [69:0] bp_group_read;
  logic [9:0]  bp_read;
  logic [31:0] read_data;

  always_comb begin
    bp_group_read = '0;
    for (int g = 0; g < 24; g++)
      if (bp_group == 5'(g))
        bp_group_read = cfg_breakpoints[70*g +: 70];
  end

  always_comb begin
    bp_read = '0;
    for (int i = 0; i < 7; i++)
      if (bp_slot == 3'(i))
        bp_read = bp_group_read[10*i +: 10];
  end

  always_comb begin
    read_data = '0;
    if (hit_id)
      read_data = {ID_CODE, 8'(LATENCY), 8'(WIDTH)};
    if (hit_ctrl)
      read_data[0] = cfg_enable;
    if (hit_status)
      read_data[3:0] = {status_replay, status_acc_open, status_lkp_open, config_open};
    if (hit_error)
      read_data[4:0] = error_flags;
    if (hit_frame_pairs)
      read_data[14:0] = cfg_frame_pairs;
    if (hit_dropped)
      read_data[15:0] = dropped;
    if (hit_gain) begin
      case (gain_index)
        2'd0:    read_data[11:0] = cfg_gain[11:0];
        2'd1:    read_data[11:0] = cfg_gain[23:12];
        default: read_data[11:0] = cfg_gain[35:24];
      endcase
    end
    if (hit_fraction)
      read_data[15:0] = cfg_fraction[16*low_index +: 16];
    if (hit_seg_pixels)
      read_data[15:0] = seg_pixels[16*low_index +: 16];
    if (hit_threshold)
      read_data[5:0] = thresholds[6*low_index +: 6];
    if (hit_bp)
      read_data[9:0] = bp_read;
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      resp_valid <= req_valid;
      if (req_valid) begin
        resp_error <= req_write ? write_error : read_error;
        resp_rdata <= req_write ? 32'd0 : read_data;
      end
    end
  end

endmodule
