// Tracker arithmetic units cut at their pins

(* blackbox *)
module zenith_tracker_mul #(
  parameter TAG_WIDTH = 9
) (
  input                  clk,
  input                  rst,
  input                  issue,
  input  [8:0]           tag,
  input  [23:0]          multiplicand,
  input  [25:0]          multiplier,
  output                 busy,
  output                 result_valid,
  output [8:0]           result_tag,
  output [49:0]          product,
  output [23:0]          scaled
);
endmodule

(* blackbox *)
module zenith_tracker_div (
  input         clk,
  input         rst,
  input         start,
  input  [31:0] numerator,
  input  [31:0] denominator,
  output        busy,
  output [23:0] quotient
);
endmodule
