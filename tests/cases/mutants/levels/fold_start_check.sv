// Start chips and arm of the window sequencer

module fold_start_check (
  input  logic            clk_div4,
  input  logic            reset_request,
  input  logic            loop_enable,
  input  logic            set_start,
  input  logic            commit,
  input  logic [9:0]      act_lag_base,
  input  logic [3:0][4:0] trk_lag,
  input  logic [3:0][7:0] trim_delay,
  input  logic            tx_done
);

  logic [1:0]      start_q = 2'd0;
  logic            rst_div4;
  logic [5:0]      slot;
  logic            arm_prev_q;
  logic [3:0][7:0] start_prev_q;
  logic [6:0]      since_q;

  logic            start_ready;
  logic            rec_start;
  logic            rec_start_half;
  logic            rec_run;
  logic [3:0]      rec_period;
  logic            rec_half;
  logic            rec_done;
  logic            settle;
  logic            win_run;
  logic [1:0]      win_offset;
  logic [2:0]      obs_select;
  logic            arm;
  logic [1:0]      win_channel;
  logic [3:0][7:0] win_start_chip;
  logic [9:0]      win_lag;
  logic [7:0]      win_trim;
  logic            win_ready;
  logic            active;

  // Hold the reset for the first three edges from a start of zeros
  always_ff @(posedge clk_div4) begin
    if (start_q != 2'd3) begin
      start_q <= start_q + 2'd1;
    end
  end

  assign rst_div4 = reset_request | (start_q != 2'd3);

  // Count the slots of the pilot period as the fold's word counter does
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      slot <= 6'd0;
    end
    else begin
      slot <= slot + 6'd1;
    end
  end

  zenith_fold_ctrl u_ctrl (
    .*
  );

  // Keep the lag base within the configuration's limit of 960
  always_comb begin
    assume (act_lag_base <= 10'd960);
  end

  // Count the clk_div4 cycles since the arm rose, up to one period
  always_ff @(posedge clk_div4) begin
    arm_prev_q   <= arm;
    start_prev_q <= win_start_chip;
    if (rst_div4) begin
      since_q <= 7'd64;
    end
    else if (arm && !arm_prev_q) begin
      since_q <= 7'd1;
    end
    else if (since_q != 7'd64) begin
      since_q <= since_q + 7'd1;
    end
  end

  // Check the start chip rule that the slot sums rely on
  function automatic logic start_order(logic [3:0][7:0] start);
    logic ok;
    ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      ok &= (start[p] == 8'd0) || (start[p] >= 8'd8);
    end
    for (int p = 0; p < 3; p++) begin
      ok &= (8'(start[p] - start[3]) <= 8'd1);
    end
    return ok;
  endfunction

  // Raise the arm only in slot 2, with start chips that keep the rule, and
  // change them only while the arm is low and a period after it rose
  always_comb begin
    if (start_q == 2'd3) begin
      if (arm) begin
        assert (start_order(win_start_chip));
      end
      if (arm && !arm_prev_q) begin
        assert (slot == 6'd2);
      end
      if (win_start_chip != start_prev_q) begin
        assert (!arm && !arm_prev_q && since_q == 7'd64);
      end
    end
  end

endmodule
