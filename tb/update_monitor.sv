// Tracker update monitor

module update_monitor (
  input logic       clk_div4,
  input logic       rst_div4,
  input logic       channel_event,
  input logic [1:0] event_channel,
  input logic       chan_take,
  input logic [1:0] chan_index,
  input logic       chan_running,
  input logic [3:0] acquired,
  input logic       window_ok
);

  longint     cycle = 0;
  longint     complete_cycle [4];
  bit   [3:0] waiting = '0;
  bit         running = 0;
  bit         sequenced = 0;
  longint     start_cycle;
  longint     last_cycle;
  longint     wait_cycles;
  int         channel;
  bit         searching;
  int         updates = 0;
  int         open_updates = 0;

  function automatic string kind_name(bit search);
    return search ? "searching" : "acquired";
  endfunction

  task automatic report_open(longint now);
    $display("UPDATE open channel %0d %s cycles %0d end %0d", channel, kind_name(searching), now - start_cycle + 1, now);
    open_updates++;
  endtask

  // Sample every signal before the clk_div4 edge that ends cycle number
  // cycle. An update starts in the cycle that takes the channel, which
  // already reads its delay state, and ends in the last cycle of
  // chan_running, which writes the last coefficient.
  always @(posedge clk_div4) begin
    cycle++;
    if (rst_div4) begin
      if (running) report_open(cycle - 1);
      running = 0;
      waiting = '0;
    end
    else begin
      // Note a completion, which counts from the next cycle
      if (channel_event) begin
        complete_cycle[event_channel] = cycle + 1;
        waiting[event_channel] = 1;
      end

      // Close the update when chan_running falls
      if (running) begin
        if (chan_running) begin
          sequenced = 1;
          last_cycle = cycle;
        end
        else if (sequenced) begin
          running = 0;
          updates++;
          $display("UPDATE channel %0d %s window %0d wait %0d cycles %0d end %0d",
                   channel, kind_name(searching), window_ok, wait_cycles, last_cycle - start_cycle + 1, last_cycle);
        end
        else begin
          running = 0;
          $display("UPDATE error channel %0d taken in cycle %0d without a sequence", channel, start_cycle);
        end
      end

      // Open the next one at its take, which can be the same cycle
      if (chan_take && !running) begin
        running = 1;
        sequenced = 0;
        start_cycle = cycle;
        channel = chan_index;
        searching = !acquired[chan_index];
        wait_cycles = waiting[chan_index] ? cycle - complete_cycle[chan_index] : -1;
        waiting[chan_index] = 0;
      end
    end
  end

  final begin
    if (running) report_open(cycle);
    $display("UPDATE total %0d open %0d", updates, open_updates);
  end

endmodule

bind zenith_tracker update_monitor u_update_monitor (
  .clk_div4      (clk_div4),
  .rst_div4      (rst_div4),
  .channel_event (channel_event),
  .event_channel (event_channel),
  .chan_take     (chan_take),
  .chan_index    (chan_index),
  .chan_running  (chan_running),
  .acquired      (acquired),
  .window_ok     (u_ctrl.window_ok_q)
);
