// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  wire clk,
  input  wire rst_n,        // raw reset
  input  wire test_mode,    // scan: the raw reset drives the domain directly
  output wire rst_sync_n
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : sync;

endmodule
