// Tracker initialization sequencer

module zenith_tracker_init (
  input  logic        clk,
  input  logic        rst,
  output logic        done,
  output logic        state_en,
  output logic [7:0]  state_addr,
  output logic        cov_en,
  output logic [7:0]  cov_addr,
  output logic [31:0] wdata
);

  logic       cov_phase_q;
  logic [3:0] sub_q;
  logic [3:0] term_q;
  logic       done_q;
  logic       last_term;
  logic       diagonal;

  // Walk the four states, then the ten covariance terms, of each sub-DAC
  assign last_term = cov_phase_q ? (term_q == 4'd9) : (term_q == 4'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      cov_phase_q <= 1'b0;
      sub_q <= 4'd0;
      term_q <= 4'd0;
      done_q <= 1'b0;
    end
    else if (!done_q) begin
      if (last_term) begin
        term_q <= 4'd0;
        sub_q <= sub_q + 4'd1;
        if (sub_q == 4'd15) begin
          cov_phase_q <= 1'b1;
          done_q <= cov_phase_q;
        end
      end
      else begin
        term_q <= term_q + 4'd1;
      end
    end
  end

  // Write 1.0 for the gain and the covariance diagonal, 0 elsewhere
  always_comb begin
    if (cov_phase_q) begin
      diagonal = (term_q == 4'd0) || (term_q == 4'd4) || (term_q == 4'd7) || (term_q == 4'd9);
    end
    else begin
      diagonal = (term_q == 4'd0);
    end
  end

  assign wdata = diagonal ? 32'h0001_0000 : 32'h0000_0000;
  assign state_en = !done_q && !cov_phase_q;
  assign state_addr = {2'b00, sub_q, term_q[1:0]};
  assign cov_en = !done_q && cov_phase_q;
  assign cov_addr = {sub_q, term_q};
  assign done = done_q;

endmodule
