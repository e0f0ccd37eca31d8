`timescale 1ns / 1ps

module wrapper_tb;

  int cycles = 20000;      // cycles of random traffic after the sweep and the walks
  longint seed = 1;
  int report_limit = 10;

  // CLOCK
  // Inputs change on the falling edge, and both copies of each wrapper see the same values.
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic scan_en = 1'b0;

  // RANDOM NUMBERS
  // A generator of the bench's own, so that a seed gives the same traffic in every simulator
  logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int numerator, int denominator);
    return below(denominator) < numerator;
  endfunction

  // COUNT BANK
  logic        sweep = 1'b0;
  logic [7:0]  sweep_addr = '0;
  logic        owner_smooth = 1'b0;
  logic        acc_ce = 1'b0;
  logic        acc_we = 1'b0;
  logic [7:0]  acc_addr = '0;
  logic [63:0] acc_wdata = '0;
  logic        sm_ce = 1'b0;
  logic        sm_we = 1'b0;
  logic [7:0]  sm_addr = '0;
  logic [63:0] bank_rdata;
  logic [63:0] bank_rdata_old;

  kde_count_bank u_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .owner_smooth (owner_smooth),
    .acc_ce       (acc_ce),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .sm_ce        (sm_ce),
    .sm_we        (sm_we),
    .sm_addr      (sm_addr),
    .rdata        (bank_rdata)
  );

  kde_count_bank_release_1_5 u_bank_old (
    .clk          (clk),
    .scan_en      (scan_en),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .owner_smooth (owner_smooth),
    .acc_ce       (acc_ce),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .sm_ce        (sm_ce),
    .sm_we        (sm_we),
    .sm_addr      (sm_addr),
    .rdata        (bank_rdata_old)
  );

  // LOOKUP COPY
  logic         copy_we = 1'b0;
  logic [7:0]   copy_waddr = '0;
  logic [127:0] copy_wdata = '0;
  logic         copy_re = 1'b0;
  logic [7:0]   copy_raddr = '0;
  logic [1:0]   copy_rquarter = '0;
  logic [127:0] copy_rdata;
  logic [127:0] copy_rdata_old;

  kde_lookup_bank u_copy (
    .clk      (clk),
    .scan_en  (scan_en),
    .we       (copy_we),
    .waddr    (copy_waddr),
    .wdata    (copy_wdata),
    .re       (copy_re),
    .raddr    (copy_raddr),
    .rquarter (copy_rquarter),
    .rdata    (copy_rdata)
  );

  kde_lookup_bank_release_1_5 u_copy_old (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (copy_we),
    .waddr   (copy_waddr),
    .wdata   (copy_wdata),
    .re      (copy_re),
    .raddr   (copy_raddr),
    .rdata   (copy_rdata_old)
  );

  // TRAFFIC OF THE COUNT BANK
  // Every input that the access does not use carries random values, so that a wrapper that looks at
  // one of them outside its own cycles shows up.
  localparam int BANK_SWEEP = 0;
  localparam int BANK_WALK = 1;
  localparam int BANK_RANDOM = 2;
  localparam int BANK_DONE = 3;

  int         bank_phase = BANK_SWEEP;
  int         bank_step = 0;
  int         bank_random_cycles = 0;
  int         burst_left = 0;
  logic [7:0] last_bank_addr = '0;

  task automatic bank_noise();
    sweep = 1'b0;
    sweep_addr = 8'(random64());
    acc_ce = 1'b0;
    acc_we = 1'(random64());
    acc_addr = 8'(random64());
    acc_wdata = random64();
    sm_ce = 1'b0;
    sm_we = 1'(random64());
    sm_addr = 8'(random64());
  endtask

  // The owner's enable is set by the caller; the other owner's enable is random.
  task automatic bank_access(logic write, logic [7:0] address);
    if (owner_smooth) begin
      sm_ce = 1'b1;
      sm_we = write;
      sm_addr = address;
      acc_ce = 1'(random64());
    end else begin
      acc_ce = 1'b1;
      acc_we = write;
      acc_addr = address;
      sm_ce = 1'(random64());
    end
    last_bank_addr = address;
  endtask

  task automatic drive_bank();
    bank_noise();
    case (bank_phase)
      BANK_SWEEP: begin
        sweep = 1'b1;
        sweep_addr = 8'(bank_step);
        acc_ce = 1'(random64());
        sm_ce = 1'(random64());
        owner_smooth = 1'(random64());
        bank_step++;
        if (bank_step == 256) begin
          bank_phase = BANK_WALK;
          bank_step = 0;
        end
      end
      BANK_WALK: begin
        // Every word is read by each owner in turn, with idle cycles between
        if (chance(2, 3)) begin
          owner_smooth = bank_step >= 256;
          bank_access(1'b0, 8'(bank_step));
          bank_step++;
          if (bank_step == 512) begin
            bank_phase = BANK_RANDOM;
            bank_step = 0;
          end
        end
      end
      BANK_RANDOM: begin
        if (chance(1, 64))
          owner_smooth = ~owner_smooth;
        if (burst_left == 0 && chance(1, 48))
          burst_left = 1 + below(8);
        if (burst_left > 0) begin
          sweep = 1'b1;
          sweep_addr = 8'(last_bank_addr + 8'd1);
          acc_ce = 1'(random64());
          sm_ce = 1'(random64());
          last_bank_addr = sweep_addr;
          burst_left--;
        end else if (chance(5, 8)) begin
          // A quarter of the accesses go to the word of the last one, as on a hot bin
          bank_access(1'(random64()), chance(1, 4) ? last_bank_addr : 8'(random64()));
        end
        bank_random_cycles++;
        if (bank_random_cycles == cycles)
          bank_phase = BANK_DONE;
      end
      default: ;
    endcase
  endtask

  // TRAFFIC OF THE LOOKUP COPY
  localparam int COPY_FILL = 0;
  localparam int COPY_WALK = 1;
  localparam int COPY_RANDOM = 2;
  localparam int COPY_DONE = 3;

  int         copy_phase = COPY_FILL;
  int         copy_step = 0;
  int         copy_random_cycles = 0;
  logic [7:0] last_copy_line = '0;

  task automatic copy_noise();
    copy_we = 1'b0;
    copy_waddr = 8'(random64());
    copy_wdata = {random64(), random64()};
    copy_re = 1'b0;
    copy_raddr = 8'(random64());
    copy_rquarter = 2'(random64());
  endtask

  task automatic drive_copy();
    copy_noise();
    case (copy_phase)
      COPY_FILL: begin
        // Every line is written once, a third of them with a read in the same cycle
        if (chance(2, 3)) begin
          copy_we = 1'b1;
          copy_waddr = 8'(copy_step);
          copy_re = chance(1, 3);
          copy_step++;
          if (copy_step == 256) begin
            copy_phase = COPY_WALK;
            copy_step = 0;
          end
        end
      end
      COPY_WALK: begin
        // Every quarter of every line is read, with a few writes in the same cycle; a write takes the
        // port, so the read is made again
        if (chance(2, 3)) begin
          copy_re = 1'b1;
          copy_raddr = 8'(copy_step / 4);
          copy_rquarter = 2'(copy_step);
          copy_we = chance(1, 16);
          if (!copy_we)
            copy_step++;
          if (copy_step == 1024) begin
            copy_phase = COPY_RANDOM;
            copy_step = 0;
          end
        end
      end
      COPY_RANDOM: begin
        copy_we = chance(1, 5);
        copy_re = chance(1, 2);
        if (copy_re && chance(1, 4))
          copy_raddr = last_copy_line;
        if (copy_re)
          last_copy_line = copy_raddr;
        copy_random_cycles++;
        if (copy_random_cycles == cycles)
          copy_phase = COPY_DONE;
      end
      default: ;
    endcase
  endtask

  // CHECKS
  // The access of the last falling edge has been made at the rising edge since. After an access the
  // read data must equal release 1.5's wherever release 1.5's is known (the whole word of a count bank,
  // the whole line after a line write, the quarter that was read after a lookup read), and between
  // accesses it must hold.
  int failures = 0;

  logic        bank_issued = 1'b0;       // an access was driven at the last falling edge
  logic [7:0]  bank_issued_addr;
  logic        bank_issued_write;
  logic        bank_seen = 1'b0;
  logic [63:0] bank_held;
  int          bank_compared = 0;
  int          bank_compared_holding = 0;
  int          bank_unknown = 0;
  int          bank_mismatches = 0;
  int          bank_hold_faults = 0;
  int          bank_accesses = 0;
  int          bank_sweep_accesses = 0;
  int          bank_smooth_accesses = 0;
  int          bank_acc_accesses = 0;
  bit          bank_word_written [256];
  bit          bank_word_verified [256];    // read back and compared after a write

  logic         copy_issued = 1'b0;
  logic         copy_issued_write;
  logic [7:0]   copy_issued_line;
  logic [1:0]   copy_issued_quarter;
  logic         copy_seen = 1'b0;
  logic [127:0] copy_mask = '0;
  logic [127:0] copy_held;
  int           copy_compared_line = 0;
  int           copy_compared_quarter = 0;
  int           copy_compared_holding = 0;
  int           copy_unknown = 0;
  int           copy_mismatches = 0;
  int           copy_hold_faults = 0;
  int           copy_write_with_read = 0;
  bit           copy_line_written [256];
  bit           copy_quarter_verified [1024];

  function automatic void report(string text);
    failures++;
    if (failures <= report_limit)
      $display("FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic check_bank();
    logic access;

    access = bank_issued;
    if (access) begin
      bank_seen = 1'b1;
      bank_held = bank_rdata;
    end else if (bank_seen && bank_rdata !== bank_held) begin
      bank_hold_faults++;
      report($sformatf("count bank read data changed between accesses: %h, held %h", bank_rdata, bank_held));
    end
    if (!bank_seen)
      return;
    if (^bank_rdata_old === 1'bx) begin
      bank_unknown++;
      return;
    end
    if (bank_rdata !== bank_rdata_old) begin
      bank_mismatches++;
      report($sformatf("count bank word %h, release 1.5 %h (last access %s of word %0d)", bank_rdata,
                       bank_rdata_old, bank_issued_write ? "write" : "read", bank_issued_addr));
      return;
    end
    if (access) begin
      bank_compared++;
      if (!bank_issued_write && bank_word_written[bank_issued_addr])
        bank_word_verified[bank_issued_addr] = 1'b1;
    end else begin
      bank_compared_holding++;
    end
  endtask

  task automatic check_copy();
    logic access;

    access = copy_issued;
    if (access) begin
      copy_seen = 1'b1;
      copy_mask = copy_issued_write ? {128{1'b1}} : 128'({32{1'b1}}) << (32 * copy_issued_quarter);
      copy_held = copy_rdata & copy_mask;
    end else if (copy_seen && (copy_rdata & copy_mask) !== copy_held) begin
      copy_hold_faults++;
      report($sformatf("lookup read data changed between accesses: %h, held %h", copy_rdata & copy_mask, copy_held));
    end
    if (!copy_seen)
      return;
    if (^(copy_rdata_old & copy_mask) === 1'bx) begin
      copy_unknown++;
      return;
    end
    if ((copy_rdata & copy_mask) !== (copy_rdata_old & copy_mask)) begin
      copy_mismatches++;
      report($sformatf("lookup %s %h, release 1.5 %h (last access %s of line %0d, quarter %0d)",
                       copy_issued_write ? "line" : "quarter", copy_rdata & copy_mask, copy_rdata_old & copy_mask,
                       copy_issued_write ? "write" : "read", copy_issued_line, copy_issued_quarter));
      return;
    end
    if (!access) begin
      copy_compared_holding++;
    end else if (copy_issued_write) begin
      copy_compared_line++;
    end else begin
      copy_compared_quarter++;
      if (copy_line_written[copy_issued_line])
        copy_quarter_verified[4 * copy_issued_line + copy_issued_quarter] = 1'b1;
    end
  endtask

  // What was driven, as release 1.5's wrapper takes it
  task automatic note_issued();
    bank_issued = sweep || (owner_smooth ? sm_ce : acc_ce);
    bank_issued_write = sweep || (owner_smooth ? sm_we : acc_we);
    bank_issued_addr = sweep ? sweep_addr : owner_smooth ? sm_addr : acc_addr;
    // Sweep and smoothing writes store zeros, which cannot tell the halves apart: a word counts as
    // written only by an accumulator write of non-zero data, and any other write clears that
    if (bank_issued && bank_issued_write)
      bank_word_written[bank_issued_addr] = !sweep && !owner_smooth && acc_wdata != '0;
    if (bank_issued) begin
      bank_accesses++;
      if (sweep)
        bank_sweep_accesses++;
      else if (owner_smooth)
        bank_smooth_accesses++;
      else
        bank_acc_accesses++;
    end

    copy_issued = copy_we || copy_re;
    copy_issued_write = copy_we;
    copy_issued_line = copy_we ? copy_waddr : copy_raddr;
    copy_issued_quarter = copy_rquarter;
    if (copy_we)
      copy_line_written[copy_waddr] = 1'b1;
    if (copy_we && copy_re)
      copy_write_with_read++;
  endtask

  // RUN
  initial begin
    longint requested;

    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("seed=%d", requested))
      seed = requested;
    state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    $display("WRAPPER TEST seed %0d, %0d random cycles", seed, cycles);

    bank_noise();
    copy_noise();
    while (bank_phase != BANK_DONE || copy_phase != COPY_DONE) begin
      @(negedge clk);
      check_bank();
      check_copy();
      drive_bank();
      drive_copy();
      note_issued();
    end
    @(negedge clk);
    check_bank();
    check_copy();
    finish();
  end

  task automatic finish();
    int words_unverified;
    int quarters_unverified;

    words_unverified = 0;
    for (int word = 0; word < 256; word++)
      words_unverified += !bank_word_verified[word];
    quarters_unverified = 0;
    for (int quarter = 0; quarter < 1024; quarter++)
      quarters_unverified += !copy_quarter_verified[quarter];

    $display("COUNT BANK accesses %0d (sweep %0d, smoothing %0d, accumulator %0d)", bank_accesses,
             bank_sweep_accesses, bank_smooth_accesses, bank_acc_accesses);
    $display("COUNT BANK compared cycles %0d after an access, %0d between accesses; %0d with release 1.5's word unknown",
             bank_compared, bank_compared_holding, bank_unknown);
    $display("COUNT BANK mismatches %0d, changes between accesses %0d; words never read back after a write %0d",
             bank_mismatches, bank_hold_faults, words_unverified);
    $display("LOOKUP COPY compared cycles %0d after a line write, %0d after a read, %0d between accesses; %0d unknown",
             copy_compared_line, copy_compared_quarter, copy_compared_holding, copy_unknown);
    $display("LOOKUP COPY mismatches %0d, changes between accesses %0d; quarters never read back after a write %0d, writes with a read %0d",
             copy_mismatches, copy_hold_faults, quarters_unverified, copy_write_with_read);

    if (words_unverified || quarters_unverified)
      report("the traffic left words or quarters unchecked");
    if (!bank_sweep_accesses || !bank_smooth_accesses || !bank_acc_accesses || !copy_write_with_read)
      report("the traffic missed an owner of the count bank or a write with a read");
    if (failures == 0)
      $display("WRAPPER TEST PASS");
    else
      $display("WRAPPER TEST FAIL: %0d faults", failures);
    $finish;
  endtask

endmodule
