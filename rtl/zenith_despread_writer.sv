// Despread result write sequencer

module zenith_despread_writer #(
  parameter int ENGINES = 16
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             load,
  input  logic [ENGINES-1:0][24:0]         phase_sums,
  input  logic [ENGINES-1:0][24:0]         deriv_sums,
  output logic [7:0]                       acc_wr_en,
  output logic [5:0]                       acc_wr_addr,
  output logic [63:0]                      acc_wr_data,
  output logic                             sub_done,
  output logic [3:0]                       sub_done_idx,
  output logic                             write_first,
  output logic                             busy
);

  localparam int COUNT_BITS = $clog2(ENGINES + 1);
  localparam int LAST_JOBS  = (512 % ENGINES == 0) ? ENGINES : 512 % ENGINES;

  localparam logic [8:0] LAST_FIRST = 9'(512 - ENGINES);

  logic [ENGINES-1:0][49:0] hold_q;
  logic [COUNT_BITS-1:0]    count_q;
  logic [8:0]               job_q;
  logic                     sub_done_q;
  logic [3:0]               sub_done_idx_q;

  logic                     writing;

  assign writing = (count_q != '0);

  // Take every engine's sums at the round's end, then shift one out a cycle
  always_ff @(posedge clk) begin
    if (load) begin
      for (int t = 0; t < ENGINES; t++) begin
        hold_q[t] <= {deriv_sums[t], phase_sums[t]};
      end
    end
    else if (writing) begin
      for (int t = 0; t < ENGINES - 1; t++) begin
        hold_q[t] <= hold_q[t+1];
      end
    end
  end

  // Count the jobs of the set. Every set writes all 512 in order, so the
  // job number needs no other reference. The last round writes only the
  // jobs below 512.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q        <= '0;
      job_q          <= 9'd0;
      sub_done_q     <= 1'b0;
      sub_done_idx_q <= 4'd0;
    end
    else begin
      sub_done_q <= writing && job_q[4:0] == 5'd31;
      if (writing && job_q[4:0] == 5'd31) begin
        sub_done_idx_q <= job_q[8:5];
      end
      if (load) begin
        count_q <= (job_q >= LAST_FIRST) ? COUNT_BITS'(LAST_JOBS) : COUNT_BITS'(ENGINES);
      end
      else if (writing) begin
        count_q <= count_q - 1'b1;
      end
      if (writing) begin
        job_q <= job_q + 9'd1;
      end
    end
  end

  // Write {D, P} of job 32 s + l to macro s / 2 at {s mod 2, l}
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      acc_wr_en[m] = writing && job_q[8:6] == m[2:0];
    end
  end

  assign acc_wr_addr = job_q[5:0];
  assign acc_wr_data = {32'($signed(hold_q[0][49:25])), 32'($signed(hold_q[0][24:0]))};

  assign sub_done     = sub_done_q;
  assign sub_done_idx = sub_done_idx_q;
  assign write_first  = writing && job_q == 9'd0;
  assign busy         = writing | sub_done_q;

endmodule
