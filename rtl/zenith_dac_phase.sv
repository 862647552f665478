// DAC phase output

module zenith_dac_phase (
  input  logic       clk_tx_root,
  input  logic       rst_tx,
  input  logic [1:0] phase,
  output logic [1:0] dac_phase
);

  logic [1:0] dac_phase_q;

  // Copy the divider state one phase ahead, so that the port register
  // equals the phase counter
  always_ff @(posedge clk_tx_root) begin
    if (rst_tx) begin
      dac_phase_q <= '0;
    end
    else begin
      dac_phase_q <= phase + 2'd1;
    end
  end

  assign dac_phase = dac_phase_q;

endmodule
