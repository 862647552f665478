// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam real PERIOD = 10.0;
  localparam int EXTRA_SHIFTS = 64;

  logic              clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Shift mode: functional clocks and inputs held, resets inactive
  zenith_ical dut (
    .clk_tx        (1'b0),
    .clk_ring      (1'b0),
    .clk_scan      (clk_scan),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .tx_data       ('0),
    .obs_data      ('0),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dac_data      (),
    .dac_phase     (),
    .obs_select    (),
    .trim_skew     (),
    .trim_delay    (),
    .trim_update   (),
    .ring_out_data (),
    .ring_out_valid()
  );

  initial begin
    string table_file;
    int fd;
    int chain;
    int flops;
    int flips;
    int longest;
    int seed;
    int failed;
    bit value;
    bit expected;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    fd = $fopen(table_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", table_file);
    end
    while ($fscanf(fd, "%d %d %d", chain, flops, flips) == 3) begin
      length[chain] = flops;
      inverted[chain] = flips[0];
    end
    $fclose(fd);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $fatal(1, "chain %0d has no length in %s", i, table_file);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    $display("scan_shift_tb: %0d chains of up to %0d flops, %0d shifts, seed %0d", CHAINS, longest,
             longest + EXTRA_SHIFTS, seed);
    void'($urandom(seed));

    // Shift a random pattern into every chain
    // A bit driven before rising edge k leaves the last flop of a chain of
    // length L after edge k + L - 1, inverted once for every flop it passed.
    for (int cycle = 0; cycle < longest + EXTRA_SHIFTS; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        value = $urandom_range(0, 1);
        pattern[i].push_back(value);
        scan_in[i] = value;
      end
      #(PERIOD / 2) clk_scan = 1'b1;
      #(PERIOD / 2) clk_scan = 1'b0;

      // Compare the bits that have reached the scan outputs
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle + 1 < length[i]) continue;
        expected = pattern[i][cycle + 1 - length[i]] ^ inverted[i];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          if (mismatches[i] == 0) begin
            first_mismatch[i] = cycle + 1;
          end
          mismatches[i]++;
        end
      end
      if ((cycle + 1) % 100 == 0) begin
        $display("scan_shift_tb: %0d shifts", cycle + 1);
      end
    end

    // Report every chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0) begin
        $display("chain %2d: %3d flops%s, %0d bits compared, PASS", i, length[i],
                 inverted[i] ? ", inverting" : "", compared[i]);
      end
      else begin
        $display("chain %2d: %3d flops%s, %0d of %0d bits wrong from shift %0d, FAIL", i, length[i],
                 inverted[i] ? ", inverting" : "", mismatches[i], compared[i], first_mismatch[i]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains broken", failed, CHAINS);
    end
    else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
