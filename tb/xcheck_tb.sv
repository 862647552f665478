// Unknown control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb #(
  parameter int RESET_CYCLES = 3,
  parameter int COMMITS = 2
);
  import bench_random_pkg::*;

  localparam real TX_PERIOD_NS = 0.677966;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int LIMIT_CYCLES = 60000;
  localparam int WRITE = 'h01;
  localparam int READ = 'h02;
  localparam int DEFAULT_CODES [16] = '{130, 134, 138, 142, 66, 70, 74, 78, 34, 38, 42, 46, 18, 22, 26, 30};

  logic         clk_tx = 0;
  logic         clk_ring = 0;
  logic         rst_n = (RESET_CYCLES > 0) ? 1'b0 : 1'b1;
  logic         ring_rst_n = 0;
  logic [255:0] tx_data = '0;
  logic [95:0]  obs_data = '0;
  wire  [223:0] dac_data;
  wire  [1:0]   dac_phase;
  wire  [2:0]   obs_select;
  wire  [127:0] trim_skew;
  wire  [31:0]  trim_delay;
  wire          trim_update;
  wire  [7:0]   ring_in_data;
  wire          ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [31:0]  scan_out;

  longint cyc = 0;
  int unknown_cycles = 0;
  int commits = 0;
  bit last_update = 0;
  bit loop_enabled = 0;
  bench_random rng;

  zenith_ical dut (
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .clk_scan       (1'b0),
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
    .scan_in        (32'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  ring_bfm ring (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .tx_cycle       (cyc),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Clocks from time 0
  initial forever begin
    #(TX_PERIOD_NS / 2.0) clk_tx = 1;
    #(TX_PERIOD_NS / 2.0) clk_tx = 0;
  end

  initial begin
    #(3.3);
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = 1;
      #(RING_PERIOD_NS / 2.0) clk_ring = 0;
    end
  end

  always @(posedge clk_tx) cyc <= cyc + 1;

  // Drive known samples and a small observation signal
  always @(negedge clk_tx) begin
    for (int s = 0; s < 16; s++) tx_data[16 * s +: 16] <= 16'(rng.range(-3000, 3000));
    for (int j = 0; j < 8; j++) obs_data[12 * j +: 12] <= 12'(rng.range(-200, 200));
  end

  // Check every control output once the reset has acted
  always @(negedge clk_tx) begin
    if (cyc >= 4) begin
      if ($isunknown({trim_skew, trim_delay, trim_update, obs_select, dac_phase, dac_data})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("ERROR cycle %0d: unknown output: trim_update %b obs_select %b dac_phase %b trim_delay %h dac_data[13:0] %b",
                   cyc, trim_update, obs_select, dac_phase, trim_delay, dac_data[13:0]);
      end
      if (trim_update === 1'b1 && !last_update && loop_enabled) begin
        commits++;
        $display("xcheck: commit %0d at cycle %0d", commits, cyc);
      end
      last_update = (trim_update === 1'b1);
    end
  end

  always @(negedge clk_ring) begin
    if ($time > (RING_RESET_CYCLES + 2) * RING_PERIOD_NS && $isunknown(ring_out_valid)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) $display("ERROR cycle %0d: ring_out_valid unknown", cyc);
    end
  end

  task automatic write_reg(int address, int data);
    int status;
    int read_data;
    longint request;
    longint done;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring.access(WRITE, address, data, status, read_data, request, done);
      if (status == 'h01) return;
      repeat (8) @(posedge clk_ring);
    end
    $display("ERROR write to %03h not done (status %0h)", address, status);
    unknown_cycles++;
  endtask

  initial begin
    rng = new(7);

    // Minimum resets from time 0
    fork
      begin
        if (RESET_CYCLES > 0) begin
          repeat (RESET_CYCLES) @(posedge clk_tx);
          @(negedge clk_tx);
        end
        rst_n = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        ring_rst_n = 1;
      end
    join
    $display("xcheck: resets released at cycle %0d", cyc);

    // Start the loop
    repeat (1200) @(negedge clk_tx);
    for (int s = 0; s < 16; s++) write_reg('h010 + s, DEFAULT_CODES[s]);
    write_reg('h001, 48);
    write_reg('h000, 'h1e);
    write_reg('h000, 'h1f);
    loop_enabled = 1;
    $display("xcheck: loop enabled at cycle %0d", cyc);

    while (commits < COMMITS && cyc < LIMIT_CYCLES) @(negedge clk_tx);
    if (commits < COMMITS) begin
      $display("ERROR only %0d commits by cycle %0d", commits, cyc);
      unknown_cycles++;
    end
    if (unknown_cycles == 0 && ring.errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
