// Release 1.1 and the derivative side by side

`timescale 1ns / 1ps

module zenith_ical #(
  parameter int ENGINES = 20
) (
  input  logic         clk_tx,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [255:0] tx_data,
  output logic [223:0] dac_data,
  output logic [1:0]   dac_phase,
  input  logic [95:0]  obs_data,
  output logic [2:0]   obs_select,
  output logic [127:0] trim_skew,
  output logic [31:0]  trim_delay,
  output logic         trim_update,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Release 1.1 outputs
  logic [223:0] base_dac_data;
  logic [1:0]   base_dac_phase;
  logic [2:0]   base_obs_select;
  logic [127:0] base_trim_skew;
  logic [31:0]  base_trim_delay;
  logic         base_trim_update;
  logic [7:0]   base_ring_out_data;
  logic         base_ring_out_valid;
  logic [31:0]  base_scan_out;

  longint tx_edges = 0;
  longint ring_edges = 0;
  bit     differed = 0;

  base_zenith_ical #(
    .ENGINES (ENGINES)
  ) u_base (
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .tx_data        (tx_data),
    .dac_data       (base_dac_data),
    .dac_phase      (base_dac_phase),
    .obs_data       (obs_data),
    .obs_select     (base_obs_select),
    .trim_skew      (base_trim_skew),
    .trim_delay     (base_trim_delay),
    .trim_update    (base_trim_update),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (base_ring_out_data),
    .ring_out_valid (base_ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (base_scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // The derivative, or a bad copy of it, drives the testbench, so that the
  // testbench's own checks also apply to it
  zenith_ical_lp #(
    .ENGINES (ENGINES)
  ) u_candidate (
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .tx_data        (tx_data),
    .dac_data       (dac_data),
    .dac_phase      (dac_phase),
    .obs_data       (obs_data),
    .obs_select     (obs_select),
    .trim_skew      (trim_skew),
    .trim_delay     (trim_delay),
    .trim_update    (trim_update),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Stop at the first port that differs
  function automatic void differ(string port, logic [255:0] base, logic [255:0] derivative);
    if (differed) return;
    differed = 1;
    $display("COMPARE FAIL %s at %0.3f ns: release 1.1 %0h, derivative %0h", port, $realtime, base, derivative);
    $display("COMPARE %0d clk_tx and %0d clk_ring cycles compared before the difference", tx_edges, ring_edges);
    $fatal(1, "release 1.1 and the derivative differ on %s", port);
  endfunction

  // Compare the clk_tx family mid-cycle
  // Every output but the ring's changes only at a rising clk_tx edge, which
  // also makes the clk_div2 and clk_div4 edges, so its value in every cycle
  // is compared at the falling edge that follows. scan_out is compared here
  // too, since the testbench never runs scan shift.
  always @(negedge clk_tx) begin
    tx_edges++;
    if (dac_data !== base_dac_data) differ("dac_data", 256'(base_dac_data), 256'(dac_data));
    if (dac_phase !== base_dac_phase) differ("dac_phase", 256'(base_dac_phase), 256'(dac_phase));
    if (obs_select !== base_obs_select) differ("obs_select", 256'(base_obs_select), 256'(obs_select));
    if (trim_skew !== base_trim_skew) differ("trim_skew", 256'(base_trim_skew), 256'(trim_skew));
    if (trim_delay !== base_trim_delay) differ("trim_delay", 256'(base_trim_delay), 256'(trim_delay));
    if (trim_update !== base_trim_update) differ("trim_update", 256'(base_trim_update), 256'(trim_update));
    if (scan_out !== base_scan_out) differ("scan_out", 256'(base_scan_out), 256'(scan_out));
  end

  // Compare the ring outputs mid-cycle of clk_ring
  always @(negedge clk_ring) begin
    ring_edges++;
    if (ring_out_data !== base_ring_out_data) differ("ring_out_data", 256'(base_ring_out_data), 256'(ring_out_data));
    if (ring_out_valid !== base_ring_out_valid) differ("ring_out_valid", 256'(base_ring_out_valid), 256'(ring_out_valid));
  end

  final begin
    if (!differed) $display("COMPARE PASS %0d clk_tx and %0d clk_ring cycles compared, every output equal", tx_edges, ring_edges);
  end

endmodule
