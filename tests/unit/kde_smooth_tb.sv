`timescale 1ns/1ps
// Unit testbench of the smoothing engine and the percentile unit against the arithmetic rules.
module kde_smooth_tb;

  parameter int WIDTH = 8;
  parameter int SEED  = 1;

  localparam int TIMEOUT = 4000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICES
  logic                start;
  logic                busy;
  logic [3:0]          bank_ce;
  logic [3:0]          bank_we;
  logic [31:0]         bank_addr;
  logic [255:0]        bank_rdata;
  logic                copy_we;
  logic [7:0]          copy_addr;
  logic [127:0]        copy_wdata;
  logic [WIDTH-1:0]    pct_valid;
  logic [WIDTH*6-1:0]  pct_level;
  logic [WIDTH*16-1:0] pct_count;
  logic [2:0]          pct_seg;
  logic                pct_seg_last;
  logic                smooth_done;
  logic [127:0]        fractions;
  logic [47:0]         thresholds;
  logic                pctl_done;

  kde_smooth #(.WIDTH(WIDTH)) u_smooth (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .start        (start),
    .start_set    (1'b0),
    .busy         (busy),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_rdata   (bank_rdata),
    .copy_we      (copy_we),
    .copy_addr    (copy_addr),
    .copy_wdata   (copy_wdata),
    .pct_valid    (pct_valid),
    .pct_level    (pct_level),
    .pct_count    (pct_count),
    .pct_seg      (pct_seg),
    .pct_seg_last (pct_seg_last),
    .done         (smooth_done)
  );

  kde_pctl #(.WIDTH(WIDTH)) u_pctl (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (pct_valid),
    .in_level    (pct_level),
    .in_count    (pct_count),
    .in_seg      (pct_seg),
    .in_seg_last (pct_seg_last),
    .fractions   (fractions),
    .thresholds  (thresholds),
    .done        (pctl_done)
  );

  // LOOP BOUNDS
  // The bounds are variables, so the simulator keeps the reference loops as loops.
  int grid = 8;
  int banks = 4;
  int words = 256;
  int parts = 16;
  int level_total = 46;
  int segment_bins = 512;
  int frame_bins = 4096;
  int reach = 1;

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678 ^ SEED;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  // COUNT BANKS
  // A bank returns unknown data, or noise in a two-state simulator, while it is not enabled.
  logic [63:0] bank_mem [4][256];
  logic [63:0] bank_out [4];
  int          read_total [4][256];
  int          clear_total [4][256];
  int          read_cycle [4][256];
  int          clear_cycle [4][256];
  int          idle_access;

  always @(posedge clk) begin
    for (int bank = 0; bank < banks; bank++) begin
      if (bank_ce[bank]) begin
        bank_out[bank] <= bank_mem[bank][bank_addr[8*bank +: 8]];
        if (bank_we[bank]) begin
          bank_mem[bank][bank_addr[8*bank +: 8]] <= '0;
          clear_total[bank][bank_addr[8*bank +: 8]] <= clear_total[bank][bank_addr[8*bank +: 8]] + 1;
          clear_cycle[bank][bank_addr[8*bank +: 8]] <= cycle;
        end else begin
          read_total[bank][bank_addr[8*bank +: 8]] <= read_total[bank][bank_addr[8*bank +: 8]] + 1;
          read_cycle[bank][bank_addr[8*bank +: 8]] <= cycle;
        end
        if (!busy) begin
          idle_access <= idle_access + 1;
        end
      end else begin
        bank_out[bank] <= {next_random(), next_random()} ^ {64{1'bx}};
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < banks; bank++) begin
      bank_rdata[64*bank +: 64] = bank_out[bank];
    end
  end

  // LOOKUP COPY
  logic [127:0] copy_mem [256];
  int           copy_total [256];

  always @(posedge clk) begin
    if (copy_we) begin
      copy_mem[copy_addr] <= copy_wdata;
      copy_total[copy_addr] <= copy_total[copy_addr] + 1;
    end
  end

  // DONE PULSES
  int smooth_done_count;
  int pctl_done_count;
  int smooth_done_cycle;
  int pctl_done_cycle;
  int busy_after_done;

  always @(posedge clk) begin
    if (smooth_done) begin
      smooth_done_count <= smooth_done_count + 1;
      smooth_done_cycle <= cycle;
    end
    if (pctl_done) begin
      pctl_done_count <= pctl_done_count + 1;
      pctl_done_cycle <= cycle;
    end
  end

  // PERCENTILE STREAM
  // Each segment comes in order as 512 / WIDTH beats with the last one marked.
  int beat_total [8];
  int last_total [8];
  int order_errors;
  int last_seg;

  always @(posedge clk) begin
    if (pct_valid != '0) begin
      if (pct_valid != '1) begin
        order_errors <= order_errors + 1;
      end
      if (int'(pct_seg) < last_seg) begin
        order_errors <= order_errors + 1;
      end
      last_seg <= int'(pct_seg);
      beat_total[pct_seg] <= beat_total[pct_seg] + 1;
      if (pct_seg_last) begin
        last_total[pct_seg] <= last_total[pct_seg] + 1;
        if (beat_total[pct_seg] != 512 / WIDTH - 1) begin
          order_errors <= order_errors + 1;
        end
      end
    end else if (pct_seg_last) begin
      order_errors <= order_errors + 1;
    end
  end

  // REFERENCE MODEL
  int unsigned counts [4096];
  int unsigned fraction [8];

  function automatic int bin_index(input int seg, input int z, input int y, input int x);
    return ((seg * 8 + z) * 8 + y) * 8 + x;
  endfunction

  function automatic longint unsigned density(input int seg, input int z, input int y, input int x);
    longint unsigned total;
    total = 0;
    for (int dz = -1; dz <= reach; dz++) begin
      for (int dy = -1; dy <= reach; dy++) begin
        for (int dx = -1; dx <= reach; dx++) begin
          if (z + dz >= 0 && z + dz < 8 && y + dy >= 0 && y + dy < 8 && x + dx >= 0 && x + dx < 8) begin
            total += longint'(counts[bin_index(seg, z + dz, y + dy, x + dx)])
                     * (dz == 0 ? 2 : 1) * (dy == 0 ? 2 : 1) * (dx == 0 ? 2 : 1);
          end
        end
      end
    end
    return total;
  endfunction

  function automatic logic [7:0] log_code(input longint unsigned value);
    int exponent;
    longint unsigned mantissa;
    if (value == 0) begin
      return 8'd0;
    end
    exponent = 0;
    while ((value >> (exponent + 1)) != 0) begin
      exponent++;
    end
    if (exponent >= 3) begin
      mantissa = (value >> (exponent - 3)) & 7;
    end else begin
      mantissa = (value << (3 - exponent)) & 7;
    end
    return {5'(exponent + 1), 3'(mantissa)};
  endfunction

  function automatic longint unsigned segment_pixels(input int seg);
    longint unsigned total;
    total = 0;
    for (int bin = 0; bin < segment_bins; bin++) begin
      total += counts[seg * 512 + bin];
    end
    return total;
  endfunction

  function automatic int expected_threshold(input int seg);
    longint unsigned histogram [46];
    longint unsigned cumulative;
    longint unsigned pixels;
    for (int level = 0; level < level_total; level++) begin
      histogram[level] = 0;
    end
    for (int z = 0; z < grid; z++) begin
      for (int y = 0; y < grid; y++) begin
        for (int x = 0; x < grid; x++) begin
          histogram[log_code(density(seg, z, y, x)) >> 2] += counts[bin_index(seg, z, y, x)];
        end
      end
    end
    pixels = segment_pixels(seg);
    if (pixels == 0) begin
      return 0;
    end
    cumulative = 0;
    for (int level = 0; level < level_total; level++) begin
      cumulative += histogram[level];
      if (cumulative * 65536 > longint'(fraction[seg]) * pixels) begin
        return level;
      end
    end
    return 45;
  endfunction

  // CHECKS
  int errors = 0;
  int passes = 0;
  int worst_turnaround = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", text);
    end
  endtask

  task automatic load_banks();
    for (int seg = 0; seg < grid; seg++) begin
      for (int z = 0; z < grid; z++) begin
        for (int y = 0; y < grid; y++) begin
          for (int x = 0; x < grid; x++) begin
            int bank;
            int word;
            bank = (y % 2) * 2 + x / 4;
            word = (seg * 8 + z) * 4 + y / 2;
            bank_mem[bank][word][16*(x%4) +: 16] = 16'(counts[bin_index(seg, z, y, x)]);
          end
        end
      end
    end
    for (int bank = 0; bank < banks; bank++) begin
      for (int word = 0; word < words; word++) begin
        read_total[bank][word] = 0;
        clear_total[bank][word] = 0;
      end
    end
    for (int word = 0; word < words; word++) begin
      copy_total[word] = 0;
    end
    for (int seg = 0; seg < grid; seg++) begin
      beat_total[seg] = 0;
      last_total[seg] = 0;
    end
    order_errors = 0;
    last_seg = 0;
    for (int seg = 0; seg < grid; seg++) begin
      fractions[16*seg +: 16] = 16'(fraction[seg]);
    end
    idle_access = 0;
  endtask

  task automatic check_pass(input string name, input int start_cycle);
    int turnaround;
    int copy_errors;
    int bank_errors;
    int checked;

    copy_errors = 0;
    bank_errors = 0;

    if (smooth_done_count != 1) begin
      fail($sformatf("%s: smoothing done pulsed %0d times", name, smooth_done_count));
    end
    if (pctl_done_count != 1) begin
      fail($sformatf("%s: percentile done pulsed %0d times", name, pctl_done_count));
    end
    for (int seg = 0; seg < grid; seg++) begin
      if (beat_total[seg] != 512 / WIDTH || last_total[seg] != 1) begin
        fail($sformatf("%s: segment %0d came as %0d beats with %0d last marks", name, seg,
                       beat_total[seg], last_total[seg]));
      end
    end
    if (order_errors != 0) begin
      fail($sformatf("%s: %0d percentile beats out of order or partly valid", name, order_errors));
    end
    if (idle_access != 0) begin
      fail($sformatf("%s: %0d bank accesses outside busy", name, idle_access));
    end

    // every word read once and cleared in the next cycle
    for (int bank = 0; bank < banks; bank++) begin
      for (int word = 0; word < words; word++) begin
        if (read_total[bank][word] != 1 || clear_total[bank][word] != 1
            || clear_cycle[bank][word] != read_cycle[bank][word] + 1 || bank_mem[bank][word] != '0) begin
          bank_errors++;
          if (bank_errors <= 4) begin
            fail($sformatf("%s: bank %0d word %0d read %0d cleared %0d (cycles %0d, %0d) now %h", name, bank, word,
                           read_total[bank][word], clear_total[bank][word], read_cycle[bank][word],
                           clear_cycle[bank][word], bank_mem[bank][word]));
          end
        end
      end
    end

    // every lookup word written once with the codes of its two lines
    for (int word = 0; word < words; word++) begin
      logic [127:0] expected;
      int seg;
      int z;
      seg = word / 32;
      z = (word / 4) % 8;
      for (int part = 0; part < parts; part++) begin
        int y;
        int x;
        y = (word % 4) * 2 + part / 8;
        x = part % 8;
        expected[8*part +: 8] = log_code(density(seg, z, y, x));
      end
      if (copy_total[word] != 1 || copy_mem[word] !== expected) begin
        copy_errors++;
        if (copy_errors <= 4) begin
          fail($sformatf("%s: lookup word %0d written %0d times, %h expected %h", name, word,
                         copy_total[word], copy_mem[word], expected));
        end
      end
    end

    // thresholds, for segments within the specification's pixel limit
    checked = 0;
    for (int seg = 0; seg < grid; seg++) begin
      if (segment_pixels(seg) <= 32768) begin
        checked++;
        if (thresholds[6*seg +: 6] !== 6'(expected_threshold(seg))) begin
          fail($sformatf("%s: threshold %0d is %0d, expected %0d (N %0d, F %h)", name, seg,
                         thresholds[6*seg +: 6], expected_threshold(seg), segment_pixels(seg), fraction[seg]));
        end
      end
    end

    turnaround = ((smooth_done_cycle > pctl_done_cycle) ? smooth_done_cycle : pctl_done_cycle) - start_cycle;
    if (turnaround > worst_turnaround) begin
      worst_turnaround = turnaround;
    end
    $display("pass %-12s smooth done %4d, percentile done %4d, %0d thresholds checked, %0d word and %0d bank errors",
             name, smooth_done_cycle - start_cycle, pctl_done_cycle - start_cycle, checked, copy_errors, bank_errors);
    passes++;
  endtask

  // A start while busy must be ignored; the second pulse tests that.
  task automatic run_pass(input string name, input bit restart);
    int start_cycle;
    int waited;

    load_banks();
    smooth_done_count = 0;
    pctl_done_count = 0;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      fail($sformatf("%s: busy did not rise", name));
    end
    waited = 0;
    while ((smooth_done_count == 0 || pctl_done_count == 0) && waited < TIMEOUT) begin
      @(negedge clk);
      if (smooth_done_count == 0 && !busy) begin
        fail($sformatf("%s: busy fell before done", name));
      end
      start = restart && (waited == 100 || waited == 512 * 8 / WIDTH + 2);
      waited++;
    end
    start = 1'b0;
    if (waited >= TIMEOUT) begin
      fail($sformatf("%s: no done within %0d cycles", name, TIMEOUT));
    end
    repeat (4) @(negedge clk);
    if (busy) begin
      fail($sformatf("%s: busy still high after done", name));
    end
    check_pass(name, start_cycle);
  endtask

  // FRAMES
  task automatic clear_counts();
    for (int bin = 0; bin < frame_bins; bin++) begin
      counts[bin] = 0;
    end
  endtask

  task automatic random_fractions();
    for (int seg = 0; seg < grid; seg++) begin
      case (random_below(4))
        0: fraction[seg] = 0;
        1: fraction[seg] = 65535;
        default: fraction[seg] = random_below(65536);
      endcase
    end
  endtask

  task automatic sparse_frame(input int unsigned per_mille, input int unsigned largest);
    clear_counts();
    for (int bin = 0; bin < frame_bins; bin++) begin
      if (random_below(1000) < per_mille) begin
        counts[bin] = 1 + random_below(largest);
      end
    end
  endtask

  task automatic dense_frame(input int unsigned largest);
    for (int bin = 0; bin < frame_bins; bin++) begin
      counts[bin] = random_below(largest + 1);
    end
  endtask

  task automatic set_bin(input int seg, input int z, input int y, input int x, input int unsigned value);
    counts[bin_index(seg, z, y, x)] = value;
  endtask

  task automatic prepare_frame(input int scenario, output string name);
    case (scenario)
      0: begin
        name = "sparse";
        sparse_frame(40, 600);
        random_fractions();
      end
      1: begin
        name = "dense";
        dense_frame(80);
        random_fractions();
      end
      2: begin
        name = "fraction-end";
        dense_frame(15);
        for (int seg = 0; seg < grid; seg++) begin
          fraction[seg] = (seg % 2 == 0) ? 0 : 65535;
        end
      end
      3: begin
        // hot bins at the centre, a corner and an edge of their grids
        name = "hot-bin";
        sparse_frame(10, 50);
        for (int bin = 3 * 512; bin < 4 * 512; bin++) begin
          counts[bin] = 0;
        end
        set_bin(3, 4, 3, 4, 32768);
        set_bin(0, 0, 0, 0, 32000);
        set_bin(7, 7, 7, 7, 30000);
        set_bin(5, 0, 7, 3, 20000);
        random_fractions();
        fraction[3] = 32768;
      end
      4: begin
        name = "empty-seg";
        dense_frame(60);
        for (int bin = 0; bin < frame_bins; bin++) begin
          if (bin / 512 == 0 || bin / 512 == 2 || bin / 512 == 5 || bin / 512 == 7) begin
            counts[bin] = 0;
          end
        end
        random_fractions();
      end
      5: begin
        name = "empty-frame";
        clear_counts();
        random_fractions();
      end
      6: begin
        // a 3x3x3 block and a whole segment at 32768, beyond the pixel limit
        name = "full-scale";
        sparse_frame(30, 400);
        for (int dz = -1; dz <= reach; dz++) begin
          for (int dy = -1; dy <= reach; dy++) begin
            for (int dx = -1; dx <= reach; dx++) begin
              set_bin(4, 3 + dz, 4 + dy, 5 + dx, 32768);
            end
          end
        end
        for (int bin = 512; bin < 1024; bin++) begin
          counts[bin] = 32768;
        end
        set_bin(6, 7, 0, 7, 32768);
        random_fractions();
      end
      7: begin
        name = "after-reset";
        sparse_frame(100, 300);
        random_fractions();
      end
      12: begin
        // the last segment's threshold at the top level, the longest scan
        name = "top-level";
        sparse_frame(20, 200);
        for (int bin = 7 * 512; bin < 8 * 512; bin++) begin
          counts[bin] = 0;
        end
        set_bin(7, 4, 4, 4, 32768);
        random_fractions();
        fraction[7] = 65535;
      end
      default: begin
        int unsigned per_mille;
        name = $sformatf("random-%0d", scenario - 8);
        if (scenario % 2 == 0) begin
          per_mille = 20 + random_below(200);
          sparse_frame(per_mille, 1 + random_below(60000 / per_mille));
        end else begin
          dense_frame(1 + random_below(60));
        end
        random_fractions();
      end
    endcase
  endtask

  // Reset in the middle of a pass, which must leave the engine idle with cleared thresholds.
  task automatic interrupt_pass();
    dense_frame(40);
    load_banks();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (800 / WIDTH) @(negedge clk);
    reset = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (busy !== 1'b0 || pct_valid !== '0 || thresholds !== '0) begin
      fail("reset left the engine busy or the thresholds set");
    end
  endtask

  initial begin
    string name;

    start = 1'b0;
    reset = 1'b1;
    for (int seg = 0; seg < grid; seg++) begin
      fraction[seg] = 0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    for (int scenario = 0; scenario < 13; scenario++) begin
      if (scenario == 7) begin
        interrupt_pass();
      end
      prepare_frame(scenario, name);
      run_pass(name, scenario == 9);
    end

    $display("FIGURE smooth_width %0d", WIDTH);
    $display("FIGURE turnaround %0d", worst_turnaround);
    if (errors == 0) begin
      $display("PASS %0d passes at WIDTH %0d", passes, WIDTH);
    end else begin
      $display("FAIL %0d errors in %0d passes at WIDTH %0d", errors, passes, WIDTH);
      $fatal(1, "kde_smooth_tb failed");
    end
    $finish;
  end

endmodule
