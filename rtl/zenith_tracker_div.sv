// Tracker divider

module zenith_tracker_div (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [31:0] numerator,
  input  logic        [31:0] denominator,
  output logic               busy,
  output logic signed [23:0] quotient
);

  logic        [31:0] magnitude;
  logic        [31:0] remainder_q;
  logic        [31:0] divisor_q;
  logic        [23:0] bits_q;
  logic               negative_q;
  logic               overflow_q;
  logic               busy_q;
  logic        [3:0]  count_q;
  logic        [32:0] first_shifted;
  logic               first_fits;
  logic        [31:0] first_remainder;
  logic        [32:0] second_shifted;
  logic               second_fits;
  logic        [31:0] second_remainder;

  // The dividend is numerator * 2^24, so its low 24 bits are zero and the
  // quotient overflows 24 bits exactly when the magnitude reaches the divisor.
  assign magnitude = numerator[31] ? 32'(-numerator) : 32'(numerator);

  // Run two restoring steps per cycle
  assign first_shifted = {remainder_q, 1'b0};
  assign first_fits = first_shifted >= {1'b0, divisor_q};
  assign first_remainder = first_fits ? 32'(first_shifted - {1'b0, divisor_q}) : first_shifted[31:0];
  assign second_shifted = {first_remainder, 1'b0};
  assign second_fits = second_shifted >= {1'b0, divisor_q};
  assign second_remainder = second_fits ? 32'(second_shifted - {1'b0, divisor_q}) : second_shifted[31:0];

  // Count the twelve iterations
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      count_q <= 4'd0;
    end
    else if (start) begin
      busy_q <= 1'b1;
      count_q <= 4'd11;
    end
    else if (busy_q) begin
      count_q <= count_q - 4'd1;
      if (count_q == 4'd0) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Load the operands, then shift in two quotient bits a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= magnitude;
      divisor_q <= denominator;
      negative_q <= numerator[31];
      overflow_q <= magnitude >= denominator;
    end
    else if (busy_q) begin
      remainder_q <= second_remainder;
      bits_q <= {bits_q[21:0], first_fits, second_fits};
    end
  end

  // Apply the sign and saturate
  always_comb begin
    if (overflow_q) begin
      quotient = negative_q ? 24'sh800000 : 24'sh7fffff;
    end
    else if (negative_q) begin
      quotient = (bits_q > 24'h800000) ? 24'sh800000 : signed'(24'(-bits_q));
    end
    else begin
      quotient = bits_q[23] ? 24'sh7fffff : signed'(bits_q);
    end
  end

  assign busy = busy_q;

endmodule
