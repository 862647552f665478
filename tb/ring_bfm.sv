// Register ring driver and monitor

`timescale 1ns / 1ps

module ring_bfm (
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  input  longint     tx_cycle,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int NODE_ID     = 'h5A;
  localparam int WRITE       = 'h01;
  localparam int READ        = 'h02;
  localparam int DELAY       = 8;
  localparam int HISTORY     = 64;
  localparam int RESET_GRACE = 4;

  // Status bits, and the marker of a frame that never came back whole
  localparam int STATUS_DONE    = 'h01;
  localparam int STATUS_BUSY    = 'h02;
  localparam int STATUS_RESET   = 'h04;
  localparam int STATUS_ADDRESS = 'h08;
  localparam int STATUS_LOST    = 'h100;

  typedef struct {
    bit valid;
    int data;
    int tag;
  } slot_t;

  // Transmit queue
  slot_t send_queue [$];
  int next_tag = 1;

  // Input history by ring cycle
  bit hist_valid [HISTORY];
  int hist_data [HISTORY];
  int hist_frame [HISTORY];
  int hist_pos [HISTORY];
  bit hist_uncertain [HISTORY];
  bit hist_used [HISTORY];

  // Frames as parsed from the input
  int frame_bytes [int][8];
  int frame_out [int][8];
  bit frame_out_valid [int][8];
  int frame_tag [int];
  bit frame_served [int];
  bit frame_uncertain [int];
  longint frame_request [int];
  int frame_count = 0;
  int frame_pos = 7;
  bit previous_valid = 0;

  // Results of accesses by tag
  int result_status [int];
  int result_data [int];
  int result_bytes [int][8];
  longint result_request [int];
  longint result_done [int];

  // Bytes of the last frame whose result was taken, -1 where not valid
  int returned_bytes [8];

  longint ring_cycle = 0;
  int reset_low_cycles = 0;
  longint reset_rise_cycle = -100;
  int errors = 0;
  int frames_checked = 0;
  int busy_count = 0;
  bit verbose = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      hist_used[i] = 0;
      hist_valid[i] = 0;
      hist_data[i] = 0;
      hist_frame[i] = -1;
      hist_pos[i] = -1;
      hist_uncertain[i] = 0;
    end
  end

  function void report(string text);
    errors++;
    if (errors <= 20) $display("ERROR ring: %s (ring cycle %0d, tx cycle %0d)", text, ring_cycle, tx_cycle);
  endfunction

  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // Drive the next byte and check the byte that leaves
  always @(negedge clk_ring) begin
    slot_t slot;
    slot.valid = 0;
    slot.data = 0;
    slot.tag = 0;
    if (send_queue.size() > 0) slot = send_queue.pop_front();
    ring_in_valid <= slot.valid;
    ring_in_data <= slot.valid ? 8'(slot.data) : 8'h00;
    track_reset();
    register_input(ring_cycle + 1, slot);
    observe_output(ring_cycle);
  end

  function void track_reset();
    if (!ring_rst_n) begin
      if (reset_low_cycles == 0) begin
        for (int i = 0; i < HISTORY; i++)
          if (hist_used[i]) begin
            hist_uncertain[i] = 1;
            if (hist_frame[i] >= 0 && frame_uncertain.exists(hist_frame[i])) frame_uncertain[hist_frame[i]] = 1;
          end
      end
      reset_low_cycles++;
      reset_rise_cycle = ring_cycle;
    end else begin
      reset_low_cycles = 0;
    end
  endfunction

  function bit near_reset();
    return !ring_rst_n || ring_cycle - reset_rise_cycle <= RESET_GRACE;
  endfunction

  // Parse the input as the node must
  function void register_input(longint n, slot_t slot);
    int index;
    int f;
    index = int'(n % HISTORY);
    hist_used[index] = 1;
    hist_valid[index] = slot.valid;
    hist_data[index] = slot.data;
    hist_uncertain[index] = near_reset();
    hist_frame[index] = -1;
    hist_pos[index] = -1;
    if (slot.valid) begin
      if (!previous_valid || frame_pos == 7) begin
        frame_count++;
        frame_pos = 0;
        f = frame_count;
        frame_tag[f] = slot.tag;
        frame_served[f] = 0;
        frame_uncertain[f] = 0;
        frame_request[f] = -1;
        for (int b = 0; b < 8; b++) begin
          frame_bytes[f][b] = -1;
          frame_out[f][b] = -1;
          frame_out_valid[f][b] = 0;
        end
      end else begin
        frame_pos++;
      end
      f = frame_count;
      frame_bytes[f][frame_pos] = slot.data;
      if (hist_uncertain[index]) frame_uncertain[f] = 1;
      if (frame_pos == 1)
        frame_served[f] = (frame_bytes[f][0] == NODE_ID) && (slot.data == WRITE || slot.data == READ);
      if (frame_pos == 3) frame_request[f] = tx_cycle;
      hist_frame[index] = f;
      hist_pos[index] = frame_pos;
    end
    previous_valid = slot.valid;
  endfunction

  function void observe_output(longint m);
    longint n;
    int index;
    int f;
    int pos;
    n = m - (DELAY - 1);
    if (n < 1) return;
    index = int'(n % HISTORY);
    if (!hist_used[index]) return;

    // Reset outputs
    if ($isunknown(ring_out_valid) && ring_rst_n && reset_low_cycles == 0 && m > 16)
      report("ring_out_valid unknown");
    if (reset_low_cycles >= 4 && ring_out_valid === 1'b1)
      report("ring_out_valid high during ring reset");
    if (reset_low_cycles > 0) return;

    f = hist_frame[index];
    pos = hist_pos[index];
    if (hist_uncertain[index] || (f > 0 && frame_uncertain[f])) begin
      if (ring_out_valid === 1'b1 && hist_valid[index] && pos < 4 && int'(ring_out_data) != hist_data[index])
        report($sformatf("byte %0d of frame %0d changed after a reset: sent %02h, got %02h", pos, f, hist_data[index], ring_out_data));
      if (ring_out_valid === 1'b1 && !hist_valid[index] && !near_reset())
        report("valid byte out of an idle cycle after a reset");
    end else begin
      if (ring_out_valid !== hist_valid[index]) begin
        report($sformatf("ring_out_valid %b, expected %b (8-cycle delay)", ring_out_valid, hist_valid[index]));
      end else if (hist_valid[index]) begin
        if ($isunknown(ring_out_data)) report("ring_out_data unknown");
        if (!(frame_served[f] && pos >= 4) && int'(ring_out_data) != hist_data[index])
          report($sformatf("byte %0d of frame %0d changed: sent %02h, got %02h (served %0d)",
                           pos, f, hist_data[index], ring_out_data, frame_served[f]));
      end
    end
    if (f > 0 && pos >= 0) begin
      frame_out[f][pos] = int'(ring_out_data);
      frame_out_valid[f][pos] = (ring_out_valid === 1'b1);
      if (pos == 7) finish_frame(f);
    end
  endfunction

  function void finish_frame(int f);
    int status;
    int data;
    bit whole;
    whole = 1;
    for (int b = 0; b < 8; b++) if (!frame_out_valid[f][b]) whole = 0;
    status = frame_out[f][7];
    data = (frame_out[f][4] << 16) | (frame_out[f][5] << 8) | frame_out[f][6];
    frames_checked++;
    if (frame_served[f] && whole) begin
      if ((status & 'hf0) != 0) report($sformatf("status %02h has bits 7:4 set", status));
      if ($countones(status & 'h07) > 1) report($sformatf("status %02h sets more than one of done, busy and reset", status));
      if ($countones(status & 'h07) == 0 && !(status & STATUS_ADDRESS))
        report($sformatf("status %02h sets none of done, busy, reset and address", status));
      if (frame_bytes[f][1] == WRITE)
        for (int b = 4; b < 7; b++)
          if (frame_out[f][b] != frame_bytes[f][b])
            report($sformatf("write frame %0d data byte %0d changed: sent %02h, got %02h", f, b, frame_bytes[f][b], frame_out[f][b]));
      if (status & STATUS_BUSY) busy_count++;
    end else if (frame_served[f] && !frame_uncertain[f]) begin
      report($sformatf("served frame %0d did not come back whole", f));
    end
    if (frame_tag[f] > 0) begin
      result_status[frame_tag[f]] = (frame_served[f] && whole) ? status : STATUS_LOST;
      result_data[frame_tag[f]] = data;
      result_request[frame_tag[f]] = frame_request[f];
      result_done[frame_tag[f]] = tx_cycle;
      for (int b = 0; b < 8; b++) result_bytes[frame_tag[f]][b] = frame_out_valid[f][b] ? frame_out[f][b] : -1;
    end
    if (verbose)
      $display("ring frame %0d: %02h %02h %02h %02h %02h %02h %02h %02h -> status %02h data %06h", f,
               frame_bytes[f][0], frame_bytes[f][1], frame_bytes[f][2], frame_bytes[f][3],
               frame_bytes[f][4], frame_bytes[f][5], frame_bytes[f][6], frame_bytes[f][7], status, data);
    frame_bytes.delete(f);
    frame_out.delete(f);
    frame_out_valid.delete(f);
    frame_tag.delete(f);
    frame_served.delete(f);
    frame_uncertain.delete(f);
    frame_request.delete(f);
  endfunction

  // Queue a frame; gap is the number of idle cycles after it
  function int queue_frame(int bytes [8], int gap, bit track);
    slot_t slot;
    int tag;
    tag = 0;
    if (track) begin
      tag = next_tag;
      next_tag++;
    end
    for (int b = 0; b < 8; b++) begin
      slot.valid = 1;
      slot.data = bytes[b] & 'hff;
      slot.tag = tag;
      send_queue.push_back(slot);
    end
    for (int i = 0; i < gap; i++) begin
      slot.valid = 0;
      slot.data = 0;
      slot.tag = 0;
      send_queue.push_back(slot);
    end
    return tag;
  endfunction

  function int queue_access(int command, int address, int data, int gap);
    int bytes [8];
    bytes[0] = NODE_ID;
    bytes[1] = command;
    bytes[2] = (address >> 8) & 'hff;
    bytes[3] = address & 'hff;
    bytes[4] = (data >> 16) & 'hff;
    bytes[5] = (data >> 8) & 'hff;
    bytes[6] = data & 'hff;
    bytes[7] = 0;
    return queue_frame(bytes, gap, 1);
  endfunction

  task automatic wait_result(int tag, output int status, output int data,
                             output longint request, output longint done);
    int timeout;
    timeout = 0;
    while (!result_status.exists(tag) && timeout < 400) begin
      @(posedge clk_ring);
      timeout++;
    end
    if (!result_status.exists(tag)) begin
      for (int b = 0; b < 8; b++) returned_bytes[b] = -1;
      status = STATUS_LOST;
      data = 0;
      request = -1;
      done = tx_cycle;
      return;
    end
    status = result_status[tag];
    data = result_data[tag];
    request = result_request[tag];
    done = result_done[tag];
    for (int b = 0; b < 8; b++) returned_bytes[b] = result_bytes[tag][b];
    result_bytes.delete(tag);
    result_status.delete(tag);
    result_data.delete(tag);
    result_request.delete(tag);
    result_done.delete(tag);
  endtask

  task automatic access(input int command, input int address, input int data,
                        output int status, output int read_data,
                        output longint request, output longint done);
    int tag;
    tag = queue_access(command, address, data, 1);
    wait_result(tag, status, read_data, request, done);
  endtask

  task automatic wait_idle();
    while (send_queue.size() > 0) @(posedge clk_ring);
    repeat (DELAY + 2) @(posedge clk_ring);
  endtask

endmodule
