// Vertical pass of the separable filter, with round and clamp into the lane result.
module lane_vfilter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        pixel_in,
  input  wire [59:0] rows,        // row k in 15k+14:15k
  input  wire [31:0] weight_in,   // row k in 8k+7:8k
  output reg  [11:0] result
);

  // PIXEL FLAGS

  reg pixel_products;
  reg pixel_sum;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_products <= 1'b0;
      pixel_sum <= 1'b0;
    end else begin
      pixel_products <= pixel_in;
      pixel_sum <= pixel_products;
    end
  end

  // STAGE GATES

  wire products_clk;
  wire sum_clk;
  wire result_clk;

  clock_gate u_products_gate (
    .clk         (clk),
    .enable      (pixel_in),
    .test_enable (scan_en),
    .gated_clk   (products_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pixel_products),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pixel_sum),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // PRODUCTS IN PAIRS

  wire [23:0] pair_low;
  wire [23:0] pair_high;
  reg  [23:0] partial_low;
  reg  [23:0] partial_high;

  assign pair_low = weight_in[7:0] * rows[14:0] + weight_in[15:8] * rows[29:15];
  assign pair_high = weight_in[23:16] * rows[44:30] + weight_in[31:24] * rows[59:45];

  always @(posedge products_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= 24'd0;
      partial_high <= 24'd0;
    end else begin
      partial_low <= pair_low;
      partial_high <= pair_high;
    end
  end

  // SUM

  // Only bits 24:9 of the sum are kept, because adding 512 can carry nothing
  // out of the bits below, so (V + 512) >> 10 equals (V[24:9] + 1) >> 1.
  wire [15:0] sum_high;
  wire [8:0]  unused_sum_low;
  reg  [15:0] sum;

  assign {sum_high, unused_sum_low} = partial_low + partial_high;

  always @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= 16'd0;
    end else begin
      sum <= sum_high;
    end
  end

  // ROUND AND CLAMP

  wire [3:0]  overflow_bits;
  wire [11:0] rounded;
  wire        unused_half;

  assign {overflow_bits, rounded, unused_half} = sum + 17'd1;

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 12'd0;
    end else begin
      result <= (|overflow_bits) ? 12'd4095 : rounded;
    end
  end

endmodule
