// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  wire clk,
  input  wire rst_n,        // raw reset
  input  wire test_mode,    // scan: the raw reset drives the domain directly
  output wire rst_sync_n,
  output wire rst_clocked_n, // asserts and releases on clk edges
  output wire rst_test_n     // the raw reset in test mode, high in functional mode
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

  // CLOCKED COPY

  // Registers whose outputs must change only at clk edges take this copy as
  // a synchronous reset in functional mode. It has a first stage of its own,
  // so it falls at the first edge after rst_n falls and rises at the same
  // edge as the synchronizer. In test mode the same registers take rst_n at
  // their reset pins, as every other core register does.
  reg clocked_meta;
  reg clocked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clocked_meta <= 1'b0;
    end else begin
      clocked_meta <= 1'b1;
    end
  end

  always @(posedge clk) begin
    clocked <= clocked_meta;
  end

  assign rst_clocked_n = test_mode | clocked;
  assign rst_test_n    = ~test_mode | rst_n;

endmodule
