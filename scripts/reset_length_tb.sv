`timescale 1ns / 100fs

module reset_length_tb;

  // CLOCKS AND RESET TIMING
  parameter realtime CORE_PERIOD = 0.909;
  localparam realtime CORE_HALF = CORE_PERIOD / 2;
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime UNIT = 0.0001;          // time precision in ns
  localparam int REACH_EDGE = 2;              // clk_core edge after the fall of rst_core_n that resets the logic
  localparam int RELEASE_EDGE_EARLY = 4;      // clk_core edges after the rise of rst_core_n
  localparam int RELEASE_EDGE_LATE = 5;
  localparam int SWEEP_CYCLES = 256;          // count bank sweep after the release, with acc_ready low
  localparam int FAB_SEES_RELEASE = 3;        // clk_fab cycles after the release that may still see ERROR
  localparam int QUIET_FAB_CYCLES = 14;       // idle bus ahead of the first access after a core reset
  localparam int ACCESS_LIMIT = 200;          // clk_fab cycles before an access counts as hung
  localparam int IDLE_LIMIT = 1000;           // clk_core cycles after the release before idle counts as hung

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_FRAME_PAIRS = 12'h010;
  localparam logic [11:0] REG_DROPPED = 12'h014;
  localparam logic [11:0] REG_FRAMES = 12'h018;
  localparam logic [11:0] REG_GAIN = 12'h020;
  localparam logic [11:0] REG_FRACTION = 12'h040;
  localparam logic [11:0] REG_SEG_PIXELS = 12'h080;
  localparam logic [11:0] REG_THRESHOLD = 12'h0C0;
  localparam logic [11:0] REG_BP = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4B44_0508;

  // BUS
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam int PENDING = 0;
  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int ABANDONED = 3;

  // ACCESS ROLES
  localparam int ROLE_SETUP = 0;
  localparam int ROLE_WRITE = 1;
  localparam int ROLE_READ = 2;
  localparam int ROLE_FILL = 3;
  localparam int ROLE_FIRST = 4;
  localparam int ROLE_AFTER = 5;
  localparam int ROLE_POLL = 6;
  localparam int ROLE_FINAL = 7;

  // SHOT KINDS
  localparam int CORE_ONLY = 0;
  localparam int BOTH = 1;
  localparam int FAB_ONLY = 2;

  // EPOCHS
  localparam int BEFORE = 0;
  localparam int IN_RESET = 1;
  localparam int AFTER = 2;
  localparam int EITHER = 3;

  // OPTIONS
  int core_reset_cycles = 10;
  int fab_reset_cycles = 3;
  int trials = 6;
  int seed = 1;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;

  logic acc_valid = 1'b0;
  logic acc_first = 1'b0;
  logic acc_last = 1'b0;
  wire acc_ready;
  logic [71:0] acc_test = '0;
  logic [71:0] acc_ref = '0;
  logic [5:0] acc_seg = '0;

  logic lkp_valid = 1'b0;
  logic lkp_first = 1'b0;
  logic lkp_last = 1'b0;
  logic [15:0] lkp_tag = '0;
  logic [71:0] lkp_test = '0;
  logic [71:0] lkp_ref = '0;
  logic [5:0] lkp_seg = '0;
  wire lkp_open;

  wire flg_valid;
  wire flg_first;
  wire flg_last;
  wire [1:0] flg_flag;
  wire [15:0] flg_code;
  wire [5:0] flg_seg;
  wire [15:0] flg_tag;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  kde_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .acc_valid(acc_valid),
    .acc_first(acc_first),
    .acc_last(acc_last),
    .acc_ready(acc_ready),
    .acc_test(acc_test),
    .acc_ref(acc_ref),
    .acc_seg(acc_seg),
    .lkp_valid(lkp_valid),
    .lkp_first(lkp_first),
    .lkp_last(lkp_last),
    .lkp_tag(lkp_tag),
    .lkp_test(lkp_test),
    .lkp_ref(lkp_ref),
    .lkp_seg(lkp_seg),
    .lkp_open(lkp_open),
    .flg_valid(flg_valid),
    .flg_first(flg_first),
    .flg_last(flg_last),
    .flg_flag(flg_flag),
    .flg_code(flg_code),
    .flg_seg(flg_seg),
    .flg_tag(flg_tag),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES
  int failures = 0;
  string context_label = "power-on";

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s at %0.4f ns: %s", context_label, $realtime, message);
  endfunction

  int shots = 0;
  int accesses = 0;
  int error_answers = 0;
  int abandoned = 0;
  int in_reset_checked = 0;
  int first_checked = 0;
  int first_late = 0;                    // first accesses held back by an access still in progress

  logic finishing = 1'b0;

  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("reset lengths: rst_core_n %0d clk_core cycles, rst_fab_n %0d clk_fab cycles", core_reset_cycles,
             fab_reset_cycles);
    $display("%0d trials, %0d shots, %0d accesses, %0d answered ERROR, %0d abandoned", trials, shots, accesses,
             error_answers, abandoned);
    $display("%0d accesses with their address phase while the core was in reset", in_reset_checked);
    $display("%0d first accesses after a reset checked in their first cycle, %0d held back by an access still in progress",
             first_checked, first_late);
    if (failures == 0)
      $display("RESET LENGTH PASS");
    else
      $display("RESET LENGTH FAIL: %0d failures", failures);
    $finish(0);
  endfunction

  // CLOCKS
  // Every clk_fab edge lies an odd number of precision steps off the clk_core grid, which is a
  // multiple of five steps, so the two clocks never share an edge and every phase step keeps that.
  realtime fab_stretch = 0.0;

  always #(CORE_HALF) clk_core = ~clk_core;

  task automatic run_fab_clock(realtime phase);
    #(phase);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2);
      if (fab_stretch > 0.0) begin
        #(fab_stretch);
        fab_stretch = 0.0;
      end
    end
  endtask

  // EDGE ARITHMETIC
  // The n-th clk_core rising edge after t
  function automatic realtime core_edge_after(realtime t, int n);
    longint index;
    index = longint'($floor((t - CORE_HALF) / CORE_PERIOD + 1.0e-7));
    return CORE_HALF + real'(index + longint'(n)) * CORE_PERIOD;
  endfunction

  realtime last_fab_edge = 0.0;

  // The first clk_fab rising edge after t, for t no earlier than the last edge
  function automatic realtime fab_edge_after(realtime t);
    realtime edge_time;
    edge_time = last_fab_edge;
    while (edge_time <= t + 1.0e-6)
      edge_time += FAB_PERIOD;
    return edge_time;
  endfunction

  function automatic realtime latest(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  // CORE RESET PULSE
  realtime core_fall_at = 0.0;
  event core_pulse_go;

  initial forever begin
    @(core_pulse_go);
    #(core_fall_at - $realtime);
    rst_core_n = 1'b0;
    #(real'(core_reset_cycles) * CORE_PERIOD);
    rst_core_n = 1'b1;
  end

  // AHB MASTER
  // Accesses are logged per shot and run in order. The master owns rst_fab_n, because the bus
  // reset also resets the master: it drives IDLE while the reset is low and abandons what was in
  // flight. The next address phase is presented in the cycle that follows the release.
  localparam int SLOTS = 1024;
  logic bus_write [SLOTS];
  logic [11:0] bus_addr [SLOTS];
  logic [31:0] bus_wdata [SLOTS];
  realtime bus_not_before [SLOTS];       // sampled no earlier than the first edge after this time
  int bus_role [SLOTS];
  int bus_status [SLOTS];
  logic [31:0] bus_rdata [SLOTS];
  realtime bus_address_time [SLOTS];     // edge that sampled the address phase, -1 if none
  realtime bus_response_time [SLOTS];
  realtime bus_present_time [SLOTS];
  int bus_count = 0;
  int bus_presented = 0;
  int address_slot = -1;
  int data_slot = -1;
  logic error_first = 1'b0;

  logic fab_checks_on = 1'b0;
  logic fab_low_before = 1'b0;           // rst_fab_n sampled low at the previous edge
  logic fab_reset_armed = 1'b0;
  realtime fab_reset_after = 0.0;
  int fab_low_left = 0;

  function automatic int push(logic write, logic [11:0] addr, logic [31:0] wdata, realtime not_before, int role);
    int slot;
    if (bus_count == SLOTS) begin
      fail("bus log full");
      finish_run();
    end
    slot = bus_count;
    bus_write[slot] = write;
    bus_addr[slot] = addr;
    bus_wdata[slot] = wdata;
    bus_not_before[slot] = not_before;
    bus_role[slot] = role;
    bus_status[slot] = PENDING;
    bus_rdata[slot] = '0;
    bus_address_time[slot] = -1.0;
    bus_response_time[slot] = -1.0;
    bus_present_time[slot] = -1.0;
    bus_count++;
    accesses++;
    return slot;
  endfunction

  function automatic void clear_log();
    if (address_slot >= 0 || data_slot >= 0 || bus_presented != bus_count)
      fail("bus log cleared with accesses in flight");
    bus_count = 0;
    bus_presented = 0;
  endfunction

  function automatic void complete(int slot, int status, logic [31:0] rdata);
    bus_status[slot] = status;
    bus_rdata[slot] = rdata;
    bus_response_time[slot] = $realtime;
    if (status == ERROR)
      error_answers++;
    if (status == ABANDONED)
      abandoned++;
  endfunction

  function automatic void drive_idle();
    logic [31:0] noise;
    noise = $urandom;
    ahb_hsel <= 1'b1;
    ahb_htrans <= IDLE;
    ahb_haddr <= noise[11:0];
    ahb_hwrite <= noise[12];
    ahb_hsize <= noise[15:13];
  endfunction

  function automatic void present_next();
    int slot;
    slot = bus_presented;
    if (slot < bus_count && $realtime + FAB_PERIOD > bus_not_before[slot] + 1.0e-6) begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= NONSEQ;
      ahb_haddr <= bus_addr[slot];
      ahb_hwrite <= bus_write[slot];
      ahb_hsize <= WORD;
      bus_present_time[slot] = $realtime;
      address_slot = slot;
      bus_presented++;
    end else begin
      drive_idle();
    end
  endfunction

  // Slave outputs of the cycle that ends at this edge
  function automatic void check_slave_outputs();
    if (fab_low_before) begin
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("hreadyout %b hresp %b while rst_fab_n is low", ahb_hreadyout, ahb_hresp));
      error_first = 1'b0;
    end else if (data_slot >= 0) begin
      if (ahb_hresp && ahb_hreadyout && !error_first)
        fail($sformatf("ERROR response to %0h without its first cycle", bus_addr[data_slot]));
      if (error_first && !(ahb_hresp && ahb_hreadyout))
        fail($sformatf("second cycle of an ERROR response has hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      error_first = ahb_hresp && !ahb_hreadyout;
    end else begin
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("hreadyout %b hresp %b outside a transfer", ahb_hreadyout, ahb_hresp));
      error_first = 1'b0;
    end
  endfunction

  function automatic void check_hang();
    if (data_slot >= 0 && $realtime - bus_address_time[data_slot] > ACCESS_LIMIT * FAB_PERIOD) begin
      fail($sformatf("%s of %03h hung: no response %0d clk_fab cycles after its address phase at %0.4f ns",
                     access_name(data_slot), bus_addr[data_slot], ACCESS_LIMIT, bus_address_time[data_slot]));
      finish_run();
    end else if (address_slot >= 0 && $realtime - bus_present_time[address_slot] > ACCESS_LIMIT * FAB_PERIOD) begin
      fail($sformatf("address phase of %03h held for %0d clk_fab cycles", bus_addr[address_slot], ACCESS_LIMIT));
      finish_run();
    end
  endfunction

  always @(posedge clk_fab) begin
    last_fab_edge = $realtime;
    if (fab_checks_on)
      check_slave_outputs();
    check_hang();

    if (!rst_fab_n) begin
      // in reset at this edge
      if (data_slot >= 0)
        complete(data_slot, ABANDONED, '0);
      if (address_slot >= 0)
        complete(address_slot, ABANDONED, '0);
      data_slot = -1;
      address_slot = -1;
      error_first = 1'b0;
      fab_low_left--;
      if (fab_low_left <= 0) begin
        rst_fab_n <= 1'b1;
        present_next();
      end else begin
        drive_idle();
      end
    end else begin
      // HREADY high ends the data phase and samples the address phase
      if (ahb_hreadyout) begin
        if (data_slot >= 0)
          complete(data_slot, ahb_hresp ? ERROR : OKAY, ahb_hrdata);
        data_slot = address_slot;
        address_slot = -1;
        if (data_slot >= 0) begin
          bus_address_time[data_slot] = $realtime;
          ahb_hwdata <= bus_write[data_slot] ? bus_wdata[data_slot] : $urandom;
        end
      end
      if (fab_reset_armed && $realtime > fab_reset_after) begin
        rst_fab_n <= 1'b0;
        fab_reset_armed = 1'b0;
        fab_low_left = fab_reset_cycles;
        drive_idle();
      end else if (ahb_hreadyout) begin
        present_next();
      end
    end

    fab_low_before = !rst_fab_n;
    if (!rst_fab_n)
      fab_checks_on = 1'b1;
  end

  // CORE PORTS
  // CTRL.enable is never set and no stream is driven, so no frame opens and no replay is granted.
  // acc_ready still rises once the count banks have been swept after a core reset, and is low from
  // the cycle after the reset reaches the logic until then. The sweep is counted from the fourth
  // edge after rst_core_n rises, the earlier of the two releases, because the bench cannot see which
  // one the synchronizer gave. After a late release a rise up to one cycle early therefore passes.
  localparam int READY_EDGE = RELEASE_EDGE_EARLY + SWEEP_CYCLES;  // earliest edge that may raise acc_ready

  logic core_checks_on = 1'b0;
  logic ready_before = 1'b0;
  logic lookup_before = 1'b0;            // lkp_open or flg_valid
  int core_low_edges = 0;                // clk_core edges since rst_core_n fell, 0 while it is high
  int core_high_edges = 0;               // clk_core edges since rst_core_n rose, 0 while it is low

  always @(posedge clk_core) begin
    if (core_checks_on) begin
      if ((lkp_open || flg_valid) && !lookup_before)
        fail($sformatf("lkp_open %b flg_valid %b with CTRL.enable at 0 and no stream", lkp_open, flg_valid));
      if (acc_ready && !ready_before && core_high_edges == 0)
        fail("acc_ready rose while rst_core_n was low");
      else if (acc_ready && !ready_before && core_high_edges < READY_EDGE)
        fail($sformatf("acc_ready rose at clk_core edge %0d after rst_core_n rose, before the sweep ends at edge %0d",
                       core_high_edges, READY_EDGE));
      else if (acc_ready && core_low_edges == REACH_EDGE)
        fail("acc_ready still high in the cycle after the core reset reached the logic");
      lookup_before = lkp_open || flg_valid;
      ready_before = acc_ready;
    end

    // Counted after the checks, so that acc_ready is judged by the edge that launched it
    if (!rst_core_n) begin
      core_high_edges = 0;
      if (core_low_edges <= REACH_EDGE)
        core_low_edges++;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < READY_EDGE)
        core_high_edges++;
    end
  end

  // REGISTER ACCESS
  task automatic wait_done(int slot);
    realtime deadline;
    deadline = latest($realtime, bus_not_before[slot]) + ACCESS_LIMIT * FAB_PERIOD;
    while (bus_status[slot] == PENDING) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s of %03h not answered by %0.4f ns", access_name(slot), bus_addr[slot], deadline));
        finish_run();
      end
      @(negedge clk_fab);
    end
  endtask

  task automatic access(logic write, logic [11:0] addr, logic [31:0] wdata, int role, output int slot);
    slot = push(write, addr, wdata, 0.0, role);
    wait_done(slot);
  endtask

  function automatic string status_name(int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABANDONED: return "abandoned";
      default: return "pending";
    endcase
  endfunction

  function automatic string access_name(int slot);
    if (bus_write[slot])
      return "write";
    return "read";
  endfunction

  function automatic string describe(int slot);
    if (bus_write[slot])
      return $sformatf("write of %08h to %03h (address %0.4f ns, answered %s at %0.4f ns)", bus_wdata[slot],
                       bus_addr[slot], bus_address_time[slot], status_name(bus_status[slot]),
                       bus_response_time[slot]);
    return $sformatf("read of %03h (address %0.4f ns, answered %s %08h at %0.4f ns)", bus_addr[slot],
                     bus_address_time[slot], status_name(bus_status[slot]), bus_rdata[slot],
                     bus_response_time[slot]);
  endfunction

  function automatic void expect_read(int slot, logic [31:0] value, string what);
    if (bus_status[slot] != OKAY || bus_rdata[slot] != value)
      fail($sformatf("%s: %s, expected OKAY %08h", what, describe(slot), value));
  endfunction

  task automatic wait_idle(realtime deadline);
    int slot;
    forever begin
      slot = push(0, REG_STATUS, '0, 0.0, ROLE_POLL);
      wait_done(slot);
      if (bus_status[slot] == OKAY && bus_rdata[slot] == 32'h1)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("engine not idle by %0.4f ns: %s", deadline, describe(slot)));
        finish_run();
      end
      repeat (2) @(negedge clk_fab);
    end
  endtask

  // CONFIGURATION REGISTER UNDER TEST
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_reset = '0;
  int reg_kind = 0;

  function automatic void pick_register();
    int index;
    reg_kind = $urandom_range(3);
    case (reg_kind)
      0: begin
        reg_addr = REG_FRAME_PAIRS;
        reg_reset = 32'd16384;
      end
      1: begin
        index = $urandom_range(2);
        reg_addr = REG_GAIN + 12'(4 * index);
        reg_reset = 32'h400;
      end
      2: begin
        index = $urandom_range(7);
        reg_addr = REG_FRACTION + 12'(4 * index);
        reg_reset = 32'h0;
      end
      default: begin
        index = 24 * $urandom_range(7) + 8 * $urandom_range(2) + $urandom_range(6);
        reg_addr = REG_BP + 12'(4 * index);
        reg_reset = 32'((((index % 8) - 3) * 64) & 10'h3FF);
      end
    endcase
  endfunction

  function automatic logic [31:0] register_value(logic [31:0] avoid_a, logic [31:0] avoid_b, logic [31:0] avoid_c);
    logic [31:0] value;
    do begin
      case (reg_kind)
        0: value = 32'($urandom_range(16384, 1));
        1: value = $urandom & 32'hFFF;
        2: value = $urandom & 32'hFFFF;
        default: value = $urandom & 32'h3FF;
      endcase
    end while (value == avoid_a || value == avoid_b || value == avoid_c || value == reg_reset);
    return value;
  endfunction

  // SHOT STATE
  logic shot_core = 1'b0;
  logic shot_fab = 1'b0;
  logic [31:0] value_old = '0;
  logic [31:0] value_new = '0;
  logic [31:0] value_third = '0;
  int write_slot = 0;
  realtime core_rise_at = 0.0;
  realtime reach_time = 0.0;
  realtime release_early = 0.0;
  realtime release_late = 0.0;
  realtime normal_time = 0.0;
  realtime fab_assert_edge = 0.0;
  realtime fab_last_low = 0.0;
  realtime first_time = 0.0;

  function automatic void plan_core_reset(realtime fall_at);
    core_fall_at = fall_at;
    core_rise_at = fall_at + real'(core_reset_cycles) * CORE_PERIOD;
    reach_time = core_edge_after(fall_at, REACH_EDGE);
    release_early = core_edge_after(core_rise_at, RELEASE_EDGE_EARLY);
    release_late = core_edge_after(core_rise_at, RELEASE_EDGE_LATE);
    normal_time = release_late + FAB_SEES_RELEASE * FAB_PERIOD;
  endfunction

  function automatic void plan_fab_reset(realtime after);
    fab_reset_after = after;
    fab_reset_armed = 1'b1;
    fab_assert_edge = fab_edge_after(after);
    fab_last_low = fab_assert_edge + real'(fab_reset_cycles) * FAB_PERIOD;
  endfunction

  // A random start of a reset within a clk_core cycle, kept off both clock edges
  function automatic realtime core_cycle_offset();
    int steps;
    do
      steps = 5 * $urandom_range(1817, 1);
    while (steps == 4545);
    return real'(steps) * UNIT;
  endfunction

  // JUDGING A SHOT
  // An access is judged by the edge that sampled its address phase (ta) and the edge of its
  // response (tr) against the core reset: it must see ERROR if ta falls while the core is in
  // reset, and it sees the state from before the reset if tr falls before the reset reached the
  // logic. An access whose address phase comes after the release sees the state after the reset,
  // or ERROR up to three clk_fab cycles after the latest release.
  function automatic int epoch_of(int slot);
    realtime ta;
    realtime tr;
    ta = bus_address_time[slot];
    tr = bus_response_time[slot];
    if (shot_core) begin
      if (ta > reach_time && ta < release_early)
        return IN_RESET;
      if (tr < reach_time)
        return BEFORE;
      if (ta > reach_time)
        return AFTER;
      return EITHER;
    end
    if (tr <= fab_assert_edge + 1.0e-6)
      return BEFORE;
    return AFTER;
  endfunction

  // Register values after a fabric reset alone
  logic fab_value_known = 1'b0;
  logic [31:0] fab_value = '0;

  function automatic string before_problem(int slot);
    logic [31:0] data;
    data = bus_rdata[slot];
    if (bus_status[slot] != OKAY)
      return "expected OKAY before the reset";
    if (bus_write[slot])
      return "";
    if (bus_addr[slot] == REG_ID && data != ID_VALUE)
      return $sformatf("expected ID %08h", ID_VALUE);
    if (bus_addr[slot] == REG_STATUS && data != 32'h1)
      return "expected STATUS 1 (idle) before the reset";
    if (bus_addr[slot] == reg_addr) begin
      if (bus_status[write_slot] == OKAY && data != value_new)
        return $sformatf("expected %08h written before it", value_new);
      if (data != value_new && data != value_old)
        return $sformatf("expected %08h or %08h", value_old, value_new);
    end
    return "";
  endfunction

  function automatic string after_problem(int slot, logic commit);
    logic [31:0] data;
    data = bus_rdata[slot];
    if (shot_core) begin
      if (bus_write[slot] && bus_addr[slot] == reg_addr) begin
        if (bus_status[slot] != ERROR)
          return "expected ERROR, since the engine sweeps its count banks after a core reset and is not idle";
        return "";
      end
      if (bus_status[slot] != OKAY)
        return "expected OKAY after the reset";
      if (bus_write[slot])
        return "";
      if (bus_addr[slot] == REG_ID && data != ID_VALUE)
        return $sformatf("expected ID %08h", ID_VALUE);
      if (bus_addr[slot] == REG_STATUS && bus_role[slot] != ROLE_POLL && data != 32'h0)
        return "expected STATUS 0 while the count banks are swept";
      if (bus_addr[slot] == REG_STATUS && data > 32'h1)
        return "expected STATUS 0 or 1";
      if (bus_addr[slot] == reg_addr && data != reg_reset)
        return $sformatf("expected the reset value %08h after a core reset (the write of %08h was %s)", reg_reset,
                         value_new, status_name(bus_status[write_slot]));
      return "";
    end

    if (bus_status[slot] != OKAY)
      return "expected OKAY after a fabric reset alone";
    if (bus_write[slot]) begin
      if (bus_addr[slot] == reg_addr && commit) begin
        fab_value_known = 1'b1;
        fab_value = bus_wdata[slot];
      end
      return "";
    end
    if (bus_addr[slot] == REG_ID && data != ID_VALUE)
      return $sformatf("expected ID %08h", ID_VALUE);
    if (bus_addr[slot] == REG_STATUS && data != 32'h1)
      return "expected STATUS 1, since a fabric reset alone leaves the core idle";
    if (bus_addr[slot] == reg_addr) begin
      if (fab_value_known) begin
        if (data != fab_value)
          return $sformatf("expected %08h, as read or written earlier after the reset", fab_value);
      end else if (bus_status[write_slot] == OKAY && data != value_new) begin
        return $sformatf("expected %08h, written before the reset", value_new);
      end else if (bus_address_time[write_slot] < 0.0 && data != value_old) begin
        return $sformatf("expected %08h, since the write of %08h never had its address phase sampled", value_old,
                         value_new);
      end else if (data != value_old && data != value_new) begin
        return $sformatf("expected %08h or %08h after the abandoned write", value_old, value_new);
      end
      if (commit) begin
        fab_value_known = 1'b1;
        fab_value = data;
      end
    end
    return "";
  endfunction

  function automatic void judge_shot();
    string problem;
    string reset_note;
    int epoch;
    fab_value_known = 1'b0;
    if (shot_core)
      reset_note = $sformatf("core reset %0.4f to %0.4f ns, in the logic from %0.4f, released by %0.4f", core_fall_at,
                             core_rise_at, reach_time, release_late);
    else
      reset_note = "";
    if (shot_fab)
      reset_note = {reset_note, shot_core ? ", " : "",
                    $sformatf("fabric reset sampled low from %0.4f to %0.4f ns", fab_assert_edge + FAB_PERIOD,
                              fab_last_low)};

    if ($test$plusargs("show_accesses"))
      for (int slot = 0; slot < bus_count; slot++)
        $display("ACCESS %s role %0d %s [%s] first %0.4f", context_label, bus_role[slot], describe(slot), reset_note,
                 first_time);
    for (int slot = 0; slot < bus_count; slot++) begin
      if (bus_role[slot] == ROLE_SETUP)
        continue;
      if (bus_status[slot] == ABANDONED) begin
        if (!shot_fab || bus_role[slot] >= ROLE_FIRST)
          fail($sformatf("%s abandoned without a fabric reset in its data phase", describe(slot)));
        continue;
      end
      epoch = epoch_of(slot);
      problem = "";
      case (epoch)
        IN_RESET: begin
          in_reset_checked++;
          if (bus_status[slot] != ERROR)
            problem = "expected ERROR while the core is in reset";
        end
        BEFORE:
          problem = before_problem(slot);
        AFTER:
          if (!(bus_status[slot] == ERROR && bus_address_time[slot] < normal_time && shot_core))
            problem = after_problem(slot, 1'b1);
        default:
          if (bus_status[slot] != ERROR && before_problem(slot) != "" && after_problem(slot, 1'b0) != "")
            problem = $sformatf("matches neither the state before the reset (%s) nor after it (%s)",
                                before_problem(slot), after_problem(slot, 1'b0));
      endcase
      if (problem != "")
        fail($sformatf("%s: %s [%s]", describe(slot), problem, reset_note));
      if (bus_role[slot] == ROLE_FIRST) begin
        if (bus_address_time[slot] - first_time < 1.0e-6 && first_time - bus_address_time[slot] < 1.0e-6)
          first_checked++;
        else if (slot > 0 && bus_response_time[slot - 1] > first_time - FAB_PERIOD + 1.0e-6)
          first_late++;
        else
          fail($sformatf("first access after the reset was sampled at %0.4f ns, not in its first cycle at %0.4f ns",
                         bus_address_time[slot], first_time));
      end
    end
  endfunction

  // ONE SHOT
  // The write and the read behind it are put on the bus at a clk_fab edge. The reset falls offset
  // clk_core cycles after the first clk_core edge of the half clk_fab cycle before that edge, at a
  // random point of the clk_core cycle.
  task automatic run_shot(int kind, int offset, string label);
    int slot;
    int lead;
    realtime push_time;
    realtime start_edge;
    realtime base;
    realtime fall_at;
    realtime next_edge;
    logic [11:0] fill_addr;

    context_label = label;
    shots++;
    pick_register();
    value_old = register_value('0, '0, '0);
    value_new = register_value(value_old, value_old, value_old);
    value_third = register_value(value_old, value_new, value_new);
    shot_core = kind != FAB_ONLY;
    shot_fab = kind != CORE_ONLY;

    // SETUP
    clear_log();
    access(1'b1, reg_addr, value_old, ROLE_SETUP, slot);
    if (bus_status[slot] != OKAY)
      fail($sformatf("setup %s", describe(slot)));
    access(1'b0, reg_addr, '0, ROLE_SETUP, slot);
    expect_read(slot, value_old, "setup");

    // TRANSFER AND RESETS
    // At a negative offset the reset falls ahead of the write's address phase, so that the write
    // also starts while the core is in reset, before the fabric side has seen the reset, and after it.
    clear_log();
    @(negedge clk_fab);
    lead = offset < 0 ? int'($ceil(real'(2 - offset) * CORE_PERIOD / FAB_PERIOD)) : 0;
    push_time = $realtime + real'(lead) * FAB_PERIOD;
    start_edge = fab_edge_after(push_time);
    base = core_edge_after(push_time, 1);
    fall_at = base + real'(offset) * CORE_PERIOD + core_cycle_offset();
    if (shot_core) begin
      plan_core_reset(fall_at);
      -> core_pulse_go;
    end
    if (kind == FAB_ONLY)
      plan_fab_reset(fall_at);
    if (kind == BOTH)
      plan_fab_reset(latest($realtime, fall_at + real'($urandom_range(5 * 2500)) * 0.001 - 2.0 * FAB_PERIOD));
    first_time = fab_edge_after(latest(shot_core ? normal_time : 0.0, shot_fab ? fab_last_low : 0.0));
    repeat (lead)
      @(negedge clk_fab);
    write_slot = push(1'b1, reg_addr, value_new, 0.0, ROLE_WRITE);
    void'(push(1'b0, reg_addr, '0, 0.0, ROLE_READ));

    // FILL
    // Reads follow the write until the bus must stay idle for the first access after the resets.
    // After a fabric reset alone nothing goes ahead of that access.
    forever begin
      while (bus_status[bus_count - 1] == PENDING && fab_edge_after($realtime) < first_time - FAB_PERIOD - 1.0e-6)
        @(negedge clk_fab);
      if (bus_status[bus_count - 1] == PENDING)
        break;
      next_edge = fab_edge_after($realtime);
      if (next_edge + FAB_PERIOD > first_time - 1.0e-6)
        break;
      if (shot_fab && next_edge > fab_assert_edge - 1.0e-6 && next_edge < fab_last_low + 1.0e-6) begin
        if (!shot_core)
          break;
        @(negedge clk_fab);
        continue;
      end
      if (shot_core && next_edge + (QUIET_FAB_CYCLES + 1) * FAB_PERIOD > first_time)
        break;
      case ($urandom_range(2))
        0: fill_addr = reg_addr;
        1: fill_addr = REG_STATUS;
        default: fill_addr = REG_ID;
      endcase
      void'(push(1'b0, fill_addr, '0, 0.0, ROLE_FILL));
    end

    // FIRST ACCESS AFTER THE RESETS
    // Left out when the write itself comes after the resets
    if (first_time > start_edge + FAB_PERIOD + 1.0e-6) begin
      case ($urandom_range(5))
        0: slot = push(1'b0, reg_addr, '0, first_time - FAB_PERIOD / 2, ROLE_FIRST);
        1: slot = push(1'b0, REG_ID, '0, first_time - FAB_PERIOD / 2, ROLE_FIRST);
        2: slot = push(1'b0, REG_STATUS, '0, first_time - FAB_PERIOD / 2, ROLE_FIRST);
        3: slot = push(1'b1, reg_addr, value_third, first_time - FAB_PERIOD / 2, ROLE_FIRST);
        4: slot = push(1'b1, REG_CTRL, '0, first_time - FAB_PERIOD / 2, ROLE_FIRST);
        default: slot = push(1'b1, REG_ERROR, 32'h1F, first_time - FAB_PERIOD / 2, ROLE_FIRST);
      endcase
    end
    wait_done(bus_count - 1);
    access(1'b0, reg_addr, '0, ROLE_AFTER, slot);
    if (shot_core)
      wait_idle(release_late + IDLE_LIMIT * CORE_PERIOD);
    access(1'b0, reg_addr, '0, ROLE_FINAL, slot);

    judge_shot();
  endtask

  // Span of the write and the read behind it, in clk_core cycles from the first clk_core edge
  task automatic measure_span(output int cycles);
    int read_slot;
    realtime base;
    pick_register();
    value_new = register_value('0, '0, '0);
    clear_log();
    @(negedge clk_fab);
    base = core_edge_after($realtime, 1);
    write_slot = push(1'b1, reg_addr, value_new, 0.0, ROLE_WRITE);
    read_slot = push(1'b0, reg_addr, '0, 0.0, ROLE_READ);
    wait_done(read_slot);
    if (bus_status[write_slot] != OKAY)
      fail($sformatf("span: %s", describe(write_slot)));
    expect_read(read_slot, value_new, "span");
    cycles = int'($ceil((bus_response_time[read_slot] - base) / CORE_PERIOD));
  endtask

  // POWER-ON
  // The design runs a few cycles from its random start state before both resets are applied
  // together, for the lengths under test.
  task automatic power_on();
    int slot;
    repeat (6) @(posedge clk_fab);
    @(negedge clk_fab);
    plan_core_reset(core_edge_after($realtime, 1) + core_cycle_offset());
    -> core_pulse_go;
    plan_fab_reset($realtime);
    @(posedge rst_core_n);
    #(release_late - $realtime);
    core_checks_on = 1'b1;
    while ($realtime < normal_time || !rst_fab_n)
      @(negedge clk_fab);
    @(negedge clk_fab);
    clear_log();
    wait_idle(release_late + IDLE_LIMIT * CORE_PERIOD);

    // Reset values from the random start state
    access(1'b0, REG_ID, '0, ROLE_SETUP, slot);
    expect_read(slot, ID_VALUE, "power-on ID");
    access(1'b0, REG_CTRL, '0, ROLE_SETUP, slot);
    expect_read(slot, 32'h0, "power-on CTRL");
    access(1'b0, REG_ERROR, '0, ROLE_SETUP, slot);
    expect_read(slot, 32'h0, "power-on ERROR");
    access(1'b0, REG_FRAME_PAIRS, '0, ROLE_SETUP, slot);
    expect_read(slot, 32'd16384, "power-on FRAME_PAIRS");
    access(1'b0, REG_DROPPED, '0, ROLE_SETUP, slot);
    expect_read(slot, 32'h0, "power-on DROPPED");
    access(1'b0, REG_FRAMES, '0, ROLE_SETUP, slot);
    expect_read(slot, 32'h0, "power-on FRAMES");
    for (int d = 0; d < 3; d++) begin
      access(1'b0, REG_GAIN + 12'(4 * d), '0, ROLE_SETUP, slot);
      expect_read(slot, 32'h400, "power-on GAIN");
    end
    for (int s = 0; s < 8; s++) begin
      access(1'b0, REG_FRACTION + 12'(4 * s), '0, ROLE_SETUP, slot);
      expect_read(slot, 32'h0, "power-on FRACTION");
      access(1'b0, REG_SEG_PIXELS + 12'(4 * s), '0, ROLE_SETUP, slot);
      expect_read(slot, 32'h0, "power-on SEG_PIXELS");
      access(1'b0, REG_THRESHOLD + 12'(4 * s), '0, ROLE_SETUP, slot);
      expect_read(slot, 32'h0, "power-on THRESHOLD");
      for (int i = 0; i < 7; i++) begin
        access(1'b0, REG_BP + 12'(4 * (24 * s + 8 * (s % 3) + i)), '0, ROLE_SETUP, slot);
        expect_read(slot, 32'((((i - 3) * 64)) & 10'h3FF), "power-on BP");
      end
    end
    clear_log();
  endtask

  // MAIN
  initial begin
    string kind_name;
    int span;
    int kind;
    int pre_offsets;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fab_reset_cycles=%d", fab_reset_cycles));
    void'($value$plusargs("trials=%d", trials));
    pre_offsets = core_reset_cycles + RELEASE_EDGE_LATE + int'($ceil(FAB_SEES_RELEASE * FAB_PERIOD / CORE_PERIOD));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    fork
      run_fab_clock(real'(5 * $urandom_range(4999) + $urandom_range(4, 1)) * UNIT);
    join_none

    power_on();

    for (int trial = 0; trial < trials; trial++) begin
      kind = trial % 3;
      kind_name = kind == CORE_ONLY ? "core" : kind == BOTH ? "core+fabric" : "fabric";

      // New clk_fab phase for the trial
      fab_stretch = real'(5 * $urandom_range(4999, 1)) * UNIT;
      while (fab_stretch > 0.0)
        @(posedge clk_core);
      repeat (2) @(posedge clk_fab);

      context_label = $sformatf("trial %0d span", trial);
      measure_span(span);
      for (int offset = kind == FAB_ONLY ? 0 : -pre_offsets; offset <= span + 2; offset++)
        run_shot(kind, offset, $sformatf("trial %0d %s offset %0d", trial, kind_name, offset));
    end

    finish_run();
  end

endmodule
