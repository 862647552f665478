// Memory clock pin activity

`timescale 1ns / 1ps

// Edges of a port's clock at the wrapper, and those with the port enabled
// The enable is read at the edge as the macro reads it.
module activity_port_monitor #(
  parameter string WRAPPER = ""
) (
  input logic clock,
  input logic enable
);

  longint rising = 0;
  longint enabled = 0;

  always @(posedge clock) begin
    rising++;
    if (enable) enabled++;
  end

  final begin
    $display("ACTIVITY port %m %s rise %0d enabled %0d end %0.3f", WRAPPER, rising, enabled, $realtime);
  end

endmodule

// Edges that reach a macro clock pin
module activity_pin_monitor (
  input logic pin
);

  longint rising = 0;
  longint falling = 0;

  always @(posedge pin) rising++;
  always @(negedge pin) falling++;

  final begin
    $display("ACTIVITY pin %m rise %0d fall %0d", rising, falling);
  end

endmodule

bind mem_tp128x64 activity_port_monitor #(.WRAPPER("mem_tp128x64")) u_read_activity (.clock(rd_clk), .enable(rd_en));
bind mem_tp128x64 activity_port_monitor #(.WRAPPER("mem_tp128x64")) u_write_activity (.clock(wr_clk), .enable(wr_en));
bind mem_tp64x64 activity_port_monitor #(.WRAPPER("mem_tp64x64")) u_read_activity (.clock(rd_clk), .enable(rd_en));
bind mem_tp64x64 activity_port_monitor #(.WRAPPER("mem_tp64x64")) u_write_activity (.clock(wr_clk), .enable(wr_en));
bind mem_sp256x32 activity_port_monitor #(.WRAPPER("mem_sp256x32")) u_activity (.clock(clk), .enable(en));

bind fakeregfile_128x64 activity_pin_monitor u_read_pin (.pin(rclk));
bind fakeregfile_128x64 activity_pin_monitor u_write_pin (.pin(wclk));
bind fakeregfile_64x64 activity_pin_monitor u_read_pin (.pin(rclk));
bind fakeregfile_64x64 activity_pin_monitor u_write_pin (.pin(wclk));
bind fakeram7_256x32 activity_pin_monitor u_pin (.pin(clk));
