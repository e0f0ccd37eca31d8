// Frame sequencer for the accumulate and lookup streams, the count sets and the lookup grant.
module kde_frame_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_enable,
  input  logic [14:0] cfg_frame_pairs,
  input  logic        acc_valid,
  input  logic        acc_first,
  input  logic        acc_last,
  output logic        acc_ready,
  output logic        acc_r0_valid,
  output logic        acc_r0_set,
  output logic        acc_r0_close,
  input  logic        lkp_valid,
  input  logic        lkp_first,
  input  logic        lkp_last,
  output logic        lkp_open,
  output logic        lkp_r0_valid,
  output logic        lkp_r0_first,
  output logic        lkp_r0_last,
  input  logic        accum_room,
  input  logic        accum_empty,
  input  logic        accum_closed,
  input  logic        accum_closed_set,
  output logic        smooth_start,
  output logic        smooth_set,
  input  logic        smooth_done,
  input  logic        pctl_done,
  output logic [1:0]  owner_smooth,
  output logic        sweep,
  output logic [7:0]  sweep_addr,
  output logic        status_idle,
  output logic        status_acc_open,
  output logic        status_replay,
  output logic        err_acc_length,
  output logic        err_lkp_length,
  output logic        err_drop,
  output logic        err_acc_discard,
  output logic        err_lkp_discard
);

  typedef enum logic [2:0] {
    SET_FREE,
    SET_FILLING,
    SET_DRAINING,
    SET_CLOSED,
    SET_SMOOTHING
  } set_state_t;

  set_state_t  set_state [2];

  logic        sweep_active;
  logic [7:0]  sweep_count;

  logic        acc_ready_q;
  logic        acc_open;          // a frame is open
  logic        acc_next_set;      // set of the next frame to open
  logic [14:0] acc_left;          // pairs left before the count limit
  logic        acc_hit;           // next pair of the open frame reaches the count limit
  logic        acc_xfer;
  logic        acc_opening;
  logic        acc_keep;
  logic        acc_count_end;
  logic        acc_closing;
  logic        acc_pair_set;
  logic        acc_may_open;
  logic        acc_ready_next;

  logic        lkp_open_q;
  logic        lkp_accepted;      // accepted replay in progress
  logic        lkp_dropped;       // dropped replay in progress
  logic [14:0] lkp_left;
  logic        lkp_hit;
  logic        lkp_in_replay;
  logic        lkp_begin;
  logic        lkp_accept;
  logic        lkp_drop;
  logic        lkp_member;
  logic        lkp_count_end;
  logic        lkp_ending;
  logic        lkp_keep;
  logic        lkp_dropped_next;
  logic [2:0]  lkp_close_pipe;    // closing beat of an accepted replay in R1..R3

  logic [1:0]  pending;           // frames opened and not yet replayed
  logic        copies_free;
  logic        smooth_ptr;        // set of the oldest frame not yet smoothed
  logic        smooth_go;
  logic        smooth_seen;
  logic        pctl_seen;
  logic        grant_ready;
  logic        idle_base;

  logic        fp_is_one;
  logic        fp_is_two;

  // FRAME LENGTH DECODE
  // The decode is registered to keep the compare off the port paths. FRAME_PAIRS only changes
  // while idle, and a bus write takes far longer than one cycle to be followed by a frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      fp_is_one <= 1'b0;
      fp_is_two <= 1'b0;
    end else begin
      fp_is_one <= (cfg_frame_pairs == 15'd1);
      fp_is_two <= (cfg_frame_pairs == 15'd2);
    end
  end

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_count  <= 8'd0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'hff)
        sweep_active <= 1'b0;
    end
  end

  assign sweep      = sweep_active;
  assign sweep_addr = sweep_count;

  // ACCUMULATE CLASSIFICATION
  // The raw port bits arrive late, so they only meet registered terms in the last gates.
  assign acc_ready     = acc_ready_q & ~reset;
  assign acc_xfer      = acc_valid & acc_ready;
  assign acc_opening   = acc_xfer & ~acc_open & acc_first;
  assign acc_keep      = acc_xfer & (acc_open | acc_first);
  assign acc_count_end = acc_open ? acc_hit : fp_is_one;
  assign acc_closing   = acc_keep & (acc_last | acc_count_end);
  assign acc_pair_set  = acc_open ? ~acc_next_set : acc_next_set;

  assign acc_may_open = cfg_enable
                      & (set_state[acc_next_set] == SET_FREE)
                      & ~pending[1];

  // A frame that opens and closes on one pair leaves one idle cycle, because its opening has not
  // yet reached the set state and pending count that admit the next frame.
  always_comb begin
    if (acc_open)
      acc_ready_next = ~acc_closing | acc_may_open;
    else if (acc_opening)
      acc_ready_next = ~acc_closing;
    else
      acc_ready_next = acc_may_open;
  end

  always_ff @(posedge clk) begin
    if (reset)
      acc_ready_q <= 1'b0;
    else
      acc_ready_q <= acc_ready_next & accum_room & ~sweep_active;
  end

  // ACCUMULATE FRAME STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_open     <= 1'b0;
      acc_next_set <= 1'b0;
      acc_left     <= 15'd0;
      acc_hit      <= 1'b0;
    end else begin
      if (acc_closing)
        acc_open <= 1'b0;
      else if (acc_opening)
        acc_open <= 1'b1;

      if (acc_opening)
        acc_next_set <= ~acc_next_set;

      if (acc_keep & ~acc_closing) begin
        acc_left <= acc_open ? acc_left - 15'd1 : cfg_frame_pairs - 15'd1;
        acc_hit  <= acc_open ? (acc_left == 15'd2) : fp_is_two;
      end
    end
  end

  // ACCUMULATE R0 FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_r0_valid <= 1'b0;
      acc_r0_close <= 1'b0;
    end else begin
      acc_r0_valid <= acc_keep;
      acc_r0_close <= acc_closing;
    end
  end

  always_ff @(posedge clk) begin
    acc_r0_set <= acc_pair_set;
  end

  // LOOKUP CLASSIFICATION
  assign lkp_open      = lkp_open_q & ~reset;
  assign lkp_in_replay = lkp_accepted | lkp_dropped;
  assign lkp_begin     = lkp_valid & ~lkp_in_replay & lkp_first;
  assign lkp_accept    = lkp_begin & lkp_open;
  assign lkp_drop      = lkp_begin & ~lkp_open;
  assign lkp_member    = lkp_valid & (lkp_in_replay | lkp_first);
  assign lkp_count_end = lkp_in_replay ? lkp_hit : fp_is_one;
  assign lkp_ending    = lkp_member & (lkp_last | lkp_count_end);
  assign lkp_keep      = lkp_valid & (lkp_accepted | lkp_accept);

  assign lkp_dropped_next = lkp_dropped ? ~lkp_ending : (lkp_drop & ~lkp_ending);

  // LOOKUP REPLAY STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      lkp_accepted <= 1'b0;
      lkp_dropped  <= 1'b0;
      lkp_left     <= 15'd0;
      lkp_hit      <= 1'b0;
    end else begin
      lkp_accepted <= lkp_accepted ? ~lkp_ending : (lkp_accept & ~lkp_ending);
      lkp_dropped  <= lkp_dropped_next;

      if (lkp_member & ~lkp_ending) begin
        lkp_left <= lkp_in_replay ? lkp_left - 15'd1 : cfg_frame_pairs - 15'd1;
        lkp_hit  <= lkp_in_replay ? (lkp_left == 15'd2) : fp_is_two;
      end
    end
  end

  // LOOKUP R0 FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      lkp_r0_valid <= 1'b0;
      lkp_r0_first <= 1'b0;
      lkp_r0_last  <= 1'b0;
    end else begin
      lkp_r0_valid <= lkp_keep;
      lkp_r0_first <= lkp_accept;
      lkp_r0_last  <= lkp_keep & lkp_ending;
    end
  end

  // GRANT
  // lkp_open stays low while a dropped replay runs, so the frame buffer never sees a grant mid-replay.
  always_ff @(posedge clk) begin
    if (reset) begin
      smooth_seen <= 1'b0;
      pctl_seen   <= 1'b0;
      grant_ready <= 1'b0;
      lkp_open_q  <= 1'b0;
    end else begin
      if (smooth_seen & pctl_seen) begin
        smooth_seen <= 1'b0;
        pctl_seen   <= 1'b0;
      end else begin
        if (smooth_done)
          smooth_seen <= 1'b1;
        if (pctl_done)
          pctl_seen <= 1'b1;
      end

      if (smooth_seen & pctl_seen)
        grant_ready <= 1'b1;
      else if (lkp_accept)
        grant_ready <= 1'b0;

      if (lkp_open_q)
        lkp_open_q <= ~lkp_accept;
      else
        lkp_open_q <= grant_ready & ~lkp_dropped_next;
    end
  end

  // COPIES FREE
  // The closing beat samples its copy address at the edge after R3, so the copies are released there.
  always_ff @(posedge clk) begin
    if (reset)
      lkp_close_pipe <= 3'd0;
    else
      lkp_close_pipe <= {lkp_close_pipe[1:0], lkp_r0_valid & lkp_r0_last};
  end

  // FRAMES PENDING
  always_ff @(posedge clk) begin
    if (reset)
      pending <= 2'd0;
    else if (acc_opening & ~(lkp_keep & lkp_ending))
      pending <= pending + 2'd1;
    else if (~acc_opening & lkp_keep & lkp_ending)
      pending <= pending - 2'd1;
  end

  // SMOOTHING ORDER
  assign smooth_go = copies_free & (set_state[smooth_ptr] == SET_CLOSED);

  always_ff @(posedge clk) begin
    if (reset) begin
      copies_free  <= 1'b1;
      smooth_ptr   <= 1'b0;
      smooth_start <= 1'b0;
      smooth_set   <= 1'b0;
    end else begin
      smooth_start <= smooth_go;
      if (smooth_go) begin
        copies_free <= 1'b0;
        smooth_ptr  <= ~smooth_ptr;
        smooth_set  <= smooth_ptr;
      end else if (lkp_close_pipe[2]) begin
        copies_free <= 1'b1;
      end
    end
  end

  // SET STATES
  for (genvar s = 0; s < 2; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (reset) begin
        set_state[s]    <= SET_FREE;
        owner_smooth[s] <= 1'b0;
      end else begin
        case (set_state[s])
          SET_FREE, SET_FILLING:
            if (acc_keep & (acc_pair_set == s[0]))
              set_state[s] <= acc_closing ? SET_DRAINING : SET_FILLING;
          SET_DRAINING:
            if (accum_closed & (accum_closed_set == s[0]))
              set_state[s] <= SET_CLOSED;
          SET_CLOSED:
            if (smooth_go & (smooth_ptr == s[0])) begin
              set_state[s]    <= SET_SMOOTHING;
              owner_smooth[s] <= 1'b1;
            end
          SET_SMOOTHING:
            if (smooth_done) begin
              set_state[s]    <= SET_FREE;
              owner_smooth[s] <= 1'b0;
            end
          default:
            set_state[s] <= SET_FREE;
        endcase
      end
    end
  end

  // STATUS
  // Frames pending is read unregistered, so a frame that opens in this cycle clears idle in the next.
  always_ff @(posedge clk) begin
    if (reset)
      idle_base <= 1'b0;
    else
      idle_base <= ~sweep_active
                 & accum_empty
                 & copies_free
                 & (set_state[0] == SET_FREE)
                 & (set_state[1] == SET_FREE);
  end

  assign status_idle     = idle_base & (pending == 2'd0);
  assign status_acc_open = acc_open;
  assign status_replay   = lkp_in_replay;

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (reset) begin
      err_acc_length  <= 1'b0;
      err_lkp_length  <= 1'b0;
      err_drop        <= 1'b0;
      err_acc_discard <= 1'b0;
      err_lkp_discard <= 1'b0;
    end else begin
      err_acc_length  <= acc_keep & ((acc_last ^ acc_count_end) | (acc_open & acc_first));
      err_lkp_length  <= lkp_member & ((lkp_last ^ lkp_count_end) | (lkp_in_replay & lkp_first));
      err_drop        <= lkp_drop;
      err_acc_discard <= acc_xfer & ~acc_open & ~acc_first;
      err_lkp_discard <= lkp_valid & ~lkp_in_replay & ~lkp_first;
    end
  end

endmodule
