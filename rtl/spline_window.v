// Four grid columns of the four coefficient sets, as the spline evaluator's patch set-up reads them.
module spline_window (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        rotate,        // the set in place 1 moves to place 0
  input  wire        write,         // shift the set in place write_set and append write_value
  input  wire [1:0]  write_set,
  input  wire [41:0] write_value,
  output wire [41:0] column0,       // oldest column of the set in place 0
  output wire [41:0] column1,
  output wire [41:0] column2,
  output wire [41:0] column3
);

  // Entry 4 s + k holds column k of the set in place s.
  wire [41:0] entry [0:15];
  wire [41:0] next_entry [0:15];
  wire [3:0]  place_clk;

  genvar place;
  genvar column;
  generate
    for (place = 0; place < 4; place = place + 1) begin : g_place
      clock_gate u_gate (
        .clk         (clk),
        .enable      (rotate | (write & (write_set == place))),
        .test_enable (scan_en),
        .gated_clk   (place_clk[place])
      );

      for (column = 0; column < 4; column = column + 1) begin : g_column
        reg  [41:0] value_q;
        wire [41:0] shifted;

        if (column == 3) begin : g_newest
          assign shifted = write_value;
        end else begin : g_older
          assign shifted = entry[4 * place + column + 1];
        end

        assign next_entry[4 * place + column] = rotate ? entry[4 * ((place + 1) % 4) + column] : shifted;

        always @(posedge place_clk[place] or negedge rst_n) begin
          if (!rst_n) begin
            value_q <= 42'd0;
          end else begin
            value_q <= next_entry[4 * place + column];
          end
        end

        assign entry[4 * place + column] = value_q;
      end
    end
  endgenerate

  assign column0 = entry[0];
  assign column1 = entry[1];
  assign column2 = entry[2];
  assign column3 = entry[3];

endmodule
