// Configuration registers

module zenith_config #(
  parameter int ENGINES = 16
) (
  input  logic             clk_div4,
  input  logic             rst_div4,
  input  logic             hs_req,
  input  logic             hs_write,
  input  logic [11:0]      hs_addr,
  input  logic [23:0]      hs_wdata,
  output logic             hs_ack,
  output logic [23:0]      hs_rdata,
  output logic             hs_status,
  input  logic             commit,
  input  logic             init_done,
  input  logic [15:0]      commit_count,
  input  logic [3:0]       acquired,
  input  logic             fold_active,
  input  logic             set_active,
  input  logic             set_closing,
  input  logic [15:0][15:0] working_gain,
  input  logic [15:0][8:0] working_offset,
  input  logic [127:0]     trim_skew,
  input  logic [31:0]      trim_delay,
  output logic             rb_req,
  output logic [11:0]      rb_addr,
  input  logic             rb_ack,
  input  logic [23:0]      rb_data,
  output logic             loop_enable,
  output logic             cfg_apply,
  output logic [127:0]     act_codes,
  output logic             act_pilot_en,
  output logic [2:0]       act_pilot_exp,
  output logic [9:0]       act_lag_base,
  output logic [3:0][23:0] q,
  output logic [3:0][23:0] r
);

  localparam logic [9:0]  LAG_LIMIT = 10'd960;
  localparam logic [23:0] Q_RESET   = 24'h000010;
  localparam logic [23:0] R_RESET   = 24'h010000;

  // Register file
  logic                   loop_write_q;
  logic                   loop_enable_q;
  logic                   loop_rise_q;
  logic                   loop_running;
  logic                   pilot_en_shadow_q;
  logic [2:0]             pilot_exp_shadow_q;
  logic [9:0]             lag_shadow_q;
  logic [15:0]            code_written_q;
  logic [15:0][7:0]       code_word_q;
  logic [15:0][7:0]       code_shadow;
  logic                   applied_q;
  logic                   waiting_q;
  logic                   wait_pilot_en_q;
  logic [2:0]             wait_pilot_exp_q;
  logic [9:0]             wait_lag_q;
  logic [15:0][7:0]       wait_code_q;
  logic                   apply_write;
  logic                   apply_now;
  logic                   new_pilot_en;
  logic [2:0]             new_pilot_exp;
  logic [9:0]             new_lag;
  logic [15:0][7:0]       new_codes;
  logic [15:0][7:0]       force_codes;
  logic [3:0][8:0]        channel_class;
  logic                   codes_refused;
  logic                   pilot_en_q;
  logic [2:0]             pilot_exp_q;
  logic [9:0]             lag_q;
  logic [15:0][7:0]       code_q;
  logic [3:0]             q_written_q;
  logic [3:0]             r_written_q;
  logic [3:0][23:0]       q_word_q;
  logic [3:0][23:0]       r_word_q;
  logic [3:0][23:0]       q_value;
  logic [3:0][23:0]       r_value;

  // Handshake
  logic                   req_sync;
  logic                   armed_q;
  logic                   taken_q;
  logic                   write_q;
  logic [11:0]            addr_q;
  logic [23:0]            wdata_q;
  logic                   ack_q;
  logic                   status_q;
  logic [23:0]            rdata_q;
  logic                   lane_wait_q;
  logic [24:0]            lane_q;
  logic                   rb_req_q;
  logic [11:0]            rb_addr_q;
  logic                   lost_q;

  logic                   take;
  logic                   serve;
  logic                   answer;
  logic                   in_tracker;
  logic                   in_lanes;
  logic                   addr_error;
  logic [23:0]            local_data;
  logic [9:0]             lag_limited;

  // Class of a code: its highest set bit, with code 0 in a class of its own
  function automatic logic [8:0] code_class(input logic [7:0] code);
    code_class = 9'h100;
    for (int b = 0; b < 8; b++) begin
      if (code[b]) begin
        code_class = 9'(1) << b;
      end
    end
  endfunction

  sync_2ff u_req_sync (
    .clk (clk_div4),
    .d   (hs_req),
    .q   (req_sync)
  );

  // Decode the register address
  assign in_tracker = (addr_q >= 12'h100) && (addr_q < 12'h240) && !(addr_q >= 12'h140 && addr_q[3:0] >= 4'd10);
  assign in_lanes   = (addr_q >= 12'h240) && (addr_q < 12'h260);

  always_comb begin
    addr_error = 1'b0;
    local_data = 24'd0;
    case (addr_q[11:4])
      8'h00: begin
        case (addr_q[3:0])
          4'h0:    local_data = {19'd0, pilot_exp_shadow_q, pilot_en_shadow_q, loop_write_q};
          4'h1:    local_data = {14'd0, lag_shadow_q};
          4'h2:    local_data = {commit_count, acquired, codes_refused, waiting_q, loop_running, init_done};
          4'h3:    local_data = 24'(ENGINES);
          4'h4:    local_data = 24'd0;
          default: addr_error = 1'b1;
        endcase
      end
      8'h01:   local_data = {16'd0, code_shadow[addr_q[3:0]]};
      8'h02: begin
        if (addr_q[3]) begin
          addr_error = 1'b1;
        end
        else if (addr_q[2]) begin
          local_data = r_value[addr_q[1:0]];
        end
        else begin
          local_data = q_value[addr_q[1:0]];
        end
      end
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
      8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F,
      8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25:
        local_data = 24'd0;
      8'h26:   local_data = {16'd0, trim_skew[8*addr_q[3:0] +: 8]};
      8'h27: begin
        if (addr_q[3:2] != 2'd0) begin
          addr_error = 1'b1;
        end
        else begin
          local_data = {16'd0, trim_delay[8*addr_q[1:0] +: 8]};
        end
      end
      default: addr_error = 1'b1;
    endcase
  end

  // Serve one request at a time. After a reset the request must be seen low
  // once, so that a request raised before the reset is never served.
  assign take  = armed_q & req_sync & ~taken_q & ~ack_q & ~lane_wait_q & ~rb_req_q & ~rb_ack;
  assign serve = taken_q;
  assign answer = (serve && (write_q || (!in_tracker && !in_lanes))) || lane_wait_q || (rb_req_q && rb_ack);

  // Take the ring's fields into this domain once the request is seen, and
  // decode them in the next cycle, so that no logic sits on the crossing.
  always_ff @(posedge clk_div4) begin
    if (take) begin
      write_q <= hs_write;
      addr_q  <= hs_addr;
      wdata_q <= hs_wdata;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      armed_q     <= 1'b0;
      taken_q     <= 1'b0;
      ack_q       <= 1'b0;
      lane_wait_q <= 1'b0;
      rb_req_q    <= 1'b0;
      lost_q      <= 1'b0;
    end
    else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      taken_q <= take;
      if (serve && !write_q && in_lanes) begin
        lane_wait_q <= 1'b1;
      end
      if (lane_wait_q) begin
        lane_wait_q <= 1'b0;
      end
      if (serve && !write_q && in_tracker) begin
        rb_req_q <= 1'b1;
      end
      if (rb_req_q && rb_ack) begin
        rb_req_q <= 1'b0;
      end

      // A request that falls before its answer, as at a ring reset, is
      // lost: its answer acknowledges nothing, so that it cannot complete
      // the node's next access
      if (answer) begin
        lost_q <= 1'b0;
      end
      else if ((taken_q || lane_wait_q || rb_req_q) && !req_sync) begin
        lost_q <= 1'b1;
      end

      // Acknowledge until the request falls
      if (answer && req_sync && !lost_q) begin
        ack_q <= 1'b1;
      end
      else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Answer local reads and all writes at once
  always_ff @(posedge clk_div4) begin
    if (serve && (write_q || (!in_tracker && !in_lanes))) begin
      status_q <= addr_error;
      rdata_q  <= local_data;
    end

    // Take the lane coefficients into a register before answering, which
    // keeps the clk_tx to clk_div4 path down to one multiplexer.
    if (serve && !write_q && in_lanes) begin
      lane_q <= {working_gain[addr_q[3:0]], working_offset[addr_q[3:0]]};
    end

    if (lane_wait_q) begin
      status_q <= 1'b0;
      rdata_q  <= addr_q[4] ? {15'd0, lane_q[8:0]} : {8'd0, lane_q[24:9]};
    end

    // Ask the tracker for states and covariances
    if (serve && !write_q && in_tracker) begin
      rb_addr_q <= addr_q;
    end

    if (rb_req_q && rb_ack) begin
      status_q <= 1'b0;
      rdata_q  <= rb_data;
    end
  end

  assign hs_ack    = ack_q;
  assign hs_rdata  = rdata_q;
  assign hs_status = status_q;
  assign rb_req    = rb_req_q;
  assign rb_addr   = rb_addr_q;

  // Apply ring writes
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      loop_write_q       <= 1'b0;
      pilot_en_shadow_q  <= 1'b0;
      pilot_exp_shadow_q <= 3'd0;
      lag_shadow_q       <= 10'd0;
      code_written_q     <= '0;
      q_written_q        <= '0;
      r_written_q        <= '0;
    end
    else if (serve && write_q && !addr_error) begin
      if (addr_q == 12'h000) begin
        loop_write_q       <= wdata_q[0];
        pilot_en_shadow_q  <= wdata_q[1];
        pilot_exp_shadow_q <= wdata_q[4:2];
      end
      if (addr_q == 12'h001) begin
        lag_shadow_q <= wdata_q[9:0];
      end
      if (addr_q[11:4] == 8'h01) begin
        code_written_q[addr_q[3:0]] <= 1'b1;
      end
      if (addr_q[11:3] == 9'h004) begin
        if (addr_q[2]) begin
          r_written_q[addr_q[1:0]] <= 1'b1;
        end
        else begin
          q_written_q[addr_q[1:0]] <= 1'b1;
        end
      end
    end
  end

  // Keep the codes, Q and R without a reset. Each register's flag shows its
  // reset value until it is first written, which keeps 328 flops off the
  // reset net.
  always_ff @(posedge clk_div4) begin
    if (serve && write_q && !addr_error) begin
      if (addr_q[11:4] == 8'h01) begin
        code_word_q[addr_q[3:0]] <= wdata_q[7:0];
      end
      if (addr_q[11:3] == 9'h004) begin
        if (addr_q[2]) begin
          r_word_q[addr_q[1:0]] <= wdata_q;
        end
        else begin
          q_word_q[addr_q[1:0]] <= wdata_q;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      code_shadow[s] = code_written_q[s] ? code_word_q[s] : 8'd0;
    end
    for (int i = 0; i < 4; i++) begin
      q_value[i] = q_written_q[i] ? q_word_q[i] : Q_RESET;
      r_value[i] = r_written_q[i] ? r_word_q[i] : R_RESET;
    end
  end

  assign q = q_value;
  assign r = r_value;

  // Enable the loop once the tracker is initialized. A rising enable waits
  // until no record, window or set of the last run is left and its commit,
  // if due, is made.
  assign loop_running = fold_active | set_active | set_closing;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      loop_enable_q <= 1'b0;
      loop_rise_q   <= 1'b0;
    end
    else begin
      loop_enable_q <= loop_write_q & init_done & (loop_enable_q | ~loop_running);
      loop_rise_q   <= loop_write_q & init_done & ~loop_enable_q & ~loop_running;
    end
  end

  assign loop_enable = loop_enable_q;

  // Copy the shadows into the waiting set at an APPLY write
  assign apply_write = serve && write_q && (addr_q == 12'h004) && wdata_q[0];
  assign lag_limited = (lag_shadow_q > LAG_LIMIT) ? LAG_LIMIT : lag_shadow_q;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      waiting_q <= 1'b0;
    end
    else if (apply_write) begin
      waiting_q <= 1'b1;
    end
    else if (apply_now) begin
      waiting_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (apply_write) begin
      wait_pilot_en_q  <= pilot_en_shadow_q;
      wait_pilot_exp_q <= pilot_exp_shadow_q;
      wait_lag_q       <= lag_limited;
      wait_code_q      <= code_shadow;
    end
  end

  // Put a set into force at the loop enable's rise (the shadows) or at a
  // commit (the waiting set). The outputs show the new values during that
  // clk_div4 cycle already, so the lanes load them at the same clk_tx edge as
  // the coefficients. An APPLY in the commit's own cycle waits for the next.
  assign apply_now = loop_rise_q | (commit & waiting_q);
  assign cfg_apply = apply_now;

  always_comb begin
    if (loop_rise_q) begin
      new_pilot_en  = pilot_en_shadow_q;
      new_pilot_exp = pilot_exp_shadow_q;
      new_lag       = lag_limited;
      new_codes     = code_shadow;
    end
    else begin
      new_pilot_en  = wait_pilot_en_q;
      new_pilot_exp = wait_pilot_exp_q;
      new_lag       = wait_lag_q;
      new_codes     = wait_code_q;
    end
  end

  // The values in force load only at apply_now, so instead of a reset on
  // each of them one flag shows zeros until the first apply. This keeps
  // them off the reset net, whose clk_tx launch allows it one clk_tx cycle.
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      applied_q <= 1'b0;
    end
    else if (apply_now) begin
      applied_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (apply_now) begin
      pilot_en_q  <= new_pilot_en;
      pilot_exp_q <= new_pilot_exp;
      lag_q       <= new_lag;
      code_q      <= new_codes;
    end
  end

  always_comb begin
    if (apply_now) begin
      act_codes     = new_codes;
      act_pilot_en  = new_pilot_en;
      act_pilot_exp = new_pilot_exp;
      act_lag_base  = new_lag;
    end
    else if (applied_q) begin
      act_codes     = code_q;
      act_pilot_en  = pilot_en_q;
      act_pilot_exp = pilot_exp_q;
      act_lag_base  = lag_q;
    end
    else begin
      act_codes     = '0;
      act_pilot_en  = 1'b0;
      act_pilot_exp = 3'd0;
      act_lag_base  = 10'd0;
    end
  end

  // Check the codes in force against the code rule for STATUS
  assign force_codes = applied_q ? code_q : '0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_class[c] = '0;
      for (int p = 0; p < 4; p++) begin
        channel_class[c] = channel_class[c] | code_class(force_codes[4*c + p]);
      end
    end
  end

  assign codes_refused = ((channel_class[0] & channel_class[1]) != 9'd0) || ((channel_class[0] & channel_class[2]) != 9'd0) ||
                         ((channel_class[0] & channel_class[3]) != 9'd0) || ((channel_class[1] & channel_class[2]) != 9'd0) ||
                         ((channel_class[1] & channel_class[3]) != 9'd0) || ((channel_class[2] & channel_class[3]) != 9'd0);

endmodule
