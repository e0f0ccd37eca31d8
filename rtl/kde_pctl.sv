// Percentile unit that builds each segment's level histogram and finds its threshold.
module kde_pctl #(
  parameter int WIDTH = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [WIDTH-1:0]    in_valid,
  input  logic [WIDTH*6-1:0]  in_level,
  input  logic [WIDTH*16-1:0] in_count,
  input  logic [2:0]          in_seg,
  input  logic                in_seg_last,
  input  logic [127:0]        fractions,
  output logic [47:0]         thresholds,
  output logic                done
);

  // LEVEL RANGE
  // The centre weight is 8, so a bin with count C has S >= 8*C. A counted bin therefore never
  // lies below level 8, and at level L its count has at most L/2 - 3 bits. With at most 32,768
  // pixels in a segment S stays <= 2^18, so no counted bin lies above level 38. Only levels
  // 8 to 38 are kept, each at the width that it can reach.
  localparam int LOW_LEVEL  = 8;
  localparam int HIGH_LEVEL = 38;
  localparam int LEVELS     = HIGH_LEVEL - LOW_LEVEL + 1;
  localparam int LANE_BITS  = $clog2(WIDTH);
  localparam int MUL_STEPS  = 8;

  // At 16 bins a cycle a segment streams in 32 cycles, shorter than this scan, so the width is refused.
  if (WIDTH != 4 && WIDTH != 8) begin : g_width_check
    $fatal(1, "kde_pctl: WIDTH %0d is not supported, only 4 and 8 are built", WIDTH);
  end

  function automatic int count_bits(input int level);
    count_bits = level / 2 - 3;
  endfunction

  function automatic int entry_bits(input int level);
    entry_bits = (level / 2 + 6 > 16) ? 16 : level / 2 + 6;
  endfunction

  // INPUT STAGE
  logic        stage_valid;
  logic        stage_last;
  logic [2:0]  stage_seg;
  logic [15:0] stage_low;
  logic [15:0] stage_high;
  logic [15:0] input_low;
  logic [15:0] input_high;
  logic        handover;
  logic        input_clk;
  logic        hist_clk;
  logic        scan_load_clk;

  // The pixel total of a beat is kept as two half sums to keep the input stage short.
  always_comb begin
    input_low  = '0;
    input_high = '0;
    for (int lane = 0; lane < WIDTH; lane++) begin
      if (in_valid[lane] && lane < WIDTH / 2) begin
        input_low = input_low + in_count[16*lane +: 16];
      end
      if (in_valid[lane] && lane >= WIDTH / 2) begin
        input_high = input_high + in_count[16*lane +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= |in_valid;
      stage_last  <= (|in_valid) && in_seg_last;
    end
  end

  always_ff @(posedge input_clk) begin
    stage_seg  <= in_seg;
    stage_low  <= input_low;
    stage_high <= input_high;
  end

  assign handover = stage_valid && stage_last;

  kde_icg u_input_gate (
    .clk     (clk),
    .enable  (|in_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  kde_icg u_hist_gate (
    .clk     (clk),
    .enable  (reset || stage_valid),
    .scan_en (scan_en),
    .gclk    (hist_clk)
  );

  kde_icg u_scan_gate (
    .clk     (clk),
    .enable  (handover),
    .scan_en (scan_en),
    .gclk    (scan_load_clk)
  );

  // MERGE
  // Lanes of a beat that share a level are summed into the first of them, so that each level
  // takes at most one lane and selects it instead of adding all of them.
  logic [WIDTH-1:0]    lead_lane;
  logic [WIDTH*16-1:0] lane_total;
  logic [WIDTH-1:0]    merge_lead;
  logic [WIDTH*6-1:0]  merge_level;
  logic [WIDTH*16-1:0] merge_count;

  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      logic [15:0] total;
      lead_lane[lane] = in_valid[lane];
      total = '0;
      for (int other = 0; other < WIDTH; other++) begin
        if (in_valid[other] && in_level[6*other +: 6] == in_level[6*lane +: 6]) begin
          if (other < lane) begin
            lead_lane[lane] = 1'b0;
          end else begin
            total = total + in_count[16*other +: 16];
          end
        end
      end
      lane_total[16*lane +: 16] = total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_lead <= '0;
    end else begin
      merge_lead <= lead_lane;
    end
  end

  always_ff @(posedge input_clk) begin
    merge_level <= in_level;
    merge_count <= lane_total;
  end

  // HISTOGRAM
  // The selected lane is added to the entry. The last beat of a segment moves the entries to the
  // scan copy and clears them.
  logic [15:0] scan_entry [32];

  assign scan_entry[31] = '0;

  for (genvar index = 0; index < LEVELS; index++) begin : g_level
    localparam int LEVEL      = LOW_LEVEL + index;
    localparam int SUM_BITS   = (count_bits(LEVEL) + LANE_BITS > 16) ? 16 : count_bits(LEVEL) + LANE_BITS;
    localparam int ENTRY_BITS = entry_bits(LEVEL);

    logic [SUM_BITS-1:0]   level_sum;
    logic [ENTRY_BITS-1:0] work;
    logic [ENTRY_BITS-1:0] work_next;
    logic [ENTRY_BITS-1:0] held;

    always_comb begin
      level_sum = '0;
      for (int lane = 0; lane < WIDTH; lane++) begin
        if (merge_lead[lane] && merge_level[6*lane +: 6] == 6'(LEVEL)) begin
          level_sum = level_sum | merge_count[16*lane +: SUM_BITS];
        end
      end
    end

    assign work_next = work + ENTRY_BITS'(level_sum);

    always_ff @(posedge hist_clk) begin
      if (reset || stage_last) begin
        work <= '0;
      end else begin
        work <= work_next;
      end
    end

    always_ff @(posedge scan_load_clk) begin
      held <= work_next;
    end

    assign scan_entry[index] = 16'(held);
  end

  // PIXEL TOTAL
  logic [15:0] total_work;
  logic [15:0] total_next;
  logic [15:0] total_held;
  logic [2:0]  scan_seg;
  logic [15:0] scan_fraction;

  assign total_next = total_work + stage_low + stage_high;

  always_ff @(posedge hist_clk) begin
    if (reset || stage_last) begin
      total_work <= '0;
    end else begin
      total_work <= total_next;
    end
  end

  always_ff @(posedge scan_load_clk) begin
    total_held    <= total_next;
    scan_seg      <= stage_seg;
    scan_fraction <= fractions[16*stage_seg +: 16];
  end

  // LIMIT
  // The limit q = (F * N) >> 16 is formed two multiplier bits a cycle; cum(L) > q is then the rule.
  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    SCAN
  } scan_state_t;

  scan_state_t state;
  logic [2:0]  mul_count;
  logic [15:0] mul_bits;
  logic [16:0] limit;
  logic [18:0] mul_sum;

  assign mul_sum = 19'(limit) + (mul_bits[0] ? 19'(scan_fraction) : '0) + (mul_bits[1] ? {2'b0, scan_fraction, 1'b0} : '0);

  // SCAN
  logic [4:0]  pick_index;
  logic        pick_valid;
  logic        value_valid;
  logic [15:0] pick_value;
  logic [4:0]  pick_level;
  logic        sum_valid;
  logic [16:0] sum_value;
  logic [4:0]  sum_level;
  logic        hit;

  // The top level is taken if nothing below it passed, which only a segment over 32,768 pixels reaches.
  assign hit = sum_valid && ((sum_value > limit) || (sum_level == 5'(LEVELS-1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      mul_count   <= '0;
      pick_index  <= '0;
      pick_valid  <= 1'b0;
      value_valid <= 1'b0;
      sum_valid   <= 1'b0;
      thresholds  <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        MULTIPLY: begin
          mul_count <= mul_count + 1'b1;
          if (mul_count == 3'(MUL_STEPS-1)) begin
            if (total_held == '0) begin
              for (int seg = 0; seg < 8; seg++) begin
                if (scan_seg == 3'(seg)) begin
                  thresholds[6*seg +: 6] <= '0;
                end
              end
              done  <= (scan_seg == 3'd7);
              state <= IDLE;
            end else begin
              state      <= SCAN;
              pick_index <= '0;
              pick_valid <= 1'b1;
            end
          end
        end
        SCAN: begin
          pick_index  <= pick_index + 1'b1;
          pick_valid  <= pick_valid && (pick_index != 5'(LEVELS-1));
          value_valid <= pick_valid;
          sum_valid   <= value_valid;
          if (hit) begin
            for (int seg = 0; seg < 8; seg++) begin
              if (scan_seg == 3'(seg)) begin
                thresholds[6*seg +: 6] <= 6'(LOW_LEVEL) + 6'(sum_level);
              end
            end
            done        <= (scan_seg == 3'd7);
            state       <= IDLE;
            pick_valid  <= 1'b0;
            value_valid <= 1'b0;
            sum_valid   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (handover) begin
        state       <= MULTIPLY;
        mul_count   <= '0;
        pick_valid  <= 1'b0;
        value_valid <= 1'b0;
        sum_valid   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      limit    <= '0;
      mul_bits <= total_next;
    end else if (state == MULTIPLY) begin
      limit    <= mul_sum[18:2];
      mul_bits <= mul_bits >> 2;
    end
  end

  always_ff @(posedge clk) begin
    pick_value <= scan_entry[pick_index];
    pick_level <= pick_index;
    sum_level  <= pick_level;
    if (state != SCAN) begin
      sum_value <= '0;
    end else if (value_valid) begin
      sum_value <= sum_value + pick_value;
    end
  end

endmodule
