// Pilot chip counter

module zenith_chip_counter (
  input  logic       clk_tx_root,
  input  logic       rst_tx,
  output logic [7:0] chip
);

  logic [7:0] chip_q;

  // Advance the chip every cycle
  always_ff @(posedge clk_tx_root) begin
    if (rst_tx) begin
      chip_q <= '0;
    end
    else begin
      chip_q <= chip_q + 8'd1;
    end
  end

  assign chip = chip_q;

endmodule
