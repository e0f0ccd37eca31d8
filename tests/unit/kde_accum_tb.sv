// Unit testbench of the accumulator with its eight count banks.
module kde_accum_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #500 clk = ~clk;

  logic         in_valid;
  logic         in_set;
  logic         in_close;
  logic [11:0]  in_bin0;
  logic [11:0]  in_bin1;
  logic         room;
  logic         empty;
  logic         closed;
  logic         closed_set;
  logic [127:0] seg_pixels;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [3:0]   bank_set;
  logic [31:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic [511:0] bank_rdata;

  logic [1:0]   owner_smooth;
  logic         sweep = 1'b0;
  logic [7:0]   sweep_addr = '0;
  logic         sm_ce;
  logic         sm_we;
  logic [7:0]   sm_addr;

  kde_accum u_dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_set     (in_set),
    .in_close   (in_close),
    .in_bin0    (in_bin0),
    .in_bin1    (in_bin1),
    .room       (room),
    .empty      (empty),
    .closed     (closed),
    .closed_set (closed_set),
    .seg_pixels (seg_pixels),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_set   (bank_set),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    localparam int SET = k / 4;
    localparam int BANK = k % 4;

    kde_count_bank u_bank (
      .clk          (clk),
      .sweep        (sweep),
      .sweep_addr   (sweep_addr),
      .owner_smooth (owner_smooth[SET]),
      .acc_ce       (bank_ce[BANK] && bank_set[BANK] == 1'(SET)),
      .acc_we       (bank_we[BANK]),
      .acc_addr     (bank_addr[8*BANK +: 8]),
      .acc_wdata    (bank_wdata[64*BANK +: 64]),
      .sm_ce        (sm_ce),
      .sm_we        (sm_we),
      .sm_addr      (sm_addr),
      .rdata        (bank_rdata[64*k +: 64])
    );
  end

  // STIMULUS
  int unsigned errors = 0;
  int unsigned stream_bin0 [$];
  int unsigned stream_bin1 [$];
  bit          stream_last [$];
  int unsigned gap_percent = 0;

  int unsigned expected [2][4096];
  int unsigned expected_pixels [2][8];
  int unsigned frames_opened = 0;
  int unsigned frames_closed = 0;
  int unsigned frames_cleared = 0;
  bit          set_clear [2] = '{1'b1, 1'b1};
  bit          frame_open = 1'b0;

  logic        ready;
  bit          offer = 1'b0;
  bit          transfer;
  logic [3:0]  pipe_valid;
  logic [3:0]  pipe_set;
  logic [3:0]  pipe_close;
  logic [11:0] pipe_bin0 [4];
  logic [11:0] pipe_bin1 [4];

  longint unsigned cycle = 0;
  longint unsigned first_transfer [$];
  longint unsigned close_cycle [$];
  longint unsigned stall_cycles = 0;

  function automatic int unsigned axis_index(int unsigned spread_milli);
    int total;
    int value;
    total = 0;
    for (int i = 0; i < 4; i++) begin
      total += int'($urandom_range(1000, 0)) - 500;
    end
    // The sum of four uniforms on +-500 has a deviation of 577.
    value = total * int'(spread_milli) / 577;
    value = (value + 4000 + 100000) / 1000 - 100;
    if (value < 0) begin
      value = 0;
    end
    if (value > 7) begin
      value = 7;
    end
    return value;
  endfunction

  // Bin streams: one hot bin, uniform bins, 48 words of one segment (evictions and re-reads),
  // and the workload with its segment chosen for every pixel or in runs of 32 pixels.
  // The workload spreads each axis with a deviation of 0.75 bins around the centre.
  localparam int HOT = 0;
  localparam int UNIFORM = 1;
  localparam int REREAD = 2;
  localparam int WORKLOAD_MIXED = 3;
  localparam int WORKLOAD_RUNS = 4;

  function automatic int unsigned make_bin(int kind, int unsigned hot_bin, int unsigned pixel_index);
    int unsigned seg;
    case (kind)
      HOT: return hot_bin;
      UNIFORM: return $urandom_range(4095, 0);
      REREAD: return (hot_bin & 32'hf00) | ($urandom_range(5, 0) << 6) | ($urandom_range(3, 0) << 3)
                     | $urandom_range(7, 0);
      default: begin
        seg = kind == WORKLOAD_MIXED ? $urandom_range(7, 0) : (pixel_index / 32) % 8;
        return (seg << 9) | (axis_index(750) << 6) | (axis_index(750) << 3) | axis_index(750);
      end
    endcase
  endfunction

  task automatic add_frame(int kind, int unsigned pairs);
    int unsigned hot_bin;
    hot_bin = $urandom_range(4095, 0);
    for (int unsigned p = 0; p < pairs; p++) begin
      stream_bin0.push_back(make_bin(kind, hot_bin, 2 * p));
      stream_bin1.push_back(make_bin(kind, hot_bin, 2 * p + 1));
      stream_last.push_back(p == pairs - 1);
    end
  endtask

  always @(posedge clk) begin
    int unsigned set;
    cycle <= cycle + 1;
    set = frame_open ? (frames_opened - 1) % 2 : frames_opened % 2;
    transfer = ready && offer && (frame_open || set_clear[set]);
    if (reset) begin
      ready      <= 1'b0;
      pipe_valid <= '0;
    end else begin
      ready <= room;
      if (offer && !transfer) begin
        stall_cycles <= stall_cycles + 1;
      end
      pipe_valid <= {pipe_valid[2:0], transfer};
      pipe_set   <= {pipe_set[2:0], 1'(set)};
      pipe_close <= {pipe_close[2:0], transfer && stream_last[0]};
      for (int i = 3; i > 0; i--) begin
        pipe_bin0[i] <= pipe_bin0[i - 1];
        pipe_bin1[i] <= pipe_bin1[i - 1];
      end
      if (transfer) begin
        if (!frame_open) begin
          first_transfer.push_back(cycle);
          set_clear[set] = 1'b0;
          frames_opened = frames_opened + 1;
        end
        frame_open = !stream_last[0];
        pipe_bin0[0] <= 12'(stream_bin0[0]);
        pipe_bin1[0] <= 12'(stream_bin1[0]);
        expected[set][stream_bin0[0]]++;
        expected[set][stream_bin1[0]]++;
        expected_pixels[set][stream_bin0[0] >> 9]++;
        expected_pixels[set][stream_bin1[0] >> 9]++;
        void'(stream_bin0.pop_front());
        void'(stream_bin1.pop_front());
        void'(stream_last.pop_front());
      end
    end
    offer = stream_bin0.size() != 0 && $urandom_range(99, 0) >= gap_percent;
  end

  assign in_valid = pipe_valid[3];
  assign in_set   = pipe_set[3];
  assign in_close = pipe_close[3];
  assign in_bin0  = pipe_bin0[3];
  assign in_bin1  = pipe_bin1[3];

  // CLOSE AND READ-BACK
  int unsigned clear_queue [$];

  always @(posedge clk) begin
    if (!reset && closed) begin
      automatic int unsigned set = frames_closed % 2;
      close_cycle.push_back(cycle);
      if (closed_set !== 1'(set)) begin
        $display("ERROR: closed set %0d, expected %0d", closed_set, set);
        errors++;
      end
      for (int s = 0; s < 8; s++) begin
        if (seg_pixels[16*s +: 16] !== 16'(expected_pixels[set][s])) begin
          $display("ERROR: frame %0d segment %0d pixels %0d, expected %0d", frames_closed, s,
                 seg_pixels[16*s +: 16], expected_pixels[set][s]);
          errors++;
        end
        expected_pixels[set][s] = 0;
      end
      frames_closed = frames_closed + 1;
      clear_queue.push_back(set);
    end
  end

  // The read-back writes zero and checks the old word that the macro returns.
  initial begin
    owner_smooth = '0;
    sm_ce        = 1'b0;
    sm_we        = 1'b0;
    sm_addr      = '0;
    forever begin
      @(negedge clk);
      if (clear_queue.size() != 0) begin
        automatic int unsigned set = clear_queue.pop_front();
        owner_smooth[set] = 1'b1;
        for (int a = 0; a < 256; a++) begin
          sm_ce   = 1'b1;
          sm_we   = 1'b1;
          sm_addr = 8'(a);
          @(negedge clk);
          check_word(set, a);
        end
        sm_ce             = 1'b0;
        sm_we             = 1'b0;
        owner_smooth[set] = 1'b0;
        set_clear[set]    = 1'b1;
        frames_cleared    = frames_cleared + 1;
      end
    end
  end

  task automatic check_word(int unsigned set, int unsigned addr);
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        automatic int unsigned bin = (addr << 4) | (b << 2) | l;
        if (bank_rdata[64*(4*set+b) + 16*l +: 16] !== 16'(expected[set][bin])) begin
          if (errors < 20 || $test$plusargs("verbose")) begin
            $display("ERROR: set %0d bin %03h count %0d, expected %0d", set, bin,
                   bank_rdata[64*(4*set+b) + 16*l +: 16], expected[set][bin]);
          end
          errors++;
        end
        expected[set][bin] = 0;
      end
    end
  endtask

  // Control outputs are never unknown once reset has been applied.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && $isunknown({room, empty, closed, closed_set, bank_ce, seg_pixels})) begin
      if (errors < 20) begin
        $display("ERROR: unknown control output: room %b empty %b closed %b bank_ce %b", room, empty,
                 closed, bank_ce);
      end
      errors++;
    end
  end

  // The increment queues must never overflow.
  for (genvar b = 0; b < 4; b++) begin : g_queue_check
    always @(posedge clk) begin
      if (!reset && u_dut.g_unit[b].u_unit.push && !u_dut.g_unit[b].u_unit.pop
          && 32'(u_dut.g_unit[b].u_unit.queue_count) == u_dut.g_unit[b].u_unit.DEPTH) begin
        $display("ERROR: increment queue %0d overflows", b);
        errors++;
      end
    end
  end

  // The accumulator must never touch a set that is being read back.
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset && bank_ce[b] && owner_smooth[bank_set[b]]) begin
        $display("ERROR: bank %0d of set %0d accessed during read-back", b, bank_set[b]);
        errors++;
      end
    end
  end

  // SEQUENCE
  task automatic run_until_done(longint unsigned limit);
    longint unsigned start;
    start = cycle;
    while ((stream_bin0.size() != 0 || frames_cleared != frames_opened || frame_open
            || !empty) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      $display("ERROR: time-out: %0d pairs left, %0d opened, %0d closed, %0d cleared", stream_bin0.size(),
             frames_opened, frames_closed, frames_cleared);
      errors++;
    end
  endtask

  // Reset release, then both sets are cleared as by the reset sweep.
  task automatic release_and_sweep();
    @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (room !== 1'b1 || empty !== 1'b1 || closed !== 1'b0 || bank_ce !== 4'b0) begin
      $display("ERROR: outputs after reset: room %b empty %b closed %b bank_ce %b", room, empty,
               closed, bank_ce);
      errors++;
    end
    sweep = 1'b1;
    for (int a = 0; a < 256; a++) begin
      sweep_addr = 8'(a);
      @(negedge clk);
    end
    sweep = 1'b0;
  endtask

  // Reset in the middle of a frame, with no read-back in progress.
  task automatic reset_in_frame();
    add_frame(WORKLOAD_MIXED, 3000);
    wait (frame_open && stream_bin0.size() < 1500 && frames_cleared == frames_closed);
    @(negedge clk);
    reset = 1'b1;
    stream_bin0.delete();
    stream_bin1.delete();
    stream_last.delete();
    repeat (3) @(negedge clk);
    frames_opened  = 0;
    frames_closed  = 0;
    frames_cleared = 0;
    frame_open     = 1'b0;
    set_clear      = '{1'b1, 1'b1};
    for (int set = 0; set < 2; set++) begin
      for (int bin = 0; bin < 4096; bin++) begin
        expected[set][bin] = 0;
      end
      for (int seg = 0; seg < 8; seg++) begin
        expected_pixels[set][seg] = 0;
      end
    end
    release_and_sweep();
  endtask

  // Period between first pairs of back-to-back frames, which sets the frame rate.
  task automatic report_rate(string name, int unsigned frames);
    longint unsigned period;
    longint unsigned accumulate;
    int unsigned n;
    n = first_transfer.size();
    period = (first_transfer[n - 1] - first_transfer[n - frames]) / (longint'(frames) - 1);
    accumulate = close_cycle[close_cycle.size() - 1] - first_transfer[n - 1];
    $display("%s: frame period %0d cycles, last frame first pair to closed %0d cycles, stalls %0d",
             name, period, accumulate, stall_cycles);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    release_and_sweep();

    // short frames with gaps
    gap_percent = 30;
    add_frame(HOT, 2000);
    add_frame(HOT, 1500);
    add_frame(UNIFORM, 3000);
    add_frame(REREAD, 2500);
    add_frame(REREAD, 1);
    add_frame(HOT, 1);
    add_frame(REREAD, 3);
    add_frame(WORKLOAD_MIXED, 3000);
    add_frame(WORKLOAD_RUNS, 3000);
    run_until_done(200000);
    gap_percent = 0;
    for (int f = 0; f < 6; f++) begin
      add_frame(f % 5, 1 + $urandom_range(700, 0));
    end
    for (int f = 0; f < 8; f++) begin
      add_frame(REREAD, 1);
    end
    run_until_done(200000);
    $display("short frames: %0d closed, errors %0d", frames_closed, errors);

    // full frames without gaps
    stall_cycles = 0;
    for (int f = 0; f < 3; f++) begin
      add_frame(WORKLOAD_RUNS, 16384);
    end
    run_until_done(200000);
    report_rate("workload, segments in runs", 3);

    stall_cycles = 0;
    for (int f = 0; f < 3; f++) begin
      add_frame(WORKLOAD_MIXED, 16384);
    end
    run_until_done(200000);
    report_rate("workload, segment of every pixel random", 3);

    stall_cycles = 0;
    for (int f = 0; f < 3; f++) begin
      add_frame(UNIFORM, 16384);
    end
    run_until_done(200000);
    report_rate("uniform", 3);

    stall_cycles = 0;
    for (int f = 0; f < 2; f++) begin
      add_frame(HOT, 16384);
    end
    run_until_done(200000);
    report_rate("hot bin", 2);

    reset_in_frame();
    gap_percent = 20;
    add_frame(REREAD, 2000);
    add_frame(WORKLOAD_MIXED, 2000);
    add_frame(UNIFORM, 1000);
    run_until_done(200000);
    $display("after reset in mid-frame: %0d closed, errors %0d", frames_closed, errors);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
