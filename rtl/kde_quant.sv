// Bin quantizer: counts the segment's breakpoints at or below each axis value.
module kde_quant (
  input  logic               clk,
  input  logic               en,            // load enable of R3
  input  logic [2:0]         seg,           // segment, registered at R2
  input  logic signed [9:0]  value_x,
  input  logic signed [9:0]  value_y,
  input  logic signed [9:0]  value_z,
  input  logic [1679:0]      breakpoints,   // bit ((s*3+a)*7+i)*10 +: 10
  output logic [11:0]        bin
);

  // SEGMENT SELECT
  logic [209:0] segment_points;

  assign segment_points = breakpoints[seg*210 +: 210];

  // COMPARE AND COUNT
  logic signed [9:0] axis_value [3];
  logic [6:0]        at_or_below [3];
  logic [2:0]        index [3];

  assign axis_value[0] = value_x;
  assign axis_value[1] = value_y;
  assign axis_value[2] = value_z;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int i = 0; i < 7; i++) begin
        at_or_below[a][i] = $signed(segment_points[(a*7+i)*10 +: 10]) <= axis_value[a];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      index[a] = 3'd0;
      for (int i = 0; i < 7; i++) begin
        index[a] = index[a] + 3'(at_or_below[a][i]);
      end
    end
  end

  // R3
  always_ff @(posedge clk) begin
    if (en) begin
      bin <= {seg, index[2], index[1], index[0]};
    end
  end

endmodule
