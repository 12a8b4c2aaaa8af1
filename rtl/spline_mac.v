// Pipelined multiply-accumulate unit that forms every set-up product of the spline evaluator.
module spline_mac (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        issue_valid,
  input  wire        issue_first,     // start a new sum
  input  wire        issue_shift,     // the product weighs 2^16
  input  wire        issue_round,     // a new sum starts at 2^47
  input  wire [44:0] issue_a,         // two's complement
  input  wire [17:0] issue_b,         // unsigned
  output reg  [72:0] accumulator
);

  // OPERAND STAGE
  reg        operand_valid;
  reg        operand_first;
  reg        operand_shift;
  reg        operand_round;
  reg [44:0] operand_a;
  reg [17:0] operand_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_shift <= 1'b0;
      operand_round <= 1'b0;
      operand_a <= 45'd0;
      operand_b <= 18'd0;
    end else begin
      operand_valid <= issue_valid;
      if (issue_valid) begin
        operand_first <= issue_first;
        operand_shift <= issue_shift;
        operand_round <= issue_round;
        operand_a <= issue_a;
        operand_b <= issue_b;
      end
    end
  end

  // MULTIPLY STAGE
  // Two half products of nine bits of b each, so that no stage holds a whole 45 x 19 multiplier.
  wire signed [54:0] product_low = $signed(operand_a) * $signed({1'b0, operand_b[8:0]});
  wire signed [54:0] product_high = $signed(operand_a) * $signed({1'b0, operand_b[17:9]});

  reg        product_valid;
  reg        product_first;
  reg        product_shift;
  reg        product_round;
  reg [54:0] low_q;
  reg [54:0] high_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_shift <= 1'b0;
      product_round <= 1'b0;
      low_q <= 55'd0;
      high_q <= 55'd0;
    end else begin
      product_valid <= operand_valid;
      if (operand_valid) begin
        product_first <= operand_first;
        product_shift <= operand_shift;
        product_round <= operand_round;
        low_q <= product_low;
        high_q <= product_high;
      end
    end
  end

  // ACCUMULATE STAGE
  // Sums are exact modulo 2^73, and every result that is read fits 73 bits.
  wire [72:0] low_wide = {{18{low_q[54]}}, low_q};
  wire [72:0] high_wide = {{9{high_q[54]}}, high_q, 9'd0};
  wire [72:0] low_term = product_shift ? {low_wide[56:0], 16'd0} : low_wide;
  wire [72:0] high_term = product_shift ? {high_wide[56:0], 16'd0} : high_wide;
  wire [72:0] start = {25'd0, product_round, 47'd0};
  wire [72:0] base = product_first ? start : accumulator;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 73'd0;
    end else if (product_valid) begin
      accumulator <= base + low_term + high_term;
    end
  end

endmodule
