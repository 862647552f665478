// Transmit lane

module zenith_lane #(
  parameter int LANE = 0
) (
  input  logic        clk_tx_root,
  input  logic        clk_div4,
  input  logic        rst_tx,
  input  logic [15:0] x,
  input  logic [7:0]  chip,
  input  logic        phase0_tx,
  input  logic        coef_wr,
  input  logic [3:0]  coef_lane,
  input  logic [24:0] coef_data,
  input  logic        commit,
  input  logic        cfg_apply,
  input  logic [7:0]  act_code,
  input  logic        act_pilot_en,
  input  logic [2:0]  act_pilot_exp,
  output logic [13:0] y,
  output logic [15:0] working_gain,
  output logic [8:0]  working_offset
);

  // Sign-extension constant of the eight Booth rows and the offset and
  // pilot rows, each of which carries its inverted sign bit
  localparam logic [32:0] ROW_CONSTANT = 33'h1_54D6_0000;

  localparam logic [15:0] UNIT_GAIN = 16'd16384;

  // Coefficients
  logic [24:0] staging_q;
  logic [15:0] gain_q;
  logic [8:0]  offset_q;
  logic [7:0]  code_q;
  logic        pilot_en_q;
  logic [2:0]  pilot_exp_q;

  // Stage 0 and 1
  logic [15:0] x_q;
  logic [16:0] x_ext;
  logic [7:0]  booth_neg;
  logic [7:0]  booth_one;
  logic [7:0]  booth_two;
  logic [7:0]  booth_neg_q;
  logic [7:0]  booth_one_q;
  logic [7:0]  booth_two_q;
  logic        pilot_chip;
  logic [8:0]  pilot_row;
  logic [8:0]  pilot_row_q;
  logic [15:0] gain_s1_q;
  logic [8:0]  offset_s1_q;

  // Stage 2. The carry-save rows are full width, but only the bits that
  // can be set are registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] partial [8];
  logic [32:0] constant_row;
  logic [32:0] offset_row;
  logic [32:0] pilot_shifted;
  logic [32:0] a0_sum;
  logic [32:0] a0_carry;
  logic [32:0] a1_sum;
  logic [32:0] a1_carry;
  logic [32:0] a2_sum;
  logic [32:0] a2_carry;
  logic [32:0] b0_sum;
  logic [32:0] b0_carry;
  logic [32:0] b1_sum;
  logic [32:0] b1_carry;
  logic [22:0] b0_sum_q;
  logic [22:2] b0_carry_q;
  logic [27:4] b1_sum_q;
  logic [27:8] b1_carry_q;
  logic [31:10] a2_sum_q;
  logic [31:13] a2_carry_q;

  // Stage 3
  logic [32:0] c0_sum;
  logic [32:0] c0_carry;
  logic [32:0] c1_sum;
  logic [32:0] c1_carry;
  logic [32:0] c2_sum;
  logic [32:0] c2_carry;
  logic [32:0] c3_sum;
  logic [32:0] c3_carry;
  logic [14:0] low_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0] row0;
  logic [32:0] row1;
  logic [32:0] row2;
  logic [32:0] row3;
  logic [32:0] row4;
  logic [32:0] row5;
  logic [32:0] sum_q;
  logic [32:5] carry_q;

  // Stage 4 to 7
  logic        low_carry_q;
  logic [18:0] sum_high_q;
  logic [18:0] carry_high_q;
  logic [18:0] total_q;
  logic        overflow;
  logic [13:0] saturated;
  logic [13:0] saturated_q;
  logic [13:0] dac_q;

  // Stage the tracker's coefficients on clk_div4
  always_ff @(posedge clk_div4) begin
    if (coef_wr && coef_lane == LANE[3:0]) begin
      staging_q <= coef_data;
    end
  end

  // Load the working coefficients in the first clk_tx cycle of a commit
  always_ff @(posedge clk_tx_root) begin
    if (rst_tx) begin
      gain_q   <= UNIT_GAIN;
      offset_q <= '0;
    end
    else if (phase0_tx && commit) begin
      gain_q   <= staging_q[24:9];
      offset_q <= staging_q[8:0];
    end
  end

  // Take the code and pilot setting with the active configuration
  always_ff @(posedge clk_tx_root) begin
    if (rst_tx) begin
      pilot_en_q <= 1'b0;
    end
    else if (phase0_tx && cfg_apply) begin
      pilot_en_q <= act_pilot_en;
    end
  end

  always_ff @(posedge clk_tx_root) begin
    if (phase0_tx && cfg_apply) begin
      code_q      <= act_code;
      pilot_exp_q <= act_pilot_exp;
    end
  end

  assign working_gain   = gain_q;
  assign working_offset = offset_q;

  // Register the input sample, which is not accepted during reset
  always_ff @(posedge clk_tx_root) begin
    if (rst_tx) begin
      x_q <= '0;
    end
    else begin
      x_q <= x;
    end
  end

  // Recode the sample into radix-4 Booth digits
  assign x_ext = {x_q, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      booth_neg[j] = x_ext[2*j+2];
      booth_one[j] = x_ext[2*j+1] ^ x_ext[2*j];
      booth_two[j] = (x_ext[2*j+2] & ~x_ext[2*j+1] & ~x_ext[2*j]) | (~x_ext[2*j+2] & x_ext[2*j+1] & x_ext[2*j]);
    end
  end

  // Form the pilot, +2^a for chip 0 and -2^a for chip 1
  assign pilot_chip = ^(code_q & chip);

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      if (pilot_chip) begin
        pilot_row[i] = pilot_en_q & (i >= int'(pilot_exp_q));
      end
      else begin
        pilot_row[i] = pilot_en_q & (i == int'(pilot_exp_q));
      end
    end
  end

  // Register the digits and the pilot row. The coefficients are copied as
  // well, because a commit can reload gain_q while this sample is in the
  // next stage.
  always_ff @(posedge clk_tx_root) begin
    booth_neg_q <= booth_neg;
    booth_one_q <= booth_one;
    booth_two_q <= booth_two;
    pilot_row_q <= pilot_row;
    gain_s1_q   <= gain_q;
    offset_s1_q <= offset_q;
  end

  // Select the partial products, with the sign bit inverted and the
  // previous row's negate bit in the two free bits below
  for (genvar j = 0; j < 8; j++) begin : g_partial
    logic [16:0] magnitude;
    logic [17:0] row;

    assign magnitude = ({17{booth_one_q[j]}} & {1'b0, gain_s1_q}) | ({17{booth_two_q[j]}} & {gain_s1_q, 1'b0});
    assign row = {~booth_neg_q[j], magnitude ^ {17{booth_neg_q[j]}}};

    if (j == 0) begin : g_first
      assign partial[j] = {15'd0, row};
    end
    else begin : g_next
      assign partial[j] = ({15'd0, row} << (2*j)) | (33'(booth_neg_q[j-1]) << (2*j-2));
    end
  end

  // Add the offset and pilot as rows at bit 14
  assign constant_row  = ROW_CONSTANT | (33'(booth_neg_q[7]) << 14);
  assign offset_row    = {10'd0, ~offset_s1_q[8], offset_s1_q[7:0], 14'd0};
  assign pilot_shifted = {10'd0, ~pilot_row_q[8], pilot_row_q[7:0], 14'd0};

  // Reduce eleven rows to six
  assign a0_sum   = partial[0] ^ partial[1] ^ partial[2];
  assign a0_carry = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign a1_sum   = partial[3] ^ partial[4] ^ partial[5];
  assign a1_carry = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;
  assign a2_sum   = partial[6] ^ partial[7] ^ constant_row;
  assign a2_carry = ((partial[6] & partial[7]) | (partial[6] & constant_row) | (partial[7] & constant_row)) << 1;

  assign b0_sum   = a0_sum ^ a0_carry ^ offset_row;
  assign b0_carry = ((a0_sum & a0_carry) | (a0_sum & offset_row) | (a0_carry & offset_row)) << 1;
  assign b1_sum   = a1_sum ^ a1_carry ^ pilot_shifted;
  assign b1_carry = ((a1_sum & a1_carry) | (a1_sum & pilot_shifted) | (a1_carry & pilot_shifted)) << 1;

  // Register the live bits
  always_ff @(posedge clk_tx_root) begin
    b0_sum_q   <= b0_sum[22:0];
    b0_carry_q <= b0_carry[22:2];
    b1_sum_q   <= b1_sum[27:4];
    b1_carry_q <= b1_carry[27:8];
    a2_sum_q   <= a2_sum[31:10];
    a2_carry_q <= a2_carry[31:13];
  end

  // The constant row always sets bit 32 of a2_sum
  assign row0 = {10'd0, b0_sum_q};
  assign row1 = {10'd0, b0_carry_q, 2'd0};
  assign row2 = {5'd0, b1_sum_q, 4'd0};
  assign row3 = {5'd0, b1_carry_q, 8'd0};
  assign row4 = {1'b1, a2_sum_q, 10'd0};
  assign row5 = {1'b0, a2_carry_q, 13'd0};

  // Reduce six rows to two
  assign c0_sum   = row0 ^ row1 ^ row2;
  assign c0_carry = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
  assign c1_sum   = row3 ^ row4 ^ row5;
  assign c1_carry = ((row3 & row4) | (row3 & row5) | (row4 & row5)) << 1;

  assign c2_sum   = c0_sum ^ c0_carry ^ c1_sum;
  assign c2_carry = ((c0_sum & c0_carry) | (c0_sum & c1_sum) | (c0_carry & c1_sum)) << 1;

  assign c3_sum   = c2_sum ^ c2_carry ^ c1_carry;
  assign c3_carry = ((c2_sum & c2_carry) | (c2_sum & c1_carry) | (c2_carry & c1_carry)) << 1;

  always_ff @(posedge clk_tx_root) begin
    sum_q   <= c3_sum;
    carry_q <= c3_carry[32:5];
  end

  // Add the low 14 bits for their carry only
  assign low_total = {1'b0, sum_q[13:0]} + {1'b0, carry_q[13:5], 5'd0};

  always_ff @(posedge clk_tx_root) begin
    low_carry_q  <= low_total[14];
    sum_high_q   <= sum_q[32:14];
    carry_high_q <= carry_q[32:14];
  end

  // Add the high bits, giving ((x * g) >>> 14) + offset + pilot
  always_ff @(posedge clk_tx_root) begin
    total_q <= sum_high_q + carry_high_q + 19'(low_carry_q);
  end

  // Saturate to 14 bits
  assign overflow  = !(&total_q[18:13] || !(|total_q[18:13]));
  assign saturated = overflow ? {total_q[18], {13{~total_q[18]}}} : total_q[13:0];

  always_ff @(posedge clk_tx_root) begin
    saturated_q <= saturated;
  end

  // Load the DAC output register
  always_ff @(posedge clk_tx_root) begin
    if (rst_tx) begin
      dac_q <= '0;
    end
    else begin
      dac_q <= saturated_q;
    end
  end

  assign y = dac_q;

endmodule
