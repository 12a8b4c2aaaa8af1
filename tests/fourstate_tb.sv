`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF = 3.63635;
  localparam real HCLK_HALF = 10.0;
  localparam real CORE_RESET_NS = 60.0;
  localparam int BUS_RESET_CYCLES = 4;
  localparam logic [11:0] CORE_STATUS = 12'h028;

  // CLOCKS

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // hclk is offset from clk, as the two are asynchronous
  initial begin
    #1.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // DUT

  logic        rst_n;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         fs_req_valid;
  wire  [5:0]  fs_req_slot;
  wire  [17:0] fs_req_y;
  wire  [17:0] fs_req_x;
  wire         fs_req_flush;
  wire         pix_valid;
  wire  [47:0] pix_data;
  wire  [12:0] scan_out;

  warp_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .rt_field_start  (1'b0),
    .rt_field_parity (1'b0),
    .rt_line_start   (1'b0),
    .fs_req_valid    (fs_req_valid),
    .fs_req_slot     (fs_req_slot),
    .fs_req_y        (fs_req_y),
    .fs_req_x        (fs_req_x),
    .fs_req_flush    (fs_req_flush),
    .fs_fill_valid   (1'b0),
    .fs_fill_slot    (6'd0),
    .fs_fill_data    (192'd0),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_ready       (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (13'd0),
    .scan_out        (scan_out)
  );

  // UNKNOWN CHECKS

  // Each group is checked from the first edge of its clock after its reset
  // has been held for the minimum length, and then at every change.
  wire [2:0] core_controls = {pix_valid, fs_req_valid, fs_req_flush};
  wire [1:0] bus_controls = {hreadyout, hresp};
  bit core_armed = 1'b0;
  bit bus_armed = 1'b0;
  int failures = 0;
  int core_samples = 0;
  int bus_samples = 0;

  always @(posedge clk) begin
    if (core_armed) begin
      core_samples++;
    end
  end

  always @(posedge hclk) begin
    if (bus_armed) begin
      bus_samples++;
    end
  end

  always @(core_controls or core_armed) begin
    if (core_armed && $isunknown(core_controls)) begin
      $display("%0.1f ns: pix_valid %b, fs_req_valid %b, fs_req_flush %b: unknown", $realtime,
               pix_valid, fs_req_valid, fs_req_flush);
      failures++;
    end
  end

  always @(bus_controls or bus_armed) begin
    if (bus_armed && $isunknown(bus_controls)) begin
      $display("%0.1f ns: hreadyout %b, hresp %b: unknown", $realtime, hreadyout, hresp);
      failures++;
    end
  end

  // RESETS

  task automatic core_reset();
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  endtask

  // hresetn is released synchronously, just after an hclk edge.
  task automatic bus_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (BUS_RESET_CYCLES) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // AHB READ

  task automatic bus_read(input logic [11:0] address);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge hclk);
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("%0.1f ns: read of 0x%03h ended with hreadyout %b, hresp %b after %0d wait states", $realtime,
               address, hreadyout, hresp, waits);
      failures++;
    end else begin
      $display("%0.1f ns: read of 0x%03h: 0x%08h, OKAY after %0d wait states", $realtime, address, hrdata, waits);
    end
  endtask

  // SEQUENCE

  initial begin
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b000;
    hwdata = 32'd0;

    // both resets from the start, each for its minimum length
    hresetn = 1'b0;
    fork
      begin
        core_reset();
        @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        @(posedge hclk);
        bus_armed = 1'b1;
      end
    join

    // idle inputs, then one register read through the bridge
    #3000;
    bus_read(CORE_STATUS);
    #1000;

    // each reset alone, at its minimum length
    core_reset();
    #1000;
    bus_reset();
    #1000;

    $display("%0d clk and %0d hclk edges checked", core_samples, bus_samples);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL");
    $fatal(1, "%0d unknown control outputs or failed reads", failures);
  end

endmodule
