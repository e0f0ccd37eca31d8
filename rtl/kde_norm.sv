// Detector normalizer: (test - reference) times gain, rounded half up and saturated to signed 10 bits.
module kde_norm (
  input  logic               clk,
  input  logic               en1,         // load enable of R1
  input  logic               en2,         // load enable of R2
  input  logic [11:0]        test,
  input  logic [11:0]        ref_sample,
  input  logic [11:0]        gain,        // unsigned Q2.10
  output logic signed [9:0]  value
);

  // Sign-extension constant of the seven partial-product rows plus the rounding constant:
  // 2^9 - (2^13 + 2^15 + 2^17 + 2^19 + 2^21 + 2^23 + 2^24), modulo 2^25.
  localparam logic [24:0] ROW_CONSTANT = 25'h0556200;

  function automatic logic [24:0] csa_sum(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [24:0] csa_carry(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // STAGE 1: DIFFERENCE
  logic [12:0] diff;
  logic [13:0] diff_x1;
  logic [13:0] diff_x2;

  assign diff = {1'b0, test} - {1'b0, ref_sample};
  assign diff_x1 = {diff[12], diff};
  assign diff_x2 = {diff, 1'b0};

  // STAGE 1: BOOTH DIGITS OF THE GAIN
  // The gain is zero-extended, so the top digit (j = 6) is 0 or +1 and needs no negation.
  logic [14:0] gain_bits;
  logic [5:0]  digit_one;
  logic [5:0]  digit_two;
  logic [5:0]  digit_neg;

  assign gain_bits = {2'b00, gain, 1'b0};

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      digit_one[j] = gain_bits[2*j+1] ^ gain_bits[2*j];
      digit_two[j] = (gain_bits[2*j+2] & ~gain_bits[2*j+1] & ~gain_bits[2*j])
                   | (~gain_bits[2*j+2] & gain_bits[2*j+1] & gain_bits[2*j]);
      digit_neg[j] = gain_bits[2*j+2];
    end
  end

  // STAGE 1: PARTIAL-PRODUCT ROWS
  // Each row keeps its sign bit inverted, and ROW_CONSTANT restores the sign extension.
  logic [13:0] partial [6];
  logic [12:0] partial_top;
  logic [24:0] row [6];
  logic [24:0] row_top;
  logic [24:0] row_correction;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      partial[j] = (({14{digit_one[j]}} & diff_x1) | ({14{digit_two[j]}} & diff_x2)) ^ {14{digit_neg[j]}};
      row[j] = 25'({~partial[j][13], partial[j][12:0]}) << (2 * j);
    end
  end

  assign partial_top = {13{gain[11]}} & diff;
  assign row_top = {~partial_top[12], partial_top[11:0], 12'd0};

  // The negation bits take the even low bits of the constant row, which are all zero. A digit of
  // -0 (bits 111) gives an all-ones row plus its negation bit, which sums to zero.
  always_comb begin
    row_correction = ROW_CONSTANT;
    for (int j = 0; j < 6; j++) begin
      row_correction[2*j] = digit_neg[j];
    end
  end

  // STAGE 1: CARRY-SAVE TREE, EIGHT ROWS TO TWO
  logic [24:0] level1_sum0;
  logic [24:0] level1_carry0;
  logic [24:0] level1_sum1;
  logic [24:0] level1_carry1;
  logic [24:0] level2_sum0;
  logic [24:0] level2_carry0;
  logic [24:0] level2_sum1;
  logic [24:0] level2_carry1;
  logic [24:0] level3_sum;
  logic [24:0] level3_carry;
  logic [24:0] level4_sum;
  logic [24:0] level4_carry;

  assign level1_sum0 = csa_sum(row[0], row[1], row[2]);
  assign level1_carry0 = csa_carry(row[0], row[1], row[2]);
  assign level1_sum1 = csa_sum(row[3], row[4], row[5]);
  assign level1_carry1 = csa_carry(row[3], row[4], row[5]);

  assign level2_sum0 = csa_sum(level1_sum0, level1_carry0, level1_sum1);
  assign level2_carry0 = csa_carry(level1_sum0, level1_carry0, level1_sum1);
  assign level2_sum1 = csa_sum(level1_carry1, row_top, row_correction);
  assign level2_carry1 = csa_carry(level1_carry1, row_top, row_correction);

  assign level3_sum = csa_sum(level2_sum0, level2_carry0, level2_sum1);
  assign level3_carry = csa_carry(level2_sum0, level2_carry0, level2_sum1);

  assign level4_sum = csa_sum(level3_sum, level3_carry, level2_carry1);
  assign level4_carry = csa_carry(level3_sum, level3_carry, level2_carry1);

  // R1
  logic [24:0] r1_sum;
  logic [24:0] r1_carry;

  always_ff @(posedge clk) begin
    if (en1) begin
      r1_sum <= level4_sum;
      r1_carry <= level4_carry;
    end
  end

  // STAGE 2: FINAL ADD AND SATURATION
  // The 25-bit total equals product + 512 exactly, so its bits 24..10 are the rounded value.
  logic [14:0] rounded;
  logic        overflow;
  logic [9:0]  clipped;

  assign rounded = 15'((r1_sum + r1_carry) >> 10);
  assign overflow = (rounded[14:9] != 6'b000000) && (rounded[14:9] != 6'b111111);
  assign clipped = overflow ? {rounded[14], {9{~rounded[14]}}} : rounded[9:0];

  // R2
  always_ff @(posedge clk) begin
    if (en2) begin
      value <= clipped;
    end
  end

endmodule
