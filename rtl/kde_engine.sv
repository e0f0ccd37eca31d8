// Kernel-density outlier engine: two pixel lanes per stream, count sets, smoothing and flag lookup.
module kde_engine #(
  parameter int SMOOTH_WIDTH = 8
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_fab,
  input  logic          rst_fab_n,

  input  logic          acc_valid,
  input  logic          acc_first,
  input  logic          acc_last,
  output logic          acc_ready,
  input  logic [71:0]   acc_test,
  input  logic [71:0]   acc_ref,
  input  logic [5:0]    acc_seg,

  input  logic          lkp_valid,
  input  logic          lkp_first,
  input  logic          lkp_last,
  input  logic [15:0]   lkp_tag,
  input  logic [71:0]   lkp_test,
  input  logic [71:0]   lkp_ref,
  input  logic [5:0]    lkp_seg,
  output logic          lkp_open,

  output logic          flg_valid,
  output logic          flg_first,
  output logic          flg_last,
  output logic [1:0]    flg_flag,
  output logic [15:0]   flg_code,
  output logic [5:0]    flg_seg,
  output logic [15:0]   flg_tag,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int LATENCY = 5;

  // RESETS
  logic reset;
  logic fab_reset;

  kde_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  assign fab_reset = ~rst_fab_n;

  // CONFIGURATION AND STATUS
  logic          cfg_enable;
  logic [14:0]   cfg_frame_pairs;
  logic [35:0]   cfg_gain;
  logic [127:0]  cfg_fraction;
  logic [1679:0] cfg_breakpoints;

  logic          status_idle;
  logic          status_acc_open;
  logic          status_replay;
  logic          err_acc_length;
  logic          err_lkp_length;
  logic          err_drop;
  logic          err_acc_discard;
  logic          err_lkp_discard;

  logic [127:0]  seg_pixels;
  logic [47:0]   thresholds;

  // FRAME SEQUENCER
  logic          acc_r0_valid;
  logic          acc_r0_set;
  logic          acc_r0_close;
  logic          lkp_r0_valid;
  logic          lkp_r0_first;
  logic          lkp_r0_last;
  logic          accum_room;
  logic          accum_empty;
  logic          accum_closed;
  logic          accum_closed_set;
  logic          smooth_start;
  logic          smooth_set;
  logic          smooth_done;
  logic          pctl_done;
  logic [1:0]    owner_smooth;
  logic          sweep;
  logic [7:0]    sweep_addr;

  kde_frame_ctrl u_frame_ctrl (
    .clk              (clk_core),
    .reset            (reset),
    .cfg_enable       (cfg_enable),
    .cfg_frame_pairs  (cfg_frame_pairs),
    .acc_valid        (acc_valid),
    .acc_first        (acc_first),
    .acc_last         (acc_last),
    .acc_ready        (acc_ready),
    .acc_r0_valid     (acc_r0_valid),
    .acc_r0_set       (acc_r0_set),
    .acc_r0_close     (acc_r0_close),
    .lkp_valid        (lkp_valid),
    .lkp_first        (lkp_first),
    .lkp_last         (lkp_last),
    .lkp_open         (lkp_open),
    .lkp_r0_valid     (lkp_r0_valid),
    .lkp_r0_first     (lkp_r0_first),
    .lkp_r0_last      (lkp_r0_last),
    .accum_room       (accum_room),
    .accum_empty      (accum_empty),
    .accum_closed     (accum_closed),
    .accum_closed_set (accum_closed_set),
    .smooth_start     (smooth_start),
    .smooth_set       (smooth_set),
    .smooth_done      (smooth_done),
    .pctl_done        (pctl_done),
    .owner_smooth     (owner_smooth),
    .sweep            (sweep),
    .sweep_addr       (sweep_addr),
    .status_idle      (status_idle),
    .status_acc_open  (status_acc_open),
    .status_replay    (status_replay),
    .err_acc_length   (err_acc_length),
    .err_lkp_length   (err_lkp_length),
    .err_drop         (err_drop),
    .err_acc_discard  (err_acc_discard),
    .err_lkp_discard  (err_lkp_discard)
  );

  // ACCUMULATE PORT REGISTERS
  logic [71:0]   acc_test_r0;
  logic [71:0]   acc_ref_r0;
  logic [5:0]    acc_seg_r0;

  always_ff @(posedge clk_core) begin
    if (acc_valid & acc_ready) begin
      acc_test_r0 <= acc_test;
      acc_ref_r0  <= acc_ref;
      acc_seg_r0  <= acc_seg;
    end
  end

  // LOOKUP PORT REGISTERS
  logic [71:0]   lkp_test_r0;
  logic [71:0]   lkp_ref_r0;
  logic [5:0]    lkp_seg_r0;
  logic [15:0]   lkp_tag_r0;

  always_ff @(posedge clk_core) begin
    if (lkp_valid) begin
      lkp_test_r0 <= lkp_test;
      lkp_ref_r0  <= lkp_ref;
      lkp_seg_r0  <= lkp_seg;
      lkp_tag_r0  <= lkp_tag;
    end
  end

  // ACCUMULATE SIDE PIPELINE
  logic          acc_r1_valid;
  logic          acc_r2_valid;
  logic          acc_r3_valid;
  logic          acc_r1_set;
  logic          acc_r2_set;
  logic          acc_r3_set;
  logic          acc_r1_close;
  logic          acc_r2_close;
  logic          acc_r3_close;
  logic [5:0]    acc_seg_r1;
  logic [5:0]    acc_seg_r2;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      acc_r1_valid <= 1'b0;
      acc_r2_valid <= 1'b0;
      acc_r3_valid <= 1'b0;
      acc_r1_close <= 1'b0;
      acc_r2_close <= 1'b0;
      acc_r3_close <= 1'b0;
    end else begin
      acc_r1_valid <= acc_r0_valid;
      acc_r2_valid <= acc_r1_valid;
      acc_r3_valid <= acc_r2_valid;
      acc_r1_close <= acc_r0_valid & acc_r0_close;
      acc_r2_close <= acc_r1_close;
      acc_r3_close <= acc_r2_close;
    end
  end

  always_ff @(posedge clk_core) begin
    if (acc_r0_valid) begin
      acc_r1_set <= acc_r0_set;
      acc_seg_r1 <= acc_seg_r0;
    end
    if (acc_r1_valid) begin
      acc_r2_set <= acc_r1_set;
      acc_seg_r2 <= acc_seg_r1;
    end
    if (acc_r2_valid)
      acc_r3_set <= acc_r2_set;
  end

  // LOOKUP SIDE PIPELINE
  logic          lkp_r1_valid;
  logic          lkp_r2_valid;
  logic          lkp_r3_valid;
  logic          lkp_r1_first;
  logic          lkp_r2_first;
  logic          lkp_r3_first;
  logic          lkp_r1_last;
  logic          lkp_r2_last;
  logic          lkp_r3_last;
  logic [15:0]   lkp_tag_r1;
  logic [15:0]   lkp_tag_r2;
  logic [15:0]   lkp_tag_r3;
  logic [5:0]    lkp_seg_r1;
  logic [5:0]    lkp_seg_r2;
  logic [5:0]    lkp_seg_r3;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      lkp_r1_valid <= 1'b0;
      lkp_r2_valid <= 1'b0;
      lkp_r3_valid <= 1'b0;
      lkp_r1_first <= 1'b0;
      lkp_r2_first <= 1'b0;
      lkp_r3_first <= 1'b0;
      lkp_r1_last  <= 1'b0;
      lkp_r2_last  <= 1'b0;
      lkp_r3_last  <= 1'b0;
    end else begin
      lkp_r1_valid <= lkp_r0_valid;
      lkp_r2_valid <= lkp_r1_valid;
      lkp_r3_valid <= lkp_r2_valid;
      lkp_r1_first <= lkp_r0_first;
      lkp_r2_first <= lkp_r1_first;
      lkp_r3_first <= lkp_r2_first;
      lkp_r1_last  <= lkp_r0_last;
      lkp_r2_last  <= lkp_r1_last;
      lkp_r3_last  <= lkp_r2_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (lkp_r0_valid) begin
      lkp_tag_r1 <= lkp_tag_r0;
      lkp_seg_r1 <= lkp_seg_r0;
    end
    if (lkp_r1_valid) begin
      lkp_tag_r2 <= lkp_tag_r1;
      lkp_seg_r2 <= lkp_seg_r1;
    end
    if (lkp_r2_valid) begin
      lkp_tag_r3 <= lkp_tag_r2;
      lkp_seg_r3 <= lkp_seg_r2;
    end
  end

  // NORMALIZERS AND QUANTIZERS
  logic signed [9:0] acc_value [2][3];
  logic signed [9:0] lkp_value [2][3];
  logic [11:0]       acc_bin [2];
  logic [11:0]       lkp_bin [2];

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    for (genvar d = 0; d < 3; d++) begin : g_detector
      kde_norm u_acc_norm (
        .clk        (clk_core),
        .en1        (acc_r0_valid),
        .en2        (acc_r1_valid),
        .test       (acc_test_r0[36*p+12*d +: 12]),
        .ref_sample (acc_ref_r0[36*p+12*d +: 12]),
        .gain       (cfg_gain[12*d +: 12]),
        .value      (acc_value[p][d])
      );

      kde_norm u_lkp_norm (
        .clk        (clk_core),
        .en1        (lkp_r0_valid),
        .en2        (lkp_r1_valid),
        .test       (lkp_test_r0[36*p+12*d +: 12]),
        .ref_sample (lkp_ref_r0[36*p+12*d +: 12]),
        .gain       (cfg_gain[12*d +: 12]),
        .value      (lkp_value[p][d])
      );
    end

    kde_quant u_acc_quant (
      .clk         (clk_core),
      .en          (acc_r2_valid),
      .seg         (acc_seg_r2[3*p +: 3]),
      .value_x     (acc_value[p][0]),
      .value_y     (acc_value[p][1]),
      .value_z     (acc_value[p][2]),
      .breakpoints (cfg_breakpoints),
      .bin         (acc_bin[p])
    );

    kde_quant u_lkp_quant (
      .clk         (clk_core),
      .en          (lkp_r2_valid),
      .seg         (lkp_seg_r2[3*p +: 3]),
      .value_x     (lkp_value[p][0]),
      .value_y     (lkp_value[p][1]),
      .value_z     (lkp_value[p][2]),
      .breakpoints (cfg_breakpoints),
      .bin         (lkp_bin[p])
    );
  end

  // ACCUMULATOR
  logic [3:0]    accum_bank_ce;
  logic [3:0]    accum_bank_we;
  logic [3:0]    accum_bank_set;
  logic [31:0]   accum_bank_addr;
  logic [255:0]  accum_bank_wdata;
  logic [511:0]  bank_rdata;         // index set*4 + bank

  kde_accum u_accum (
    .clk        (clk_core),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (acc_r3_valid),
    .in_set     (acc_r3_set),
    .in_close   (acc_r3_close),
    .in_bin0    (acc_bin[0]),
    .in_bin1    (acc_bin[1]),
    .room       (accum_room),
    .empty      (accum_empty),
    .closed     (accum_closed),
    .closed_set (accum_closed_set),
    .seg_pixels (seg_pixels),
    .bank_ce    (accum_bank_ce),
    .bank_we    (accum_bank_we),
    .bank_set   (accum_bank_set),
    .bank_addr  (accum_bank_addr),
    .bank_wdata (accum_bank_wdata),
    .bank_rdata (bank_rdata)
  );

  // COUNT BANKS
  logic [3:0]    smooth_bank_ce;
  logic [3:0]    smooth_bank_we;
  logic [31:0]   smooth_bank_addr;
  logic [255:0]  smooth_bank_rdata;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      kde_count_bank u_bank (
        .clk          (clk_core),
        .sweep        (sweep),
        .sweep_addr   (sweep_addr),
        .owner_smooth (owner_smooth[s]),
        .acc_ce       (accum_bank_ce[b] & (accum_bank_set[b] == s[0])),
        .acc_we       (accum_bank_we[b]),
        .acc_addr     (accum_bank_addr[8*b +: 8]),
        .acc_wdata    (accum_bank_wdata[64*b +: 64]),
        .sm_ce        (smooth_bank_ce[b] & owner_smooth[s]),
        .sm_we        (smooth_bank_we[b]),
        .sm_addr      (smooth_bank_addr[8*b +: 8]),
        .rdata        (bank_rdata[64*(4*s+b) +: 64])
      );
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_smooth_read
    assign smooth_bank_rdata[64*b +: 64] = smooth_set ? bank_rdata[64*(4+b) +: 64] : bank_rdata[64*b +: 64];
  end

  // SMOOTHING AND PERCENTILE
  logic                       copy_we;
  logic [7:0]                 copy_waddr;
  logic [127:0]               copy_wdata;
  logic [SMOOTH_WIDTH-1:0]    pct_valid;
  logic [SMOOTH_WIDTH*6-1:0]  pct_level;
  logic [SMOOTH_WIDTH*16-1:0] pct_count;
  logic [2:0]                 pct_seg;
  logic                       pct_seg_last;

  kde_smooth #(
    .WIDTH (SMOOTH_WIDTH)
  ) u_smooth (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (smooth_start),
    .start_set    (smooth_set),
    .busy         (),
    .bank_ce      (smooth_bank_ce),
    .bank_we      (smooth_bank_we),
    .bank_addr    (smooth_bank_addr),
    .bank_rdata   (smooth_bank_rdata),
    .copy_we      (copy_we),
    .copy_addr    (copy_waddr),
    .copy_wdata   (copy_wdata),
    .pct_valid    (pct_valid),
    .pct_level    (pct_level),
    .pct_count    (pct_count),
    .pct_seg      (pct_seg),
    .pct_seg_last (pct_seg_last),
    .done         (smooth_done)
  );

  kde_pctl #(
    .WIDTH (SMOOTH_WIDTH)
  ) u_pctl (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (pct_valid),
    .in_level    (pct_level),
    .in_count    (pct_count),
    .in_seg      (pct_seg),
    .in_seg_last (pct_seg_last),
    .fractions   (cfg_fraction),
    .thresholds  (thresholds),
    .done        (pctl_done)
  );

  // LOOKUP COPIES AND FLAGS
  logic [1:0]    copy_re;
  logic [15:0]   copy_raddr;
  logic [255:0]  copy_rdata;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    kde_lookup_bank u_copy (
      .clk   (clk_core),
      .we    (copy_we),
      .waddr (copy_waddr),
      .wdata (copy_wdata),
      .re    (copy_re[c]),
      .raddr (copy_raddr[8*c +: 8]),
      .rdata (copy_rdata[128*c +: 128])
    );
  end

  kde_lookup u_lookup (
    .clk        (clk_core),
    .reset      (reset),
    .in_valid   (lkp_r3_valid),
    .in_first   (lkp_r3_first),
    .in_last    (lkp_r3_last),
    .in_tag     (lkp_tag_r3),
    .in_addr    ({lkp_bin[1][11:4], lkp_bin[0][11:4]}),
    .in_byte    ({lkp_bin[1][3:0], lkp_bin[0][3:0]}),
    .in_seg     (lkp_seg_r3),
    .thresholds (thresholds),
    .copy_re    (copy_re),
    .copy_raddr (copy_raddr),
    .copy_rdata (copy_rdata),
    .flg_valid  (flg_valid),
    .flg_first  (flg_first),
    .flg_last   (flg_last),
    .flg_flag   (flg_flag),
    .flg_code   (flg_code),
    .flg_seg    (flg_seg),
    .flg_tag    (flg_tag)
  );

  // REGISTERS
  logic          core_req_valid;
  logic          core_req_write;
  logic [11:0]   core_req_addr;
  logic [31:0]   core_req_wdata;
  logic          core_resp_valid;
  logic          core_resp_error;
  logic [31:0]   core_resp_rdata;

  kde_regs #(
    .WIDTH   (SMOOTH_WIDTH),
    .LATENCY (LATENCY)
  ) u_regs (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .req_valid       (core_req_valid),
    .req_write       (core_req_write),
    .req_addr        (core_req_addr),
    .req_wdata       (core_req_wdata),
    .resp_valid      (core_resp_valid),
    .resp_error      (core_resp_error),
    .resp_rdata      (core_resp_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_frame_pairs (cfg_frame_pairs),
    .cfg_gain        (cfg_gain),
    .cfg_fraction    (cfg_fraction),
    .cfg_breakpoints (cfg_breakpoints),
    .status_idle     (status_idle),
    .status_lkp_open (lkp_open),
    .status_acc_open (status_acc_open),
    .status_replay   (status_replay),
    .seg_pixels      (seg_pixels),
    .thresholds      (thresholds),
    .err_acc_length  (err_acc_length),
    .err_lkp_length  (err_lkp_length),
    .err_drop        (err_drop),
    .err_acc_discard (err_acc_discard),
    .err_lkp_discard (err_lkp_discard)
  );

  // FABRIC CROSSING AND AHB SLAVE
  logic          fab_req_start;
  logic          fab_req_write;
  logic [11:0]   fab_req_addr;
  logic [31:0]   fab_req_wdata;
  logic          fab_req_done;
  logic          fab_req_error;
  logic [31:0]   fab_req_rdata;
  logic          fab_core_in_reset;

  kde_handshake u_handshake (
    .clk_fab      (clk_fab),
    .fab_reset    (fab_reset),
    .clk_core     (clk_core),
    .core_reset   (reset),
    .f_start      (fab_req_start),
    .f_write      (fab_req_write),
    .f_addr       (fab_req_addr),
    .f_wdata      (fab_req_wdata),
    .f_done       (fab_req_done),
    .f_error      (fab_req_error),
    .f_rdata      (fab_req_rdata),
    .f_core_reset (fab_core_in_reset),
    .c_valid      (core_req_valid),
    .c_write      (core_req_write),
    .c_addr       (core_req_addr),
    .c_wdata      (core_req_wdata),
    .c_resp_valid (core_resp_valid),
    .c_resp_error (core_resp_error),
    .c_resp_rdata (core_resp_rdata)
  );

  kde_ahb u_ahb (
    .clk           (clk_fab),
    .reset         (fab_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req_start     (fab_req_start),
    .req_write     (fab_req_write),
    .req_addr      (fab_req_addr),
    .req_wdata     (fab_req_wdata),
    .req_done      (fab_req_done),
    .req_error     (fab_req_error),
    .req_rdata     (fab_req_rdata),
    .core_in_reset (fab_core_in_reset)
  );

  // SCAN
  // The chains are stitched after synthesis, so the scan ports carry nothing in RTL.
  assign scan_out = 8'h00;

endmodule
