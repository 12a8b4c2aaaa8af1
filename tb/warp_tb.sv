`timescale 1ns/1ps

module warp_tb;

  // REGISTER MAP
  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] CONTROL       = 12'h010;
  localparam logic [11:0] SIZE          = 12'h014;
  localparam logic [11:0] PATCH         = 12'h018;
  localparam logic [11:0] USTEP         = 12'h01C;
  localparam logic [11:0] VSTEP         = 12'h020;
  localparam logic [11:0] COMMIT        = 12'h024;
  localparam logic [11:0] CORE_STATUS   = 12'h028;
  localparam logic [11:0] OVERRUN_COUNT = 12'h02C;
  localparam logic [11:0] DROP_COUNT    = 12'h030;
  localparam logic [11:0] LINE_COUNT    = 12'h034;
  localparam logic [31:0] ID_VALUE      = 32'h5752_0001;

  // CLOCKS AND RESETS
  real clk_period = 7.2727;
  real hclk_half = 10.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  int unsigned cycle = 0;

  // clk_run low stops clk at its next falling edge
  logic clk_run = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      if (clk_run || clk) begin
        clk = ~clk;
      end
    end
  end

  // hclk starts at a random phase, as the two clocks are asynchronous
  initial begin
    #(1.0 + $urandom_range(0, 15000) / 1000.0);
    forever #(hclk_half) hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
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
  logic         rt_field_start;
  logic         rt_field_parity;
  logic         rt_line_start;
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
  logic         pix_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in = 18'd0;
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH COMPONENTS
  logic        armed = 1'b0;
  int          field_index;
  logic [15:0] field_seed;
  bit          field_pixels;
  int          field_number;
  int          width = 1;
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

  raster_gen u_raster (
    .clk             (clk),
    .cycle           (cycle),
    .rt_field_start  (rt_field_start),
    .rt_field_parity (rt_field_parity),
    .rt_line_start   (rt_line_start),
    .field_index     (field_index),
    .field_seed      (field_seed),
    .field_pixels    (field_pixels),
    .field_number    (field_number)
  );

  fs_model u_store (
    .clk           (clk),
    .cycle         (cycle),
    .enable        (armed),
    .seed          (field_seed),
    .field_number  (field_number),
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

  scoreboard u_score (
    .clk            (clk),
    .cycle          (cycle),
    .enable         (armed),
    .rst_n          (rst_n),
    .width          (width),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_ready      (pix_ready),
    .rt_field_start (rt_field_start),
    .field_index    (field_index),
    .field_pixels   (field_pixels)
  );

  // CASE
  string test;
  string cases;
  logic [35:0] config_word [0:1023];
  int lines;
  int patch_width;
  int patch_height;
  int ustep;
  int vstep;
  int interlace;
  int fields;
  logic [31:0] field_word [0:3];
  logic [3:0]  held_mask;              // fields that read more than 64 tiles before the delay FIFO fills
  logic [23:0] grid_x [0:1][0:227];
  logic [23:0] grid_y [0:1][0:227];
  int line_period = 48;

  int errors = 0;
  int unsigned field_target = 0;
  int unsigned bus_reset_release = 0;   // first hclk edge that sees hresetn high
  int unsigned core_rise_edge = 0;      // first hclk edge after rst_n rose

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %.1f ns %s: %s", $realtime, test, message);
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_host.errors + u_store.errors + u_score.errors;
    $write("RESULT %s: %0d pixels checked, %0d requests (%0d repeated in a field), ", test, u_score.transfers,
           u_store.requests, u_store.repeats);
    $display("%0d beats, at most %0d outstanding, %0d misses", u_store.beats, u_store.max_outstanding, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;

    // The caller must not go on printing while the simulator ends
    wait (1'b0);
  endtask

  task automatic load_case(input string name);
    string path;
    path = {cases, "/", name, ".cfg.hex"};
    for (int i = 0; i < 1024; i++) begin
      config_word[i] = {4'h8, 32'd0};
    end
    $readmemh(path, config_word);
    if (config_word[927][35] || !config_word[928][35]) begin
      fail($sformatf("%s does not hold exactly 928 words", path));
    end
    width = config_word[0][31:0];
    lines = config_word[1][31:0];
    patch_width = config_word[2][31:0];
    patch_height = config_word[3][31:0];
    ustep = config_word[4][31:0];
    vstep = config_word[5][31:0];
    interlace = config_word[6][31:0];
    source_width = config_word[7][31:0];
    source_height = config_word[8][31:0];
    fields = config_word[9][31:0];
    for (int f = 0; f < 4; f++) begin
      field_word[f] = config_word[10 + f][31:0];
    end
    held_mask = config_word[14][3:0];
    for (int g = 0; g < 2; g++) begin
      for (int n = 0; n < 228; n++) begin
        grid_x[g][n] = config_word[16 + 456 * g + 2 * n][23:0];
        grid_y[g][n] = config_word[17 + 456 * g + 2 * n][23:0];
      end
    end
    if (width < 1 || width > 1920 || lines < 1 || lines > 1080 || fields < 1 || fields > 4) begin
      fail($sformatf("%s: size %0d x %0d with %0d fields is out of range", path, width, lines, fields));
      finish_run();
    end
    u_score.load({cases, "/", name, ".pix.hex"}, width * lines, fields);
    $display("CASE %s: %0d x %0d, patch %0d x %0d, interlace %0d, source %0d x %0d, %0d fields",
             name, width, lines, patch_width, patch_height, interlace, source_width, source_height, fields);
  endtask

  // HOST SEQUENCES
  task automatic wait_core_ready(input int limit = 40);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'd1;
    while (data[0] !== 1'b0 && polls < limit) begin
      u_host.read(STATUS, data);
      polls++;
    end
    if (data[0] !== 1'b0) begin
      fail("STATUS.CORE_RESET does not clear");
    end
  endtask

  // Both resets start high and then fall, so that every register sees a falling reset edge. A reset that is
  // already low at time 0 makes no edge in a two-state simulation, and a register whose clock is gated off
  // during reset would keep its random start value there.
  task automatic start_up();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (6) @(posedge clk);
    u_host.sync();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk);
    armed = 1'b1;
    repeat (6) @(posedge hclk);
    u_host.sync();
    hresetn = 1'b1;
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic program_registers();
    u_host.write(CONTROL, {30'd0, interlace[0], 1'b1});
    u_host.write(SIZE, {5'd0, lines[10:0], 5'd0, width[10:0]});
    u_host.write(PATCH, {16'd0, patch_height[7:0], patch_width[7:0]});
    u_host.write(USTEP, {8'd0, ustep[23:0]});
    u_host.write(VSTEP, {8'd0, vstep[23:0]});
  endtask

  task automatic check_registers();
    u_host.read_check(CONTROL, {30'd0, interlace[0], 1'b1}, 32'h0000_0003, "CONTROL");
    u_host.read_check(SIZE, {5'd0, lines[10:0], 5'd0, width[10:0]}, 32'h07FF_07FF, "SIZE");
    u_host.read_check(PATCH, {16'd0, patch_height[7:0], patch_width[7:0]}, 32'h0000_FFFF, "PATCH");
    u_host.read_check(USTEP, {8'd0, ustep[23:0]}, 32'h00FF_FFFF, "USTEP");
    u_host.read_check(VSTEP, {8'd0, vstep[23:0]}, 32'h00FF_FFFF, "VSTEP");
  endtask

  // Bits 31:24 of a grid write are ignored, so junk there must read back as zero
  task automatic write_grid(input int g, input bit junk_high = 0);
    for (int n = 0; n < 228; n++) begin
      u_host.write(12'h800 + 12'(8 * n), {junk_high ? 8'($urandom) : 8'd0, grid_x[g][n]});
      u_host.write(12'h804 + 12'(8 * n), {junk_high ? 8'($urandom) : 8'd0, grid_y[g][n]});
    end
  endtask

  task automatic check_grid(input int g);
    for (int n = 0; n < 228; n++) begin
      u_host.read_check(12'h800 + 12'(8 * n), {8'd0, grid_x[g][n]}, 32'hFFFF_FFFF, $sformatf("GRID_X[%0d]", n));
      u_host.read_check(12'h804 + 12'(8 * n), {8'd0, grid_y[g][n]}, 32'hFFFF_FFFF, $sformatf("GRID_Y[%0d]", n));
    end
  endtask

  task automatic commit();
    u_host.write(COMMIT, 32'd1);
    u_host.read_check(COMMIT, 32'd1, 32'd1, "COMMIT pending after the commit write");
  endtask

  task automatic wait_commit_taken();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'd2;
    while (data[1] !== 1'b0 && polls < 400) begin
      u_host.read(STATUS, data);
      polls++;
    end
    if (data[1] !== 1'b0) begin
      fail("STATUS.COMMIT_PENDING does not clear after the field start");
    end
    u_host.read_check(COMMIT, 32'd0, 32'd1, "COMMIT pending after the swap");
  endtask

  task automatic read_front(output bit front);
    logic [31:0] data;
    u_host.read(CORE_STATUS, data);
    front = data[2];
  endtask

  // FIELDS
  task automatic start_field(input int f, input bit pixels = 1, input int at_cycle = -1, input int line_count = -1);
    field_target = u_score.field_sequence + 1;
    u_raster.start_field(f, field_word[f][0], field_word[f][31:16], line_count < 0 ? lines : line_count,
                         line_count < 0 ? line_period : 2, pixels, at_cycle);
    for (int i = 0; i < 8 && u_score.field_sequence != field_target; i++) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_field_done(input int limit);
    int waited;
    waited = 0;
    while (!(u_score.field_sequence == field_target && u_score.done) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("field %0d not complete after %0d cycles: %0d of %0d pixels", u_score.current, limit,
                     u_score.count, u_score.field_size));
    end
  endtask

  task automatic wait_quiet(input int quiet, input int limit);
    int waited;
    int unsigned since;
    int unsigned last;
    waited = 0;
    since = cycle;
    forever begin
      @(posedge clk);
      waited++;
      last = u_store.last_event_cycle > u_score.last_valid ? u_store.last_event_cycle : u_score.last_valid;
      last = last > since ? last : since;
      if (cycle - last >= quiet || u_score.done || waited >= limit) begin
        break;
      end
    end
    if (waited >= limit) begin
      fail("the engine does not come to rest");
    end
  endtask

  // PIXEL READY
  int ready_percent = 100;
  int stall_per_mille = 0;
  int stall_left = 0;

  // Changes 1 ns after the edge, like every input the bench drives
  always @(posedge clk) begin
    #1;
    if (stall_left > 0) begin
      stall_left--;
      pix_ready = 1'b0;
    end else if (stall_per_mille > 0 && $urandom_range(0, 999) < stall_per_mille) begin
      stall_left = $urandom_range(30, 200);
      pix_ready = 1'b0;
    end else begin
      pix_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  // RESETS
  // rst_n falls at a random point of the clk cycle and rises 1 ns after a clk edge, once 8 clk and 3 hclk edges saw
  // it low. rise_cycle is the index of the first clk edge after the rise.
  task automatic pulse_core_reset(output int unsigned rise_cycle);
    int clk_edges;
    int hclk_edges;
    clk_edges = 0;
    hclk_edges = 0;
    #($urandom_range(200, 3000) / 1000.0);
    rst_n = 1'b0;
    fork
      begin
        while (hclk_edges < 3) begin
          @(posedge hclk);
          hclk_edges++;
        end
      end
      begin
        while (clk_edges < 8 || hclk_edges < 3) begin
          @(posedge clk);
          clk_edges++;
        end
      end
    join
    #1;
    rst_n = 1'b1;
    rise_cycle = cycle;
    core_rise_edge = u_host.edge_count;
  endtask

  // hresetn changes just after an hclk edge, as the fabric releases it synchronously: low for 4 edges, then high.
  // bus_reset_release is the index of the first edge that sees it high.
  task automatic pulse_bus_reset();
    u_host.sync();
    hresetn = 1'b0;
    u_host.idle();
    repeat (4) @(posedge hclk);
    u_host.sync();
    hresetn = 1'b1;
    bus_reset_release = u_host.edge_count;
  endtask

  // Both resets together for the longer minimum, 4 hclk edges unless 8 clk cycles need more; released at an hclk edge
  task automatic pulse_both_resets();
    int hclk_edges;
    int clk_edges;
    hclk_edges = int'($ceil(8.0 * clk_period / (2.0 * hclk_half))) + 1;
    hclk_edges = hclk_edges < 4 ? 4 : hclk_edges;
    clk_edges = 0;
    u_host.sync();
    hresetn = 1'b0;
    rst_n = 1'b0;
    u_host.idle();
    fork
      begin
        repeat (hclk_edges) @(posedge hclk);
      end
      begin
        repeat (8) begin
          @(posedge clk);
          clk_edges++;
        end
      end
    join_any
    if (clk_edges < 8) begin
      fail("both resets shorter than 8 clk edges");
    end
    u_host.sync();
    hresetn = 1'b1;
    rst_n = 1'b1;
    bus_reset_release = u_host.edge_count;
  endtask

  // In test mode rst_n reaches every core and lane register directly, so a pulse with clk stopped must clear
  // the engine in mid-field. The bench components are cleared at the last edge before the stop.
  task automatic test_mode_reset();
    armed = 1'b0;
    @(posedge clk);
    #1;
    clk_run = 1'b0;
    wait (clk == 1'b0);
    #(clk_period);
    test_mode = 1'b1;
    #(clk_period);
    rst_n = 1'b0;
    #(clk_period);
    if (pix_valid !== 1'b0 || fs_req_valid !== 1'b0 || fs_req_flush !== 1'b1) begin
      fail("test mode: rst_n with clk stopped did not clear pix_valid and fs_req_valid and raise fs_req_flush");
    end
    rst_n = 1'b1;
    #(clk_period);
    armed = 1'b1;
    clk_run = 1'b1;
    core_rise_edge = u_host.edge_count;
  endtask

  // From a random start the core's reset synchronizer and the lanes' reset register can start low and
  // reset the core by themselves at the first edges. Test mode keeps them off the reset path until they
  // have loaded 1, so that the core keeps its random state until the bench resets it.
  task automatic random_start();
    rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    test_mode = 1'b0;
    repeat ($urandom_range(2, 9)) @(posedge clk);
  endtask

  // The first transfer after hresetn has its address phase at the first edge with hresetn high
  task automatic first_access_after_bus_reset();
    logic [31:0] data;
    u_host.read(ID, data);
    if (u_host.address_edge != bus_reset_release) begin
      fail("the first access after hresetn was not placed in the first cycle");
    end
    if (data !== ID_VALUE || u_host.waits != 0) begin
      fail($sformatf("first read of ID after hresetn gave %08h with %0d wait states", data, u_host.waits));
    end
  endtask

  // CORE_RESET must read 0 once 4 hclk edges have passed after the resets end (first_edge is the first of them),
  // and the access that follows must be taken. A read addressed at the fourth edge may still show the old value.
  task automatic check_core_ready_after(input int unsigned first_edge, input logic [11:0] address,
                                        input logic [31:0] expected, input string name);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'd1;
    while (data[0] !== 1'b0 && polls < 20) begin
      u_host.read(STATUS, data);
      polls++;
      if (data[0] !== 1'b0 && u_host.address_edge >= first_edge + 4) begin
        fail($sformatf("STATUS.CORE_RESET still set at the hclk edge %0d after the resets ended",
                       u_host.address_edge - first_edge + 1));
        break;
      end
    end
    u_host.read_check(address, expected, 32'hFFFF_FFFF, {name, " in the first access after CORE_RESET cleared"});
  endtask

  // rst_n clears the counters, the staged and the active registers, so a field start before the first commit
  // sends no request and renders nothing
  task automatic check_reset_state();
    int requests;
    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_000B, "CORE_STATUS after reset");
    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after reset");
    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after reset");
    u_host.read_check(LINE_COUNT, 32'd0, 32'h0000_07FF, "LINE_COUNT after reset");
    u_host.read_check(CONTROL, 32'd0, 32'h0000_0003, "CONTROL after reset");
    u_host.read_check(SIZE, 32'd0, 32'h07FF_07FF, "SIZE after reset");
    u_host.read_check(PATCH, 32'd0, 32'h0000_FFFF, "PATCH after reset");
    u_host.read_check(USTEP, 32'd0, 32'h00FF_FFFF, "USTEP after reset");
    u_host.read_check(VSTEP, 32'd0, 32'h00FF_FFFF, "VSTEP after reset");
    requests = u_store.requests;
    start_field(0, 0);
    repeat (2000) @(posedge clk);
    if (u_store.requests != requests) begin
      fail("a field start before the first commit sent requests");
    end
    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_000B, "CORE_STATUS after a field start before the first commit");
    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after a field start before the first commit");
  endtask

  // CASE CHECKS
  task automatic check_identity_premise();
    logic [47:0] source;
    int bad;
    bad = 0;
    for (int l = 0; l < lines; l++) begin
      for (int x = 0; x < width; x++) begin
        for (int comp = 0; comp < 4; comp++) begin
          source[47 - 12 * comp -: 12] = u_store.texel(x + 8, l + 8, comp, field_word[0][31:16]);
        end
        if (source !== u_score.pixel(0, l * width + x)) begin
          bad++;
        end
      end
    end
    if (bad > 0) begin
      fail($sformatf("identity case: %0d pixels are not the source texels at (x + 8, y + 8)", bad));
    end
  endtask

  // RUNS
  task automatic run_identity();
    load_case("identity");
    start_up();

    // register map
    u_host.read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    if (u_host.waits != 0) begin
      fail("ID read took wait states");
    end
    u_host.read_check(STATUS, 32'd0, 32'h0000_0003, "STATUS after reset");
    if (u_host.waits != 0) begin
      fail("STATUS read took wait states");
    end
    check_reset_state();
    u_host.read_check(12'h040, 32'd0, 32'hFFFF_FFFF, "unmapped address 0x040");
    u_host.write(12'h040, 32'hA5A5_5A5A);
    u_host.read_check(12'h040, 32'd0, 32'hFFFF_FFFF, "unmapped address 0x040 after a write");
    u_host.read_check(12'h7F0, 32'd0, 32'hFFFF_FFFF, "unmapped address 0x7F0");
    program_registers();
    check_registers();
    check_size_errors();
    check_registers();

    // grid, with junk in the ignored bits, and the unrendered points 228 to 255
    write_grid(0, 1);
    for (int n = 228; n < 256; n++) begin
      u_host.write(12'h800 + 12'(8 * n), 32'h00A0_0000 + n);
      u_host.write(12'h804 + 12'(8 * n), 32'h0050_0000 + n);
    end
    check_grid(0);
    for (int n = 228; n < 256; n++) begin
      u_host.read_check(12'h800 + 12'(8 * n), 32'h00A0_0000 + n, 32'hFFFF_FFFF, $sformatf("GRID_X[%0d]", n));
      u_host.read_check(12'h804 + 12'(8 * n), 32'h0050_0000 + n, 32'hFFFF_FFFF, $sformatf("GRID_Y[%0d]", n));
    end

    commit();
    start_field(0);
    wait_field_done(40000);
    repeat (lines * line_period) @(posedge clk);
    u_host.read_check(LINE_COUNT, lines, 32'h0000_07FF, "LINE_COUNT after the field");
    u_raster.line_pulses_only(2100 - lines);
    u_host.read_check(LINE_COUNT, 32'd2047, 32'h0000_07FF, "LINE_COUNT after 2100 line starts");
    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_0009, "CORE_STATUS after the field");
    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT");
    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT");
    check_identity_premise();
  endtask

  // Transfers of other sizes are answered ERROR and change nothing
  task automatic check_size_errors();
    logic [31:0] ignored;
    bit error;
    int refused;
    refused = 0;
    u_host.transfer(1'b1, CONTROL, 32'd0, 3'd0, ignored, error);
    refused += error;
    u_host.transfer(1'b1, SIZE, 32'hFFFF_FFFF, 3'd1, ignored, error);
    refused += error;
    u_host.transfer(1'b0, ID, 32'd0, 3'd1, ignored, error);
    refused += error;
    if (refused != 3) begin
      fail("a byte or halfword transfer was not answered ERROR");
    end
  endtask

  task automatic run_workload();
    real rate;
    load_case("workload");
    start_up();
    program_registers();
    write_grid(0);
    commit();
    start_field(0);
    wait_field_done(200000);
    rate = real'(u_score.count) / real'(u_score.last_transfer - u_score.start_edge);
    $display("workload: %0d pixels in %0d cycles from the field start edge", u_score.count,
             u_score.last_transfer - u_score.start_edge);
    $display("FIGURE pixels_per_cycle %.4f", rate);
  endtask

  task automatic run_random(input string name);
    real rate;
    int grid;
    load_case(name);
    start_up();
    if (name == "steep") begin
      ready_percent = 100;
    end else begin
      u_store.configure(60, 200, 25, 1);
      ready_percent = 90;
    end
    program_registers();
    grid = field_word[0][1];
    write_grid(grid);
    commit();
    for (int f = 0; f < fields; f++) begin
      // a field on the other grid is written into the back buffer and committed for its start
      if (f > 0 && field_word[f][1] != grid) begin
        grid = field_word[f][1];
        write_grid(grid);
        commit();
      end
      if (held_mask[f]) begin
        check_all_slots(f);
      end else begin
        start_field(f);
      end
      wait_field_done(200000);
    end
    rate = real'(u_score.count) / real'(u_score.last_transfer - u_score.start_edge);
    $display("%s: %.4f pixels a cycle in the last field", name, rate);
    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT");
  endtask

  // After a complete field every slot is free: the commands have released their references and the window
  // rows give theirs up at F. A field that reads more than 64 tiles before the delay FIFO fills must then
  // have a request outstanding on every slot while the field store holds back every beat. A reference
  // that is lost or taken twice keeps a slot out of use and leaves fewer.
  task automatic check_all_slots(input int f);
    int requests;
    requests = u_store.requests;
    u_store.hold = 1;
    u_store.release_budget = 0;
    start_field(f);
    while (cycle - u_store.last_event_cycle < 400 || u_store.requests == requests) begin
      @(posedge clk);
    end
    $display("%s: %0d requests outstanding at rest with every beat held back", test, u_store.outstanding);
    if (u_store.outstanding != 64 || u_store.requests - requests != 64) begin
      fail($sformatf("field %0d: %0d requests outstanding and %0d sent with every beat held back, expected 64",
                     f, u_store.outstanding, u_store.requests - requests));
    end
    u_store.hold = 0;
  endtask

  task automatic run_backpressure();
    load_case("small");
    start_up();
    u_store.configure(120, 40, 10, 0);
    program_registers();
    write_grid(0);
    commit();

    // random ready with long stalls, so the output FIFO fills
    ready_percent = 50;
    stall_per_mille = 8;
    start_field(0);
    wait_field_done(100000);

    // ready on every other cycle, after a stall at the start
    ready_percent = 0;
    stall_per_mille = 0;
    start_field(1);
    repeat (600) @(posedge clk);
    ready_percent = 50;
    wait_field_done(100000);
    ready_percent = 100;
    start_field(0);
    wait_field_done(100000);

    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after complete fields");
    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_0008, "OVERRUN after complete fields");
    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT");
  endtask

  // The head command leaves 4 edges after the last beat of the last tile it waited for, and its pixel is presented
  // from 11 edges later, so the keyer takes it at E + 16. A line's first pixel may follow up to three fetch-only
  // commands of its jump, each one edge behind the one before.
  task automatic run_latency();
    int releases;
    int exact;
    int first_of_line;
    int delay;
    int index;
    int burst;
    load_case("identity");
    check_identity_premise();
    start_up();
    program_registers();
    write_grid(0);
    commit();
    u_store.hold = 1;
    u_store.release_budget = 0;
    start_field(0);
    releases = 0;
    exact = 0;
    first_of_line = 0;
    while (!u_score.done && errors == 0) begin
      wait_quiet(256, 20000);
      if (u_score.done) begin
        break;
      end
      if (u_store.queue.size() == 0) begin
        fail("the engine stopped with no request left to answer");
        break;
      end
      u_score.mark_hit = 0;
      burst = u_store.bursts_done;
      u_store.release_budget = 1;
      while (u_store.bursts_done == burst) begin
        @(posedge clk);
      end
      repeat (40) @(posedge clk);
      releases++;
      if (u_score.mark_hit) begin
        delay = int'(u_score.mark_cycle) - int'(u_store.burst_end_cycle);
        index = u_score.mark_index % width;
        if (index != 0 && delay != 16) begin
          fail($sformatf("pixel %0d of line %0d taken %0d edges after the last beat, expected 16", index,
                         u_score.mark_index / width, delay));
        end else if (index == 0 && (delay < 16 || delay > 19)) begin
          fail($sformatf("first pixel of line %0d taken %0d edges after the last beat, expected 16 to 19",
                         u_score.mark_index / width, delay));
        end
        if (index != 0) begin
          exact++;
        end else begin
          first_of_line++;
        end
      end
    end
    u_store.hold = 0;
    wait_field_done(20000);
    $display("latency: %0d releases, %0d pixels at exactly E + 16, %0d first pixels of a line", releases, exact,
             first_of_line);
    if (exact == 0) begin
      fail("no release ended with a mid-line pixel, so the fixed latency was not checked");
    end
  endtask

  task automatic commit_window_checks(input int g);
    logic [31:0] data;
    int polls;
    u_host.read_check(COMMIT, 32'd1, 32'd1, "COMMIT pending");
    polls = 0;
    data = 32'd0;
    while (data[1] !== 1'b1 && polls < 20) begin
      u_host.read(STATUS, data);
      polls++;
    end
    if (data[1] !== 1'b1) begin
      fail("STATUS.COMMIT_PENDING does not rise after the commit");
    end
    u_host.write(12'h800 + 12'(8 * 7), 32'h0012_3456, 1'b1);
    u_host.write(12'h804 + 12'(8 * 7), 32'h0065_4321, 1'b1);
    u_host.write(12'h800 + 12'(8 * 240), 32'h0011_1111, 1'b1);
    u_host.read_check(12'h800 + 12'(8 * 7), {8'd0, grid_x[g][7]}, 32'hFFFF_FFFF, "GRID_X[7] after a refused write");
    u_host.read_check(12'h804 + 12'(8 * 7), {8'd0, grid_y[g][7]}, 32'hFFFF_FFFF, "GRID_Y[7] after a refused write");
    u_host.write(SIZE, 32'h0001_0001, 1'b1);
    u_host.write(CONTROL, 32'd0, 1'b1);
    u_host.write(USTEP, 32'd1, 1'b1);
    check_registers();
    u_host.write(COMMIT, 32'd1);
  endtask

  task automatic run_swap();
    bit front;
    bit front_before;
    load_case("swap");
    start_up();
    read_front(front_before);
    program_registers();
    write_grid(0);
    commit();
    commit_window_checks(0);

    start_field(0);
    wait_commit_taken();
    read_front(front);
    if (front == front_before) begin
      fail("the front grid buffer did not change at the first field start");
    end

    // next grid into the back buffer while field 0 renders
    write_grid(1);
    check_grid(1);
    commit();
    commit_window_checks(1);
    wait_field_done(60000);
    start_field(1);
    wait_commit_taken();
    read_front(front);
    if (front != front_before) begin
      fail("the front grid buffer did not change at the second field start");
    end

    // back buffer holds the old front, and junk written there must not touch field 1
    check_grid(0);
    for (int n = 0; n < 40; n++) begin
      u_host.write(12'h800 + 12'(8 * n), 32'($urandom));
    end
    wait_field_done(60000);

    // no commit, so no swap
    start_field(1);
    wait_field_done(60000);
    read_front(front);
    if (front != front_before) begin
      fail("the front grid buffer changed at a field start without a commit");
    end

    commit_against_field_start();
  endtask

  // One commit write swaps the buffers exactly once, at F if the write was taken before F and at the next
  // field start otherwise. The field start moves by one clk cycle a trial across the whole write, so it
  // meets every edge at which the core could take the write. The fields have ENABLE = 0 and render nothing.
  task automatic commit_against_field_start();
    logic [31:0] data;
    bit front;
    bit front_before;
    int unsigned base;
    int taken_before;
    int taken_after;

    u_host.write(CONTROL, 32'd0);
    commit();
    start_field(0, 0, -1, 1);
    wait_commit_taken();
    read_front(front_before);
    taken_before = 0;
    taken_after = 0;
    for (int offset = 0; offset < 24; offset++) begin
      u_host.sync();
      base = cycle;
      fork
        u_host.write(COMMIT, 32'd1);
        start_field(0, 0, base + 2 + offset, 1);
      join
      repeat (20) @(posedge clk);
      u_host.read(CORE_STATUS, data);
      front = data[2];
      if (data[0] === 1'b0 && front != front_before) begin
        taken_before++;
      end else if (data[0] === 1'b1 && front == front_before) begin
        taken_after++;
        start_field(0, 0, -1, 1);
        repeat (20) @(posedge clk);
        u_host.read(CORE_STATUS, data);
        front = data[2];
        if (data[0] !== 1'b0 || front == front_before) begin
          fail($sformatf("commit after a field start %0d cycles into its write: CORE_STATUS %08h after the next",
                         offset, data));
        end
      end else begin
        fail($sformatf("a commit with a field start %0d cycles into it left CORE_STATUS %08h, front was %0d",
                       offset, data, front_before));
      end
      front_before = front;
    end
    $display("swap: %0d commits taken at the field start in their write, %0d at the next one", taken_before,
             taken_after);
    if (taken_before == 0 || taken_after == 0) begin
      fail("the field starts did not fall on both sides of the edge that takes the commit");
    end
  endtask

  task automatic run_zoom();
    int differ;
    int repeats;
    load_case("zoom");
    differ = 0;
    for (int i = 0; i < width * lines; i++) begin
      if (u_score.pixel(0, i) !== u_score.pixel(1, i)) begin
        differ++;
      end
    end
    if (fields < 2 || differ == 0) begin
      fail("the zoom case's two fields are equal, so stale cache contents would go unseen");
    end
    start_up();
    u_store.configure(90, 150, 15, 1);
    program_registers();
    write_grid(0);
    commit();
    start_field(0);
    wait_field_done(60000);
    start_field(1);
    wait_field_done(60000);
    start_field(0);
    wait_field_done(60000);

    // VICTIM ORDER
    // On the wide case every tile is looked up again within about 28 lookup edges, and at most about
    // 44 tiles are looked up within 63 edges, so older free slots always remain and no tile may be
    // requested twice in the field.
    u_score.close_field();
    load_case("wide");
    program_registers();
    write_grid(0);
    commit();
    repeats = u_store.repeats;
    start_field(0);
    wait_field_done(60000);
    if (u_store.repeats != repeats) begin
      fail($sformatf("wide case: %0d tiles requested twice in one field", u_store.repeats - repeats));
    end

    // Lines of 640 pixels look a tile up again only after about 44 lookup edges, so a slot whose age
    // runs ahead reaches 63 while its tile is still in use. Slots of rows that left the window are
    // older than that and must go first.
    u_score.close_field();
    load_case("wider");
    program_registers();
    write_grid(0);
    commit();
    repeats = u_store.repeats;
    start_field(0);
    wait_field_done(60000);
    if (u_store.repeats != repeats) begin
      fail($sformatf("wider case: %0d tiles requested twice in one field", u_store.repeats - repeats));
    end
  endtask

  task automatic run_overrun();
    int cut;
    load_case("overrun");
    start_up();
    ready_percent = 90;
    program_registers();
    write_grid(0);
    commit();
    u_score.overrun_allowed = 1;

    // field 1 starts while field 0 is still rendering
    cut = $urandom_range(200, width * lines - 600);
    start_field(0);
    while (u_score.count < cut && !u_score.done) begin
      @(posedge clk);
    end
    u_host.read_check(CORE_STATUS, 32'h0000_0002, 32'h0000_000A, "CORE_STATUS while a field renders");
    start_field(1);
    wait_field_done(100000);
    if (u_score.fields_cut != 1) begin
      fail("field 0 was not cut short");
    end
    $display("overrun: field 0 cut after %0d of %0d pixels", u_score.cut_count, width * lines);
    u_host.read_check(CORE_STATUS, 32'h0000_0008, 32'h0000_0008, "OVERRUN");
    u_host.read_check(OVERRUN_COUNT, 32'd1, 32'h0000_FFFF, "OVERRUN_COUNT");
    u_host.write(OVERRUN_COUNT, 32'd0);
    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after its clearing write");
    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_0008, "OVERRUN after the clearing write");

    // a field start right after another, before any pixel
    start_field(0);
    repeat (12) @(posedge clk);
    start_field(1);
    wait_field_done(100000);
    if (u_score.fields_cut != 2) begin
      fail("the second field 0 was not cut short");
    end
    repeat (100) @(posedge clk);
    u_host.read_check(CORE_STATUS, 32'h0000_0008, 32'h0000_000A, "CORE_STATUS after the last field");
    u_host.read_check(OVERRUN_COUNT, 32'd1, 32'h0000_FFFF, "OVERRUN_COUNT after the second overrun");
  endtask

  task automatic run_edges();
    run_random("edges");
  endtask

  // A grid write with a reset at each hclk edge of the transfer and its handshake. Points 228 to 255 are
  // never rendered, so each sweep point is checked on its own: old value or new value, and y untouched.
  task automatic sweep_grid_write(input int kind, input int first_point);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int length;
    int n;
    int unsigned rise;

    @(posedge hclk);
    u_host.write(12'h800 + 12'(8 * first_point), 32'h0000_1000);
    length = u_host.done_edge - u_host.address_edge;
    for (int k = 0; k <= length + 5; k++) begin
      n = first_point + 1 + k;
      value = {8'd0, 24'($urandom)};
      @(posedge hclk);
      fork
        u_host.transfer(1'b1, 12'h800 + 12'(8 * n), value, 3'd2, data, error);
      join_none
      repeat (1 + k) @(posedge hclk);
      if (kind == 0) begin
        #1;
        pulse_core_reset(rise);
        while (u_host.busy) begin
          @(posedge hclk);
        end
        @(posedge hclk);
        check_core_ready_after(core_rise_edge, ID, ID_VALUE, "ID");
      end else begin
        if (kind == 1) begin
          pulse_bus_reset();
        end else begin
          pulse_both_resets();
        end
        first_access_after_bus_reset();
        check_core_ready_after(bus_reset_release, ID, ID_VALUE, "ID");
      end
      u_host.read(12'h800 + 12'(8 * n), data);
      if (data !== {8'd0, sweep_old_x(n)} && data !== value) begin
        fail($sformatf("GRID_X[%0d] holds %08h after a reset %0d edges into its write of %08h", n, data, k, value));
      end
      u_host.read_check(12'h804 + 12'(8 * n), {8'd0, sweep_old_y(n)}, 32'hFFFF_FFFF,
                        $sformatf("GRID_Y[%0d] after a reset in the write of its x", n));
    end
  endtask

  // Bus resets in the first cycles of a grid write, each asserted at a random point of the hclk cycle, as AHB
  // allows, and after a random number of hclk cycles. With hclk off 20 ns the phase against clk then differs in
  // every trial. The point keeps its last value or takes the new one.
  task automatic bus_reset_trials(input int n, input int trials);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] current;
    bit error;
    int k;
    u_host.read(12'h800 + 12'(8 * n), current);
    for (int t = 0; t < trials; t++) begin
      k = t % 3;
      value = {8'd0, 24'($urandom)};
      repeat ($urandom_range(1, 40)) @(posedge hclk);
      fork
        u_host.transfer(1'b1, 12'h800 + 12'(8 * n), value, 3'd2, data, error);
      join_none
      repeat (2 + k) @(posedge hclk);
      #($urandom_range(100, 19900) / 1000.0);
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      u_host.sync();
      hresetn = 1'b1;
      bus_reset_release = u_host.edge_count;
      first_access_after_bus_reset();
      u_host.read(12'h800 + 12'(8 * n), data);
      if (data !== current && data !== value) begin
        fail($sformatf("GRID_X[%0d] holds %08h after a bus reset in cycle %0d of its write of %08h over %08h", n,
                       data, k, value, current));
      end
      current = data;
      u_host.read_check(12'h804 + 12'(8 * n), {8'd0, sweep_old_y(n)}, 32'hFFFF_FFFF,
                        $sformatf("GRID_Y[%0d] after a bus reset in the write of its x", n));
    end
  endtask

  function automatic logic [23:0] sweep_old_x(input int n);
    return 24'h0A0000 + 24'(n);
  endfunction

  function automatic logic [23:0] sweep_old_y(input int n);
    return 24'h050000 + 24'(n);
  endfunction

  task automatic write_sweep_points();
    for (int n = 228; n < 256; n++) begin
      u_host.write(12'h800 + 12'(8 * n), {8'd0, sweep_old_x(n)});
      u_host.write(12'h804 + 12'(8 * n), {8'd0, sweep_old_y(n)});
    end
  endtask

  // The run starts every register of the design from a random value. hresetn comes first, alone, while the core
  // has had no reset, then rst_n alone, so that each domain leaves its own reset from a random state. Nothing of
  // a domain is judged before its reset has acted.
  task automatic random_start_resets();
    int unsigned rise;
    bit flush_seen [1:24];

    random_start();

    // AHB RESET ALONE
    pulse_bus_reset();
    first_access_after_bus_reset();
    check_core_ready_after(bus_reset_release, ID, ID_VALUE, "ID");

    // CORE RESET ALONE
    fork
      pulse_core_reset(rise);
      begin
        wait (rst_n === 1'b0);
        @(posedge clk);
        armed = 1'b1;
        #1;
        if (pix_valid !== 1'b0 || fs_req_valid !== 1'b0 || fs_req_flush !== 1'b1) begin
          fail("rst_n alone from a random start did not clear pix_valid and fs_req_valid and raise fs_req_flush");
        end
      end
    join
    for (int e = 1; e <= 24; e++) begin
      @(posedge clk);
      flush_seen[e] = fs_req_flush;
    end
    for (int e = 1; e <= 24; e++) begin
      if (flush_seen[e] !== (e <= 18)) begin
        fail($sformatf("random start: fs_req_flush is %b at the edge %0d after rst_n rose, expected %b",
                       flush_seen[e], e, e <= 18));
      end
    end
    check_core_ready_after(core_rise_edge, STATUS, 32'd0, "STATUS");
    check_reset_state();

    // FIRST FIELD
    program_registers();
    write_grid(0);
    write_sweep_points();
    commit();
    start_field(0);
    wait_field_done(60000);
    repeat (100) @(posedge clk);
    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_000B, "CORE_STATUS after the first field from a random start");
    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after the first field from a random start");
    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after the first field from a random start");
  endtask

  task automatic run_resets();
    int unsigned rise;
    int requests;
    int outstanding;
    int burst;
    logic [31:0] data;
    bit flush_seen [0:24];
    bit sweep_done;
    int next;
    int cut;

    // The steep case's commands touch many tiles, so 40 or more are outstanding when the delay FIFO is full
    load_case("steep");

    // RANDOM START, EACH RESET ALONE
    // The first field leaves the steep grid and the sweep points in the buffer that a core reset makes the back
    // buffer again, so both buffers hold them from the next commit on.
    random_start_resets();

    // CORE RESET WITH TILES OUTSTANDING
    program_registers();
    write_grid(0);
    write_sweep_points();
    commit();
    u_store.hold = 1;
    u_store.release_budget = 0;
    requests = u_store.requests;
    start_field(0);
    while (cycle - u_store.last_event_cycle < 300 || u_store.requests == requests) begin
      @(posedge clk);
      if (cycle > 200000) begin
        break;
      end
    end
    outstanding = u_store.outstanding;
    u_store.release_budget = 2;
    burst = u_store.beats;
    while (u_store.beats < burst + 23) begin
      @(posedge clk);
    end
    $display("resets: core reset in a fill burst with %0d requests outstanding", u_store.outstanding);
    if (outstanding < 40) begin
      fail($sformatf("only %0d requests outstanding before the core reset", outstanding));
    end

    // stale beats during the reset are not counted, those while fs_req_flush is high after it are
    fork
      begin
        repeat (2) begin
          @(posedge clk);
          u_store.inject(6'd3);
        end
      end
      pulse_core_reset(rise);
    join
    fork
      begin
        for (int e = 1; e <= 24; e++) begin
          @(posedge clk);
          flush_seen[e] = fs_req_flush;
          if (e >= 4 && e <= 9) begin
            u_store.inject(6'(e));
          end
        end
      end
      begin
        start_field(0, 0, rise + 2, 3);
      end
    join
    for (int e = 1; e <= 24; e++) begin
      if (flush_seen[e] !== (e <= 18)) begin
        fail($sformatf("fs_req_flush is %b at the edge %0d after rst_n rose, expected %b", flush_seen[e], e, e <= 18));
      end
    end
    u_store.hold = 0;
    if (u_store.injected_flush_high != 8 || u_store.injected_flush_low != 0) begin
      fail($sformatf("%0d of the stale beats were sent after fs_req_flush fell", u_store.injected_flush_low));
    end
    wait_core_ready();
    u_host.read_check(LINE_COUNT, 32'd3, 32'h0000_07FF, "LINE_COUNT with rt_* from the first edge out of reset");
    u_host.read_check(DROP_COUNT, 32'd6, 32'h0000_FFFF, "DROP_COUNT of beats while fs_req_flush was high");
    repeat (2) begin
      @(posedge clk);
      u_store.inject(6'd9);
    end
    repeat (4) @(posedge clk);
    u_host.read_check(DROP_COUNT, 32'd8, 32'h0000_FFFF, "DROP_COUNT of beats with no request outstanding");
    u_host.write(DROP_COUNT, 32'd0);
    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after its clearing write");

    // LONG CORE RESET
    ready_percent = 50;
    #($urandom_range(100, 3000) / 1000.0);
    rst_n = 1'b0;
    @(posedge hclk);
    u_host.read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID while the core is in reset");
    data = 32'd0;
    for (int i = 0; i < 10 && data[0] !== 1'b1; i++) begin
      u_host.read(STATUS, data);
    end
    if (data[0] !== 1'b1) begin
      fail("STATUS.CORE_RESET does not rise while rst_n is low");
    end
    u_host.read(CONTROL, data, 1'b1);
    u_host.write(CONTROL, 32'd1, 1'b1);
    u_host.read(12'h800, data, 1'b1);
    u_host.write(12'h800, 32'd0, 1'b1);
    u_host.write(COMMIT, 32'd1, 1'b1);
    u_host.read(LINE_COUNT, data, 1'b1);
    repeat (40) @(posedge clk);
    #1;
    rst_n = 1'b1;
    core_rise_edge = u_host.edge_count;
    @(posedge hclk);
    check_core_ready_after(core_rise_edge, 12'h800 + 12'(8 * 5), {8'd0, grid_x[0][5]}, "GRID_X[5]");
    ready_percent = 100;

    // CORE RESET IN EACH CYCLE OF A GRID WRITE
    load_case("small");
    sweep_grid_write(0, 228);

    // FULL FIELD AFTER REPROGRAMMING
    program_registers();
    write_grid(0);
    commit();
    start_field(0);
    wait_field_done(60000);
    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after the reprogrammed field");

    // AHB RESET IN EACH CYCLE OF A GRID WRITE, WHILE FIELDS RENDER
    write_grid(0);
    write_sweep_points();
    ready_percent = 40;
    sweep_done = 0;
    fork
      begin
        next = 1;
        while (!sweep_done) begin
          start_field(next);
          wait_field_done(60000);
          next = 1 - next;
        end
      end
      begin
        sweep_grid_write(1, 228);
        bus_reset_trials(255, 12);
        sweep_done = 1;
      end
    join
    ready_percent = 100;
    check_registers();
    check_grid(0);
    commit();
    start_field(0);
    wait_field_done(60000);
    if (u_score.fields_cut != 0) begin
      fail("a field was cut short");
    end

    // CORE RESET WHILE PIXELS FLOW
    // Both grid buffers now hold the small case's grid, so only the registers are written again.
    start_field(1);
    cut = $urandom_range(1, width * lines - 1);
    while (u_score.count < cut) begin
      @(posedge clk);
    end
    repeat ($urandom_range(0, 30)) @(posedge clk);
    pulse_core_reset(rise);
    $display("resets: core reset after %0d of %0d pixels", u_score.count, width * lines);
    wait_core_ready();
    program_registers();
    commit();
    start_field(1);
    wait_field_done(60000);
    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after the core reset while pixels flowed");
  endtask

  task automatic run_both_resets();
    load_case("small");

    // random start state: no reset yet, nothing judged until rst_n is low
    random_start();
    @(posedge hclk);
    fork
      pulse_both_resets();
      begin
        wait (rst_n === 1'b0);
        @(posedge clk);
        armed = 1'b1;
      end
    join
    first_access_after_bus_reset();
    check_core_ready_after(bus_reset_release, COMMIT, 32'd0, "COMMIT");
    check_reset_state();

    write_sweep_points();
    sweep_grid_write(2, 228);

    program_registers();
    write_grid(0);
    commit();
    start_field(0);
    wait_field_done(60000);
    start_field(1);
    wait_field_done(60000);

    // TEST MODE
    // rst_n pulsed with clk stopped while pixels flow, then a full field in test mode
    start_field(0);
    wait (u_score.count > 100);
    test_mode_reset();
    repeat (200) @(posedge clk);
    wait_core_ready();
    check_reset_state();
    program_registers();
    write_grid(0);
    commit();
    start_field(1);
    wait_field_done(60000);
    test_mode = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("test=%s", test)) begin
      test = "identity";
    end
    limit_us = 400;
    if (test == "workload" || test == "overrun" || test == "both_resets" || test == "swap" || test == "zoom") begin
      limit_us = 1000;
    end else if (test == "resets") begin
      limit_us = 2000;
    end
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
    finish_run();
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "identity";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    // The reset runs take hclk 0.45% slow, so that its phase against clk keeps moving
    if (test == "resets" || test == "both_resets") begin
      hclk_half = 10.045;
    end
    $display("RUN %s, clk period %.4f ns, hclk period %.3f ns", test, clk_period, 2.0 * hclk_half);
    case (test)
      "identity":     run_identity();
      "workload":     run_workload();
      "random_warp":  run_random("random_warp");
      "steep":        run_random("steep");
      "backpressure": run_backpressure();
      "latency":      run_latency();
      "swap":         run_swap();
      "zoom":         run_zoom();
      "overrun":      run_overrun();
      "edges":        run_edges();
      "resets":       run_resets();
      "both_resets":  run_both_resets();
      default:        fail($sformatf("unknown run %s", test));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
