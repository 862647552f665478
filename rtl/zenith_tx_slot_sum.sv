// Transmitted slot sums

module zenith_tx_slot_sum (
  input  logic              clk_tx_root,
  input  logic              rst_tx,
  input  logic              div2_first_tx,
  input  logic [15:0][13:0] lane_y,
  input  logic [7:0]        chip,
  input  logic              arm,
  input  logic [1:0]        win_channel,
  input  logic [3:0][7:0]   win_start_chip,
  output logic [3:0][25:0]  s_tx,
  output logic              tx_done
);

  localparam logic [7:0] LANE_LATENCY = 8'd7;

  logic [7:0]       output_chip;
  logic             arm_q;
  logic             arm_rise;
  logic [3:0]       waiting_q;
  logic [3:0]       running_q;
  logic [3:0]       take_q;
  logic [3:0]       last_q;
  logic [3:0]       finished_q;
  logic [3:0][11:0] count_q;
  logic [3:0][13:0] term_q;
  logic [3:0][25:0] sum_q;
  logic             tx_done_q;

  // Chip index of the results now in the DAC output registers
  assign output_chip = chip - LANE_LATENCY;

  // Sample arm on clk_div2 edges
  always_ff @(posedge clk_tx_root) begin
    if (rst_tx) begin
      arm_q <= 1'b0;
    end
    else if (div2_first_tx) begin
      arm_q <= arm;
    end
  end

  assign arm_rise = div2_first_tx & arm & ~arm_q;

  for (genvar p = 0; p < 4; p++) begin : g_slot
    logic match;
    logic take;

    // Start at the first output with the window's start chip
    assign match = waiting_q[p] && output_chip == win_start_chip[p];
    assign take  = match | running_q[p];

    always_ff @(posedge clk_tx_root) begin
      if (rst_tx) begin
        waiting_q[p]  <= 1'b0;
        running_q[p]  <= 1'b0;
        take_q[p]     <= 1'b0;
        finished_q[p] <= 1'b0;
      end
      else if (arm_rise) begin
        waiting_q[p]  <= 1'b1;
        running_q[p]  <= 1'b0;
        take_q[p]     <= 1'b0;
        finished_q[p] <= 1'b0;
      end
      else begin
        take_q[p] <= take;
        if (match) begin
          waiting_q[p] <= 1'b0;
          running_q[p] <= 1'b1;
        end
        else if (take && count_q[p] == 12'd4095) begin
          running_q[p] <= 1'b0;
        end
        if (take_q[p] && last_q[p]) begin
          finished_q[p] <= 1'b1;
        end
      end
    end

    // Count the 4096 terms
    always_ff @(posedge clk_tx_root) begin
      if (arm_rise) begin
        count_q[p] <= '0;
      end
      else if (take) begin
        count_q[p] <= count_q[p] + 12'd1;
      end
    end

    // Pick the lane of this slot in the window's channel
    always_ff @(posedge clk_tx_root) begin
      term_q[p] <= lane_y[{win_channel, 2'(p)}];
      last_q[p] <= count_q[p] == 12'd4095;
    end

    // Accumulate
    always_ff @(posedge clk_tx_root) begin
      if (arm_rise) begin
        sum_q[p] <= '0;
      end
      else if (take_q[p]) begin
        sum_q[p] <= sum_q[p] + {{12{term_q[p][13]}}, term_q[p]};
      end
    end
  end

  // Report completion on clk_div2 edges, so that the level holds for a
  // whole clk_div2 cycle
  always_ff @(posedge clk_tx_root) begin
    if (rst_tx || arm_rise) begin
      tx_done_q <= 1'b0;
    end
    else if (!div2_first_tx) begin
      tx_done_q <= &finished_q;
    end
  end

  assign s_tx    = sum_q;
  assign tx_done = tx_done_q;

endmodule
