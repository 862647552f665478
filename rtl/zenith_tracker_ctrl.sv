// Tracker sequencer and working registers

module zenith_tracker_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             init_done,
  input  logic             commit_due,
  input  logic             chan_pending,
  input  logic [1:0]       chan_index,
  input  logic [31:0]      chan_codes,
  input  logic [2:0]       chan_pilot_exp,
  input  logic [31:0]      chan_trim_skew,
  input  logic [7:0]       chan_trim_delay,
  input  logic [9:0]       chan_lag_base,
  input  logic             chan_codes_ok,
  output logic             chan_take,
  output logic [1:0]       chan_current,
  output logic             chan_running,
  input  logic [3:0][23:0] q,
  input  logic [3:0][23:0] r,
  input  logic             win_ready,
  input  logic [1:0]       win_channel,
  input  logic [9:0]       win_lag,
  input  logic [7:0]       win_trim,
  input  logic [3:0][23:0] s_obs,
  input  logic [3:0][25:0] s_tx,
  output logic             win_pending,
  output logic             trk_acc_rd,
  output logic [3:0]       trk_acc_sub,
  output logic [4:0]       trk_acc_lag,
  input  logic [63:0]      acc_rdata,
  output logic             state_en,
  output logic             state_we,
  output logic [7:0]       state_addr,
  output logic [31:0]      state_wdata,
  input  logic [31:0]      state_rdata,
  output logic             cov_en,
  output logic             cov_we,
  output logic [7:0]       cov_addr,
  output logic [31:0]      cov_wdata,
  input  logic [31:0]      cov_rdata,
  output logic             coef_wr,
  output logic [3:0]       coef_lane,
  output logic [24:0]      coef_data,
  output logic             commit,
  output logic             trim_update,
  output logic [127:0]     trim_skew,
  output logic [31:0]      trim_delay,
  output logic [3:0][4:0]  trk_lag,
  output logic [15:0]      commit_count,
  output logic [3:0]       acquired,
  output logic             busy
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_LAG,
    PHASE_SEARCH,
    PHASE_PLACE,
    PHASE_SCAN,
    PHASE_TIMING,
    PHASE_DELAY,
    PHASE_SKEW,
    PHASE_LOAD,
    PHASE_PREPARE,
    PHASE_ISSUE,
    PHASE_STORE,
    PHASE_GAIN,
    PHASE_COMMIT
  } phase_t;

  // Multiplier result handling
  localparam logic [2:0] MODE_PLAIN = 3'd0;
  localparam logic [2:0] MODE_ADD = 3'd1;
  localparam logic [2:0] MODE_SUB = 3'd2;
  localparam logic [2:0] MODE_OFFSET = 3'd3;
  localparam logic [2:0] MODE_RAW = 3'd4;

  // Multiplier result registers
  localparam logic [1:0] GROUP_ESTIMATE = 2'd0;
  localparam logic [1:0] GROUP_COV = 2'd1;
  localparam logic [1:0] GROUP_KALMAN = 2'd2;
  localparam logic [1:0] GROUP_OFFSET = 2'd3;

  // Scalar update steps
  localparam logic [1:0] KIND_KALMAN = 2'd0;
  localparam logic [1:0] KIND_ESTIMATE = 2'd1;
  localparam logic [1:0] KIND_COV = 2'd2;

  function automatic logic signed [23:0] sat24(input logic signed [39:0] value);
    if (value > 40'sd8388607) begin
      return 24'sh7fffff;
    end
    if (value < -40'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  // Count the nonzero difference chips of a code over one period
  function automatic logic [8:0] pair_count(input logic [7:0] code);
    logic [6:0] parity;
    parity[0] = code[1];
    for (int t = 1; t < 7; t++) begin
      parity[t] = parity[t-1] ^ code[t+1];
    end
    return {1'b0, parity[0], parity[1], parity[2], parity[3], parity[4], parity[5], 2'b00} + {6'd0, parity[6], 2'b00};
  endfunction

  // Map a covariance term (row, column) to its place among the ten
  function automatic logic [3:0] cov_index(input logic [1:0] first, input logic [1:0] second);
    logic [1:0] low;
    logic [1:0] high;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    case (low)
      2'd0: return {2'b00, high};
      2'd1: return {2'b00, high} + 4'd3;
      2'd2: return {2'b00, high} + 4'd5;
      default: return 4'd9;
    endcase
  endfunction

  // Take the lag from the delay that the trim leaves
  function automatic logic [4:0] lag_of(input logic signed [23:0] delay, input logic signed [7:0] trim);
    logic signed [25:0] rounded;
    logic signed [11:0] lag;
    rounded = 26'(delay) + (26'(trim) <<< 8) + 26'sd8192;
    lag = 12'(rounded >>> 14) + 12'sd16;
    if (lag < 12'sd0) begin
      return 5'd0;
    end
    if (lag > 12'sd31) begin
      return 5'd31;
    end
    return lag[4:0];
  endfunction

  function automatic logic [7:0] trim_of(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    logic signed [17:0] negated;
    rounded = 25'(value) + 25'sd128;
    negated = -18'(rounded >>> 8);
    if (negated > 18'sd127) begin
      return 8'h7f;
    end
    if (negated < -18'sd128) begin
      return 8'h80;
    end
    return negated[7:0];
  endfunction

  function automatic logic [8:0] offset_of(input logic signed [49:0] product);
    logic signed [50:0] rounded;
    logic signed [21:0] negated;
    rounded = 51'(product) + (51'sd1 <<< 29);
    negated = -22'(rounded >>> 30);
    if (negated > 22'sd255) begin
      return 9'h0ff;
    end
    if (negated < -22'sd256) begin
      return 9'h100;
    end
    return negated[8:0];
  endfunction

  phase_t             phase_q;
  logic [4:0]         step_q;
  logic [1:0]         chan_q;
  logic [1:0]         sub_q;
  logic [1:0]         pick_q;
  logic [3:0]         fresh_q;
  logic [3:0][9:0]    fresh_lag_q;
  logic [3:0][7:0]    fresh_trim_q;
  logic               win_seen_q;
  logic               acc_rd_q;
  logic [3:0]         acc_sub_q;
  logic [4:0]         acc_lag_q;
  logic               coef_wr_q;
  logic [3:0]         coef_lane_q;
  logic [24:0]        coef_data_q;
  logic               commit_q;
  logic               trim_update_q;
  logic               release_q;
  logic [15:0][7:0]   skew_stage_q;
  logic [3:0][7:0]    delay_stage_q;
  logic [15:0][7:0]   trim_skew_q;
  logic [3:0][7:0]    trim_delay_q;
  logic [3:0][4:0]    lag_q;
  logic [3:0][4:0]    lag_stage_q;
  logic [4:0]         record_lag_q;
  logic [15:0]        commit_count_q;
  logic [3:0]         acquired_q;
  logic               acquired_next_q;
  logic [7:0]         search_count_q;
  logic signed [31:0] lag_min_q;
  logic signed [31:0] best_score_q;
  logic [4:0]         best_lag_q;
  logic signed [31:0] other_score_q;

  logic signed [23:0] estimate_q [4];
  logic signed [23:0] cov_q [10];
  logic signed [23:0] kalman_q [4];
  logic signed [23:0] row_q [4];
  logic signed [23:0] innov_q;
  logic signed [23:0] meas_gain_q [4];
  logic signed [23:0] meas_skew_q [4];
  logic signed [23:0] meas_delay_q;
  logic signed [23:0] meas_offset_q;
  logic signed [25:0] tx_sum_q;
  logic signed [31:0] acc_delta_q;
  logic signed [23:0] process_noise_q [4];
  logic signed [23:0] meas_noise_q [4];
  logic               all_valid_q;
  logic               window_ok_q;
  logic [9:0]         window_lag_now;

  logic [3:0]         subdac;
  logic [4:0]         lag;
  logic [3:0][7:0]    codes;
  logic [3:0][7:0]    trims;
  logic signed [31:0] acc_phase;
  logic signed [31:0] acc_delta;
  logic [1:0]         scan_sub;
  logic               scan_valid;
  logic signed [23:0] scan_gain;
  logic               scan_all;
  logic [8:0]         sub_count;
  logic signed [25:0] lag_term;
  logic signed [8:0]  trim_sum;
  logic signed [25:0] trim_term;
  logic signed [23:0] tau;
  logic signed [25:0] tau_sum;
  logic signed [23:0] channel_delay;
  logic [3:0]         load_index;
  logic signed [23:0] load_noise;
  logic signed [23:0] predicted;
  logic               measured;
  logic signed [23:0] measurement;
  logic signed [23:0] innovation;
  logic signed [23:0] diagonal;
  logic signed [23:0] noise_floor;
  logic signed [23:0] spread;
  logic signed [23:0] spread_floor;
  logic signed [23:0] gain_floor;
  logic [15:0]        gain_coef;
  logic [7:0]         delay_trim;
  logic               prepare_go;
  logic               store_go;
  logic [6:0]         search_word;
  logic signed [31:0] lag_score;
  logic signed [32:0] other_twice;
  logic               codes_timed;
  logic               search_clear;
  logic               search_found;
  logic signed [23:0] search_delay;

  logic               div_start;
  logic signed [31:0] div_numerator;
  logic        [31:0] div_denominator;
  logic               div_busy;
  logic signed [23:0] div_quotient;

  logic [5:0]         issue_entry;
  logic [1:0]         issue_row;
  logic [1:0]         issue_col;
  logic [1:0]         issue_kind;
  logic               mul_issue;
  logic [2:0]         mul_mode;
  logic [1:0]         mul_group;
  logic [3:0]         mul_index;
  logic signed [23:0] mul_multiplicand;
  logic signed [25:0] mul_multiplier;
  logic               mul_busy;
  logic               mul_valid;
  logic [8:0]         mul_tag;
  logic signed [49:0] mul_product;
  logic signed [23:0] mul_scaled;
  logic [2:0]         wb_mode;
  logic [1:0]         wb_group;
  logic [3:0]         wb_index;
  logic signed [23:0] wb_addend;
  logic signed [23:0] wb_value;

  assign subdac = {chan_q, sub_q};
  assign lag = record_lag_q;

  // The lag that the channel's samples had during its fresh window, by the
  // current delay state and the delay trim in force during the window
  assign window_lag_now = chan_lag_base + 10'(lag_of(state_rdata[23:0], fresh_trim_q[chan_q]));
  assign codes = chan_codes;
  assign trims = chan_trim_skew;
  assign win_pending = win_ready != win_seen_q;
  assign chan_take = (phase_q == PHASE_IDLE) && init_done && chan_pending && !win_pending;
  assign chan_current = chan_q;
  assign chan_running = (phase_q != PHASE_IDLE) && (phase_q != PHASE_CAPTURE) && (phase_q != PHASE_COMMIT);
  assign busy = phase_q != PHASE_IDLE;

  // Measure gain and validity from each accumulator word
  assign acc_phase = acc_rdata[31:0];
  assign acc_delta = acc_rdata[63:32];
  assign scan_sub = step_q[1:0] + 2'd2;
  assign scan_valid = (acc_phase >= (32'sd64 <<< chan_pilot_exp)) && (pair_count(codes[scan_sub]) != 9'd0) && chan_codes_ok;
  assign scan_gain = sat24(40'(acc_phase) <<< (4'd8 - {1'b0, chan_pilot_exp}));
  assign scan_all = all_valid_q && scan_valid;

  // Score each lag of the search by its smallest phase sum. The word read
  // in search cycle n arrives two cycles later, lag-major, four sub-DACs
  // per lag.
  assign search_word = 7'(search_count_q - 8'd2);
  assign lag_score = (acc_phase < lag_min_q) ? acc_phase : lag_min_q;

  // Acquire where all four are valid at the found lag and its peak is clear
  assign codes_timed = (pair_count(codes[0]) != 9'd0) && (pair_count(codes[1]) != 9'd0) &&
                       (pair_count(codes[2]) != 9'd0) && (pair_count(codes[3]) != 9'd0);
  assign other_twice = 33'(other_score_q) <<< 1;
  assign search_clear = 33'(best_score_q) >= other_twice;
  assign search_found = (best_score_q >= (32'sd64 <<< chan_pilot_exp)) && codes_timed && chan_codes_ok && search_clear;
  assign search_delay = (24'(signed'({~best_lag_q[4], best_lag_q[3:0]})) <<< 14) - (24'(signed'(chan_trim_delay)) <<< 8);

  // Form tau from the lag, the divided sums and the record's trims
  assign sub_count = pair_count(codes[sub_q]);
  assign lag_term = 26'(signed'({~lag[4], lag[3:0]})) <<< 14;
  assign trim_sum = 9'(signed'(trims[sub_q])) + 9'(signed'(chan_trim_delay));
  assign trim_term = 26'(trim_sum) <<< 8;
  assign tau = sat24(40'(lag_term) - 40'(div_quotient) - 40'(trim_term));
  assign tau_sum = 26'(meas_skew_q[0]) + 26'(meas_skew_q[1]) + 26'(meas_skew_q[2]) + 26'(meas_skew_q[3]);
  assign channel_delay = sat24(40'(tau_sum >>> 2));

  // Add the process noise to the diagonal as it is loaded
  assign load_index = 4'(step_q - 5'd1);

  always_comb begin
    case (load_index)
      4'd0: load_noise = process_noise_q[0];
      4'd4: load_noise = process_noise_q[1];
      4'd7: load_noise = process_noise_q[2];
      4'd9: load_noise = process_noise_q[3];
      default: load_noise = 24'sd0;
    endcase
  end

  assign predicted = sat24(40'(signed'(cov_rdata[23:0])) + 40'(load_noise));

  // Select the measurement of the state being updated
  always_comb begin
    case (pick_q)
      2'd1: measured = window_ok_q;
      default: measured = all_valid_q;
    endcase
  end

  always_comb begin
    case (pick_q)
      2'd0: measurement = meas_gain_q[sub_q];
      2'd1: measurement = meas_offset_q;
      2'd2: measurement = meas_skew_q[sub_q];
      default: measurement = meas_delay_q;
    endcase
  end

  assign innovation = sat24(40'(measurement) - 40'(estimate_q[pick_q]));
  assign diagonal = cov_q[cov_index(pick_q, pick_q)];
  assign noise_floor = (meas_noise_q[pick_q] < 24'sd512) ? 24'sd512 : meas_noise_q[pick_q];
  assign spread = sat24(40'(diagonal) + 40'(noise_floor));
  assign spread_floor = (spread < 24'sd512) ? 24'sd512 : spread;
  assign gain_floor = (estimate_q[0] < 24'sd1) ? 24'sd1 : estimate_q[0];
  assign gain_coef = (div_quotient > 24'sd65535) ? 16'hffff : div_quotient[15:0];
  assign delay_trim = trim_of(estimate_q[3]);

  assign prepare_go = (phase_q == PHASE_PREPARE) && !mul_busy;
  assign store_go = (phase_q == PHASE_STORE) && ((step_q != 5'd0) || !mul_busy);

  // Start a division for tau, an innovation inverse or a gain coefficient
  always_comb begin
    div_start = 1'b0;
    div_numerator = 32'sd0;
    div_denominator = 32'd0;
    if ((phase_q == PHASE_TIMING) && (step_q == 5'd4)) begin
      div_start = 1'b1;
      div_numerator = acc_delta_q;
      div_denominator = mul_product[31:0];
    end
    if (prepare_go && measured) begin
      div_start = 1'b1;
      div_numerator = 32'sd256;
      div_denominator = 32'(spread_floor);
    end
    if (store_go && (step_q == 5'd0)) begin
      div_start = 1'b1;
      div_numerator = 32'sd64;
      div_denominator = 32'(gain_floor);
    end
  end

  zenith_tracker_div u_div (
    .clk         (clk),
    .rst         (rst),
    .start       (div_start),
    .numerator   (div_numerator),
    .denominator (div_denominator),
    .busy        (div_busy),
    .quotient    (div_quotient)
  );

  // List the 18 products of a scalar update
  always_comb begin
    case (step_q)
      5'd0: issue_entry = {2'd0, 2'd0, KIND_KALMAN};
      5'd1: issue_entry = {2'd1, 2'd0, KIND_KALMAN};
      5'd2: issue_entry = {2'd2, 2'd0, KIND_KALMAN};
      5'd3: issue_entry = {2'd3, 2'd0, KIND_KALMAN};
      5'd4: issue_entry = {2'd0, 2'd0, KIND_ESTIMATE};
      5'd5: issue_entry = {2'd0, 2'd0, KIND_COV};
      5'd6: issue_entry = {2'd0, 2'd1, KIND_COV};
      5'd7: issue_entry = {2'd0, 2'd2, KIND_COV};
      5'd8: issue_entry = {2'd0, 2'd3, KIND_COV};
      5'd9: issue_entry = {2'd1, 2'd0, KIND_ESTIMATE};
      5'd10: issue_entry = {2'd1, 2'd1, KIND_COV};
      5'd11: issue_entry = {2'd1, 2'd2, KIND_COV};
      5'd12: issue_entry = {2'd1, 2'd3, KIND_COV};
      5'd13: issue_entry = {2'd2, 2'd0, KIND_ESTIMATE};
      5'd14: issue_entry = {2'd2, 2'd2, KIND_COV};
      5'd15: issue_entry = {2'd2, 2'd3, KIND_COV};
      5'd16: issue_entry = {2'd3, 2'd0, KIND_ESTIMATE};
      default: issue_entry = {2'd3, 2'd3, KIND_COV};
    endcase
  end

  assign issue_row = issue_entry[5:4];
  assign issue_col = issue_entry[3:2];
  assign issue_kind = issue_entry[1:0];

  // Feed the multiplier
  always_comb begin
    mul_issue = 1'b0;
    mul_mode = MODE_PLAIN;
    mul_group = GROUP_KALMAN;
    mul_index = 4'd0;
    mul_multiplicand = 24'sd0;
    mul_multiplier = 26'sd0;
    case (phase_q)
      PHASE_TIMING: begin
        if (step_q == 5'd2) begin
          mul_issue = 1'b1;
          mul_mode = MODE_RAW;
          mul_multiplicand = signed'(24'(sub_count));
          mul_multiplier = acc_phase[25:0];
        end
      end
      PHASE_LOAD: begin
        if ((step_q == 5'd7) && window_ok_q) begin
          mul_issue = 1'b1;
          mul_mode = MODE_OFFSET;
          mul_group = GROUP_OFFSET;
          mul_multiplicand = estimate_q[0];
          mul_multiplier = tx_sum_q;
        end
      end
      PHASE_GAIN: begin
        if ((step_q == 5'd0) && !div_busy) begin
          mul_issue = 1'b1;
          mul_mode = MODE_RAW;
          mul_multiplicand = estimate_q[1];
          mul_multiplier = 26'(gain_coef);
        end
      end
      PHASE_ISSUE: begin
        mul_issue = !div_busy;
        case (issue_kind)
          KIND_KALMAN: begin
            mul_mode = MODE_PLAIN;
            mul_group = GROUP_KALMAN;
            mul_index = {2'b00, issue_row};
            mul_multiplicand = row_q[issue_row];
            mul_multiplier = 26'(div_quotient);
          end
          KIND_ESTIMATE: begin
            mul_mode = MODE_ADD;
            mul_group = GROUP_ESTIMATE;
            mul_index = {2'b00, issue_row};
            mul_multiplicand = kalman_q[issue_row];
            mul_multiplier = 26'(innov_q);
          end
          default: begin
            mul_mode = MODE_SUB;
            mul_group = GROUP_COV;
            mul_index = cov_index(issue_row, issue_col);
            mul_multiplicand = kalman_q[issue_row];
            mul_multiplier = 26'(row_q[issue_col]);
          end
        endcase
      end
      default: begin
        mul_issue = 1'b0;
      end
    endcase
  end

  zenith_tracker_mul #(
    .TAG_WIDTH (9)
  ) u_mul (
    .clk          (clk),
    .rst          (rst),
    .issue        (mul_issue),
    .tag          ({mul_mode, mul_group, mul_index}),
    .multiplicand (mul_multiplicand),
    .multiplier   (mul_multiplier),
    .busy         (mul_busy),
    .result_valid (mul_valid),
    .result_tag   (mul_tag),
    .product      (mul_product),
    .scaled       (mul_scaled)
  );

  // Combine each product with its target register
  assign wb_mode = mul_tag[8:6];
  assign wb_group = mul_tag[5:4];
  assign wb_index = mul_tag[3:0];

  always_comb begin
    case (wb_group)
      GROUP_ESTIMATE: wb_addend = estimate_q[wb_index[1:0]];
      GROUP_COV: wb_addend = cov_q[(wb_index > 4'd9) ? 4'd9 : wb_index];
      GROUP_OFFSET: wb_addend = meas_offset_q;
      default: wb_addend = 24'sd0;
    endcase
  end

  always_comb begin
    case (wb_mode)
      MODE_ADD: wb_value = sat24(40'(wb_addend) + 40'(mul_scaled));
      MODE_SUB: wb_value = sat24(40'(wb_addend) - 40'(mul_scaled));
      MODE_OFFSET: wb_value = sat24((40'(wb_addend) <<< 6) - 40'(mul_product >>> 12));
      default: wb_value = mul_scaled;
    endcase
  end

  // Drive the state and covariance memories
  always_comb begin
    state_en = 1'b0;
    state_we = 1'b0;
    state_addr = 8'd0;
    state_wdata = 32'd0;
    cov_en = 1'b0;
    cov_we = 1'b0;
    cov_addr = 8'd0;
    cov_wdata = 32'd0;
    case (phase_q)
      PHASE_IDLE: begin
        if (chan_take) begin
          state_en = 1'b1;
          state_addr = {2'b00, chan_index, 2'd3, 2'd3};
        end
      end
      PHASE_PLACE: begin
        if (search_found) begin
          state_en = 1'b1;
          state_we = 1'b1;
          state_addr = {2'b00, chan_q, step_q[1:0], 2'd3};
          state_wdata = 32'(search_delay);
        end
      end
      PHASE_CAPTURE: begin
        state_en = 1'b1;
        state_we = 1'b1;
        state_addr = {3'b010, win_channel, step_q[2:0]};
        if (step_q[2]) begin
          state_wdata = 32'(signed'(s_tx[step_q[1:0]]));
        end
        else begin
          state_wdata = 32'(signed'(s_obs[step_q[1:0]]));
        end
      end
      PHASE_LOAD: begin
        if (step_q < 5'd10) begin
          cov_en = 1'b1;
          cov_addr = {subdac, step_q[3:0]};
        end
        if (step_q < 5'd4) begin
          state_en = 1'b1;
          state_addr = {2'b00, subdac, step_q[1:0]};
        end
        else if ((step_q < 5'd6) && window_ok_q) begin
          state_en = 1'b1;
          state_addr = {3'b010, chan_q, step_q[0], sub_q};
        end
      end
      PHASE_STORE: begin
        if (store_go) begin
          cov_en = 1'b1;
          cov_we = 1'b1;
          cov_addr = {subdac, step_q[3:0]};
          cov_wdata = 32'(cov_q[(step_q > 5'd9) ? 4'd9 : step_q[3:0]]);
          if (step_q < 5'd4) begin
            state_en = 1'b1;
            state_we = 1'b1;
            state_addr = {2'b00, subdac, step_q[1:0]};
            state_wdata = 32'(estimate_q[step_q[1:0]]);
          end
        end
      end
      default: begin
        state_en = 1'b0;
      end
    endcase
  end

  // Sequence the channel update
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
      step_q <= 5'd0;
      chan_q <= 2'd0;
      sub_q <= 2'd0;
      pick_q <= 2'd0;
      fresh_q <= 4'd0;
      win_seen_q <= win_ready;
      acc_rd_q <= 1'b0;
      acc_sub_q <= 4'd0;
      acc_lag_q <= 5'd0;
      coef_wr_q <= 1'b0;
      coef_lane_q <= 4'd0;
      commit_q <= 1'b0;
      trim_update_q <= 1'b0;
      release_q <= 1'b1;
      skew_stage_q <= '0;
      delay_stage_q <= '0;
      trim_skew_q <= '0;
      trim_delay_q <= '0;
      lag_q <= {4{5'd16}};
      lag_stage_q <= {4{5'd16}};
      commit_count_q <= 16'd0;
      acquired_q <= 4'd0;
      acquired_next_q <= 1'b0;
      search_count_q <= 8'd0;
    end
    else begin
      acc_rd_q <= 1'b0;
      coef_wr_q <= 1'b0;
      commit_q <= 1'b0;
      release_q <= 1'b0;

      // Send the reset trims once after the release, without a commit
      trim_update_q <= release_q;

      case (phase_q)
        PHASE_IDLE: begin
          if (init_done && win_pending) begin
            phase_q <= PHASE_CAPTURE;
            step_q <= 5'd0;
          end
          else if (chan_take) begin
            phase_q <= PHASE_LAG;
            step_q <= 5'd0;
            chan_q <= chan_index;
            fresh_q[chan_index] <= 1'b0;
          end
        end
        PHASE_CAPTURE: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd7) begin
            fresh_q[win_channel] <= 1'b1;
            win_seen_q <= win_ready;
            phase_q <= PHASE_IDLE;
          end
        end
        PHASE_LAG: begin
          step_q <= 5'd0;
          search_count_q <= 8'd0;
          phase_q <= acquired_q[chan_q] ? PHASE_SCAN : PHASE_SEARCH;
        end
        PHASE_SEARCH: begin
          search_count_q <= search_count_q + 8'd1;
          if (search_count_q < 8'd128) begin
            acc_rd_q <= 1'b1;
            acc_sub_q <= {chan_q, search_count_q[1:0]};
            acc_lag_q <= search_count_q[6:2];
          end
          if (search_count_q == 8'd129) begin
            phase_q <= PHASE_PLACE;
          end
        end
        PHASE_PLACE: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd0) begin
            acquired_next_q <= search_found;
          end
          if (step_q == 5'd3) begin
            step_q <= 5'd0;
            sub_q <= 2'd0;
            phase_q <= PHASE_LOAD;
          end
        end
        PHASE_SCAN: begin
          step_q <= step_q + 5'd1;
          if (step_q < 5'd4) begin
            acc_rd_q <= 1'b1;
            acc_sub_q <= {chan_q, step_q[1:0]};
            acc_lag_q <= lag;
          end
          if (step_q == 5'd5) begin
            step_q <= 5'd0;
            sub_q <= 2'd0;
            acquired_next_q <= scan_all;
            phase_q <= scan_all ? PHASE_TIMING : PHASE_LOAD;
          end
        end
        PHASE_TIMING: begin
          if (step_q == 5'd0) begin
            acc_rd_q <= 1'b1;
            acc_sub_q <= subdac;
            acc_lag_q <= lag;
          end
          if (step_q != 5'd5) begin
            step_q <= step_q + 5'd1;
          end
          else if (!div_busy) begin
            step_q <= 5'd0;
            sub_q <= sub_q + 2'd1;
            if (sub_q == 2'd3) begin
              phase_q <= PHASE_DELAY;
            end
          end
        end
        PHASE_DELAY: begin
          phase_q <= PHASE_SKEW;
        end
        PHASE_SKEW: begin
          step_q <= 5'd0;
          sub_q <= 2'd0;
          phase_q <= PHASE_LOAD;
        end
        PHASE_LOAD: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd10) begin
            step_q <= 5'd0;
            pick_q <= 2'd0;
            phase_q <= PHASE_PREPARE;
          end
        end
        PHASE_PREPARE: begin
          if (prepare_go) begin
            if (measured) begin
              step_q <= 5'd0;
              phase_q <= PHASE_ISSUE;
            end
            else if (pick_q == 2'd3) begin
              step_q <= 5'd0;
              phase_q <= PHASE_STORE;
            end
            else begin
              pick_q <= pick_q + 2'd1;
            end
          end
        end
        PHASE_ISSUE: begin
          if (!div_busy) begin
            step_q <= step_q + 5'd1;
            if (step_q == 5'd17) begin
              step_q <= 5'd0;
              if (pick_q == 2'd3) begin
                phase_q <= PHASE_STORE;
              end
              else begin
                pick_q <= pick_q + 2'd1;
                phase_q <= PHASE_PREPARE;
              end
            end
          end
        end
        PHASE_STORE: begin
          if (store_go) begin
            step_q <= step_q + 5'd1;
            if (step_q == 5'd0) begin
              skew_stage_q[subdac] <= trim_of(estimate_q[2]);
              if (sub_q == 2'd3) begin
                delay_stage_q[chan_q] <= delay_trim;
                lag_stage_q[chan_q] <= lag_of(estimate_q[3], delay_trim);
              end
            end
            if (step_q == 5'd9) begin
              step_q <= 5'd0;
              phase_q <= PHASE_GAIN;
            end
          end
        end
        PHASE_GAIN: begin
          if ((step_q != 5'd0) || !div_busy) begin
            step_q <= step_q + 5'd1;
          end
          if (step_q == 5'd2) begin
            coef_wr_q <= 1'b1;
            coef_lane_q <= subdac;
            step_q <= 5'd0;
            if (sub_q != 2'd3) begin
              sub_q <= sub_q + 2'd1;
              phase_q <= PHASE_LOAD;
            end
            else if (chan_q == 2'd3) begin
              acquired_q[chan_q] <= acquired_next_q;
              phase_q <= PHASE_COMMIT;
            end
            else begin
              acquired_q[chan_q] <= acquired_next_q;
              phase_q <= PHASE_IDLE;
            end
          end
        end
        PHASE_COMMIT: begin
          if (commit_due) begin
            commit_q <= 1'b1;
            trim_update_q <= 1'b1;
            trim_skew_q <= skew_stage_q;
            trim_delay_q <= delay_stage_q;
            lag_q <= lag_stage_q;
            commit_count_q <= commit_count_q + 16'd1;
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Update the working registers
  always_ff @(posedge clk) begin
    if (chan_take) begin
      window_ok_q <= fresh_q[chan_index] && acquired_q[chan_index];
    end
    if (phase_q == PHASE_LAG) begin
      record_lag_q <= lag_of(state_rdata[23:0], chan_trim_delay);
      window_ok_q <= window_ok_q && (window_lag_now == fresh_lag_q[chan_q]);
    end
    if ((phase_q == PHASE_CAPTURE) && (step_q == 5'd7)) begin
      fresh_lag_q[win_channel] <= win_lag;
      fresh_trim_q[win_channel] <= win_trim;
    end

    // Measure only when all four sub-DACs are valid
    if ((phase_q == PHASE_SCAN) && (step_q >= 5'd2)) begin
      all_valid_q <= ((step_q == 5'd2) || all_valid_q) && scan_valid;
      meas_gain_q[scan_sub] <= scan_gain;
    end
    if ((phase_q == PHASE_SCAN) && (step_q == 5'd5)) begin
      window_ok_q <= window_ok_q && scan_all;
    end

    // Keep the lowest lag with the largest score, and the largest score of
    // the other lags. A new best passes the old one down as the other.
    if ((phase_q == PHASE_SEARCH) && (search_count_q >= 8'd2)) begin
      lag_min_q <= (search_word[1:0] == 2'd0) ? acc_phase : lag_score;
      if (search_word[1:0] == 2'd3) begin
        if (search_word[6:2] == 5'd0) begin
          best_score_q <= lag_score;
          best_lag_q <= search_word[6:2];
          other_score_q <= 32'sh80000000;
        end
        else if (lag_score > best_score_q) begin
          best_score_q <= lag_score;
          best_lag_q <= search_word[6:2];
          other_score_q <= best_score_q;
        end
        else if (lag_score > other_score_q) begin
          other_score_q <= lag_score;
        end
      end
    end

    // Make no measurement in a searching update
    if (phase_q == PHASE_PLACE) begin
      all_valid_q <= 1'b0;
    end

    if ((phase_q == PHASE_TIMING) && (step_q == 5'd2)) begin
      acc_delta_q <= acc_delta;
    end
    if ((phase_q == PHASE_TIMING) && (step_q == 5'd5) && !div_busy) begin
      meas_skew_q[sub_q] <= tau;
    end
    if (phase_q == PHASE_DELAY) begin
      meas_delay_q <= channel_delay;
    end
    if (phase_q == PHASE_SKEW) begin
      for (int p = 0; p < 4; p++) begin
        meas_skew_q[p] <= sat24(40'(meas_skew_q[p]) - 40'(meas_delay_q));
      end
    end

    if ((phase_q == PHASE_LOAD) && (step_q == 5'd0)) begin
      for (int i = 0; i < 4; i++) begin
        process_noise_q[i] <= q[i];
        meas_noise_q[i] <= r[i];
      end
    end
    if ((phase_q == PHASE_LOAD) && (step_q >= 5'd1) && (step_q <= 5'd10)) begin
      cov_q[load_index] <= predicted;
    end
    if ((phase_q == PHASE_LOAD) && (step_q >= 5'd1) && (step_q <= 5'd4)) begin
      estimate_q[load_index[1:0]] <= state_rdata[23:0];
    end
    if ((phase_q == PHASE_LOAD) && (step_q == 5'd5)) begin
      meas_offset_q <= state_rdata[23:0];
    end
    if ((phase_q == PHASE_LOAD) && (step_q == 5'd6)) begin
      tx_sum_q <= state_rdata[25:0];
    end

    if (prepare_go && measured) begin
      for (int k = 0; k < 4; k++) begin
        row_q[k] <= cov_q[cov_index(pick_q, 2'(k))];
      end
      innov_q <= innovation;
    end

    if (mul_valid && (wb_mode != MODE_RAW)) begin
      case (wb_group)
        GROUP_ESTIMATE: estimate_q[wb_index[1:0]] <= wb_value;
        GROUP_COV: cov_q[wb_index] <= wb_value;
        GROUP_KALMAN: kalman_q[wb_index[1:0]] <= wb_value;
        default: meas_offset_q <= wb_value;
      endcase
    end

    if ((phase_q == PHASE_GAIN) && (step_q == 5'd2)) begin
      coef_data_q <= {gain_coef, offset_of(mul_product)};
    end
  end

  assign trk_acc_rd = acc_rd_q;
  assign trk_acc_sub = acc_sub_q;
  assign trk_acc_lag = acc_lag_q;
  assign coef_wr = coef_wr_q;
  assign coef_lane = coef_lane_q;
  assign coef_data = coef_data_q;
  assign commit = commit_q;
  assign trim_update = trim_update_q;
  assign trim_skew = trim_skew_q;
  assign trim_delay = trim_delay_q;
  assign trk_lag = lag_q;
  assign commit_count = commit_count_q;
  assign acquired = acquired_q;

endmodule
