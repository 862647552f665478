// Cells and macros for the mutant proofs

// A clock gate passes its enable on, so that the proof can clock the
// registers behind it from the root with that enable. The latch needs no
// model, because the enable is a register on the root clock.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  (* keep *) logic enable;

  assign enable = ENA | SE;

  proof_clock_enable u_enable (
    .clk    (CLK),
    .enable (enable),
    .gclk   (GCLK)
  );

endmodule

// The register files are cut at their pins. Address and data count only
// with their enable, the write clock stands for its own enable once the
// gates are taken out, and the read clock must be the root clock.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic write;

  assign write = wclk & wen_in;

  proof_pins_64x64 u_pins (
    .read       (ren_in),
    .read_addr  (ren_in ? raddr_in : 6'd0),
    .write      (write),
    .write_addr (write ? waddr_in : 6'd0),
    .write_data (write ? wdata_in : 64'd0),
    .write_mask (write ? wmask_in : 64'd0),
    .read_data  (rdata_out)
  );

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic write;

  assign write = wclk & wen_in;

  proof_pins_128x64 u_pins (
    .read       (ren_in),
    .read_addr  (ren_in ? raddr_in : 7'd0),
    .write      (write),
    .write_addr (write ? waddr_in : 7'd0),
    .write_data (write ? wdata_in : 64'd0),
    .write_mask (write ? wmask_in : 64'd0),
    .read_data  (rdata_out)
  );

endmodule
