// Stands in for kde_sync in the reset-length check only, with a first stage that may resolve one edge late.
module kde_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic sampled;  // d at the previous edge

  always_ff @(posedge clk) begin
    if (d != sampled && $urandom_range(1) == 1)
      meta <= sampled;
    else
      meta <= d;
    sampled <= d;
    q <= meta;
  end

endmodule
