// Release 1.1 and derivative memory wrappers in pairs

// The proof compares each output base_NAME with lp_NAME
module pair_tp128x64 (
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        test_enable,
  output logic [63:0] base_rd_data,
  output logic [63:0] lp_rd_data
);

  base_mem_tp128x64 u_base (
    .rd_clk  (rd_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (base_rd_data),
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  mem_tp128x64 u_lp (
    .rd_clk      (rd_clk),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (lp_rd_data),
    .wr_clk      (wr_clk),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .test_enable (test_enable)
  );

endmodule

module pair_tp64x64 (
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        test_enable,
  output logic [63:0] base_rd_data,
  output logic [63:0] lp_rd_data
);

  base_mem_tp64x64 u_base (
    .rd_clk  (rd_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (base_rd_data),
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  mem_tp64x64 u_lp (
    .rd_clk      (rd_clk),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (lp_rd_data),
    .wr_clk      (wr_clk),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .test_enable (test_enable)
  );

endmodule

module pair_sp256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic        test_enable,
  output logic [31:0] base_rdata,
  output logic [31:0] lp_rdata
);

  base_mem_sp256x32 u_base (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (base_rdata)
  );

  mem_sp256x32 u_lp (
    .clk         (clk),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (lp_rdata),
    .test_enable (test_enable)
  );

endmodule
