// Horizontal pass of the separable filter, one result for each window row.
module lane_hfilter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         pixel_in,
  input  wire [191:0] texels,               // tap j of row k in 48k+12j+11:48k+12j
  input  wire [63:0]  weight_in,            // horizontal in 31:0, vertical in 63:32
  output reg          pixel_out,
  output wire [59:0]  result,               // row k in 15k+14:15k
  output reg  [31:0]  vertical_weight_out
);

  // PIXEL FLAGS

  reg pixel_products;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_products <= 1'b0;
      pixel_out <= 1'b0;
    end else begin
      pixel_products <= pixel_in;
      pixel_out <= pixel_products;
    end
  end

  // STAGE GATES

  wire products_clk;
  wire sum_clk;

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

  // VERTICAL WEIGHTS

  reg [31:0] vertical_weight;

  always @(posedge products_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_weight <= 32'd0;
    end else begin
      vertical_weight <= weight_in[63:32];
    end
  end

  always @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_weight_out <= 32'd0;
    end else begin
      vertical_weight_out <= vertical_weight;
    end
  end

  // ROWS

  // Each stage sums two products. Sums are kept to 19 bits, because the
  // result takes bits 18:4 of the rounded sum and no carry above bit 18 can
  // reach them.
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_row
      wire [11:0] texel0;
      wire [11:0] texel1;
      wire [11:0] texel2;
      wire [11:0] texel3;

      assign texel0 = texels[48*k+11:48*k];
      assign texel1 = texels[48*k+23:48*k+12];
      assign texel2 = texels[48*k+35:48*k+24];
      assign texel3 = texels[48*k+47:48*k+36];

      // products in pairs
      wire [18:0] pair_low;
      wire [18:0] pair_high;
      reg  [18:0] partial_low;
      reg  [18:0] partial_high;

      assign pair_low = weight_in[7:0] * texel0 + weight_in[15:8] * texel1;
      assign pair_high = weight_in[23:16] * texel2 + weight_in[31:24] * texel3;

      always @(posedge products_clk or negedge rst_n) begin
        if (!rst_n) begin
          partial_low <= 19'd0;
          partial_high <= 19'd0;
        end else begin
          partial_low <= pair_low;
          partial_high <= pair_high;
        end
      end

      // sum and round
      wire [14:0] rounded;
      wire [3:0]  unused_fraction;
      reg  [14:0] row_result;

      assign {rounded, unused_fraction} = partial_low + partial_high + 19'd8;

      always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
          row_result <= 15'd0;
        end else begin
          row_result <= rounded;
        end
      end

      assign result[15*k+14:15*k] = row_result;
    end
  endgenerate

endmodule
