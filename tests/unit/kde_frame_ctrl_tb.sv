// Unit testbench of the frame sequencer with small models of the accumulator and smoothing engine.
`timescale 1ns / 1ps

module kde_frame_ctrl_tb;

  logic        clk = 1'b0;
  logic        reset;
  logic        cfg_enable;
  logic [14:0] cfg_frame_pairs;
  logic        acc_valid;
  logic        acc_first;
  logic        acc_last;
  logic        acc_ready;
  logic        acc_r0_valid;
  logic        acc_r0_set;
  logic        acc_r0_close;
  logic        lkp_valid;
  logic        lkp_first;
  logic        lkp_last;
  logic        lkp_open;
  logic        lkp_r0_valid;
  logic        lkp_r0_first;
  logic        lkp_r0_last;
  logic        accum_room;
  logic        accum_empty;
  logic        accum_closed;
  logic        accum_closed_set;
  logic        smooth_start;
  logic        smooth_set;
  logic        smooth_done;
  logic        pctl_done;
  logic [1:0]  owner_smooth;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic        status_idle;
  logic        status_acc_open;
  logic        status_replay;
  logic        err_acc_length;
  logic        err_lkp_length;
  logic        err_drop;
  logic        err_acc_discard;
  logic        err_lkp_discard;

  always #0.5 clk = ~clk;

  kde_frame_ctrl dut (.*);

  // EVENT COUNTERS
  int cycle;
  int errors;
  int n_acc_kept, n_acc_close, n_set1_pairs;
  int n_lkp_kept, n_lkp_first, n_lkp_last;
  int n_err_acc_length, n_err_lkp_length, n_err_drop, n_err_acc_discard, n_err_lkp_discard;
  int n_smooth_start;
  int last_smooth_start_cycle;
  int expected_smooth_set;
  int frames_opened, replays_ended;

  task automatic fail(input string what);
    errors++;
    $display("MISS at cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (acc_r0_valid) begin
      n_acc_kept++;
      if (acc_r0_set)
        n_set1_pairs++;
    end
    if (acc_r0_valid & acc_r0_close)
      n_acc_close++;
    if (lkp_r0_valid)
      n_lkp_kept++;
    if (lkp_r0_first)
      n_lkp_first++;
    if (lkp_r0_last)
      n_lkp_last++;
    n_err_acc_length  += err_acc_length;
    n_err_lkp_length  += err_lkp_length;
    n_err_drop        += err_drop;
    n_err_acc_discard += err_acc_discard;
    n_err_lkp_discard += err_lkp_discard;
  end

  // ACCUMULATOR MODEL
  // The closing pair reaches the accumulator three cycles after R0 and drains in ten more.
  int close_timer [2];
  int quiet;

  always @(posedge clk) begin
    accum_closed <= 1'b0;
    if (reset) begin
      close_timer[0] <= 0;
      close_timer[1] <= 0;
      quiet          <= 0;
    end else begin
      quiet <= acc_r0_valid ? 0 : quiet + 1;
      for (int s = 0; s < 2; s++) begin
        if (acc_r0_valid & acc_r0_close & (acc_r0_set == s[0])) begin
          if (close_timer[s] != 0)
            fail("set closed twice");
          close_timer[s] <= 13 + s;
        end else if (close_timer[s] == 1) begin
          accum_closed     <= 1'b1;
          accum_closed_set <= s[0];
          close_timer[s]   <= 0;
        end else if (close_timer[s] != 0) begin
          close_timer[s] <= close_timer[s] - 1;
        end
      end
    end
  end

  assign accum_empty = (close_timer[0] == 0) & (close_timer[1] == 0) & (quiet > 4) & ~acc_r0_valid;

  // SMOOTHING AND PERCENTILE MODEL
  int smooth_timer;

  always @(posedge clk) begin
    smooth_done <= 1'b0;
    pctl_done   <= 1'b0;
    if (reset) begin
      smooth_timer        <= 0;
      expected_smooth_set <= 0;
    end else begin
      if (smooth_start) begin
        n_smooth_start++;
        last_smooth_start_cycle = cycle;
        if (smooth_timer != 0)
          fail("smoothing started while busy");
        if (smooth_set != expected_smooth_set[0])
          fail($sformatf("smoothing set %0d, expected %0d", smooth_set, expected_smooth_set));
        if (!owner_smooth[smooth_set])
          fail("set not owned by smoothing at start");
        expected_smooth_set <= expected_smooth_set ^ 1;
        smooth_timer        <= 40;
      end else if (smooth_timer != 0) begin
        smooth_timer <= smooth_timer - 1;
        if (!owner_smooth[smooth_set])
          fail("set lost by smoothing");
        if (smooth_timer == 6)
          pctl_done <= 1'b1;
        if (smooth_timer == 1)
          smooth_done <= 1'b1;
      end
    end
  end

  // PROTOCOL MONITORS
  logic tb_dropped;      // a dropped replay is in progress
  logic tb_replay;
  logic lkp_open_prev;

  always @(posedge clk) begin
    lkp_open_prev <= lkp_open;
    if (reset) begin
      tb_dropped <= 1'b0;
      tb_replay  <= 1'b0;
    end else begin
      if (lkp_open & ~lkp_open_prev & tb_dropped)
        fail("lkp_open rose during a dropped replay");
      if (lkp_valid & ~tb_replay & lkp_first) begin
        tb_replay  <= ~lkp_last;
        tb_dropped <= ~lkp_open & ~lkp_last;
      end else if (lkp_valid & tb_replay & lkp_last) begin
        tb_replay  <= 1'b0;
        tb_dropped <= 1'b0;
      end
    end
    if ((reset | sweep) & acc_ready)
      fail("acc_ready high in reset or sweep");
    if (reset & lkp_open)
      fail("lkp_open high in reset");
    if (reset) begin
      frames_opened = 0;
      replays_ended = 0;
    end
    if (acc_valid & acc_ready & acc_first & ~status_acc_open)
      frames_opened++;
    if (lkp_r0_last)
      replays_ended++;
    if (frames_opened - replays_ended > 2)
      fail("more than two frames pending");
  end

  // STIMULUS TASKS
  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic acc_pair(input bit first, input bit last);
    acc_valid = 1'b1;
    acc_first = first;
    acc_last  = last;
    do
      @(posedge clk);
    while (!acc_ready);
    #0.1;
    acc_valid = 1'b0;
    acc_first = 1'b0;
    acc_last  = 1'b0;
  endtask

  // Pairs 1..n; first marks pair first_at, last marks pair last_at (0: none).
  task automatic acc_frame(input int n, input int first_at, input int last_at);
    for (int i = 1; i <= n; i++)
      acc_pair(i == first_at, i == last_at);
  endtask

  task automatic lkp_beats(input int n, input int first_at, input int last_at);
    for (int i = 1; i <= n; i++) begin
      lkp_valid = 1'b1;
      lkp_first = (i == first_at);
      lkp_last  = (i == last_at);
      tick();
    end
    lkp_valid = 1'b0;
    lkp_first = 1'b0;
    lkp_last  = 1'b0;
  endtask

  task automatic wait_open(input int limit);
    int n = 0;
    while (!lkp_open && n < limit) begin
      tick();
      n++;
    end
    if (!lkp_open)
      fail("lkp_open did not rise");
  endtask

  task automatic wait_idle(input int limit);
    int n = 0;
    while (!status_idle && n < limit) begin
      tick();
      n++;
    end
    if (!status_idle)
      fail("engine did not reach idle");
  endtask

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want)
      fail($sformatf("%s: %0d, expected %0d", what, got, want));
  endtask

  task automatic do_reset();
    reset = 1'b1;
    tick(4);
    reset = 1'b0;
  endtask

  // SEQUENCE
  int base_kept, base_close, base_len, base_disc, base_lkp, base_drop, base_ldisc, base_llen;
  int c0;
  int sweep_cycles;
  int close_beat_cycle;

  initial begin
    reset           = 1'b1;
    cfg_enable      = 1'b1;
    cfg_frame_pairs = 15'd8;
    acc_valid       = 1'b0;
    acc_first       = 1'b0;
    acc_last        = 1'b0;
    lkp_valid       = 1'b0;
    lkp_first       = 1'b0;
    lkp_last        = 1'b0;
    accum_room      = 1'b1;
    tick(4);

    // reset sweep
    reset = 1'b0;
    sweep_cycles = 0;
    while (sweep) begin
      if (sweep_addr != sweep_cycles[7:0])
        fail("sweep address out of order");
      sweep_cycles++;
      tick();
    end
    expect_count("sweep cycles", sweep_cycles, 256);
    tick(2);
    if (!acc_ready)
      fail("acc_ready low after sweep");
    if (!status_idle)
      fail("not idle after sweep");

    // frame closed by its last marker, then smoothed and granted
    base_kept = n_acc_kept;
    base_close = n_acc_close;
    acc_frame(8, 1, 8);
    tick(2);
    expect_count("kept pairs", n_acc_kept - base_kept, 8);
    expect_count("closes", n_acc_close - base_close, 1);
    expect_count("set 1 pairs of frame 0", n_set1_pairs, 0);
    expect_count("length errors", n_err_acc_length, 0);
    if (status_idle)
      fail("idle with a frame pending");
    wait_open(200);
    expect_count("smoothing starts", n_smooth_start, 1);

    // frame closed by count, then an early last marker with three discards
    base_len = n_err_acc_length;
    base_disc = n_err_acc_discard;
    base_close = n_acc_close;
    acc_frame(8, 1, 0);
    tick(2);
    expect_count("count-close length error", n_err_acc_length - base_len, 1);
    expect_count("count close", n_acc_close - base_close, 1);
    expect_count("set 1 pairs of frame 1", n_set1_pairs, 8);

    // a third frame waits for the replay of the first
    tick(30);
    if (acc_ready)
      fail("acc_ready high with two frames pending");
    fork
      acc_frame(5, 1, 5);
      begin
        tick(5);
        base_lkp = n_lkp_kept;
        c0 = n_lkp_first;
        lkp_beats(8, 1, 8);
        close_beat_cycle = cycle - 1;
      end
    join
    tick(40);
    expect_count("early-last length error", n_err_acc_length - base_len, 2);
    expect_count("replay beats", n_lkp_kept - base_lkp, 8);
    expect_count("replay first", n_lkp_first - c0, 1);
    expect_count("frames opened", frames_opened, 3);

    // copies free: smoothing of frame 1 began once the closing beat had passed the copies
    if (last_smooth_start_cycle != close_beat_cycle + 6)
      fail($sformatf("smoothing began at %0d, closing beat at %0d",
                     last_smooth_start_cycle, close_beat_cycle));

    // back-to-back replays: the second one is dropped
    wait_open(200);
    base_drop = n_err_drop;
    base_lkp = n_lkp_kept;
    lkp_beats(8, 1, 8);
    lkp_beats(8, 1, 8);
    tick(6);
    expect_count("back-to-back: accepted beats", n_lkp_kept - base_lkp, 8);
    expect_count("back-to-back: drops", n_err_drop - base_drop, 1);

    // discards while no frame is open
    acc_frame(3, 0, 0);
    tick(4);
    expect_count("discards", n_err_acc_discard - base_disc, 3);

    // the grant becomes ready during a dropped replay
    wait_open(200);
    lkp_beats(8, 1, 8);
    tick(2);
    base_drop = n_err_drop;
    base_lkp = n_lkp_kept;
    c0 = 0;
    fork
      acc_frame(8, 1, 8);
      begin
        @(posedge clk iff smooth_timer == 4);
        #0.1;
        fork
          lkp_beats(8, 1, 8);
          repeat (8) begin
            @(posedge clk);
            c0 += dut.grant_ready;
          end
        join
      end
    join
    if (c0 == 0)
      fail("dropped replay: grant was not ready during the dropped replay");
    if (!lkp_open)
      fail("dropped replay: lkp_open did not rise after the dropped replay");
    expect_count("dropped replay: drops", n_err_drop - base_drop, 1);
    expect_count("dropped replay: beats", n_lkp_kept - base_lkp, 0);

    // replay length errors and lookup discards
    wait_open(200);
    base_ldisc = n_err_lkp_discard;
    base_llen = n_err_lkp_length;
    base_lkp = n_lkp_kept;
    lkp_beats(2, 0, 0);
    lkp_beats(10, 1, 0);
    tick(2);
    expect_count("lookup discards", n_err_lkp_discard - base_ldisc, 4);
    expect_count("replay count close", n_lkp_kept - base_lkp, 8);
    expect_count("replay count length error", n_err_lkp_length - base_llen, 1);

    // first marker inside a frame
    base_len = n_err_acc_length;
    base_kept = n_acc_kept;
    base_close = n_acc_close;
    acc_frame(8, 1, 8);
    acc_pair(1'b0, 1'b0);
    tick(4);
    base_kept = n_acc_kept;
    acc_pair(1'b1, 1'b0);
    acc_pair(1'b1, 1'b0);
    acc_frame(6, 0, 6);
    tick(4);
    expect_count("first inside frame: error", n_err_acc_length - base_len, 1);
    expect_count("first inside frame: pairs", n_acc_kept - base_kept, 8);

    // disable in mid-frame drains every frame before idle
    wait_open(400);
    lkp_beats(8, 1, 8);
    wait_open(400);
    fork
      acc_frame(8, 1, 8);
      begin
        tick(3);
        cfg_enable = 1'b0;
      end
    join
    tick(4);
    if (acc_ready)
      fail("acc_ready high after disable");
    lkp_beats(8, 1, 8);
    tick(20);
    if (status_idle)
      fail("idle before the last frame was replayed");
    wait_open(400);
    if (status_idle)
      fail("idle with a grant outstanding");
    lkp_beats(8, 1, 8);
    wait_idle(50);
    if (acc_ready)
      fail("acc_ready high while disabled");

    // one-pair frames after enable
    cfg_frame_pairs = 15'd1;
    cfg_enable = 1'b1;
    tick(2);
    base_close = n_acc_close;
    acc_pair(1'b1, 1'b1);
    acc_pair(1'b1, 1'b0);
    tick(6);
    expect_count("one-pair closes", n_acc_close - base_close, 2);

    // reset in mid-traffic
    lkp_beats(3, 1, 0);
    do_reset();
    tick(1);
    if (!sweep)
      fail("no sweep after reset");
    wait_idle(300);

    // a frame opens in the cycle in which the previous replay ends
    cfg_frame_pairs = 15'd8;
    acc_frame(8, 1, 8);
    if (!acc_ready)
      fail("acc_ready dropped after a closing pair");
    wait_open(200);
    fork
      lkp_beats(8, 1, 8);
      begin
        tick(7);
        acc_frame(8, 1, 8);
      end
    join
    tick(4);
    if (!acc_ready)
      fail("acc_ready low with one frame pending");

    if (errors == 0)
      $display("PASS kde_frame_ctrl_tb (%0d cycles)", cycle);
    else
      $fatal(1, "FAIL kde_frame_ctrl_tb: %0d misses", errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL kde_frame_ctrl_tb: time-out");
  end

endmodule
