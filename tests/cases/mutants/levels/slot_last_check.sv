// Done flag of the slot sums against the slot 3 last-flag mutant

module slot_last_check (
  input  logic            clk_tx_root,
  input  logic            reset_request,
  input  logic            arm,
  input  logic [1:0]      win_channel,
  input  logic [3:0][7:0] start_chip_next
);

  logic [1:0]        start_q = 2'd0;
  logic              rst_tx;
  logic              rst_seen_q;
  logic              arm_seen_q;
  logic [7:0]        chip;
  logic [7:0]        output_chip;
  logic              div2_first_tx;
  logic [8:0]        age_q;
  logic [3:0][7:0]   win_start_chip;
  logic [15:0][13:0] lane_y;
  logic [3:0][25:0]  s_tx_golden;
  logic [3:0][25:0]  s_tx_mutant;
  logic              tx_done_golden;
  logic              tx_done_mutant;

  // Hold the reset for the first three edges from a start of zeros
  always_ff @(posedge clk_tx_root) begin
    if (start_q != 2'd3) begin
      start_q <= start_q + 2'd1;
    end
  end

  assign rst_tx = reset_request | (start_q != 2'd3);

  // Count chips as the block does. The clock unit clears its phase counter
  // in the same cycles as the chip counter, so clk_div2 edges fall on even
  // chips.
  zenith_chip_counter u_chip (
    .clk_tx_root (clk_tx_root),
    .rst_tx      (rst_tx),
    .chip        (chip)
  );

  assign div2_first_tx = ~chip[0];
  assign output_chip   = chip - 8'd7;

  // Cut the sums, which the done flag does not read
  assign lane_y = '0;

  zenith_tx_slot_sum u_golden (
    .clk_tx_root    (clk_tx_root),
    .rst_tx         (rst_tx),
    .div2_first_tx  (div2_first_tx),
    .lane_y         (lane_y),
    .chip           (chip),
    .arm            (arm),
    .win_channel    (win_channel),
    .win_start_chip (win_start_chip),
    .s_tx           (s_tx_golden),
    .tx_done        (tx_done_golden)
  );

  zenith_tx_slot_sum_mutant u_mutant (
    .clk_tx_root    (clk_tx_root),
    .rst_tx         (rst_tx),
    .div2_first_tx  (div2_first_tx),
    .lane_y         (lane_y),
    .chip           (chip),
    .arm            (arm),
    .win_channel    (win_channel),
    .win_start_chip (win_start_chip),
    .s_tx           (s_tx_mutant),
    .tx_done        (tx_done_mutant)
  );

  // Count the cycles since the last arm rise, up to one pilot period
  always_ff @(posedge clk_tx_root) begin
    rst_seen_q <= rst_tx;
    arm_seen_q <= arm;
    if (rst_tx) begin
      age_q <= 9'd256;
    end
    else if (u_golden.arm_rise) begin
      age_q <= 9'd1;
    end
    else if (age_q != 9'd256) begin
      age_q <= age_q + 9'd1;
    end
  end

  // Load new start chips only while the arm is low, and not within a pilot
  // period of an arm rise. The sequencer loads them at chip 0 of a settling
  // period, at least 16 periods after the previous arm rise.
  always_ff @(posedge clk_tx_root) begin
    if (!arm && age_q == 9'd256) begin
      win_start_chip <= start_chip_next;
    end
  end

  // Check the sequencer's start chip rule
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

  // Drive the arm as the sequencer does: low after a reset cycle, rising
  // only at chip 8, and the start chips keep the rule while it is high
  always_comb begin
    if (rst_seen_q) begin
      assume (!arm);
    end
    if (arm && !arm_seen_q) begin
      assume (chip == 8'd8);
    end
    if (arm) begin
      assume (start_order(win_start_chip));
    end
  end

  // Name the slot states of the unchanged design
  logic [3:0]       idle;
  logic [3:0][12:0] progress;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      idle[p] = !u_golden.waiting_q[p] && !u_golden.running_q[p] && !u_golden.take_q[p] && !u_golden.finished_q[p];
      if (u_golden.waiting_q[p]) begin
        progress[p] = 13'd0;
      end
      else if (u_golden.running_q[p]) begin
        progress[p] = 13'(u_golden.count_q[p]);
      end
      else if (u_golden.take_q[p]) begin
        progress[p] = 13'd4096;
      end
      else begin
        progress[p] = 13'd4097;
      end
    end
  end

  // Check from the end of the first reset. The sums, counts and last flags
  // have no reset and start free.
  always_comb begin
    if (start_q == 2'd3) begin
      // Compare the done flags
      assert (tx_done_golden == tx_done_mutant);

      // Keep every state that the mutation does not touch equal
      assert (u_golden.arm_q == u_mutant.arm_q);
      assert (u_golden.waiting_q == u_mutant.waiting_q);
      assert (u_golden.running_q == u_mutant.running_q);
      assert (u_golden.take_q == u_mutant.take_q);
      assert ((u_golden.last_q & u_golden.take_q) == (u_mutant.last_q & u_mutant.take_q));
      for (int p = 0; p < 4; p++) begin
        if (!idle[p]) begin
          assert (u_golden.count_q[p] == u_mutant.count_q[p]);
        end
      end
      assert (u_golden.finished_q[2:0] == u_mutant.finished_q[2:0]);

      // Finish slot 3 of the mutant two cycles after its start
      assert (u_mutant.finished_q[3] == (!idle[3] && progress[3] >= 13'd2));

      // Hold the arm rise to chip 8 and the start chip rule for a period
      assert (!u_golden.arm_rise || chip == 8'd8);
      if (age_q != 9'd256) begin
        assert (start_order(win_start_chip));
      end

      for (int p = 0; p < 4; p++) begin
        // Wait from chip 9 to the start chip, for less than a period
        if (u_golden.waiting_q[p]) begin
          assert (!u_golden.running_q[p] && !u_golden.take_q[p] && !u_golden.finished_q[p]);
          assert (u_golden.count_q[p] == 12'd0);
          assert (age_q >= 9'd1 && age_q <= 9'd255);
          assert (age_q[7:0] == 8'(chip - 8'd8));
          assert (8'(output_chip - 8'd2) <= 8'(win_start_chip[p] - 8'd2));
        end

        // Take a term on every running cycle
        if (u_golden.running_q[p]) begin
          assert (!u_golden.waiting_q[p] && u_golden.take_q[p] && !u_golden.last_q[p] && !u_golden.finished_q[p]);
          assert (u_golden.count_q[p] != 12'd0);
        end

        // Take the last term one cycle after the count wraps
        if (!u_golden.waiting_q[p] && !u_golden.running_q[p] && u_golden.take_q[p]) begin
          assert (u_golden.last_q[p] && !u_golden.finished_q[p] && u_golden.count_q[p] == 12'd0);
        end

        if (u_golden.finished_q[p]) begin
          assert (!u_golden.waiting_q[p] && !u_golden.running_q[p] && !u_golden.take_q[p]);
          assert (u_golden.count_q[p] == 12'd0);
        end
      end

      // Start slot 3 with the others or one cycle ahead, so that it finishes
      // no later than any of them
      for (int p = 0; p < 3; p++) begin
        assert (idle[p] == idle[3]);
        if (u_golden.waiting_q[3]) begin
          assert (u_golden.waiting_q[p]);
        end
        if (!idle[3]) begin
          assert (13'(progress[3] - progress[p]) <= 13'd1);
        end
        if (u_golden.running_q[3] && u_golden.count_q[3] == 12'd1 && u_golden.waiting_q[p]) begin
          assert (output_chip == win_start_chip[p]);
        end
      end
    end
  end

endmodule
