// Lane partition of the warp engine, one colour component of the texel cache and filter.
module warp_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        fill_valid,
  input  wire [1:0]  fill_bank,
  input  wire [7:0]  fill_addr,
  input  wire [47:0] fill_data,
  input  wire        cmd_pixel,
  input  wire [3:0]  cmd_bank_en,
  input  wire [7:0]  cmd_bank_row,
  input  wire [31:0] cmd_bank_addr,
  input  wire [1:0]  cmd_offset,
  input  wire [63:0] cmd_weight,
  output wire [11:0] res_data,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  // Chains are stitched in the layout, so both scan inputs stay open here.
  wire [1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 2'b00;

  // FILL REGISTER

  reg        fill_valid_q;
  reg [1:0]  fill_bank_q;
  reg [7:0]  fill_addr_q;
  reg [47:0] fill_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_bank_q <= 2'd0;
      fill_addr_q <= 8'd0;
      fill_data_q <= 48'd0;
    end else begin
      fill_valid_q <= fill_valid;
      fill_bank_q <= fill_bank;
      fill_addr_q <= fill_addr;
      fill_data_q <= fill_data;
    end
  end

  // COMMAND REGISTER

  reg        command_pixel;
  reg [3:0]  command_bank_en;
  reg [7:0]  command_row;
  reg [31:0] command_addr;
  reg [1:0]  command_offset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pixel <= 1'b0;
      command_bank_en <= 4'd0;
      command_row <= 8'd0;
      command_addr <= 32'd0;
      command_offset <= 2'd0;
    end else begin
      command_pixel <= cmd_pixel;
      command_bank_en <= cmd_bank_en;
      command_row <= cmd_bank_row;
      command_addr <= cmd_bank_addr;
      command_offset <= cmd_offset;
    end
  end

  // BANK CONTROL

  // A fill write takes the bank even when a read asks for it in the same
  // cycle. The read is lost, but its row still shifts (with the word last
  // captured from that bank), so the window keeps the shift count that the
  // tag unit expects.
  wire [3:0]  bank_write;
  wire [3:0]  bank_read;
  wire [3:0]  bank_enable;
  wire [31:0] bank_address;
  wire [63:0] bank_write_data;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank_control
      assign bank_write[b] = fill_valid_q & (fill_bank_q == b);
      assign bank_read[b] = command_bank_en[b] & ~bank_write[b];
      assign bank_enable[b] = bank_write[b] | command_bank_en[b];
      assign bank_address[8*b+7:8*b] = bank_write[b] ? fill_addr_q : command_addr[8*b+7:8*b];
    end
  endgenerate

  // Bits 63:48 are written as zero and never read.
  assign bank_write_data = {16'd0, fill_data_q};

  // BANKS

  wire [63:0] bank0_data;
  wire [63:0] bank1_data;
  wire [63:0] bank2_data;
  wire [63:0] bank3_data;

  sram_256x64 u_bank0 (
    .clk  (clk),
    .en   (bank_enable[0]),
    .wen  (bank_write[0]),
    .addr (bank_address[7:0]),
    .din  (bank_write_data),
    .dout (bank0_data)
  );

  sram_256x64 u_bank1 (
    .clk  (clk),
    .en   (bank_enable[1]),
    .wen  (bank_write[1]),
    .addr (bank_address[15:8]),
    .din  (bank_write_data),
    .dout (bank1_data)
  );

  sram_256x64 u_bank2 (
    .clk  (clk),
    .en   (bank_enable[2]),
    .wen  (bank_write[2]),
    .addr (bank_address[23:16]),
    .din  (bank_write_data),
    .dout (bank2_data)
  );

  sram_256x64 u_bank3 (
    .clk  (clk),
    .en   (bank_enable[3]),
    .wen  (bank_write[3]),
    .addr (bank_address[31:24]),
    .din  (bank_write_data),
    .dout (bank3_data)
  );

  wire [63:0] unused_bank_high;

  assign unused_bank_high = {bank3_data[63:48], bank2_data[63:48], bank1_data[63:48], bank0_data[63:48]};

  // READ STAGE

  reg       read_pixel;
  reg [1:0] read_offset;
  reg [3:0] read_shift;
  reg [3:0] read_done;
  reg [7:0] read_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pixel <= 1'b0;
      read_offset <= 2'd0;
      read_shift <= 4'd0;
      read_done <= 4'd0;
      read_row <= 8'd0;
    end else begin
      read_pixel <= command_pixel;
      read_offset <= command_offset;
      read_shift <= command_bank_en;
      read_done <= bank_read;
      read_row <= command_row;
    end
  end

  // CAPTURE STAGE

  // The macros' clock-to-output takes most of the cycle, so each word is
  // registered straight from the macro's pins.
  wire [3:0] capture_clk;
  wire       weight_clk;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_capture_gate
      clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done[b]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk[b])
      );
    end
  endgenerate

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (read_pixel),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  reg [47:0] capture_word0;
  reg [47:0] capture_word1;
  reg [47:0] capture_word2;
  reg [47:0] capture_word3;

  always @(posedge capture_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      capture_word0 <= 48'd0;
    end else begin
      capture_word0 <= bank0_data[47:0];
    end
  end

  always @(posedge capture_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      capture_word1 <= 48'd0;
    end else begin
      capture_word1 <= bank1_data[47:0];
    end
  end

  always @(posedge capture_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      capture_word2 <= 48'd0;
    end else begin
      capture_word2 <= bank2_data[47:0];
    end
  end

  always @(posedge capture_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      capture_word3 <= 48'd0;
    end else begin
      capture_word3 <= bank3_data[47:0];
    end
  end

  reg [63:0] capture_weight;

  always @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_weight <= 64'd0;
    end else begin
      capture_weight <= cmd_weight;
    end
  end

  reg       capture_pixel;
  reg [1:0] capture_offset;
  reg [3:0] capture_shift;
  reg [7:0] capture_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pixel <= 1'b0;
      capture_offset <= 2'd0;
      capture_shift <= 4'd0;
      capture_row <= 8'd0;
    end else begin
      capture_pixel <= read_pixel;
      capture_offset <= read_offset;
      capture_shift <= read_shift;
      capture_row <= read_row;
    end
  end

  // WINDOW AND TAPS

  wire         tap_pixel;
  wire [191:0] tap_texels;
  wire [63:0]  tap_weight;

  lane_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pixel_in   (capture_pixel),
    .offset     (capture_offset),
    .shift      (capture_shift),
    .row        (capture_row),
    .words      ({capture_word3, capture_word2, capture_word1, capture_word0}),
    .weight_in  (capture_weight),
    .pixel_out  (tap_pixel),
    .texels     (tap_texels),
    .weight_out (tap_weight)
  );

  // FILTER

  wire        horizontal_pixel;
  wire [59:0] horizontal_result;
  wire [31:0] horizontal_vertical_weight;

  lane_hfilter u_hfilter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pixel_in            (tap_pixel),
    .texels              (tap_texels),
    .weight_in           (tap_weight),
    .pixel_out           (horizontal_pixel),
    .result              (horizontal_result),
    .vertical_weight_out (horizontal_vertical_weight)
  );

  lane_vfilter u_vfilter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pixel_in  (horizontal_pixel),
    .rows      (horizontal_result),
    .weight_in (horizontal_vertical_weight),
    .result    (res_data)
  );

endmodule
