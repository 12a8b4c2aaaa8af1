// Window rows of the lane and the selection of each row's four taps.
module lane_window (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         pixel_in,
  input  wire [1:0]   offset,
  input  wire [3:0]   shift,       // bank b read for this command
  input  wire [7:0]   row,         // window row of bank b in 2b+1:2b
  input  wire [191:0] words,       // word of bank b in 48b+47:48b
  input  wire [63:0]  weight_in,
  output reg          pixel_out,
  output wire [191:0] texels,      // tap j of row k in 48k+12j+11:48k+12j
  output reg  [63:0]  weight_out
);

  // PIXEL FLAG

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_out <= 1'b0;
    end else begin
      pixel_out <= pixel_in;
    end
  end

  // TAP STAGE GATE

  wire tap_clk;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (pixel_in),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_out <= 64'd0;
    end else begin
      weight_out <= weight_in;
    end
  end

  // ROWS

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_row
      localparam [1:0] ROW = k;

      // word entering the row
      wire [3:0]  select;
      wire [47:0] entering;

      assign select[0] = shift[0] & (row[1:0] == ROW);
      assign select[1] = shift[1] & (row[3:2] == ROW);
      assign select[2] = shift[2] & (row[5:4] == ROW);
      assign select[3] = shift[3] & (row[7:6] == ROW);
      assign entering = ({48{select[0]}} & words[47:0])
                      | ({48{select[1]}} & words[95:48])
                      | ({48{select[2]}} & words[143:96])
                      | ({48{select[3]}} & words[191:144]);

      // A and B words
      wire       row_shift;
      wire       row_clk;
      reg [47:0] word_a;
      reg [47:0] word_b;

      assign row_shift = |select;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_shift),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_a <= 48'd0;
          word_b <= 48'd0;
        end else begin
          word_a <= word_b;
          word_b <= entering;
        end
      end

      // Taps are taken from the window as it will stand after this edge.
      wire [83:0] next_window;
      wire [1:0]  first_texel;
      reg  [47:0] selected;

      assign next_window = row_shift ? {entering[35:0], word_b} : {word_b[35:0], word_a};
      assign first_texel = offset - ROW;

      always @(*) begin
        case (first_texel)
          2'd0:    selected = next_window[47:0];
          2'd1:    selected = next_window[59:12];
          2'd2:    selected = next_window[71:24];
          default: selected = next_window[83:36];
        endcase
      end

      reg [47:0] taps;

      always @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
          taps <= 48'd0;
        end else begin
          taps <= selected;
        end
      end

      assign texels[48*k+47:48*k] = taps;
    end
  endgenerate

endmodule
