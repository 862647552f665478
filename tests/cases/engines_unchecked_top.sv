// Top that elaborates at any engine count

module zenith_ical #(
  parameter int ENGINES = 20
) (
  input logic clk_tx
);
endmodule
