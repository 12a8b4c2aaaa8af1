`timescale 1ns/1ps

module raster_gen (
  input  logic        clk,
  input  int unsigned cycle,
  output logic        rt_field_start,
  output logic        rt_field_parity,
  output logic        rt_line_start,
  output int          field_index,
  output logic [15:0] field_seed,
  output bit          field_pixels,
  output int          field_number     // field starts so far, changes with rt_field_start
);

  bit start_pending = 0;
  int start_cycle = -1;        // drive the pulse so that it is sampled at this edge, -1 for the next one
  int pending_index = 0;
  bit pending_parity = 0;
  logic [15:0] pending_seed = 16'd0;
  bit pending_pixels = 0;
  int pending_lines = 0;
  int pending_period = 0;

  logic drive_start = 1'b0;
  logic drive_parity = 1'b0;
  logic drive_line = 1'b0;
  int drive_index = -1;
  logic [15:0] drive_seed = 16'd0;
  bit drive_pixels = 0;
  int drive_number = 0;
  int lines_left = 0;
  int line_timer = 0;
  int line_period = 0;

  initial begin
    rt_field_start = 1'b0;
    rt_field_parity = 1'b0;
    rt_line_start = 1'b0;
    field_index = -1;
    field_seed = 16'd0;
    field_pixels = 0;
    field_number = 0;
  end

  always @(posedge clk) begin
    drive_start = 1'b0;
    drive_line = 1'b0;
    drive_parity = 1'($urandom);

    if (start_pending && (start_cycle < 0 || cycle + 1 == start_cycle)) begin
      drive_start = 1'b1;
      drive_parity = pending_parity;
      drive_line = 1'b1;
      drive_index = pending_index;
      drive_seed = pending_seed;
      drive_pixels = pending_pixels;
      drive_number++;
      lines_left = pending_lines - 1;
      line_period = pending_period;
      line_timer = pending_period;
      start_pending = 0;
    end else if (lines_left > 0) begin
      line_timer--;
      if (line_timer == 0) begin
        drive_line = 1'b1;
        lines_left--;
        line_timer = line_period;
      end
    end
  end

  // Outputs change 1 ns after the edge, so no register of the design, gated or not, sees them at that edge
  always @(posedge clk) begin
    #1;
    rt_field_start = drive_start;
    rt_field_parity = drive_parity;
    rt_line_start = drive_line;
    field_index = drive_index;
    field_seed = drive_seed;
    field_pixels = drive_pixels;
    field_number = drive_number;
  end

  // Returns at the edge before the one that samples the pulse
  task automatic start_field(input int index, input bit parity, input logic [15:0] seed, input int lines,
                             input int period, input bit pixels, input int at_cycle = -1);
    pending_index = index;
    pending_parity = parity;
    pending_seed = seed;
    pending_lines = lines;
    pending_period = period;
    pending_pixels = pixels;
    start_cycle = at_cycle;
    start_pending = 1;
    while (start_pending) begin
      @(posedge clk);
    end
  endtask

  // Line starts with no field start, one every other cycle; returns after the last
  task automatic line_pulses_only(input int count);
    lines_left = count;
    line_period = 2;
    line_timer = 2;
    while (lines_left > 0) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

endmodule
