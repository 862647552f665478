// Tracker multiplier

module zenith_tracker_mul #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 issue,
  input  logic [TAG_WIDTH-1:0] tag,
  input  logic signed [23:0]   multiplicand,
  input  logic signed [25:0]   multiplier,
  output logic                 busy,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic signed [49:0]   product,
  output logic signed [23:0]   scaled
);

  logic                 operand_valid_q;
  logic [TAG_WIDTH-1:0] operand_tag_q;
  logic signed [23:0]   multiplicand_q;
  logic signed [25:0]   multiplier_q;
  logic                 product_valid_q;
  logic [TAG_WIDTH-1:0] product_tag_q;
  logic signed [49:0]   product_q;
  logic signed [33:0]   shifted;

  // Track the two stages
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end
    else begin
      operand_valid_q <= issue;
      product_valid_q <= operand_valid_q;
    end
  end

  // Register the operands
  always_ff @(posedge clk) begin
    if (issue) begin
      multiplicand_q <= multiplicand;
      multiplier_q <= multiplier;
      operand_tag_q <= tag;
    end
  end

  // Multiply
  always_ff @(posedge clk) begin
    if (operand_valid_q) begin
      product_q <= multiplicand_q * multiplier_q;
      product_tag_q <= operand_tag_q;
    end
  end

  // Scale the Q8.16 product and saturate
  assign shifted = product_q[49:16];

  always_comb begin
    if (shifted > 34'sd8388607) begin
      scaled = 24'sh7fffff;
    end
    else if (shifted < -34'sd8388608) begin
      scaled = 24'sh800000;
    end
    else begin
      scaled = shifted[23:0];
    end
  end

  assign busy = operand_valid_q | product_valid_q;
  assign result_valid = product_valid_q;
  assign result_tag = product_tag_q;
  assign product = product_q;

endmodule
