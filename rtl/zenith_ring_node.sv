// Register ring node

module zenith_ring_node (
  input  logic        clk_ring_root,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        hs_req,
  output logic        hs_write,
  output logic [11:0] hs_addr,
  output logic [23:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [23:0] hs_rdata,
  input  logic        hs_status,
  input  logic        div_reset
);

  localparam logic [7:0] NODE_ID   = 8'h5A;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ  = 8'h02;

  logic             rst_n_sync;
  logic             rst_ring;
  logic             ack_sync;
  logic             div_reset_sync;

  // Byte pipeline
  logic             in_valid_q;
  logic [7:0]       in_data_q;
  logic [2:0]       in_index_q;
  logic [6:1]       pipe_valid_q;
  logic [6:1][7:0]  pipe_data_q;
  logic             out_valid_q;
  logic [7:0]       out_data_q;
  logic [2:0]       out_index_q;

  // Incoming frame
  logic             in_frame_q;
  logic             in_match_q;
  logic             in_read_q;
  logic             in_write_q;
  logic [3:0]       addr_high_q;
  logic [7:0]       addr_low_q;
  logic [7:0]       data_high_q;
  logic [7:0]       data_mid_q;

  // Access in flight
  logic             req_q;
  logic             write_q;
  logic [11:0]      addr_q;
  logic [23:0]      wdata_q;
  logic             access_frame_q;
  logic [23:0]      rdata_q;

  // Outcome of the last two frames, by frame parity
  logic [1:0]       launched_q;
  logic [1:0]       done_q;
  logic [1:0]       reset_q;
  logic [1:0]       addr_error_q;

  // Outgoing frame
  logic             out_frame_q;
  logic             out_match_q;
  logic             out_read_q;
  logic             out_write_q;
  logic             out_read_ok_q;

  logic             in_start;
  logic [2:0]       in_index;
  logic             launch_point;
  logic             handshake_busy;
  logic             acked;
  logic             aborted;
  logic             out_start;
  logic [2:0]       out_index;
  logic             read_ok;
  logic             status_done;
  logic [7:0]       status;
  logic [7:0]       out_data;

  // Synchronize the ring reset, the acknowledge and the block reset
  sync_2ff u_rst_sync (
    .clk (clk_ring_root),
    .d   (ring_rst_n),
    .q   (rst_n_sync)
  );

  assign rst_ring = ~rst_n_sync & ~test_mode;

  sync_2ff u_ack_sync (
    .clk (clk_ring_root),
    .d   (hs_ack),
    .q   (ack_sync)
  );

  sync_2ff u_div_reset_sync (
    .clk (clk_ring_root),
    .d   (div_reset),
    .q   (div_reset_sync)
  );

  // Number the bytes of each frame as they arrive
  assign in_start = ring_in_valid & (~in_valid_q | (in_index_q == 3'd7));
  assign in_index = in_start ? 3'd0 : in_index_q + 3'd1;

  always_ff @(posedge clk_ring_root) begin
    if (rst_ring) begin
      in_valid_q   <= 1'b0;
      in_index_q   <= 3'd0;
      in_frame_q   <= 1'b0;
      pipe_valid_q <= '0;
    end
    else begin
      in_valid_q   <= ring_in_valid;
      in_index_q   <= ring_in_valid ? in_index : 3'd0;
      pipe_valid_q <= {pipe_valid_q[5:1], in_valid_q};
      if (in_start) begin
        in_frame_q <= ~in_frame_q;
      end
    end
  end

  always_ff @(posedge clk_ring_root) begin
    in_data_q   <= ring_in_data;
    pipe_data_q <= {pipe_data_q[5:1], in_data_q};
  end

  // Decode the header of the arriving frame
  always_ff @(posedge clk_ring_root) begin
    if (in_valid_q) begin
      case (in_index_q)
        3'd0: in_match_q <= (in_data_q == NODE_ID);
        3'd1: begin
          in_read_q  <= in_match_q && in_data_q == CMD_READ;
          in_write_q <= in_match_q && in_data_q == CMD_WRITE;
        end
        3'd2: addr_high_q <= in_data_q[3:0];
        3'd3: addr_low_q <= in_data_q;
        3'd4: data_high_q <= in_data_q;
        3'd5: data_mid_q <= in_data_q;
        default: ;
      endcase
    end
  end

  // Start a read at byte 3 and a write at byte 6, once its data is in
  assign launch_point   = in_valid_q & (((in_index_q == 3'd3) & in_read_q) | ((in_index_q == 3'd6) & in_write_q));
  assign handshake_busy = req_q | ack_sync;
  assign acked          = req_q & ack_sync;
  assign aborted        = req_q & ~ack_sync & div_reset_sync;

  always_ff @(posedge clk_ring_root) begin
    if (rst_ring) begin
      req_q <= 1'b0;
    end
    else if (launch_point && !div_reset_sync && !handshake_busy) begin
      req_q <= 1'b1;
    end
    else if (acked || aborted) begin
      req_q <= 1'b0;
    end
  end

  // Hold the request's fields until the next access. A ring reset leaves
  // them alone, so that a request already seen on the clk_div4 side
  // completes with the data that came with it.
  always_ff @(posedge clk_ring_root) begin
    if (launch_point && !div_reset_sync && !handshake_busy) begin
      write_q        <= in_write_q;
      addr_q         <= {addr_high_q, in_read_q ? in_data_q : addr_low_q};
      wdata_q        <= {data_high_q, data_mid_q, in_data_q};
      access_frame_q <= in_frame_q;
    end
    if (acked) begin
      rdata_q <= hs_rdata;
    end
  end

  assign hs_req   = req_q;
  assign hs_write = write_q;
  assign hs_addr  = addr_q;
  assign hs_wdata = wdata_q;

  // Record each frame's outcome under its parity. A slot is cleared when a
  // new frame takes it, and an access whose frame has gone no longer marks
  // it. A frame that is neither done nor reset leaves with busy.
  always_ff @(posedge clk_ring_root) begin
    if (rst_ring) begin
      launched_q   <= 2'b00;
      done_q       <= 2'b00;
      reset_q      <= 2'b00;
      addr_error_q <= 2'b00;
    end
    else begin
      if (launch_point) begin
        if (div_reset_sync) begin
          reset_q[in_frame_q] <= 1'b1;
        end
        else if (!handshake_busy) begin
          launched_q[in_frame_q] <= 1'b1;
        end
      end
      if (acked && launched_q[access_frame_q]) begin
        done_q[access_frame_q]       <= 1'b1;
        addr_error_q[access_frame_q] <= hs_status;
      end
      if (aborted && launched_q[access_frame_q]) begin
        reset_q[access_frame_q] <= 1'b1;
      end
      if (in_start) begin
        launched_q[~in_frame_q]   <= 1'b0;
        done_q[~in_frame_q]       <= 1'b0;
        reset_q[~in_frame_q]      <= 1'b0;
        addr_error_q[~in_frame_q] <= 1'b0;
      end
    end
  end

  // Number the bytes again as they leave, seven cycles later
  assign out_start = pipe_valid_q[6] & (~out_valid_q | (out_index_q == 3'd7));
  assign out_index = out_start ? 3'd0 : out_index_q + 3'd1;

  // A read's data counts only if it was back before byte 4 leaves
  assign read_ok     = done_q[out_frame_q];
  assign status_done = out_read_q ? out_read_ok_q : done_q[out_frame_q];

  always_comb begin
    status = 8'd0;
    status[0] = status_done;
    status[2] = ~status_done & reset_q[out_frame_q];
    status[1] = ~status_done & ~reset_q[out_frame_q];
    status[3] = status_done & addr_error_q[out_frame_q];
  end

  // Replace the data bytes of a read and the status byte of any access
  always_comb begin
    out_data = pipe_data_q[6];
    case (out_index)
      3'd4: begin
        if (out_read_q && read_ok) begin
          out_data = rdata_q[23:16];
        end
      end
      3'd5: begin
        if (out_read_q && out_read_ok_q) begin
          out_data = rdata_q[15:8];
        end
      end
      3'd6: begin
        if (out_read_q && out_read_ok_q) begin
          out_data = rdata_q[7:0];
        end
      end
      3'd7: begin
        if (out_read_q || out_write_q) begin
          out_data = status;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_ring_root) begin
    if (rst_ring) begin
      out_valid_q   <= 1'b0;
      out_data_q    <= 8'd0;
      out_index_q   <= 3'd0;
      out_frame_q   <= 1'b0;
      out_match_q   <= 1'b0;
      out_read_q    <= 1'b0;
      out_write_q   <= 1'b0;
      out_read_ok_q <= 1'b0;
    end
    else begin
      out_valid_q <= pipe_valid_q[6];
      out_data_q  <= pipe_valid_q[6] ? out_data : pipe_data_q[6];
      if (pipe_valid_q[6]) begin
        out_index_q <= out_index;
        if (out_start) begin
          out_frame_q <= ~out_frame_q;
        end
        case (out_index)
          3'd0: out_match_q <= (pipe_data_q[6] == NODE_ID);
          3'd1: begin
            out_read_q  <= out_match_q && pipe_data_q[6] == CMD_READ;
            out_write_q <= out_match_q && pipe_data_q[6] == CMD_WRITE;
          end
          3'd4: out_read_ok_q <= read_ok;
          default: ;
        endcase
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
