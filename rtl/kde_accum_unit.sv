// Read-modify-write unit of one count bank with a write-back buffer in front of the port.
module kde_accum_unit #(
  parameter int DEPTH = 16,                 // increment queue, one entry a pair
  parameter int ROOM = 6,                   // pairs that may still arrive after room falls
  parameter int ENTRIES = 8,                // write-back buffer words
  parameter int PORT_DEPTH = 3              // port operations
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        push,
  input  logic [1:0]  push_pixel,           // pixels of the pair that fall into this bank
  input  logic [9:0]  push_key0,            // word address and count lane
  input  logic [9:0]  push_key1,
  input  logic        push_close,
  input  logic        push_set,

  output logic        room_next,            // for the room register of the accumulator
  output logic        idle,
  output logic        drained,              // pulse: close marker done, buffer written back
  output logic        drained_set,

  output logic        port_ce,
  output logic        port_we,
  output logic        port_set,
  output logic [7:0]  port_addr,
  output logic [63:0] port_wdata,
  input  logic [63:0] rdata_set0,
  input  logic [63:0] rdata_set1
);

  localparam int QW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam int PW = $clog2(PORT_DEPTH + 1);

  typedef struct packed {
    logic [1:0] pixel;
    logic [9:0] key0;
    logic [9:0] key1;
    logic       close;
    logic       set;
  } pair_t;

  typedef struct packed {
    logic                we;
    logic                set;
    logic [7:0]          addr;
    logic [ENTRIES-1:0]  entry;
    logic [63:0]         wdata;
  } port_op_t;

  // INCREMENT QUEUE
  pair_t          queue_mem [DEPTH];
  pair_t          push_entry;
  pair_t          head;
  logic [QW-1:0]  write_ptr;
  logic [QW-1:0]  read_ptr;
  logic [CW-1:0]  queue_count;
  logic           head_valid;
  logic           second_taken;            // first op of the head entry already taken
  logic           take;
  logic           pop;

  assign push_entry.pixel = push_pixel;
  assign push_entry.key0  = push_key0;
  assign push_entry.key1  = push_key1;
  assign push_entry.close = push_close;
  assign push_entry.set   = push_set;

  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    logic  slot_clk;
    pair_t slot;

    kde_icg u_icg (
      .clk     (clk),
      .enable  (push && write_ptr == QW'(q)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= push_entry;
    end

    assign queue_mem[q] = slot;
  end

  assign head       = queue_mem[read_ptr];
  assign head_valid = queue_count != '0;

  // next operation from the head entry
  logic       fetch_inc;
  logic [7:0] fetch_addr;
  logic [7:0] fetch_delta;
  logic       fetch_close;
  logic       fetch_last;

  logic       fetch_same;
  logic       fetch_split;
  logic [9:0] fetch_key;

  // Two pixels on one word make a single operation, two words take two cycles.
  assign fetch_same  = &head.pixel && head.key0[9:2] == head.key1[9:2];
  assign fetch_split = &head.pixel & ~fetch_same;

  always_comb begin
    if (second_taken || !head.pixel[0]) begin
      fetch_key = head.key1;
    end else begin
      fetch_key = head.key0;
    end
    fetch_inc   = |head.pixel;
    fetch_addr  = fetch_key[9:2];
    fetch_delta = 8'(1) << (2 * fetch_key[1:0]);
    if (fetch_same) begin
      fetch_delta = fetch_delta + (8'(1) << (2 * head.key1[1:0]));
    end
    fetch_last  = second_taken | ~fetch_split;
    fetch_close = head.close & fetch_last;
  end

  // LOOKUP STAGE
  logic               lookup_valid;
  logic               lookup_inc;           // increment not yet applied
  logic               lookup_close;
  logic               lookup_set;
  logic [7:0]         lookup_addr;
  logic [7:0]         lookup_delta;
  logic               lookup_load;

  logic [7:0]         tag [ENTRIES];
  logic [63:0]        data [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] pending;              // read outstanding, data holds the deltas so far
  logic [ENTRIES-1:0] recent;

  logic               apply_valid;
  logic               apply_hold;
  logic               apply_init;           // first delta of a newly allocated word
  logic [ENTRIES-1:0] apply_entry;
  logic [7:0]         apply_delta;

  logic [ENTRIES-1:0] hit_vec;
  logic [ENTRIES-1:0] free_vec;
  logic [ENTRIES-1:0] evict_vec;
  logic [ENTRIES-1:0] old_vec;
  logic [ENTRIES-1:0] free_pick;
  logic [ENTRIES-1:0] old_pick;
  logic [ENTRIES-1:0] evict_pick;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] pick;
  logic               hit;
  logic               any_free;
  logic               any_evict;
  logic               any_old;
  logic               any_valid;

  logic [PW-1:0]      port_count;
  logic [ENTRIES-1:0] port_entry;
  logic               port_fit1;
  logic               port_fit2;

  logic               inc_hit;
  logic               inc_miss;
  logic               flush;
  logic               flush_done;
  logic               lookup_done;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit_vec[e] = valid[e] && tag[e] == lookup_addr;
    end
  end

  // Victims hold their data and are not being updated by the apply stage.
  assign free_vec  = ~valid;
  assign evict_vec = valid & ~pending & ~(apply_valid ? apply_entry : '0);
  assign old_vec   = evict_vec & ~recent;

  always_comb begin
    free_pick  = '0;
    old_pick   = '0;
    evict_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_vec[e]) begin
        free_pick = ENTRIES'(1) << e;
      end
      if (old_vec[e]) begin
        old_pick = ENTRIES'(1) << e;
      end
      if (evict_vec[e]) begin
        evict_pick = ENTRIES'(1) << e;
      end
    end
  end

  assign hit       = |hit_vec;
  assign any_free  = |free_vec;
  assign any_evict = |evict_vec;
  assign any_old   = |old_vec;
  assign any_valid = |valid;

  always_comb begin
    if (any_free) begin
      victim = free_pick;
    end else if (any_old) begin
      victim = old_pick;
    end else begin
      victim = evict_pick;
    end
  end

  assign pick = lookup_inc ? victim : evict_pick;

  assign inc_hit    = lookup_valid & lookup_inc & ~apply_hold & hit;
  assign inc_miss   = lookup_valid & lookup_inc & ~apply_hold & ~hit
                      & (any_free ? port_fit1 : any_evict & port_fit2);
  assign flush      = lookup_valid & ~lookup_inc & lookup_close & any_evict & port_fit1;
  assign flush_done = lookup_valid & ~lookup_inc & ~any_valid & port_count == '0;

  assign lookup_done = lookup_inc ? (inc_hit | inc_miss) & ~lookup_close : flush_done;
  assign lookup_load = ~lookup_valid | lookup_done;
  assign take        = lookup_load & head_valid;
  assign pop         = take & fetch_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_inc   <= 1'b0;
      lookup_close <= 1'b0;
      second_taken <= 1'b0;
    end else begin
      if (lookup_load) begin
        lookup_valid <= head_valid;
        lookup_inc   <= head_valid & fetch_inc;
        lookup_close <= head_valid & fetch_close;
      end else if (inc_hit | inc_miss) begin
        lookup_inc <= 1'b0;
      end
      if (take) begin
        second_taken <= ~fetch_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_set   <= head.set;
      lookup_addr  <= fetch_addr;
      lookup_delta <= fetch_delta;
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == QW'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == QW'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      queue_count <= queue_count + CW'(push) - CW'(pop);
    end
  end

  // Pops are left out, so room is pessimistic by at most one entry.
  assign room_next = 32'(queue_count) + 32'(push) <= DEPTH - ROOM;

  // APPLY STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= apply_hold | inc_hit | inc_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (!apply_hold && (inc_hit || inc_miss)) begin
      apply_init  <= ~inc_hit;
      apply_entry <= inc_hit ? hit_vec : victim;
      apply_delta <= lookup_delta;
    end
  end

  // READ RETURN
  logic               issue_read;
  logic [ENTRIES-1:0] issue_entry;
  logic               issue_set;
  logic               return_valid;
  logic [ENTRIES-1:0] return_entry;
  logic [63:0]        read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_read   <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      issue_read   <= port_ce & ~port_we;
      return_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (port_ce & ~port_we) begin
      issue_entry <= port_entry;
      issue_set   <= port_set;
    end
    if (issue_read) begin
      return_entry <= issue_entry;
      read_data    <= issue_set ? rdata_set1 : rdata_set0;
    end
  end

  // BUFFER UPDATE
  // One word is updated a cycle. A returning read goes first, and an increment to another word
  // waits in the apply stage for that cycle.
  logic [ENTRIES-1:0] update_entry;
  logic               update_apply;
  logic [63:0]        update_word;
  logic [63:0]        update_sum;
  logic [63:0]        evict_word;
  logic [7:0]         evict_addr;

  assign apply_hold   = apply_valid & return_valid & apply_entry != return_entry;
  assign update_entry = return_valid ? return_entry : apply_entry;
  assign update_apply = apply_valid & ~apply_hold;

  always_comb begin
    update_word = '0;
    evict_word  = '0;
    evict_addr  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      update_word = update_word | (update_entry[e] ? data[e] : '0);
      evict_word  = evict_word | (pick[e] ? data[e] : '0);
      evict_addr  = evict_addr | (pick[e] ? tag[e] : '0);
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      update_sum[16*l +: 16] = (update_apply && apply_init ? 16'd0 : update_word[16*l +: 16])
                               + (return_valid ? read_data[16*l +: 16] : 16'd0)
                               + 16'(update_apply ? apply_delta[2*l +: 2] : 2'd0);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        tag_clk;
    logic        data_clk;
    logic [7:0]  entry_tag;
    logic [63:0] entry_data;
    logic        allocate;
    logic        returning;

    assign allocate  = inc_miss & victim[e];
    assign returning = return_valid & return_entry[e];

    kde_icg u_tag_icg (
      .clk     (clk),
      .enable  (allocate),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    kde_icg u_data_icg (
      .clk     (clk),
      .enable  ((return_valid | update_apply) & update_entry[e]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge tag_clk) begin
      entry_tag <= lookup_addr;
    end

    always_ff @(posedge data_clk) begin
      entry_data <= update_sum;
    end

    assign tag[e]  = entry_tag;
    assign data[e] = entry_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[e]   <= 1'b0;
        pending[e] <= 1'b0;
      end else begin
        if (allocate) begin
          valid[e]   <= 1'b1;
          pending[e] <= 1'b1;
        end else if (flush & pick[e]) begin
          valid[e] <= 1'b0;
        end
        if (returning) begin
          pending[e] <= 1'b0;
        end
      end
    end
  end

  // not-recently-used bits, cleared together when all would be set
  logic [ENTRIES-1:0] touch;
  logic [ENTRIES-1:0] recent_set;

  assign touch      = inc_hit ? hit_vec : inc_miss ? victim : '0;
  assign recent_set = recent | touch;

  always_ff @(posedge clk) begin
    if (reset) begin
      recent <= '0;
    end else if (&recent_set) begin
      recent <= touch;
    end else begin
      recent <= recent_set & ~(flush ? pick : '0);
    end
  end

  // PORT QUEUE
  // Slot 0 drives the bank, so every bank input comes from a flop.
  port_op_t               port_slot [PORT_DEPTH];
  logic                   port_valid;
  port_op_t               port_push0;
  port_op_t               port_push1;
  logic [1:0]             port_pushes;
  logic                   port_pop;
  logic [PW-1:0]          port_base;

  assign port_pop  = port_valid;
  assign port_base = port_count - PW'(port_pop);
  assign port_fit1 = 32'(port_base) + 1 <= PORT_DEPTH;
  assign port_fit2 = 32'(port_base) + 2 <= PORT_DEPTH;

  // The read goes ahead of the write-back so that its data returns sooner.
  always_comb begin
    port_push0.we    = ~inc_miss;
    port_push0.set   = lookup_set;
    port_push0.addr  = inc_miss ? lookup_addr : evict_addr;
    port_push0.entry = victim;
    port_push0.wdata = evict_word;
    port_push1.we    = 1'b1;
    port_push1.set   = lookup_set;
    port_push1.addr  = evict_addr;
    port_push1.entry = victim;
    port_push1.wdata = evict_word;
    port_pushes      = inc_miss ? (any_free ? 2'd1 : 2'd2) : flush ? 2'd1 : 2'd0;
  end

  logic port_clk;

  kde_icg u_port_icg (
    .clk     (clk),
    .enable  (port_pop | port_pushes != '0),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  for (genvar p = 0; p < PORT_DEPTH; p++) begin : g_port
    always_ff @(posedge port_clk) begin
      if (p + 1 < PORT_DEPTH && PW'(p + 1) < port_count) begin
        port_slot[p] <= port_slot[(p + 1) % PORT_DEPTH];
      end else if (PW'(p) == port_base) begin
        port_slot[p] <= port_push0;
      end else begin
        port_slot[p] <= port_push1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_count <= '0;
      port_valid <= 1'b0;
    end else begin
      port_count <= port_base + PW'(port_pushes);
      port_valid <= port_base != '0 || port_pushes != '0;
    end
  end

  assign port_ce    = port_valid;
  assign port_we    = port_slot[0].we;
  assign port_set   = port_slot[0].set;
  assign port_addr  = port_slot[0].addr;
  assign port_wdata = port_slot[0].wdata;
  assign port_entry = port_slot[0].entry;

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= flush_done;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_done) begin
      drained_set <= lookup_set;
    end
  end

  assign idle = ~head_valid & ~lookup_valid & ~apply_valid & ~any_valid & port_count == '0
                & ~issue_read & ~return_valid;

endmodule
