// Smoothing engine that filters a closed count set, clears it and writes the lookup words.
module kde_smooth #(
  parameter int WIDTH = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                start,
  input  logic                start_set,
  output logic                busy,
  output logic [3:0]          bank_ce,
  output logic [3:0]          bank_we,
  output logic [31:0]         bank_addr,
  input  logic [255:0]        bank_rdata,
  output logic                copy_we,
  output logic [7:0]          copy_addr,
  output logic [127:0]        copy_wdata,
  output logic [WIDTH-1:0]    pct_valid,
  output logic [WIDTH*6-1:0]  pct_level,
  output logic [WIDTH*16-1:0] pct_count,
  output logic [2:0]          pct_seg,
  output logic                pct_seg_last,
  output logic                done
);

  // PARAMETERS
  // A step is the group of WIDTH bins handled in one cycle, so a line of 8 bins takes STEPS steps.
  localparam int STEPS      = 8 / WIDTH;
  localparam int STEP_SHIFT = (STEPS == 2) ? 1 : 0;
  localparam int READS      = 512 * STEPS;
  localparam int RAW_DEPTH  = 16 * STEPS + 1;
  localparam int PLANE_LAG  = 8 * STEPS;
  localparam int ROW_LAG    = STEPS;
  localparam int RAW_TAP    = 10 * STEPS + 3;
  localparam int OUT_LAG    = 10 * STEPS + 5;
  localparam int LAST_CYCLE = READS - 1 + OUT_LAG;

  // The 16-bin width needs a read schedule with a separate clearing sweep, which is not built.
  if (WIDTH != 4 && WIDTH != 8) begin : g_width_check
    $fatal(1, "kde_smooth: WIDTH %0d is not supported, only 4 and 8 are built", WIDTH);
  end

  typedef logic [11:0] step_t;

  function automatic logic [8:0] step_line(input step_t step);
    step_line = 9'(step >> STEP_SHIFT);
  endfunction

  function automatic logic step_half(input step_t step);
    step_half = (STEPS == 2) ? step[0] : 1'b0;
  endfunction

  function automatic logic [2:0] step_y(input step_t step);
    logic [8:0] line;
    line = step_line(step);
    step_y = line[2:0];
  endfunction

  function automatic logic [2:0] step_z(input step_t step);
    logic [8:0] line;
    line = step_line(step);
    step_z = line[5:3];
  endfunction

  function automatic logic [7:0] step_word(input step_t step);
    logic [8:0] line;
    line = step_line(step);
    step_word = line[8:1];
  endfunction

  // Banks {y[0], x[2]} hold a line; at WIDTH 4 each half of the line is one step.
  function automatic logic step_bank(input step_t step, input int bank);
    logic [2:0] y;
    logic [1:0] index;
    y = step_y(step);
    index = 2'(bank);
    if (STEPS == 1) begin
      step_bank = (index[1] == y[0]);
    end else begin
      step_bank = (index == {y[0], step_half(step)});
    end
  endfunction

  // CONTROL
  step_t position;
  logic  gclk;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !busy) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  kde_icg u_datapath_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // BANK READ AND CLEAR
  // Each line is cleared in the cycle after its read, while the other row parity is read.
  step_t      read_step;
  step_t      clear_step;
  logic       read_now;
  logic       clear_now;
  logic [3:0] read_hit;
  logic [3:0] clear_hit;

  assign read_step  = position;
  assign clear_step = position - 1'b1;
  assign read_now   = busy && (position < step_t'(READS));
  assign clear_now  = busy && (position != '0) && (position <= step_t'(READS));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_hit[bank]  = read_now && step_bank(read_step, bank);
      clear_hit[bank] = clear_now && step_bank(clear_step, bank);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_hit | clear_hit;
      bank_we <= clear_hit;
    end
  end

  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[8*bank +: 8] <= clear_hit[bank] ? step_word(clear_step) : step_word(read_step);
    end
  end

  // READ DATA
  step_t                arrive_step;
  logic [WIDTH*16-1:0]  arrive_data;
  logic [WIDTH*16-1:0]  raw [RAW_DEPTH];

  assign arrive_step = position - step_t'(2);

  always_comb begin
    logic [2:0] y;
    y = step_y(arrive_step);
    if (STEPS == 1) begin
      arrive_data = (WIDTH*16)'({bank_rdata[64*(2*y[0]+1) +: 64], bank_rdata[64*(2*y[0]) +: 64]});
    end else begin
      arrive_data = (WIDTH*16)'(bank_rdata[64*(2*y[0]+step_half(arrive_step)) +: 64]);
    end
  end

  // Odd stages of the count delay line hold the inverted count. The flops have only an inverted
  // output, so this keeps inverters out of the line; every tap but the percentile tap is even.
  always_ff @(posedge gclk) begin
    raw[0] <= arrive_data;
    for (int i = 1; i < RAW_DEPTH; i++) begin
      raw[i] <= ~raw[i-1];
    end
  end

  // Z FILTER
  // The edge flags of each filter are decoded one cycle ahead from the following step.
  logic                plane_has_next;
  logic                plane_has_prev;
  logic [WIDTH*18-1:0] plane_sum;
  logic [WIDTH*18-1:0] plane [2*ROW_LAG+1];

  always_ff @(posedge clk) begin
    plane_has_next <= step_z(position - step_t'(2 + PLANE_LAG)) != 3'd7;
    plane_has_prev <= step_z(position - step_t'(2 + PLANE_LAG)) != 3'd0;
  end

  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      logic [17:0] next_value;
      logic [17:0] prev_value;
      next_value = plane_has_next ? 18'(raw[0][16*lane +: 16]) : '0;
      prev_value = plane_has_prev ? 18'(raw[2*PLANE_LAG][16*lane +: 16]) : '0;
      plane_sum[18*lane +: 18] = next_value + {1'b0, raw[PLANE_LAG][16*lane +: 16], 1'b0} + prev_value;
    end
  end

  // Odd stages hold the inverted sum, as in the count delay line.
  always_ff @(posedge gclk) begin
    plane[0] <= plane_sum;
    for (int i = 1; i <= 2*ROW_LAG; i++) begin
      plane[i] <= ~plane[i-1];
    end
  end

  logic [WIDTH*18-1:0] plane_below;
  logic [WIDTH*18-1:0] plane_center;
  logic [WIDTH*18-1:0] plane_above;

  assign plane_below  = plane[0];
  assign plane_center = (ROW_LAG % 2 == 1) ? ~plane[ROW_LAG] : plane[ROW_LAG];
  assign plane_above  = plane[2*ROW_LAG];

  // Y FILTER
  logic                row_has_next;
  logic                row_has_prev;
  logic [WIDTH*20-1:0] row_sum;
  logic [WIDTH*20-1:0] row_new;

  always_ff @(posedge clk) begin
    row_has_next <= step_y(position - step_t'(3 + PLANE_LAG + ROW_LAG)) != 3'd7;
    row_has_prev <= step_y(position - step_t'(3 + PLANE_LAG + ROW_LAG)) != 3'd0;
  end

  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      logic [19:0] next_value;
      logic [19:0] prev_value;
      next_value = row_has_next ? 20'(plane_below[18*lane +: 18]) : '0;
      prev_value = row_has_prev ? 20'(plane_above[18*lane +: 18]) : '0;
      row_sum[20*lane +: 20] = next_value + {1'b0, plane_center[18*lane +: 18], 1'b0} + prev_value;
    end
  end

  always_ff @(posedge gclk) begin
    row_new <= row_sum;
  end

  // X FILTER
  // At WIDTH 4 the half line is filtered one step late, when both of its neighbours are held.
  logic [WIDTH*20-1:0] line_center;
  logic [19:0]         left_edge;
  logic [19:0]         right_edge;
  logic [WIDTH*22-1:0] line_sum;
  logic [WIDTH*22-1:0] density;

  if (STEPS == 1) begin : g_full_line
    assign line_center = row_new;
    assign left_edge   = '0;
    assign right_edge  = '0;
  end else begin : g_half_line
    logic                line_second;
    logic [WIDTH*20-1:0] row_held;
    logic [19:0]         row_tail;

    always_ff @(posedge clk) begin
      line_second <= step_half(position - step_t'(3 + PLANE_LAG + ROW_LAG + STEPS));
    end

    always_ff @(posedge gclk) begin
      row_held <= row_new;
      row_tail <= row_held[20*(WIDTH-1) +: 20];
    end

    assign line_center = row_held;
    assign left_edge   = line_second ? row_tail : '0;
    assign right_edge  = line_second ? '0 : row_new[19:0];
  end

  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      logic [21:0] left_value;
      logic [21:0] right_value;
      left_value  = (lane == 0) ? 22'(left_edge) : 22'(line_center[20*(lane-1) +: 20]);
      right_value = (lane == WIDTH-1) ? 22'(right_edge) : 22'(line_center[20*(lane+1) +: 20]);
      line_sum[22*lane +: 22] = left_value + {1'b0, line_center[20*lane +: 20], 1'b0} + right_value;
    end
  end

  always_ff @(posedge gclk) begin
    density <= line_sum;
  end

  // LOG CODE
  function automatic logic [21:0] leading_one(input logic [21:0] value);
    logic seen;
    seen = 1'b0;
    for (int b = 21; b >= 0; b--) begin
      leading_one[b] = value[b] & ~seen;
      seen = seen | value[b];
    end
  endfunction

  logic [WIDTH*8-1:0] code;

  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      logic [21:0] value;
      logic [21:0] lead;
      logic [4:0]  exponent;
      logic [2:0]  mantissa;
      value = density[22*lane +: 22];
      lead = leading_one(value);
      exponent = '0;
      mantissa = '0;
      for (int b = 0; b < 22; b++) begin
        exponent = exponent | (lead[b] ? 5'(b + 1) : 5'd0);
        for (int m = 0; m < 3; m++) begin
          if (b >= 3 - m) begin
            mantissa[m] = mantissa[m] | (lead[b] & value[b-3+m]);
          end
        end
      end
      code[8*lane +: 8] = {exponent, mantissa};
    end
  end

  // OUTPUTS
  step_t      out_step;
  logic       out_now;
  logic [8:0] out_line;
  logic [1:0] out_part;

  assign out_step = position - step_t'(OUT_LAG);
  assign out_now  = busy && (position >= step_t'(OUT_LAG)) && (position <= step_t'(LAST_CYCLE));
  assign out_line = step_line(out_step);
  assign out_part = (STEPS == 1) ? {1'b0, out_line[0]} : {out_line[0], out_step[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      pct_valid    <= '0;
      pct_seg_last <= 1'b0;
      copy_we      <= 1'b0;
      done         <= 1'b0;
    end else begin
      pct_valid    <= {WIDTH{out_now}};
      pct_seg_last <= out_now && (out_line[5:0] == 6'd63) && (step_half(out_step) == (STEPS == 2));
      copy_we      <= out_now && (out_part == 2'(2*STEPS-1));
      done         <= out_now && (position == step_t'(LAST_CYCLE));
    end
  end

  // The count of the step on the percentile port is still in the delay line.
  assign pct_count = (RAW_TAP % 2 == 1) ? ~raw[RAW_TAP] : raw[RAW_TAP];

  always_ff @(posedge gclk) begin
    pct_seg   <= out_line[8:6];
    copy_addr <= out_line[8:1];
    for (int lane = 0; lane < WIDTH; lane++) begin
      pct_level[6*lane +: 6] <= code[8*lane+2 +: 6];
    end
    for (int part = 0; part < 2*STEPS; part++) begin
      if (out_part == 2'(part)) begin
        copy_wdata[8*WIDTH*part +: 8*WIDTH] <= code;
      end
    end
  end

endmodule
