// Unit testbench of the lane datapath, the lookup unit and the cell wrappers.
`timescale 1ns / 1ps

module kde_lanes_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // RANDOM SOURCE
  // A fixed xorshift sequence keeps every simulator on the same operands.
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Unknown bits count as a mismatch.
  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s: got %0d, expected %0d at %0t", what, $signed(seen), $signed(wanted), $time);
      end
    end
  endtask

  // REFERENCE FUNCTIONS
  function automatic int norm_model(input int test, input int reference, input int gain);
    longint product;
    longint rounded;
    product = longint'(test) - longint'(reference);
    product = product * longint'(gain);
    rounded = (product + 512) >>> 10;
    if (rounded > 511) begin
      return 511;
    end
    if (rounded < -512) begin
      return -512;
    end
    return int'(rounded);
  endfunction

  // NORMALIZER
  logic        norm_en1 = 1'b0;
  logic        norm_en2 = 1'b0;
  logic [11:0] norm_test = '0;
  logic [11:0] norm_ref = '0;
  logic [11:0] norm_gain = '0;
  logic signed [9:0] norm_value;

  kde_norm u_norm (
    .clk        (clk),
    .en1        (norm_en1),
    .en2        (norm_en2),
    .test       (norm_test),
    .ref_sample (norm_ref),
    .gain       (norm_gain),
    .value      (norm_value)
  );

  int norm_expect_r1 = 0;
  int norm_expect_r2 = 0;
  bit norm_known_r1 = 0;
  bit norm_known_r2 = 0;

  task automatic norm_step(input logic [11:0] test, input logic [11:0] reference, input logic [11:0] gain,
                           input logic en1, input logic en2);
    norm_test = test;
    norm_ref = reference;
    norm_gain = gain;
    norm_en1 = en1;
    norm_en2 = en2;
    if (en2) begin
      norm_expect_r2 = norm_expect_r1;
      norm_known_r2 = norm_known_r1;
    end
    if (en1) begin
      norm_expect_r1 = norm_model(int'(test), int'(reference), int'(gain));
      norm_known_r1 = 1;
    end
    @(negedge clk);
    if (norm_known_r2) begin
      expect_equal("norm value", 64'(norm_value), 64'(norm_expect_r2));
    end
  endtask

  task automatic run_norm();
    logic [11:0] corner [10];
    logic [11:0] gain_corner [8];
    corner = '{12'd0, 12'd1, 12'd2, 12'd511, 12'd512, 12'd2047, 12'd2048, 12'd4094, 12'd4095, 12'd1024};
    gain_corner = '{12'h000, 12'hfff, 12'h400, 12'h001, 12'h800, 12'h7ff, 12'h3ff, 12'haaa};

    // corner operands, every pair of samples with every corner gain
    foreach (gain_corner[g]) begin
      foreach (corner[t]) begin
        foreach (corner[r]) begin
          norm_step(corner[t], corner[r], gain_corner[g], 1'b1, 1'b1);
        end
      end
    end

    // rounding boundaries: products of k * 1024 +- 512 with gain 1
    for (int k = -6; k <= 6; k++) begin
      norm_step(12'(2048 + k * 512 + 512), 12'd2048, 12'd2, 1'b1, 1'b1);
      norm_step(12'(2048 + k * 512 + 511), 12'd2048, 12'd2, 1'b1, 1'b1);
      norm_step(12'(2048 + k * 512 - 256), 12'd2048, 12'd2, 1'b1, 1'b1);
    end

    // saturation edges around +-511.5 with gain 0x400 (value = difference)
    for (int d = 505; d <= 520; d++) begin
      norm_step(12'(2048 + d), 12'd2048, 12'h400, 1'b1, 1'b1);
      norm_step(12'(2048 - d), 12'd2048, 12'h400, 1'b1, 1'b1);
    end

    // random operands and random gains
    for (int n = 0; n < 40000; n++) begin
      norm_step(12'(next_random()), 12'(next_random()), 12'(next_random()), 1'b1, 1'b1);
    end

    // small differences, where most values fall inside the range
    for (int n = 0; n < 20000; n++) begin
      logic [11:0] base;
      logic [11:0] offset;
      base = 12'(next_random());
      offset = 12'(next_random() % 600);
      norm_step(base, base - offset + 12'd300, 12'(next_random()), 1'b1, 1'b1);
    end

    // random load enables hold each stage
    for (int n = 0; n < 5000; n++) begin
      logic [31:0] choice;
      choice = next_random();
      norm_step(12'(next_random()), 12'(next_random()), 12'(next_random()), choice[0], choice[1]);
    end
  endtask

  // QUANTIZER
  logic          quant_en = 1'b0;
  logic [2:0]    quant_seg = '0;
  logic signed [9:0] quant_value [3];
  logic [1679:0] quant_points = '0;
  logic [11:0]   quant_bin;

  kde_quant u_quant (
    .clk         (clk),
    .en          (quant_en),
    .seg         (quant_seg),
    .value_x     (quant_value[0]),
    .value_y     (quant_value[1]),
    .value_z     (quant_value[2]),
    .breakpoints (quant_points),
    .bin         (quant_bin)
  );

  function automatic logic [11:0] quant_model(input logic [2:0] seg, input logic signed [9:0] x,
                                              input logic signed [9:0] y, input logic signed [9:0] z,
                                              input logic [1679:0] points);
    logic signed [9:0] axis [3];
    logic [2:0] index [3];
    axis[0] = x;
    axis[1] = y;
    axis[2] = z;
    for (int a = 0; a < 3; a++) begin
      index[a] = 0;
      for (int i = 0; i < 7; i++) begin
        if ($signed(points[((int'(seg) * 3 + a) * 7 + i) * 10 +: 10]) <= axis[a]) begin
          index[a] = index[a] + 1;
        end
      end
    end
    return {seg, index[2], index[1], index[0]};
  endfunction

  function automatic logic signed [9:0] pick_value(input logic [1679:0] points, input logic [2:0] seg,
                                                   input int a);
    logic [31:0] choice;
    logic signed [9:0] point;
    choice = next_random();
    point = $signed(points[((int'(seg) * 3 + a) * 7 + int'(choice[2:0]) % 7) * 10 +: 10]);
    case (choice[6:4])
      3'd0:    return 10'sd511;
      3'd1:    return -10'sd512;
      3'd2:    return point;
      3'd3:    return point - 10'sd1;
      3'd4:    return point + 10'sd1;
      default: return 10'(next_random());
    endcase
  endfunction

  task automatic fill_points(input int style);
    for (int k = 0; k < 168; k++) begin
      logic [9:0] point;
      case (style)
        0:       point = 10'((k % 7 - 3) * 64);
        1:       point = 10'(next_random());
        2:       point = (next_random() % 2 == 0) ? 10'h200 : 10'h1ff;
        default: point = 10'(next_random() % 8);
      endcase
      quant_points[k*10 +: 10] = point;
    end
  endtask

  task automatic run_quant();
    logic [11:0] expected;
    bit known;
    known = 0;
    expected = '0;
    for (int style = 0; style < 4; style++) begin
      fill_points(style);
      for (int n = 0; n < 5000; n++) begin
        logic [31:0] choice;
        choice = next_random();
        quant_seg = choice[2:0];
        quant_en = (choice[5:3] != 3'd0);
        for (int a = 0; a < 3; a++) begin
          quant_value[a] = pick_value(quant_points, quant_seg, a);
        end
        if (quant_en) begin
          expected = quant_model(quant_seg, quant_value[0], quant_value[1], quant_value[2], quant_points);
          known = 1;
        end
        @(negedge clk);
        if (known) begin
          expect_equal("quant bin", 64'(quant_bin), 64'(expected));
        end
      end
    end
  endtask

  // LOOKUP UNIT AND COPIES
  logic          lookup_reset = 1'b1;
  logic          lookup_valid = 1'b0;
  logic          lookup_first = 1'b0;
  logic          lookup_last = 1'b0;
  logic [15:0]   lookup_tag = '0;
  logic [15:0]   lookup_addr = '0;
  logic [7:0]    lookup_byte = '0;
  logic [5:0]    lookup_seg = '0;
  logic [47:0]   lookup_thresholds = '0;
  logic [1:0]    copy_re;
  logic [15:0]   copy_raddr;
  logic [255:0]  copy_rdata;
  logic          copy_we = 1'b0;
  logic [7:0]    copy_waddr = '0;
  logic [127:0]  copy_wdata [2];
  logic          flg_valid;
  logic          flg_first;
  logic          flg_last;
  logic [1:0]    flg_flag;
  logic [15:0]   flg_code;
  logic [5:0]    flg_seg;
  logic [15:0]   flg_tag;

  kde_lookup u_lookup (
    .clk        (clk),
    .reset      (lookup_reset),
    .in_valid   (lookup_valid),
    .in_first   (lookup_first),
    .in_last    (lookup_last),
    .in_tag     (lookup_tag),
    .in_addr    (lookup_addr),
    .in_byte    (lookup_byte),
    .in_seg     (lookup_seg),
    .thresholds (lookup_thresholds),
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

  for (genvar p = 0; p < 2; p++) begin : g_copy
    kde_lookup_bank u_copy (
      .clk   (clk),
      .we    (copy_we),
      .waddr (copy_waddr),
      .wdata (copy_wdata[p]),
      .re    (copy_re[p]),
      .raddr (copy_raddr[8*p +: 8]),
      .rdata (copy_rdata[128*p +: 128])
    );
  end

  logic [127:0] copy_image [2][256];

  typedef struct {
    bit          valid;
    bit          first;
    bit          last;
    logic [15:0] tag;
    logic [15:0] addr;
    logic [7:0]  byte_index;
    logic [5:0]  seg;
  } beat_t;

  task automatic check_flags(input beat_t beat);
    expect_equal("flg_valid", 64'(flg_valid), 64'(beat.valid));
    expect_equal("flg_first", 64'(flg_first), (beat.valid && beat.first) ? 1 : 0);
    expect_equal("flg_last", 64'(flg_last), (beat.valid && beat.last) ? 1 : 0);
    if (beat.valid) begin
      for (int p = 0; p < 2; p++) begin
        logic [7:0] code;
        logic [5:0] threshold;
        code = copy_image[p][beat.addr[8*p +: 8]][8*beat.byte_index[4*p +: 4] +: 8];
        threshold = lookup_thresholds[6*beat.seg[3*p +: 3] +: 6];
        expect_equal("flg_code", 64'(flg_code[8*p +: 8]), 64'(code));
        expect_equal("flg_flag", 64'(flg_flag[p]), 64'(code[7:2] < threshold));
      end
      expect_equal("flg_seg", 64'(flg_seg), 64'(beat.seg));
      expect_equal("flg_tag", 64'(flg_tag), 64'(beat.tag));
    end
  endtask

  task automatic run_lookup();
    beat_t pipe [2];
    beat_t beat;

    // both copies written with different contents, so a crossed lane shows
    lookup_reset = 1'b1;
    for (int word = 0; word < 256; word++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          copy_wdata[p][32*k +: 32] = next_random();
        end
        copy_image[p][word] = copy_wdata[p];
      end
      copy_we = 1'b1;
      copy_waddr = 8'(word);
      @(negedge clk);
    end
    copy_we = 1'b0;
    lookup_reset = 1'b0;
    pipe[0] = '{default: '0};
    pipe[1] = '{default: '0};

    for (int n = 0; n < 20000; n++) begin
      logic [31:0] choice;
      choice = next_random();
      beat.valid = (choice[1:0] != 2'd0);
      beat.first = choice[2];
      beat.last = choice[3];
      beat.tag = 16'(next_random());
      beat.addr = 16'(next_random());
      beat.byte_index = 8'(next_random());
      beat.seg = 6'(next_random());
      if (n % 1000 == 0) begin
        lookup_thresholds = {16'(next_random()), 32'(next_random())};
      end

      // a reset in mid-stream drops the beats in flight
      lookup_reset = (n >= 10000 && n < 10003);
      lookup_valid = beat.valid;
      lookup_first = beat.first;
      lookup_last = beat.last;
      lookup_tag = beat.tag;
      lookup_addr = beat.addr;
      lookup_byte = beat.byte_index;
      lookup_seg = beat.seg;
      @(negedge clk);

      if (lookup_reset) begin
        pipe[1] = '{default: '0};
        pipe[0] = '{default: '0};
      end else begin
        pipe[1] = pipe[0];
        pipe[0] = beat;
      end
      check_flags(pipe[1]);
    end
    lookup_valid = 1'b0;
  endtask

  // RESET SYNCHRONIZER, SYNCHRONIZER AND CLOCK GATE
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic core_reset;
  logic sync_d = 1'b0;
  logic sync_q;
  logic gate_enable = 1'b0;
  logic gate_scan = 1'b0;
  logic gclk;
  int   gclk_edges = 0;

  kde_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  kde_sync u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  kde_icg u_icg (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (gate_scan),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    gclk_edges++;
  end

  task automatic run_wrappers();
    int cycles;

    // reset is asserted two edges after rst_n falls and released four edges after it rises
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    expect_equal("reset idle", 64'(core_reset), 0);
    #0.2 rst_n = 1'b0;
    @(negedge clk);
    expect_equal("reset after one edge", 64'(core_reset), 0);
    @(negedge clk);
    expect_equal("reset after two edges", 64'(core_reset), 1);
    repeat (3) @(negedge clk);
    #0.2 rst_n = 1'b1;
    cycles = 0;
    while (core_reset && cycles < 10) begin
      @(negedge clk);
      cycles++;
    end
    expect_equal("reset release edges", 64'(cycles), 4);

    // a pulse of rst_n shorter than a clock cycle still resets
    repeat (3) @(negedge clk);
    #0.1 rst_n = 1'b0;
    #0.2 rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    expect_equal("short pulse caught", 64'(core_reset), 1);
    repeat (4) @(negedge clk);
    expect_equal("short pulse released", 64'(core_reset), 0);

    // scan mode follows the port
    scan_mode = 1'b1;
    #0.1;
    expect_equal("scan mode idle", 64'(core_reset), 0);
    rst_n = 1'b0;
    #0.1;
    expect_equal("scan mode reset", 64'(core_reset), 1);
    rst_n = 1'b1;
    #0.1;
    expect_equal("scan mode release", 64'(core_reset), 0);
    scan_mode = 1'b0;
    repeat (6) @(negedge clk);

    // two-flop synchronizer
    sync_d = 1'b1;
    @(negedge clk);
    expect_equal("sync after one edge", 64'(sync_q), 0);
    @(negedge clk);
    expect_equal("sync after two edges", 64'(sync_q), 1);
    sync_d = 1'b0;
    repeat (2) @(negedge clk);
    expect_equal("sync low", 64'(sync_q), 0);

    // clock gate: a change of enable in the high phase waits for the next low phase
    gclk_edges = 0;
    gate_enable = 1'b1;
    repeat (5) @(negedge clk);
    expect_equal("gate open edges", 64'(gclk_edges), 5);
    @(posedge clk);
    #0.1 gate_enable = 1'b0;
    gclk_edges = 0;
    repeat (5) @(negedge clk);
    expect_equal("gate closed edges", 64'(gclk_edges), 0);
    expect_equal("gate held low", 64'(gclk), 0);
    gate_scan = 1'b1;
    repeat (3) @(negedge clk);
    expect_equal("gate scan edges", 64'(gclk_edges), 3);
    gate_scan = 1'b0;
    gclk_edges = 0;
    @(posedge clk);
    #0.1 gate_enable = 1'b1;
    @(negedge clk);
    expect_equal("gate glitch free", 64'(gclk_edges), 0);
    @(negedge clk);
    expect_equal("gate opens next cycle", 64'(gclk_edges), 1);
  endtask

  // SEQUENCE
  initial begin
    quant_value[0] = '0;
    quant_value[1] = '0;
    quant_value[2] = '0;
    copy_wdata[0] = '0;
    copy_wdata[1] = '0;
    @(negedge clk);
    run_norm();
    run_quant();
    run_lookup();
    run_wrappers();
    $display("kde_lanes_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "kde_lanes_tb FAILED");
    end
    $display("kde_lanes_tb PASSED");
    $finish;
  end

endmodule
