// Engine clock edges that the writer's busy change drops

module despread_gate_check (
  input  logic              clk_div4,
  input  logic              reset_request,
  input  logic              loop_enable,
  input  logic              rec_done,
  input  logic              rec_half,
  input  logic [127:0]      fold_rd_data,
  input  logic [1:0][127:0] rec_codes,
  input  logic [1:0][9:0]   rec_lag_base,
  input  logic [1:0][2:0]   rec_pilot_exp,
  input  logic [1:0][127:0] rec_trim_skew,
  input  logic [1:0][31:0]  rec_trim_delay,
  input  logic              trk_acc_rd,
  input  logic [3:0]        trk_acc_sub,
  input  logic [4:0]        trk_acc_lag
);

  logic              desp_rd_en;
  logic [6:0]        desp_rd_addr;
  logic              desp_busy_half;
  logic              set_start;
  logic              set_active;
  logic              sub_done;
  logic [3:0]        sub_done_idx;
  logic [63:0]       acc_rdata;
  logic [127:0]      set_codes;
  logic [2:0]        set_pilot_exp;
  logic [127:0]      set_trim_skew;
  logic [31:0]       set_trim_delay;
  logic [9:0]        set_lag_base;
  logic              set_end;
  logic              desp_clk_en;
  logic              desp_tail_clk_en;

  logic              engine_run;
  logic              tail_stop;
  logic              mutant_en_q;
  logic              mutant_tail_en_q;
  logic              differ;
  logic              idle;

  despread_level u_level (
    .*
  );

  // Form the enables of the mutant, whose writer is busy only while it writes
  assign engine_run = u_level.u_despread.u_sched.start_now
                    | u_level.u_despread.u_sched.set_active_q
                    | u_level.u_despread.u_sched.word_valid_q
                    | u_level.u_despread.u_sched.round_done_q
                    | u_level.u_despread.u_writer.writing;
  assign tail_stop = u_level.u_despread.u_sched.set_active_q
                   & u_level.u_despread.u_sched.last_round
                   & (u_level.u_despread.u_sched.addr_q != 7'd127);

  always_ff @(posedge clk_div4) begin
    mutant_en_q      <= u_level.rst_div4 | engine_run;
    mutant_tail_en_q <= u_level.rst_div4 | (engine_run & ~tail_stop);
  end

  // An edge that only one of the two designs takes must change no register
  // behind the gates: no job load, no word, no round end and no write. The
  // word register alone takes the fold data at such an edge, and nothing
  // reads it before word_valid_q rises at an edge that reloads it.
  assign differ = (desp_clk_en != mutant_en_q) | (desp_tail_clk_en != mutant_tail_en_q);

  assign idle = !u_level.u_despread.u_sched.set_active_q
              && !u_level.u_despread.u_sched.word_valid_q
              && !u_level.u_despread.u_sched.round_done_q
              && (u_level.u_despread.u_sched.word_first_q == (u_level.u_despread.u_sched.addr_q == 7'd0))
              && (u_level.u_despread.u_sched.word_last_q == (u_level.u_despread.u_sched.addr_q == 7'd127))
              && !u_level.u_despread.u_writer.writing
              && !u_level.u_despread.u_writer.sub_done_q;

  always_comb begin
    if (differ && !u_level.rst_div4) begin
      assert (idle);
    end
  end

endmodule
