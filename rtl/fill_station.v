// One lane's fill station, a plain register stage midway along the fill bus.
module fill_station (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        beat_valid,
  input  wire [1:0]  beat_bank,
  input  wire [7:0]  beat_addr,
  input  wire [47:0] beat_data,

  output reg         fill_valid,
  output reg  [1:0]  fill_bank,
  output reg  [7:0]  fill_addr,
  output reg  [47:0] fill_data
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_bank  <= 2'd0;
      fill_addr  <= 8'd0;
      fill_data  <= 48'd0;
    end else begin
      fill_valid <= beat_valid;
      fill_bank  <= beat_bank;
      fill_addr  <= beat_addr;
      fill_data  <= beat_data;
    end
  end

endmodule
