// Clocks and resets

module zenith_clocks #(
  parameter bit DESPREAD_TAIL = 1'b0
) (
  input  logic       clk_tx,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       fold_clk_en,
  input  logic       desp_clk_en,
  input  logic       desp_tail_clk_en,
  input  logic       trk_clk_en,
  output logic       clk_tx_root,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic       clk_ring_root,
  output logic       clk_fold,
  output logic       clk_desp,
  output logic       clk_desp_tail,
  output logic       clk_trk,
  output logic       rst_tx,
  output logic       rst_div2,
  output logic       rst_div4,
  output logic [1:0] phase,
  output logic       phase0_tx,
  output logic       div2_first_tx
);

  logic       rst_n_sync;
  logic [4:0] release_count;
  logic       rst_tx_q;
  logic       rst_div2_q;
  logic       rst_div4_q;
  logic       reset_hold;
  logic       reset_next;
  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic       phase0_q;
  logic       div2_enable;
  logic       div4_enable;

  // Select the shift clock at the port roots
  clock_mux u_tx_mux (
    .clk0    (clk_tx),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_tx_root)
  );

  clock_mux u_ring_mux (
    .clk0    (clk_ring),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_ring_root)
  );

  // Synchronize the reset input
  sync_2ff u_rst_sync (
    .clk (clk_tx_root),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Count 16 cycles before the release
  always_ff @(posedge clk_tx_root) begin
    if (!rst_n_sync) begin
      release_count <= '0;
    end
    else if (!release_count[4]) begin
      release_count <= release_count + 5'd1;
    end
  end

  assign reset_next = !(rst_n_sync && release_count[4]);

  // Keep one reset register per domain, all released at the same edge
  always_ff @(posedge clk_tx_root) begin
    rst_tx_q   <= reset_next;
    rst_div2_q <= reset_next;
    rst_div4_q <= reset_next;
  end

  // The synchronizer output asserts the resets one edge ahead of the
  // registers, so that the outputs reach their reset values by the third
  // clk_tx edge after rst_n falls.
  assign reset_hold = rst_tx_q | ~rst_n_sync;

  // Hold the resets inactive in test mode
  assign rst_tx   = ~test_mode & (rst_tx_q | ~rst_n_sync);
  assign rst_div2 = ~test_mode & (rst_div2_q | ~rst_n_sync);
  assign rst_div4 = ~test_mode & (rst_div4_q | ~rst_n_sync);

  // Count the divider phase
  assign phase_next = reset_hold ? 2'd0 : phase_q + 2'd1;

  always_ff @(posedge clk_tx_root) begin
    phase_q  <= phase_next;
    phase0_q <= (phase_next == 2'd0);
  end

  assign phase         = phase_q;
  assign phase0_tx     = phase0_q;
  assign div2_first_tx = ~phase_q[0];

  // Enable the dividers before phases 0 and 2, and in every reset cycle
  assign div2_enable = phase_q[0] | reset_hold;
  assign div4_enable = (phase_q == 2'd3) | reset_hold;

  clock_gate u_div2_gate (
    .clk         (clk_tx_root),
    .enable      (div2_enable),
    .test_enable (test_mode),
    .gclk        (clk_div2)
  );

  clock_gate u_div4_gate (
    .clk         (clk_tx_root),
    .enable      (div4_enable),
    .test_enable (test_mode),
    .gclk        (clk_div4)
  );

  // Gate the unit clocks
  clock_gate u_fold_gate (
    .clk         (clk_div2),
    .enable      (fold_clk_en),
    .test_enable (test_mode),
    .gclk        (clk_fold)
  );

  clock_gate u_despread_gate (
    .clk         (clk_div4),
    .enable      (desp_clk_en),
    .test_enable (test_mode),
    .gclk        (clk_desp)
  );

  // Gate the engines that sit out the last round, when a count leaves some
  if (DESPREAD_TAIL) begin : g_despread_tail
    clock_gate u_despread_tail_gate (
      .clk         (clk_div4),
      .enable      (desp_tail_clk_en),
      .test_enable (test_mode),
      .gclk        (clk_desp_tail)
    );
  end
  else begin : g_no_despread_tail
    assign clk_desp_tail = 1'b0;
  end

  clock_gate u_tracker_gate (
    .clk         (clk_div4),
    .enable      (trk_clk_en),
    .test_enable (test_mode),
    .gclk        (clk_trk)
  );

endmodule
