// Unit bench of the AHB slave, the clock-crossing handshake and the register file.
`timescale 1ps/1ps

module kde_bus_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int FAB_PERIOD  = 2500;

  // RESET LENGTHS
  int rst_core_cycles = 9;               // rst_core_n low, clk_core cycles
  int rst_fab_cycles  = 3;               // rst_fab_n low, clk_fab cycles
  int errors          = 0;
  int checks          = 0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;
  int   fab_phase;

  initial begin
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    fab_phase = $urandom_range(FAB_PERIOD - 1);
    #(fab_phase);
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // DUT
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n  = 1'b0;
  logic        core_reset;
  logic        fab_reset;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic        other_wait = 1'b0;          // another slave stretching the bus
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        req_start, req_write, req_done, req_error, core_in_reset;
  logic [11:0] req_addr;
  logic [31:0] req_wdata, req_rdata;
  logic        c_valid, c_write, c_resp_valid, c_resp_error;
  logic [11:0] c_addr;
  logic [31:0] c_wdata, c_resp_rdata;

  logic          cfg_enable;
  logic [14:0]   cfg_frame_pairs;
  logic [35:0]   cfg_gain;
  logic [127:0]  cfg_fraction;
  logic [1679:0] cfg_breakpoints;

  logic         status_idle     = 1'b1;
  logic         status_lkp_open = 1'b0;
  logic         status_acc_open = 1'b0;
  logic         status_replay   = 1'b0;
  logic [127:0] seg_pixels;
  logic [47:0]  thresholds;
  logic [4:0]   err_pulse = '0;

  assign fab_reset = ~rst_fab_n;

  for (genvar s = 0; s < 8; s++) begin : g_status
    assign seg_pixels[16*s +: 16] = 16'h1100 + 16'(s * 17);
    assign thresholds[6*s +: 6]   = 6'(s * 5 + 3);
  end

  kde_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (1'b0),
    .reset     (core_reset)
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
    .ahb_hready    (ahb_hreadyout & ~other_wait),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req_start     (req_start),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_done      (req_done),
    .req_error     (req_error),
    .req_rdata     (req_rdata),
    .core_in_reset (core_in_reset)
  );

  kde_handshake u_handshake (
    .clk_fab      (clk_fab),
    .fab_reset    (fab_reset),
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .f_start      (req_start),
    .f_write      (req_write),
    .f_addr       (req_addr),
    .f_wdata      (req_wdata),
    .f_done       (req_done),
    .f_error      (req_error),
    .f_rdata      (req_rdata),
    .f_core_reset (core_in_reset),
    .c_valid      (c_valid),
    .c_write      (c_write),
    .c_addr       (c_addr),
    .c_wdata      (c_wdata),
    .c_resp_valid (c_resp_valid),
    .c_resp_error (c_resp_error),
    .c_resp_rdata (c_resp_rdata)
  );

  kde_regs #(.WIDTH(8), .LATENCY(5)) u_regs (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (1'b0),
    .req_valid       (c_valid),
    .req_write       (c_write),
    .req_addr        (c_addr),
    .req_wdata       (c_wdata),
    .resp_valid      (c_resp_valid),
    .resp_error      (c_resp_error),
    .resp_rdata      (c_resp_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_frame_pairs (cfg_frame_pairs),
    .cfg_gain        (cfg_gain),
    .cfg_fraction    (cfg_fraction),
    .cfg_breakpoints (cfg_breakpoints),
    .status_idle     (status_idle),
    .status_lkp_open (status_lkp_open),
    .status_acc_open (status_acc_open),
    .status_replay   (status_replay),
    .seg_pixels      (seg_pixels),
    .thresholds      (thresholds),
    .err_acc_length  (err_pulse[0]),
    .err_lkp_length  (err_pulse[1]),
    .err_drop        (err_pulse[2]),
    .err_acc_discard (err_pulse[3]),
    .err_lkp_discard (err_pulse[4])
  );

  // REGISTER MODEL
  logic [31:0] model_ctrl;
  logic [31:0] model_frame_pairs;
  logic [31:0] model_gain [3];
  logic [31:0] model_fraction [8];
  logic [31:0] model_bp [168];
  logic [31:0] model_error;
  logic [31:0] model_dropped;

  task automatic model_reset();
    model_ctrl        = 0;
    model_frame_pairs = 16384;
    for (int d = 0; d < 3; d++)
      model_gain[d] = 32'h400;
    for (int s = 0; s < 8; s++)
      model_fraction[s] = 0;
    for (int b = 0; b < 168; b++)
      model_bp[b] = 32'((b % 7 - 3) * 64) & 32'h3FF;
    model_error   = 0;
    model_dropped = 0;
  endtask

  // Decodes an offset: kind 0 unmapped, 1 RW config, 2 CTRL, 3 ERROR, 4 read-only.
  function automatic int decode(input logic [11:0] addr, output int index);
    int word;
    index = 0;
    if (addr[1:0] != 0)
      return 0;
    word = int'(addr[11:2]);
    if (word == 0 || word == 2 || word == 5)
      return 4;
    if (word == 1)
      return 2;
    if (word == 3)
      return 3;
    if (word == 4) begin
      index = 300;
      return 1;
    end
    if (word >= 8 && word <= 10) begin
      index = 200 + word - 8;
      return 1;
    end
    if (word >= 16 && word <= 23) begin
      index = 210 + word - 16;
      return 1;
    end
    if (word >= 32 && word <= 39 || word >= 48 && word <= 55)
      return 4;
    if (word >= 64 && word <= 255 && word % 8 != 7) begin
      index = (word - 64) / 8 * 7 + word % 8;
      return 1;
    end
    return 0;
  endfunction

  function automatic logic [31:0] model_value(input logic [11:0] addr);
    int word = int'(addr[11:2]);
    int index;
    int kind = decode(addr, index);
    if (kind == 1) begin
      if (index == 300)
        return model_frame_pairs;
      if (index >= 210)
        return model_fraction[index - 210];
      if (index >= 200)
        return model_gain[index - 200];
      return model_bp[index];
    end
    if (kind == 2)
      return model_ctrl;
    if (kind == 3)
      return model_error;
    if (word == 0)
      return 32'h4B44_0508;
    if (word == 2)
      return {28'd0, status_replay, status_acc_open, status_lkp_open, status_idle};
    if (word == 5)
      return model_dropped;
    if (word >= 32 && word < 40)
      return 32'(seg_pixels[16*(word - 32) +: 16]);
    if (word >= 48 && word < 56)
      return 32'(thresholds[6*(word - 48) +: 6]);
    return 0;
  endfunction

  // Applies a write to the model and returns the expected error response.
  function automatic logic model_write(input logic [11:0] addr, input logic [31:0] data);
    int index;
    int kind = decode(addr, index);
    logic open = status_idle & ~model_ctrl[0];
    if (kind == 2) begin
      if (data[0] & ~model_ctrl[0] & ~open)
        return 1'b1;
      model_ctrl = {31'd0, data[0]};
      return 1'b0;
    end
    if (kind == 3) begin
      model_error = model_error & ~(data & 32'h1F);
      return 1'b0;
    end
    if (kind != 1 || !open)
      return 1'b1;
    if (index == 300) begin
      if (data == 0 || data > 16384)
        return 1'b1;
      model_frame_pairs = data & 32'h7FFF;
    end else if (index >= 210) begin
      model_fraction[index - 210] = data & 32'hFFFF;
    end else if (index >= 200) begin
      model_gain[index - 200] = data & 32'hFFF;
    end else begin
      model_bp[index] = data & 32'h3FF;
    end
    return 1'b0;
  endfunction

  function automatic logic [11:0] bp_addr(input int s, input int a, input int i);
    return 12'(32'h100 + 4 * (24 * s + 8 * a + i));
  endfunction

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("MISS %0t: %s", $time, what);
    end
  endtask

  // AHB MASTER
  // Transfers are issued in order. Each address phase starts as soon as the bus is ready, so a
  // list of several transfers runs back to back.
  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
  } xfer_t;

  typedef struct {
    logic        error;
    logic [31:0] rdata;
    int          cycles;
  } result_t;

  xfer_t   xfers [$];
  result_t results [$];
  time     done_time;
  int      okay_cycles_min = 1000;
  int      okay_cycles_max = 0;
  logic    abandon = 1'b0;

  task automatic drive_address(input xfer_t x);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= x.addr;
    ahb_htrans <= x.trans;
    ahb_hwrite <= x.write;
    ahb_hsize  <= x.size;
  endtask

  task automatic drive_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr  <= '0;
    ahb_hwrite <= 1'b0;
  endtask

  // Runs the queued transfers. A transfer with trans IDLE occupies one cycle and has no data phase.
  task automatic run_xfers();
    int      next = 0;
    int      in_data = -1;
    int      cycles = 0;
    result_t r;
    results.delete();
    #1;
    if (xfers.size() > 0)
      drive_address(xfers[0]);
    forever begin
      @(posedge clk_fab);
      if (abandon)
        break;
      cycles++;
      if (ahb_hreadyout) begin
        if (in_data >= 0) begin
          r.error  = ahb_hresp;
          r.rdata  = ahb_hrdata;
          r.cycles = cycles;
          results.push_back(r);
          done_time = $time;
          if (!r.error) begin
            okay_cycles_min = r.cycles < okay_cycles_min ? r.cycles : okay_cycles_min;
            okay_cycles_max = r.cycles > okay_cycles_max ? r.cycles : okay_cycles_max;
          end
          in_data = -1;
        end
        if (next < xfers.size()) begin
          if (xfers[next].trans[1]) begin
            in_data = next;
            cycles  = 0;
          end else begin
            r.error  = 1'b0;
            r.rdata  = '0;
            r.cycles = 0;
            results.push_back(r);
          end
          next++;
        end
        #1;
        if (in_data >= 0)
          ahb_hwdata <= xfers[in_data].wdata;
        if (next < xfers.size())
          drive_address(xfers[next]);
        else
          drive_idle();
        if (next >= xfers.size() && in_data < 0)
          break;
      end else begin
        if (ahb_hresp && next < xfers.size()) begin
          #1;
          drive_address(xfers[next]);
        end
      end
    end
    xfers.delete();
  endtask

  function automatic xfer_t make(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    xfer_t x;
    x.write = write;
    x.addr  = addr;
    x.wdata = wdata;
    x.size  = 3'b010;
    x.trans = 2'b10;
    return x;
  endfunction

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic expect_error = model_write(addr, data);
    xfers.push_back(make(1'b1, addr, data));
    run_xfers();
    check(results[0].error === expect_error,
          $sformatf("%s: write %03h=%08h resp %b, expected %b", what, addr, data, results[0].error, expect_error));
  endtask

  task automatic read_check(input logic [11:0] addr, input string what);
    int          index;
    logic        expect_error = decode(addr, index) == 0;
    logic [31:0] expect_data  = model_value(addr);
    xfers.push_back(make(1'b0, addr, 0));
    run_xfers();
    check(results[0].error === expect_error,
          $sformatf("%s: read %03h resp %b, expected %b", what, addr, results[0].error, expect_error));
    if (!expect_error)
      check(results[0].rdata === expect_data,
            $sformatf("%s: read %03h = %08h, expected %08h", what, addr, results[0].rdata, expect_data));
  endtask

  // Reads every mapped register and compares it with the model.
  task automatic read_all(input string what);
    for (int word = 0; word < 256; word++) begin
      int index;
      if (decode(12'(4 * word), index) != 0)
        read_check(12'(4 * word), what);
    end
  endtask

  task automatic pulse_errors(input logic [4:0] mask);
    @(posedge clk_core);
    #1;
    err_pulse = mask;
    @(posedge clk_core);
    #1;
    err_pulse = '0;
    model_error = model_error | 32'(mask);
    if (mask[2] && model_dropped != 32'hFFFF)
      model_dropped++;
  endtask

  // RESET DRIVERS
  // rst_fab_n follows clk_fab, rst_core_n is asserted and released at an arbitrary time.
  task automatic fab_reset_pulse();
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b0;
    repeat (rst_fab_cycles) @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int start_ps = -1);
    #(start_ps < 0 ? $urandom_range(CORE_PERIOD - 1) : start_ps);
    rst_core_n = 1'b0;
    #(rst_core_cycles * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  // MONITORS
  logic started        = 1'b0;
  logic last_hreadyout = 1'b1;
  logic last_hresp     = 1'b0;
  logic fab_reset_seen = 1'b0;
  int   core_reset_run = 0;

  // Values read at the edge are those of the cycle that ends there.
  always @(posedge clk_fab) begin
    if (started) begin
      check(!$isunknown({ahb_hreadyout, ahb_hresp}), "hreadyout or hresp unknown");
      if (fab_reset_seen)
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "hreadyout low or ERROR in fabric reset");
      else if (last_hresp && !last_hreadyout)
        check(ahb_hreadyout && ahb_hresp, "ERROR response is not two cycles");
      else if (ahb_hresp && ahb_hreadyout)
        check(1'b0, "second ERROR cycle without the first");
    end
    last_hreadyout = ahb_hreadyout;
    last_hresp     = ahb_hresp;
    fab_reset_seen = fab_reset;
  end

  // A request raised before a reset of either side must never reach the register file after it.
  time req_rise_time        = 0;
  time core_reset_fall_time = 0;
  time fab_reset_fall_time  = 0;
  time exec_time            = 0;

  always @(posedge u_handshake.f_req)
    req_rise_time = $time;

  always @(negedge core_reset)
    core_reset_fall_time = $time;

  always @(negedge fab_reset)
    fab_reset_fall_time = $time;

  always @(posedge clk_core) begin
    if (started && c_valid) begin
      exec_time = $time;
      check(req_rise_time > core_reset_fall_time && req_rise_time > fab_reset_fall_time,
            "request raised before a reset executed after it");
    end
  end

  // No request reaches the register file after the first cycle of a core reset.
  always @(posedge clk_core) begin
    if (started && core_reset_run >= 1)
      check(!c_valid, "core request during core reset");
    core_reset_run = core_reset ? core_reset_run + 1 : 0;
  end

  // TESTS
  task automatic test_basic();
    read_all("after reset");
    write_check(12'h020, 32'h0000_0ABC, "gain");
    write_check(12'h024, 32'hFFFF_F123, "gain upper bits");
    write_check(12'h028, 32'h0000_0001, "gain");
    write_check(12'h044, 32'h1234_BEEF, "fraction");
    write_check(12'h010, 32'd1, "frame pairs");
    write_check(12'h010, 32'd16384, "frame pairs");
    write_check(12'h010, 32'd0, "frame pairs zero");
    write_check(12'h010, 32'd16385, "frame pairs too large");
    write_check(12'h010, 32'h0001_0010, "frame pairs upper bits");
    write_check(12'h010, 32'd777, "frame pairs");
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 3; a++)
        for (int i = 0; i < 7; i++)
          write_check(bp_addr(s, a, i), 32'($urandom), "breakpoint");
    write_check(bp_addr(2, 1, 7), 32'h55, "breakpoint slot 7");
    read_check(bp_addr(2, 1, 7), "breakpoint slot 7");
    write_check(12'h000, 32'h1, "ID");
    write_check(12'h008, 32'h1, "STATUS");
    write_check(12'h014, 32'h1, "DROPPED");
    write_check(12'h084, 32'h1, "SEG_PIXELS");
    write_check(12'h0C4, 32'h1, "THRESHOLD");
    write_check(12'h02C, 32'h1, "unmapped");
    write_check(12'h400, 32'h1, "unmapped");
    write_check(12'hFFC, 32'h1, "unmapped");
    read_check(12'h02C, "unmapped");
    read_check(12'h018, "unmapped");
    read_check(12'h060, "unmapped");
    read_check(12'h800, "unmapped");
    read_all("after writes");
    check(cfg_gain[11:0] == 12'hABC && cfg_frame_pairs == 15'd777, "configuration outputs");
    for (int b = 0; b < 168; b++)
      check(cfg_breakpoints[10*b +: 10] === model_bp[b][9:0], $sformatf("breakpoint output %0d", b));
  endtask

  task automatic test_local_errors();
    xfer_t x;
    x = make(1'b1, 12'h022, 32'h1);
    xfers.push_back(x);
    x = make(1'b0, 12'h021, 32'h0);
    xfers.push_back(x);
    x = make(1'b1, 12'h020, 32'h7);
    x.size = 3'b001;
    xfers.push_back(x);
    x = make(1'b0, 12'h020, 32'h0);
    x.size = 3'b000;
    xfers.push_back(x);
    run_xfers();
    for (int k = 0; k < 4; k++)
      check(results[k].error === 1'b1, $sformatf("size or alignment error %0d", k));
    read_check(12'h020, "after local errors");
  endtask

  task automatic test_back_to_back();
    xfer_t x;
    logic  expect_error [8];
    logic [31:0] expect_data [8];
    int    index;
    x = make(1'b1, 12'h040, 32'hAAAA);
    expect_error[0] = model_write(x.addr, x.wdata);
    xfers.push_back(x);
    x = make(1'b0, 12'h040, 0);
    expect_error[1] = 1'b0;
    expect_data[1]  = model_value(x.addr);
    xfers.push_back(x);
    x = make(1'b1, 12'h400, 32'h1);
    expect_error[2] = model_write(x.addr, x.wdata);
    xfers.push_back(x);
    x = make(1'b1, 12'h048, 32'h5555);
    expect_error[3] = model_write(x.addr, x.wdata);
    xfers.push_back(x);
    x = make(1'b0, 12'h048, 0);
    x.trans = 2'b00;
    expect_error[4] = 1'b0;
    xfers.push_back(x);
    x = make(1'b0, 12'h048, 0);
    expect_error[5] = 1'b0;
    expect_data[5]  = model_value(x.addr);
    xfers.push_back(x);
    x = make(1'b0, 12'h401, 0);
    expect_error[6] = 1'b1;
    xfers.push_back(x);
    x = make(1'b0, 12'h000, 0);
    expect_error[7] = 1'b0;
    expect_data[7]  = model_value(x.addr);
    xfers.push_back(x);
    run_xfers();
    for (int k = 0; k < 8; k++) begin
      check(results[k].error === expect_error[k], $sformatf("back to back %0d response", k));
      if (k == 1 || k == 5 || k == 7)
        check(results[k].rdata === expect_data[k], $sformatf("back to back %0d data", k));
    end
  endtask

  task automatic test_idle_rule();
    status_idle = 1'b0;
    write_check(12'h020, 32'h111, "gain while busy");
    write_check(12'h010, 32'd100, "frame pairs while busy");
    write_check(bp_addr(7, 2, 6), 32'h1FF, "breakpoint while busy");
    write_check(12'h05C, 32'h1, "fraction while busy");
    write_check(12'h004, 32'h1, "enable while busy");
    write_check(12'h004, 32'h0, "disable while busy");
    status_idle = 1'b1;
    write_check(12'h004, 32'h1, "enable while idle");
    write_check(12'h020, 32'h222, "gain while enabled");
    status_idle = 1'b0;
    write_check(12'h004, 32'h1, "enable again while busy");
    read_check(12'h004, "control");
    read_check(12'h008, "status");
    status_lkp_open = 1'b1;
    status_replay   = 1'b1;
    read_check(12'h008, "status");
    write_check(12'h004, 32'h0, "disable while busy");
    status_idle = 1'b1;
    status_acc_open = 1'b1;
    read_check(12'h008, "status");
    status_acc_open = 1'b0;
    status_lkp_open = 1'b0;
    status_replay   = 1'b0;
    write_check(12'h020, 32'h333, "gain while idle");
    read_all("idle rule");
  endtask

  task automatic test_error_register();
    pulse_errors(5'b10101);
    read_check(12'h00C, "error flags");
    read_check(12'h014, "dropped");
    write_check(12'h00C, 32'h0000_0004, "clear drop");
    read_check(12'h00C, "error flags");
    pulse_errors(5'b01010);
    write_check(12'h00C, 32'hFFFF_FFFF, "clear all");
    read_check(12'h00C, "error flags");
    for (int n = 0; n < 3; n++)
      pulse_errors(5'b00100);
    read_check(12'h014, "dropped");
  endtask

  task automatic test_dropped_saturation();
    @(posedge clk_core);
    #1;
    err_pulse[2] = 1'b1;
    repeat (65540) @(posedge clk_core);
    #1;
    err_pulse[2] = 1'b0;
    model_dropped = 32'hFFFF;
    model_error[2] = 1'b1;
    read_check(12'h014, "dropped saturated");
  endtask

  task automatic test_random(input int count);
    for (int n = 0; n < count; n++) begin
      int          word = $urandom_range(300);
      logic [11:0] addr = 12'(4 * word);
      if ($urandom_range(9) == 0)
        status_idle = ~status_idle;
      if ($urandom_range(9) == 0)
        pulse_errors(5'($urandom));
      if ($urandom_range(1) != 0)
        write_check(addr, $urandom_range(3) == 0 ? 32'($urandom_range(1)) : 32'($urandom), "random");
      else
        read_check(addr, "random");
    end
    status_idle = 1'b1;
    write_check(12'h004, 32'h0, "random end");
  endtask

  // Fabric reset at each clk_fab cycle of a write. The first access after the reset reads a
  // register whose value differs from the write, so a stale acknowledge would show.
  task automatic test_fab_reset(input int max_delay);
    for (int delay = 0; delay <= max_delay; delay++) begin
      logic [31:0] old_value = model_gain[0];
      logic [31:0] new_value = 32'((delay * 37 + 5) & 32'hFFF);
      logic [31:0] value;
      xfer_t x = make(1'b1, 12'h020, new_value);
      if (new_value == old_value)
        new_value = new_value ^ 32'h1;
      x.wdata = new_value;
      write_check(12'h058, 32'h0000_5A5A ^ 32'(delay), "fraction marker");
      xfers.push_back(x);
      abandon = 1'b0;
      fork
        run_xfers();
        begin
          repeat (delay) @(posedge clk_fab);
          #1;
          abandon = 1'b1;
          rst_fab_n = 1'b0;
          drive_idle();
          repeat (rst_fab_cycles) @(posedge clk_fab);
          #1;
          abandon = 1'b0;
        end
      join
      xfers.delete();
      // First cycle after release: an address phase is on the bus.
      rst_fab_n = 1'b1;
      read_check(12'h058, $sformatf("first read after fabric reset at %0d", delay));
      xfers.push_back(make(1'b0, 12'h020, 0));
      run_xfers();
      value = results[0].rdata;
      check(!results[0].error && (value === old_value || value === new_value),
            $sformatf("write cut by fabric reset at %0d left %08h", delay, value));
      model_gain[0] = value;
      write_check(12'h024, 32'(delay), "write after fabric reset");
      read_check(12'h024, "read after fabric reset");
    end
  endtask

  // Core reset at each clk_core cycle of a write.
  task automatic test_core_reset(input int max_delay);
    for (int delay = 0; delay <= max_delay; delay++) begin
      int    tries;
      logic  okay;
      xfer_t x = make(1'b1, 12'h028, 32'h0000_0777);
      write_check(12'h028, 32'h0000_0123, "gain before core reset");
      xfers.push_back(x);
      fork
        run_xfers();
        begin
          repeat (delay) @(posedge clk_core);
          core_reset_pulse();
        end
      join
      model_reset();
      status_idle = 1'b1;
      tries = 0;
      okay  = 1'b0;
      while (!okay && tries < 40) begin
        xfers.push_back(make(1'b0, 12'h028, 0));
        run_xfers();
        tries++;
        okay = !results[0].error;
      end
      check(okay && results[0].rdata === 32'h400,
            $sformatf("gain after core reset at %0d = %08h", delay, results[0].rdata));
    end
    read_all("after core resets");
  endtask

  // With the bus free, an access in the first clk_fab cycle after rst_core_n rises is answered
  // ERROR, and the first OKAY follows within a bounded number of retries.
  task automatic test_first_access_after_core_reset(input int runs);
    for (int n = 0; n < runs; n++) begin
      int   tries;
      logic okay;
      write_check(12'h024, 32'h0000_0456, "gain before core reset");
      core_reset_pulse();
      model_reset();
      @(posedge clk_fab);
      xfers.push_back(make(1'b0, 12'h024, 0));
      run_xfers();
      check(results[0].error === 1'b1, "first access after core reset was not ERROR");
      tries = 0;
      okay  = 1'b0;
      while (!okay && tries < 40) begin
        xfers.push_back(make(1'b0, 12'h024, 0));
        run_xfers();
        tries++;
        okay = !results[0].error;
      end
      check(okay && results[0].rdata === 32'h400 && tries <= 2,
            $sformatf("after core reset: %0d ERROR retries, gain %08h", tries, results[0].rdata));
    end
  endtask

  // A write issued at each clk_fab cycle around a core reset, with the reset started at eight
  // points of the clk_core cycle. The write takes effect only if the core executed it after the
  // reset ended, and then it is answered OKAY.
  task automatic test_write_into_core_reset(input int span);
    for (int offset = 0; offset <= span; offset++) begin
      for (int step = 0; step < 8; step++) begin
        logic expect_new;
        exec_time = 0;
        xfers.push_back(make(1'b1, 12'h020, 32'h0000_0999));
        fork
          begin
            repeat (offset) @(posedge clk_fab);
            run_xfers();
          end
          begin
            repeat (span / 3) @(posedge clk_fab);
            core_reset_pulse(step * CORE_PERIOD / 8);
          end
        join
        model_reset();
        repeat (20) @(posedge clk_fab);
        expect_new = exec_time > core_reset_fall_time;
        check(!(expect_new && results[0].error), $sformatf("write at %0d.%0d executed but answered ERROR", offset, step));
        xfers.push_back(make(1'b0, 12'h020, 0));
        run_xfers();
        check(!results[0].error && results[0].rdata === (expect_new ? 32'h999 : 32'h400),
              $sformatf("gain %08h after write at %0d.%0d into core reset", results[0].rdata, offset, step));
        write_check(12'h020, 32'h400, "gain restore");
      end
    end
  endtask

  // Both resets together, each at its minimum length, during a write.
  task automatic test_both_resets(input int runs);
    for (int n = 0; n < runs; n++) begin
      int delay = $urandom_range(12);
      xfers.push_back(make(1'b1, 12'h020, 32'h0000_0AAA));
      abandon = 1'b0;
      fork
        run_xfers();
        begin
          repeat (delay) @(posedge clk_core);
          fork
            core_reset_pulse();
            begin
              #($urandom_range(3 * CORE_PERIOD));
              @(posedge clk_fab);
              #1;
              abandon = 1'b1;
              rst_fab_n = 1'b0;
              drive_idle();
              repeat (rst_fab_cycles) @(posedge clk_fab);
              #1;
            end
          join
          abandon = 1'b0;
        end
      join
      xfers.delete();
      rst_fab_n = 1'b1;
      model_reset();
      begin
        int   tries = 0;
        logic okay  = 1'b0;
        while (!okay && tries < 40) begin
          xfers.push_back(make(1'b0, 12'h020, 0));
          run_xfers();
          okay = !results[0].error;
          tries++;
        end
        check(okay && results[0].rdata === 32'h400, $sformatf("gain after both resets, run %0d", n));
      end
    end
    read_all("after both resets");
  endtask

  // An address phase is not taken while another slave holds hready low.
  task automatic test_hready_low();
    @(posedge clk_fab);
    #1;
    other_wait = 1'b1;
    drive_address(make(1'b1, 12'h020, 32'h0BAD));
    ahb_hwdata <= 32'h0BAD;
    repeat (6) @(posedge clk_fab);
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "slave answered an address phase with hready low");
    #1;
    drive_idle();
    other_wait = 1'b0;
    repeat (20) @(posedge clk_fab);
    read_check(12'h020, "write presented with hready low");
  endtask

  // A write presented during fabric reset is not taken.
  task automatic test_access_in_fab_reset();
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b0;
    drive_address(make(1'b1, 12'h020, 32'h0BAD));
    ahb_hwdata <= 32'h0BAD;
    repeat (rst_fab_cycles) @(posedge clk_fab);
    #1;
    drive_idle();
    rst_fab_n = 1'b1;
    read_check(12'h020, "write presented in fabric reset");
  endtask

  initial begin
    int length;
    if ($value$plusargs("rst_core=%d", length))
      rst_core_cycles = length;
    if ($value$plusargs("rst_fab=%d", length))
      rst_fab_cycles = length;
    $display("clk_fab phase %0d ps, rst_core_n %0d cycles, rst_fab_n %0d cycles",
             fab_phase, rst_core_cycles, rst_fab_cycles);
    model_reset();

    // Both resets from power-up at their minimum lengths.
    fork
      core_reset_pulse();
      begin
        repeat (rst_fab_cycles) @(posedge clk_fab);
        #1;
        rst_fab_n = 1'b1;
      end
    join
    started = 1'b1;
    if (rst_fab_n !== 1'b1)
      @(posedge rst_fab_n);
    repeat (12) @(posedge clk_fab);

    test_basic();
    test_local_errors();
    test_back_to_back();
    test_idle_rule();
    test_error_register();
    test_random(300);
    test_hready_low();
    test_access_in_fab_reset();
    test_fab_reset(16);
    test_core_reset(24);
    test_first_access_after_core_reset(8);
    test_write_into_core_reset(18);
    test_both_resets(12);
    test_dropped_saturation();

    $display("OKAY data phase %0d to %0d clk_fab cycles", okay_cycles_min, okay_cycles_max);
    $display("kde_bus_tb: %0d checks, %0d misses", checks, errors);
    if (errors != 0)
      $error("kde_bus_tb FAILED");
    else
      $display("kde_bus_tb PASSED");
    $finish;
  end

endmodule
