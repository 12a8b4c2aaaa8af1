`timescale 1ns/1ps

module latency_tb;

  // REGISTER MAP
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] CONTROL    = 12'h010;
  localparam logic [11:0] SIZE       = 12'h014;
  localparam logic [11:0] PATCH      = 12'h018;
  localparam logic [11:0] USTEP      = 12'h01C;
  localparam logic [11:0] VSTEP      = 12'h020;
  localparam logic [11:0] COMMIT     = 12'h024;
  localparam logic [11:0] DROP_COUNT = 12'h030;

  // CLOCKS
  real clk_period = 7.2727;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  int unsigned cycle = 0;
  int unsigned edge_index = 0;          // rising clk edges so far

  initial begin
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #10.0 hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_index <= edge_index + 1;
  end

  // DESIGN
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         rt_field_start = 1'b0;
  logic         rt_field_parity = 1'b0;
  logic         rt_line_start = 1'b0;
  logic         fs_req_valid;
  logic [5:0]   fs_req_slot;
  logic [17:0]  fs_req_y;
  logic [17:0]  fs_req_x;
  logic         fs_req_flush;
  logic         fs_fill_valid;
  logic [5:0]   fs_fill_slot;
  logic [191:0] fs_fill_data;
  logic         pix_valid;
  logic [47:0]  pix_data;
  logic         pix_ready = 1'b1;      // held high, so the output FIFO stays empty
  logic [17:0]  scan_out;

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
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .rt_field_start  (rt_field_start),
    .rt_field_parity (rt_field_parity),
    .rt_line_start   (rt_line_start),
    .fs_req_valid    (fs_req_valid),
    .fs_req_slot     (fs_req_slot),
    .fs_req_y        (fs_req_y),
    .fs_req_x        (fs_req_x),
    .fs_req_flush    (fs_req_flush),
    .fs_fill_valid   (fs_fill_valid),
    .fs_fill_slot    (fs_fill_slot),
    .fs_fill_data    (fs_fill_data),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_ready       (pix_ready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (18'd0),
    .scan_out        (scan_out)
  );

  // HOST AND FIELD STORE
  logic        armed = 1'b0;
  logic [15:0] field_seed = 16'd0;
  int          source_width = 0;
  int          source_height = 0;

  ahb_master u_host (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  fs_model u_store (
    .clk           (clk),
    .cycle         (cycle),
    .enable        (armed),
    .seed          (field_seed),
    .source_width  (source_width),
    .source_height (source_height),
    .fs_req_valid  (fs_req_valid),
    .fs_req_slot   (fs_req_slot),
    .fs_req_y      (fs_req_y),
    .fs_req_x      (fs_req_x),
    .fs_req_flush  (fs_req_flush),
    .fs_fill_valid (fs_fill_valid),
    .fs_fill_slot  (fs_fill_slot),
    .fs_fill_data  (fs_fill_data)
  );

  // PROBES

  // Bank b of lane i is entry 4 i + b. The generated include drives these
  // from the netlists' own pins: every bank's memory enable, write enable,
  // address and low 48 data bits, and the issue register's pixel flag.
  wire              issue_pixel;
  wire [15:0]       bank_enable;
  wire [15:0]       bank_write;
  wire [15:0][7:0]  bank_address;
  wire [15:0][47:0] bank_data;

  `include "latency_probes.svh"

  // CASE
  string cases = "tests/cases";
  string case_name = "identity";
  logic [35:0] config_word [0:1023];
  logic [47:0] expected_pixel [0:65535];
  int width;
  int lines;
  int fill_latency = 3;
  int pixel_latency = 11;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %.1f ns: %s", $realtime, message);
    end
  endtask

  // FILL LATENCY

  // Each beat that the west port registers at edge E is expected in every
  // lane at E + 3, in the bank and at the address of its word of the tile.
  typedef struct {
    int unsigned edge_index;
    int          bank;
    logic [7:0]  address;
    logic [47:0] data;
  } write_t;

  typedef struct {
    logic [5:0] slot;
    logic [1:0] row;
  } request_t;

  request_t requests [$];
  write_t   expected_writes [4][$];
  int       word = 0;
  int       beats = 0;
  int       writes_checked = 0;

  // Inputs change 1 ns after a rising edge and registers after it, so the
  // values at the falling edge are those that the next rising edge samples.
  always @(negedge clk) begin
    request_t request;
    write_t   expected;
    int       writing;
    int       written_bank;
    if (armed && fs_req_flush === 1'b0) begin
      if (fs_req_valid === 1'b1) begin
        request.slot = fs_req_slot;
        request.row = fs_req_y[1:0];
        requests.push_back(request);
      end
      if (fs_fill_valid === 1'b1) begin
        if (requests.size() == 0) begin
          fail("a fill beat with no request outstanding");
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            expected.edge_index = edge_index + 1;
            expected.bank = (requests[0].row + word) % 4;
            expected.address = {requests[0].slot, 2'(word >> 2)};
            expected.data = fs_fill_data[48 * lane +: 48];
            expected_writes[lane].push_back(expected);
          end
          beats++;
          word++;
          if (word == 16) begin
            word = 0;
            void'(requests.pop_front());
          end
        end
      end
    end

    for (int lane = 0; lane < 4 && armed; lane++) begin
      writing = 0;
      written_bank = -1;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_enable[4 * lane + bank] !== 1'b0 && bank_write[4 * lane + bank] !== 1'b0) begin
          writing++;
          written_bank = bank;
        end
      end
      if (expected_writes[lane].size() > 0 &&
          expected_writes[lane][0].edge_index + fill_latency == edge_index + 1) begin
        expected = expected_writes[lane].pop_front();
        if (writing != 1 || written_bank != expected.bank) begin
          fail($sformatf("lane %0d: beat registered at edge %0d not written in bank %0d at edge %0d (%0d banks written)",
                         lane, expected.edge_index, expected.bank, edge_index + 1, writing));
        end else if (bank_address[4 * lane + written_bank] !== expected.address ||
                     bank_data[4 * lane + written_bank] !== expected.data) begin
          fail($sformatf("lane %0d bank %0d at edge %0d: address %02h data %012h, expected %02h %012h",
                         lane, written_bank, edge_index + 1, bank_address[4 * lane + written_bank],
                         bank_data[4 * lane + written_bank], expected.address, expected.data));
        end else begin
          writes_checked++;
        end
      end else if (writing != 0) begin
        fail($sformatf("lane %0d writes bank %0d at edge %0d, when no beat is due", lane, written_bank, edge_index + 1));
      end
    end
  end

  // PIXEL LATENCY

  // A pixel command that leaves the head register at edge p sets the issue
  // register's pixel flag at p, and its pixel is presented from edge p + 11.
  int unsigned issue_edges [$];
  int          pixels = 0;

  always @(negedge clk) begin
    int unsigned issued;
    if (armed) begin
      if (issue_pixel === 1'b1) begin
        issue_edges.push_back(edge_index);
      end else if (issue_pixel !== 1'b0 && rst_n === 1'b1 && edge_index > 40) begin
        fail("the issue register's pixel flag is unknown");
      end
      if (pix_valid === 1'b1) begin
        if (issue_edges.size() == 0) begin
          fail($sformatf("pixel presented at edge %0d with no pixel command issued", edge_index));
        end else begin
          issued = issue_edges.pop_front();
          if (edge_index != issued + pixel_latency) begin
            fail($sformatf("pixel %0d issued at edge %0d presented from edge %0d, %0d edges later",
                           pixels, issued, edge_index, edge_index - issued));
          end
          if (pix_data !== expected_pixel[pixels]) begin
            fail($sformatf("pixel %0d is %012h, expected %012h", pixels, pix_data, expected_pixel[pixels]));
          end
        end
        pixels++;
      end
    end
  end

  // HOST SEQUENCE

  task automatic load_case();
    for (int i = 0; i < 1024; i++) begin
      config_word[i] = {4'h8, 32'd0};
    end
    $readmemh({cases, "/", case_name, ".cfg.hex"}, config_word);
    $readmemh({cases, "/", case_name, ".pix.hex"}, expected_pixel);
    width = config_word[0][31:0];
    lines = config_word[1][31:0];
    source_width = config_word[7][31:0];
    source_height = config_word[8][31:0];
    field_seed = config_word[10][31:16];
    if (config_word[927][35] || width < 1 || lines < 1 || width * lines > 4096) begin
      fail($sformatf("case %s could not be read", case_name));
    end
  endtask

  task automatic start_up();
    logic [31:0] data;
    int polls;
    repeat (6) @(posedge clk);
    u_host.sync();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge clk);
    armed = 1'b1;
    repeat (6) @(posedge hclk);
    u_host.sync();
    hresetn = 1'b1;
    rst_n = 1'b1;
    data = 32'd1;
    polls = 0;
    while (data[0] !== 1'b0 && polls < 40) begin
      u_host.read(STATUS, data);
      polls++;
    end
    if (data[0] !== 1'b0) begin
      fail("STATUS.CORE_RESET does not clear");
    end
  endtask

  task automatic program_case();
    u_host.write(CONTROL, {30'd0, config_word[6][0], 1'b1});
    u_host.write(SIZE, {5'd0, config_word[1][10:0], 5'd0, config_word[0][10:0]});
    u_host.write(PATCH, {16'd0, config_word[3][7:0], config_word[2][7:0]});
    u_host.write(USTEP, {8'd0, config_word[4][23:0]});
    u_host.write(VSTEP, {8'd0, config_word[5][23:0]});
    for (int n = 0; n < 228; n++) begin
      u_host.write(12'h800 + 12'(8 * n), {8'd0, config_word[16 + 2 * n][23:0]});
      u_host.write(12'h804 + 12'(8 * n), {8'd0, config_word[17 + 2 * n][23:0]});
    end
    u_host.write(COMMIT, 32'd1);
  endtask

  // rt_field_start is sampled at the edge after it is driven, like every input
  task automatic start_field();
    @(posedge clk);
    #1;
    rt_field_start = 1'b1;
    rt_field_parity = config_word[10][0];
    rt_line_start = 1'b1;
    @(posedge clk);
    #1;
    rt_field_start = 1'b0;
    rt_line_start = 1'b0;
  endtask

  // MAIN
  initial begin
    logic [31:0] drops;
    int waited;
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("fill_latency=%d", fill_latency));
    void'($value$plusargs("pixel_latency=%d", pixel_latency));
    load_case();
    start_up();
    program_case();
    start_field();

    waited = 0;
    while (pixels < width * lines && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    u_host.read(DROP_COUNT, drops);

    if (pixels != width * lines) begin
      fail($sformatf("%0d of %0d pixels presented", pixels, width * lines));
    end
    if (issue_edges.size() != 0) begin
      fail($sformatf("%0d pixel commands issued without a pixel", issue_edges.size()));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (expected_writes[lane].size() != 0) begin
        fail($sformatf("lane %0d: %0d beats never written", lane, expected_writes[lane].size()));
      end
    end
    if (beats == 0 || writes_checked != 4 * beats) begin
      fail($sformatf("%0d bank writes checked for %0d beats", writes_checked, beats));
    end
    if (drops[15:0] !== 16'd0) begin
      fail($sformatf("DROP_COUNT reads %0d", drops[15:0]));
    end

    $display("LATENCY fill: %0d beats, each looked for in all four lanes' banks at E + %0d", beats, fill_latency);
    $display("LATENCY pixel: %0d pixels, each looked for at the east port at p + %0d", pixels, pixel_latency);
    $display("RESULT %0d errors (host %0d, field store %0d)", errors + u_host.errors + u_store.errors, u_host.errors,
             u_store.errors);
    if (errors + u_host.errors + u_store.errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
      $fatal(1, "%0d latency checks failed", errors + u_host.errors + u_store.errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000.0;
    fail("watchdog: not finished after 2 ms");
    $display("LATENCY FAIL");
    $fatal(1, "watchdog");
  end

endmodule
