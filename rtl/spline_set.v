// Forward differences of one coefficient set, with the next patch's set-up held beside them.
module spline_set #(
  parameter WIDTH_F0 = 44,
  parameter WIDTH_F1 = 40,
  parameter WIDTH_F2 = 38,
  parameter WIDTH_F3 = 35,
  parameter WIDTH_U0 = 40,
  parameter WIDTH_U1 = 37,
  parameter HAS_DERIVATIVE = 1       // U0 and U1 exist
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire [3 + 2 * HAS_DERIVATIVE:0] setup_write,   // F0, F1, F2, F3, U0, U1
  input  wire [WIDTH_F0-1:0] setup_f0,       // set-up value of F0
  input  wire [WIDTH_F1-1:0] setup_value,    // set-up value of the others, F1 being the widest
  input  wire                load,           // take the next patch's set-up
  input  wire                step,           // advance by one pixel
  output wire [WIDTH_F0-1:0] f0,
  output wire [WIDTH_U0-1:0] u0
);

  // NEXT PATCH
  wire [3:0] queued_clk;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_queued_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (setup_write[index]),
        .test_enable (scan_en),
        .gated_clk   (queued_clk[index])
      );
    end
  endgenerate

  reg [WIDTH_F0-1:0] queued_f0;
  reg [WIDTH_F1-1:0] queued_f1;
  reg [WIDTH_F2-1:0] queued_f2;
  reg [WIDTH_F3-1:0] queued_f3;

  always @(posedge queued_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      queued_f0 <= {WIDTH_F0{1'b0}};
    end else begin
      queued_f0 <= setup_f0;
    end
  end

  always @(posedge queued_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      queued_f1 <= {WIDTH_F1{1'b0}};
    end else begin
      queued_f1 <= setup_value;
    end
  end

  always @(posedge queued_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      queued_f2 <= {WIDTH_F2{1'b0}};
    end else begin
      queued_f2 <= setup_value[WIDTH_F2-1:0];
    end
  end

  always @(posedge queued_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      queued_f3 <= {WIDTH_F3{1'b0}};
    end else begin
      queued_f3 <= setup_value[WIDTH_F3-1:0];
    end
  end

  // STEPPING
  wire stepping_clk;

  clock_gate u_stepping_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (stepping_clk)
  );

  reg [WIDTH_F0-1:0] f0_q;
  reg [WIDTH_F1-1:0] f1_q;
  reg [WIDTH_F2-1:0] f2_q;
  reg [WIDTH_F3-1:0] f3_q;

  wire [WIDTH_F0-1:0] f1_wide = {{(WIDTH_F0 - WIDTH_F1){f1_q[WIDTH_F1-1]}}, f1_q};
  wire [WIDTH_F1-1:0] f2_wide = {{(WIDTH_F1 - WIDTH_F2){f2_q[WIDTH_F2-1]}}, f2_q};
  wire [WIDTH_F2-1:0] f3_wide = {{(WIDTH_F2 - WIDTH_F3){f3_q[WIDTH_F3-1]}}, f3_q};

  always @(posedge stepping_clk or negedge rst_n) begin
    if (!rst_n) begin
      f0_q <= {WIDTH_F0{1'b0}};
      f1_q <= {WIDTH_F1{1'b0}};
      f2_q <= {WIDTH_F2{1'b0}};
      f3_q <= {WIDTH_F3{1'b0}};
    end else if (load) begin
      f0_q <= queued_f0;
      f1_q <= queued_f1;
      f2_q <= queued_f2;
      f3_q <= queued_f3;
    end else begin
      f0_q <= f0_q + f1_wide;
      f1_q <= f1_q + f2_wide;
      f2_q <= f2_q + f3_wide;
    end
  end

  assign f0 = f0_q;

  // DERIVATIVE ALONG THE LINE
  generate
    if (HAS_DERIVATIVE) begin : g_derivative
      wire u0_clk;
      wire u1_clk;

      clock_gate u_u0_gate (
        .clk         (clk),
        .enable      (setup_write[4]),
        .test_enable (scan_en),
        .gated_clk   (u0_clk)
      );

      clock_gate u_u1_gate (
        .clk         (clk),
        .enable      (setup_write[5]),
        .test_enable (scan_en),
        .gated_clk   (u1_clk)
      );

      reg [WIDTH_U0-1:0] queued_u0;
      reg [WIDTH_U1-1:0] queued_u1;
      reg [WIDTH_U0-1:0] u0_q;
      reg [WIDTH_U1-1:0] u1_q;

      // U2 is F3 of the same set.
      wire [WIDTH_U0-1:0] u1_wide = {{(WIDTH_U0 - WIDTH_U1){u1_q[WIDTH_U1-1]}}, u1_q};
      wire [WIDTH_U1-1:0] u2_wide = {{(WIDTH_U1 - WIDTH_F3){f3_q[WIDTH_F3-1]}}, f3_q};

      always @(posedge u0_clk or negedge rst_n) begin
        if (!rst_n) begin
          queued_u0 <= {WIDTH_U0{1'b0}};
        end else begin
          queued_u0 <= setup_value[WIDTH_U0-1:0];
        end
      end

      always @(posedge u1_clk or negedge rst_n) begin
        if (!rst_n) begin
          queued_u1 <= {WIDTH_U1{1'b0}};
        end else begin
          queued_u1 <= setup_value[WIDTH_U1-1:0];
        end
      end

      always @(posedge stepping_clk or negedge rst_n) begin
        if (!rst_n) begin
          u0_q <= {WIDTH_U0{1'b0}};
          u1_q <= {WIDTH_U1{1'b0}};
        end else if (load) begin
          u0_q <= queued_u0;
          u1_q <= queued_u1;
        end else begin
          u0_q <= u0_q + u1_wide;
          u1_q <= u1_q + u2_wide;
        end
      end

      assign u0 = u0_q;
    end else begin : g_position_only
      assign u0 = {WIDTH_U0{1'b0}};
    end
  endgenerate

endmodule
