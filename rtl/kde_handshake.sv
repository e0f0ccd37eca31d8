// Four-phase request and acknowledge between the fabric and core clocks.
module kde_handshake (
  input  logic        clk_fab,
  input  logic        fab_reset,
  input  logic        clk_core,
  input  logic        core_reset,

  input  logic        f_start,
  input  logic        f_write,
  input  logic [11:0] f_addr,
  input  logic [31:0] f_wdata,
  output logic        f_done,
  output logic        f_error,
  output logic [31:0] f_rdata,
  output logic        f_core_reset,

  output logic        c_valid,
  output logic        c_write,
  output logic [11:0] c_addr,
  output logic [31:0] c_wdata,
  input  logic        c_resp_valid,
  input  logic        c_resp_error,
  input  logic [31:0] c_resp_rdata
);

  logic        f_req;
  logic        c_ack;

  // The request fields and the response fields cross as multi-bit buses. They have no reset and
  // change only while the level that qualifies them is low on both sides.
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        resp_error_q;
  logic [31:0] resp_rdata_q;

  // FABRIC SIDE
  logic f_ack;
  logic f_pending;
  logic f_ack_seen_low;

  kde_sync u_sync_ack (
    .clk (clk_fab),
    .d   (c_ack),
    .q   (f_ack)
  );

  kde_sync u_sync_core_reset (
    .clk (clk_fab),
    .d   (core_reset),
    .q   (f_core_reset)
  );

  always_ff @(posedge clk_fab) begin
    if (!fab_reset && f_start) begin
      hold_write <= f_write;
      hold_addr  <= f_addr;
      hold_wdata <= f_wdata;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      f_req          <= 1'b0;
      f_pending      <= 1'b0;
      f_ack_seen_low <= 1'b0;
      f_done         <= 1'b0;
      f_error        <= 1'b0;
    end else begin
      f_done <= 1'b0;

      if (!f_ack)
        f_ack_seen_low <= 1'b1;

      if (f_start)
        f_pending <= 1'b1;

      if (f_pending && f_core_reset) begin
        f_req     <= 1'b0;
        f_pending <= 1'b0;
        f_done    <= 1'b1;
        f_error   <= 1'b1;
      end else if (f_pending && f_req && f_ack) begin
        f_req     <= 1'b0;
        f_pending <= 1'b0;
        f_done    <= 1'b1;
        f_error   <= resp_error_q;
      end else if (f_pending && !f_req && !f_ack && f_ack_seen_low) begin
        f_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset)
      f_rdata <= 32'd0;
    else if (f_pending && f_req && f_ack && !f_core_reset)
      f_rdata <= resp_rdata_q;
  end

  // CORE SIDE
  logic c_req;
  logic c_req_seen_low;
  logic c_busy;

  kde_sync u_sync_req (
    .clk (clk_core),
    .d   (f_req),
    .q   (c_req)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      c_req_seen_low <= 1'b0;
      c_valid        <= 1'b0;
      c_busy         <= 1'b0;
      c_ack          <= 1'b0;
    end else begin
      c_valid <= 1'b0;

      if (!c_req)
        c_req_seen_low <= 1'b1;

      if (c_req && c_req_seen_low && !c_busy && !c_ack) begin
        c_valid <= 1'b1;
        c_busy  <= 1'b1;
      end

      if (c_busy && c_resp_valid) begin
        c_busy <= 1'b0;
        c_ack  <= 1'b1;
      end

      if (c_ack && !c_req)
        c_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (c_req && c_req_seen_low && !c_busy && !c_ack) begin
      c_write <= hold_write;
      c_addr  <= hold_addr;
      c_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (c_busy && c_resp_valid) begin
      resp_error_q <= c_resp_error;
      resp_rdata_q <= c_resp_rdata;
    end
  end

endmodule
