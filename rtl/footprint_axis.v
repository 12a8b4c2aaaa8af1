// Four tap weights of one axis, blended between the linear kernel and the tent of radius 2.
module footprint_axis (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [5:0]  phase,
  input  wire [1:0]  scale,
  output reg  [31:0] weight     // tap j in 8j+7:8j
);

  // Blend of one tap, a = 0, 1, 2, 4 for scale codes 0 to 3
  function [7:0] blend;
    input [7:0] linear;
    input [7:0] tent;
    input [1:0] code;
    reg   [9:0] sum;
    reg   [1:0] unused_fraction;
    begin
      case (code)
        2'd0:    sum = {linear, 2'b00};
        2'd1:    sum = {2'b00, linear} + {1'b0, linear, 1'b0} + {2'b00, tent};
        2'd2:    sum = {1'b0, linear, 1'b0} + {1'b0, tent, 1'b0};
        default: sum = {tent, 2'b00};
      endcase
      {blend, unused_fraction} = sum;
    end
  endfunction

  // KERNELS

  wire [7:0] phase_twice = {1'b0, phase, 1'b0};
  wire [7:0] linear1     = 8'd128 - phase_twice;
  wire [7:0] linear2     = phase_twice;
  wire [7:0] tent0       = (8'd64 - {2'b00, phase}) >> 1;
  wire [7:0] tent1       = (8'd128 - {2'b00, phase}) >> 1;
  wire [7:0] tent2       = (8'd64 + {2'b00, phase}) >> 1;

  // STAGE 1: TAPS 0 TO 2

  reg [7:0] tap0;
  reg [7:0] tap1;
  reg [7:0] tap2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap0 <= 8'd0;
      tap1 <= 8'd0;
      tap2 <= 8'd0;
    end else begin
      tap0 <= blend(8'd0, tent0, scale);
      tap1 <= blend(linear1, tent1, scale);
      tap2 <= blend(linear2, tent2, scale);
    end
  end

  // STAGE 2: TAP 3 MAKES THE SUM EXACTLY 128

  wire [7:0] tap3 = 8'd128 - tap0 - tap1 - tap2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      weight <= 32'd0;
    else
      weight <= {tap3, tap2, tap1, tap0};
  end

endmodule
