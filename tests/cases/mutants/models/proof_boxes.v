// Proof black boxes

(* blackbox *)
module proof_clock_enable (
  input  clk,
  input  enable,
  output gclk
);
endmodule

(* blackbox *)
module proof_pins_64x64 (
  input         read,
  input  [5:0]  read_addr,
  input         write,
  input  [5:0]  write_addr,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  output [63:0] read_data
);
endmodule

(* blackbox *)
module proof_pins_128x64 (
  input         read,
  input  [6:0]  read_addr,
  input         write,
  input  [6:0]  write_addr,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  output [63:0] read_data
);
endmodule
