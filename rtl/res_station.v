// One lane's result station on the way to the output FIFO.
module res_station (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [11:0] res_data,
  output reg  [11:0] station_data
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      station_data <= 12'd0;
    else
      station_data <= res_data;
  end

endmodule
