// Double-buffered control grid with a host port to the back buffer and a render port to the front.
module grid_buffer (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        rst_clocked_n,  // synchronous copy of the core reset
  input  wire        rst_test_n,     // core reset in test mode
  input  wire        grid_swap,
  output reg         grid_front,
  input  wire        hg_valid,
  input  wire        hg_write,
  input  wire [8:0]  hg_addr,        // point in 8:1, y in bit 0
  input  wire [23:0] hg_wdata,
  output wire        hg_done,
  output wire [23:0] hg_rdata,
  input  wire        grid_rd_en,
  input  wire [7:0]  grid_rd_addr,
  output wire [47:0] grid_rd_data    // x in 47:24, y in 23:0
);

  // FRONT INDEX

  // The index steers the host port to one macro, so a core reset clears it
  // only at a clk edge.
  always @(posedge clk or negedge rst_test_n) begin
    if (!rst_test_n) begin
      grid_front <= 1'b0;
    end else if (!rst_clocked_n) begin
      grid_front <= 1'b0;
    end else if (grid_swap) begin
      grid_front <= ~grid_front;
    end
  end

  // MEMORY PORTS

  // the host half is chosen by the bit mask, so one word carries x and y
  wire [47:0] host_din  = {hg_wdata, hg_wdata};
  wire [47:0] host_mask = hg_addr[0] ? {24'd0, {24{1'b1}}} : {{24{1'b1}}, 24'd0};

  wire        grid0_en   = grid_front ? hg_valid : grid_rd_en;
  wire        grid0_wen  = grid_front & hg_write;
  wire [7:0]  grid0_addr = grid_front ? hg_addr[8:1] : grid_rd_addr;
  wire        grid1_en   = grid_front ? grid_rd_en : hg_valid;
  wire        grid1_wen  = ~grid_front & hg_write;
  wire [7:0]  grid1_addr = grid_front ? grid_rd_addr : hg_addr[8:1];
  wire [47:0] grid0_dout;
  wire [47:0] grid1_dout;

  sram_256x48 u_grid0 (
    .clk   (clk),
    .en    (grid0_en),
    .wen   (grid0_wen),
    .addr  (grid0_addr),
    .din   (host_din),
    .bmask (host_mask),
    .dout  (grid0_dout)
  );

  sram_256x48 u_grid1 (
    .clk   (clk),
    .en    (grid1_en),
    .wen   (grid1_wen),
    .addr  (grid1_addr),
    .din   (host_din),
    .bmask (host_mask),
    .dout  (grid1_dout)
  );

  // OUTPUT CAPTURE

  // Outputs are captured every cycle with nothing in front of the flops.
  // That holds a read word because the macro keeps its output until its
  // next access and the front buffer is only ever read.
  reg [47:0] grid0_q;
  reg [47:0] grid1_q;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grid0_q <= 48'd0;
      grid1_q <= 48'd0;
    end else begin
      grid0_q <= grid0_dout;
      grid1_q <= grid1_dout;
    end
  end

  // RENDER PORT

  reg render_stage;
  reg render_stage_select;
  reg render_select;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      render_stage        <= 1'b0;
      render_stage_select <= 1'b0;
      render_select       <= 1'b0;
    end else begin
      render_stage <= grid_rd_en;
      if (grid_rd_en) begin
        render_stage_select <= grid_front;
      end
      if (render_stage) begin
        render_select <= render_stage_select;
      end
    end
  end

  assign grid_rd_data = render_select ? grid1_q : grid0_q;

  // HOST PORT

  reg host_stage;
  reg host_done;
  reg host_select;
  reg host_half;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_stage  <= 1'b0;
      host_done   <= 1'b0;
      host_select <= 1'b0;
      host_half   <= 1'b0;
    end else begin
      host_stage <= hg_valid;
      host_done  <= host_stage;
      if (hg_valid) begin
        host_select <= ~grid_front;
        host_half   <= hg_addr[0];
      end
    end
  end

  wire [47:0] host_word = host_select ? grid1_q : grid0_q;

  assign hg_done  = host_done;
  assign hg_rdata = host_half ? host_word[23:0] : host_word[47:24];

endmodule
