// Footprint unit, eight kernel weights from the phases and scale codes of the issued command.
module footprint (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [5:0]  phase_x,
  input  wire [5:0]  phase_y,
  input  wire [1:0]  scale_x,
  input  wire [1:0]  scale_y,

  output wire [63:0] cmd_weight   // horizontal in 31:0, vertical in 63:32
);

  footprint_axis u_axis_x (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase_x),
    .scale  (scale_x),
    .weight (cmd_weight[31:0])
  );

  footprint_axis u_axis_y (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase_y),
    .scale  (scale_y),
    .weight (cmd_weight[63:32])
  );

endmodule
