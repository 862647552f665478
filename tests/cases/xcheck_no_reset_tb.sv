// Unknown-output check with rst_n never asserted

// The block is never reset, so its outputs stay unknown and the check
// must report them.
module xcheck_no_reset_tb;
  xcheck_tb #(.RESET_CYCLES(0), .COMMITS(0)) bench ();
endmodule
