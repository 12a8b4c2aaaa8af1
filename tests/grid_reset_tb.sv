// Core resets across host grid writes, checked at the grid macros' pins and by reading both grid buffers back.
`timescale 1ns/1ps

module grid_reset_tb;

  // REGISTER MAP
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] CONTROL     = 12'h010;
  localparam logic [11:0] SIZE        = 12'h014;
  localparam logic [11:0] PATCH       = 12'h018;
  localparam logic [11:0] USTEP       = 12'h01C;
  localparam logic [11:0] VSTEP       = 12'h020;
  localparam logic [11:0] COMMIT      = 12'h024;
  localparam logic [11:0] CORE_STATUS = 12'h028;
  localparam logic [11:0] GRID        = 12'h800;
  localparam int          POINTS      = 256;    // 228 rendered, the rest can be written and read
  localparam int          RENDERED    = 228;

  // RENDERED FIELD
  localparam int          WIDTH       = 128;
  localparam int          LINES       = 16;
  localparam int          PATCH_SIZE  = 32;     // PW and PH
  localparam int          STEP        = 524288; // round(2^24 / 32)

  // RESET PLACEMENTS
  localparam int PLACE_SWEPT   = 0;           // X - period + k period / 16, X the edge that raises MEN and WEN
  localparam int PLACE_EARLY   = 1;           // random point from the address phase to the write edge
  localparam int PLACE_ANY     = 2;           // random point from the address phase to the end of the transfer
  localparam int PLACE_OUTSIDE = 3;           // after the transfer has ended
  localparam int PLACE_READ    = 4;           // R + k period / 16, R the edge that raises MEN of the front macro

  // CLOCKS
  real clk_period = 7.2727;
  real hclk_half = 10.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  int unsigned cycle = 0;
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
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

  // BENCH COMPONENTS
  logic        armed = 1'b0;
  int          field_index;
  logic [15:0] field_seed;
  bit          field_pixels;
  int          field_number;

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

  // Only the rendering trials set ENABLE, so elsewhere no field sends a request and the store only checks the flush
  fs_model u_store (
    .clk           (clk),
    .cycle         (cycle),
    .enable        (armed),
    .seed          (16'd0),
    .field_number  (field_number),
    .source_width  (0),
    .source_height (0),
    .fs_req_valid  (fs_req_valid),
    .fs_req_slot   (fs_req_slot),
    .fs_req_y      (fs_req_y),
    .fs_req_x      (fs_req_x),
    .fs_req_flush  (fs_req_flush),
    .fs_fill_valid (fs_fill_valid),
    .fs_fill_slot  (fs_fill_slot),
    .fs_fill_data  (fs_fill_data)
  );

  // PIN CHECKS
  grid_pin_watch #(.NAME("u_grid0")) u_watch0 (
    .clk  (dut.u_grid_buffer.u_grid0.u_mem.A_CLK),
    .men  (dut.u_grid_buffer.u_grid0.u_mem.A_MEN),
    .wen  (dut.u_grid_buffer.u_grid0.u_mem.A_WEN),
    .addr (dut.u_grid_buffer.u_grid0.u_mem.A_ADDR),
    .din  (dut.u_grid_buffer.u_grid0.u_mem.A_DIN),
    .bm   (dut.u_grid_buffer.u_grid0.u_mem.A_BM)
  );

  grid_pin_watch #(.NAME("u_grid1")) u_watch1 (
    .clk  (dut.u_grid_buffer.u_grid1.u_mem.A_CLK),
    .men  (dut.u_grid_buffer.u_grid1.u_mem.A_MEN),
    .wen  (dut.u_grid_buffer.u_grid1.u_mem.A_WEN),
    .addr (dut.u_grid_buffer.u_grid1.u_mem.A_ADDR),
    .din  (dut.u_grid_buffer.u_grid1.u_mem.A_DIN),
    .bm   (dut.u_grid_buffer.u_grid1.u_mem.A_BM)
  );

  // NEXT-STATE CHECK
  // The D input of hg_valid and load enable of hg_*, and the D input of grid_front
  next_state_watch u_next_state (
    .clk     (clk),
    .request (dut.u_core_regs.grid_request),
    .swap    (dut.u_core_regs.grid_swap)
  );

  // MODEL
  // Word n of macro m holds GRID_X[n] in bits 47:24 and GRID_Y[n] in bits 23:0, as coordinates 0 and 1 here
  logic [23:0] model [0:1][0:POINTS - 1][0:1];
  bit          front = 0;              // macro that the renderer reads, the other takes the host's writes

  // STATISTICS
  int errors = 0;
  int mismatches = 0;
  int trials = 0;
  int trials_front [0:1] = '{0, 0};
  int placed [0:4] = '{0, 0, 0, 0, 0};
  int before_request = 0;              // resets asserted before the bridge issued the write to the core
  int in_request_cycle = 0;            // from X - period to X
  int in_write_cycle = 0;              // from X to the write edge X + period
  int after_write = 0;
  int kept_old = 0;
  int kept_old_late = 0;               // kept the old value with the reset after the request edge
  int took_new = 0;
  int words_compared = 0;
  realtime write_offset = 0.0;         // address phase to edge X in the first write
  realtime transfer_time = 0.0;        // address phase to the end of the first write
  bit no_overlap = 0;

  int refused = 0;
  int refused_placed [0:3] = '{0, 0, 0, 0};
  int refused_before_request = 0;
  int refused_in_request_cycle = 0;    // from the request edge R to R + period
  int refused_after_request = 0;
  int refused_error = 0;               // answered ERROR
  int refused_reached = 0;             // MEN and WEN raised at a grid macro with no swap before the reset
  int refused_kept = 0;                // words of the refused write's buffer found unchanged
  int field_trials = 0;
  int field_swapped = 0;               // F before the reset was asserted
  int field_first_cycle = 0;           // F within one period after the assertion
  int field_in_reset = 0;
  int field_after_reset = 0;
  int field_took_new = 0;              // written into the old front buffer after the swap
  realtime request_offset = 0.0;       // address phase to the request edge in the refused write
  realtime refused_time = 0.0;         // address phase to the end of the refused write

  int rendering = 0;
  int rendering_read_high = 0;         // resets asserted with MEN of the front macro high

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic logic [11:0] grid_address(input int n, input int coordinate);
    return GRID + 12'(8 * n + 4 * coordinate);
  endfunction

  function automatic string coordinate_name(input int n, input int coordinate);
    return $sformatf("GRID_%s[%0d]", coordinate ? "Y" : "X", n);
  endfunction

  // Unity scale with an offset of 8 texels, in 18.6 texels, for the rendering trials
  function automatic logic [23:0] rendered_point(input int n, input int coordinate);
    int position;
    position = coordinate ? n / 19 : n % 19;
    return 24'(((position - 1) * PATCH_SIZE + 8) * 64);
  endfunction

  // HOST SEQUENCES
  task automatic wait_core_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'd1;
    while (data[0] !== 1'b0 && polls < 40) begin
      u_host.read(STATUS, data);
      polls++;
    end
    if (data[0] !== 1'b0) begin
      fail("STATUS.CORE_RESET does not clear after the reset");
    end
  endtask

  task automatic check_front();
    logic [31:0] data;
    u_host.read(CORE_STATUS, data);
    if (data[2] !== front) begin
      fail($sformatf("CORE_STATUS reads front buffer %b, the model has %0d", data[2], front));
      front = data[2];
    end
  endtask

  // A commit and a field start bring the other buffer to the back
  task automatic swap_buffers();
    u_host.write(COMMIT, 32'd1);
    u_host.read_check(COMMIT, 32'd1, 32'd1, "COMMIT pending after the commit write");
    take_commit();
  endtask

  task automatic take_commit();
    logic [31:0] data;
    int polls;
    u_raster.start_field(0, 1'b0, 16'd0, 1, 2, 1'b0);
    polls = 0;
    data = 32'd2;
    while (data[1] !== 1'b0 && polls < 40) begin
      u_host.read(STATUS, data);
      polls++;
    end
    if (data[1] !== 1'b0) begin
      fail("STATUS.COMMIT_PENDING does not clear after the field start");
    end
    front = !front;
    check_front();
  endtask

  task automatic fill_back(input bit rendered_grid = 0);
    logic [23:0] value;
    for (int n = 0; n < POINTS; n++) begin
      for (int coordinate = 0; coordinate < 2; coordinate++) begin
        value = rendered_grid && n < RENDERED ? rendered_point(n, coordinate) : 24'($urandom);
        u_host.write(grid_address(n, coordinate), {8'($urandom), value});
        model[!front][n][coordinate] = value;
      end
    end
  endtask

  task automatic read_back(input string when);
    logic [31:0] data;
    logic [23:0] expected;
    for (int n = 0; n < POINTS; n++) begin
      for (int coordinate = 0; coordinate < 2; coordinate++) begin
        u_host.read(grid_address(n, coordinate), data);
        expected = model[!front][n][coordinate];
        words_compared++;
        if (data !== {8'd0, expected}) begin
          mismatches++;
          fail($sformatf("readback %s: %s in u_grid%0d reads %08h, expected %06h", when, coordinate_name(n, coordinate),
                         !front, data, expected));
          $error("readback mismatch: %s in u_grid%0d", coordinate_name(n, coordinate), !front);
          model[!front][n][coordinate] = data[23:0];
        end
      end
    end
  endtask

  task automatic read_both(input string when);
    read_back({"of the back buffer ", when});
    swap_buffers();
    read_back({"of the other buffer ", when});
  endtask

  // RESETS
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

  realtime release_time = -1.0;

  // Held low until 8 clk and 3 hclk edges have seen it, then released 1 ns after a clk edge
  task automatic hold_core_reset();
    int clk_edges;
    int hclk_edges;
    clk_edges = 0;
    hclk_edges = 0;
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
    release_time = $realtime;
  endtask

  // EDGES OF A WRITE
  // The bridge issues the write to the core registers at X - period, and MEN and WEN of the back macro rise at X
  event request_edge;
  event write_edge;
  realtime request_edge_time = -1.0;
  realtime write_edge_time = -1.0;

  always @(posedge dut.creq_valid) begin
    request_edge_time = $realtime;
    -> request_edge;
  end

  always @(posedge u_watch0.write_enabled or posedge u_watch1.write_enabled) begin
    write_edge_time = $realtime;
    -> write_edge;
  end

  // The renderer's fetch raises MEN of the front macro with WEN low
  event read_edge;
  realtime read_edge_time = -1.0;

  always @(posedge u_watch0.read_enabled) begin
    if (front == 0) begin
      read_edge_time = $realtime;
      -> read_edge;
    end
  end

  always @(posedge u_watch1.read_enabled) begin
    if (front == 1) begin
      read_edge_time = $realtime;
      -> read_edge;
    end
  end

  // Edge S that samples rt_field_start, one period before the swap at F
  realtime field_sample_time = -1.0;

  always @(posedge clk) begin
    if (rt_field_start === 1'b1 && field_sample_time < 0.0) begin
      field_sample_time = $realtime;
    end
  end

  localparam int EDGE_REQUEST = 0;
  localparam int EDGE_WRITE   = 1;
  localparam int EDGE_READ    = 2;

  // Waits for the edge, at most 400 clk cycles; the inner fork keeps the disable off the host's transfer
  task automatic wait_edge(input int kind, input string name);
    realtime seen;
    read_edge_time = -1.0;
    fork
      begin
        fork
          begin
            case (kind)
              EDGE_REQUEST: @(request_edge);
              EDGE_WRITE:   @(write_edge);
              default:      @(read_edge);
            endcase
          end
          repeat (400) @(posedge clk);
        join_any
        disable fork;
      end
    join
    case (kind)
      EDGE_REQUEST: seen = request_edge_time;
      EDGE_WRITE:   seen = write_edge_time;
      default:      seen = read_edge_time;
    endcase
    if (seen < 0.0) begin
      case (kind)
        EDGE_REQUEST: fail($sformatf("the write of %s never reached the core registers", name));
        EDGE_WRITE:   fail($sformatf("the write of %s never reached the grid macro", name));
        default:      fail($sformatf("the renderer did not read u_grid%0d during the write of %s", front, name));
      endcase
    end
  endtask

  // RENDERING
  // Every core reset clears the staged registers, so each rendering trial programs them again. A commit and a
  // field start swap the buffers and start a field from the new front. A second pair makes the other macro front.
  task automatic start_rendering(input bit front_wanted);
    logic [31:0] data;
    u_host.write(CONTROL, 32'd1);
    u_host.write(SIZE, {5'd0, 11'(LINES), 5'd0, 11'(WIDTH)});
    u_host.write(PATCH, {16'd0, 8'(PATCH_SIZE), 8'(PATCH_SIZE)});
    u_host.write(USTEP, 32'(STEP));
    u_host.write(VSTEP, 32'(STEP));
    swap_buffers();
    if (front != front_wanted) begin
      swap_buffers();
    end
    u_host.read(CORE_STATUS, data);
    if (data[1] !== 1'b1) begin
      fail($sformatf("no field is rendered before the rendering trial, CORE_STATUS %08h", data));
    end
  endtask

  // TRIALS
  // One host write of a random coordinate with rst_n asserted at the given placement. Afterwards the written
  // coordinate must hold its old value or exactly the new one, and the other half of its word must be unchanged.
  // With render set, a field renders from the front macro during the write, and only the points that are not
  // rendered are written, so that the grid stays valid for the next rendering trial.
  task automatic trial(input bit front_wanted, input int placement, input int step, input bit render = 0);
    logic [31:0] data;
    logic [23:0] value;
    logic [23:0] old_value;
    logic [23:0] other_value;
    bit error;
    int n;
    int coordinate;
    int target;
    realtime start;
    realtime assert_time;
    realtime delay;
    bit late;

    if (render) begin
      start_rendering(front_wanted);
      rendering++;
    end else if (front != front_wanted) begin
      swap_buffers();
    end
    n = $urandom_range(render ? RENDERED : 0, POINTS - 1);
    coordinate = $urandom_range(0, 1);
    value = 24'($urandom);
    target = !front;
    old_value = model[target][n][coordinate];
    other_value = model[target][n][1 - coordinate];
    trials++;
    trials_front[front]++;
    placed[placement]++;

    u_host.sync();
    start = $realtime;
    request_edge_time = -1.0;
    write_edge_time = -1.0;
    fork
      u_host.transfer(1'b1, grid_address(n, coordinate), {8'($urandom), value}, 3'd2, data, error);
    join_none
    wait (u_host.busy);

    case (placement)
      PLACE_SWEPT: begin
        if (step < 16) begin
          wait_edge(EDGE_REQUEST, coordinate_name(n, coordinate));
          #(step * clk_period / 16.0);
        end else begin
          wait_edge(EDGE_WRITE, coordinate_name(n, coordinate));
          #((step - 16) * clk_period / 16.0);
        end
      end
      PLACE_READ: begin
        wait_edge(EDGE_READ, coordinate_name(n, coordinate));
        #(step * clk_period / 16.0);
      end
      PLACE_EARLY: begin
        delay = $urandom_range(0, int'((write_offset + clk_period) * 1000.0)) / 1000.0;
        #(delay);
      end
      PLACE_ANY: begin
        delay = $urandom_range(0, int'(transfer_time * 1000.0)) / 1000.0;
        #(delay);
      end
      default: begin
        while (u_host.busy) begin
          @(posedge hclk);
        end
        repeat ($urandom_range(1, 4)) @(posedge hclk);
        #($urandom_range(0, 19999) / 1000.0);
      end
    endcase
    rst_n = 1'b0;
    assert_time = $realtime;
    if (render && (front ? u_watch1.read_enabled : u_watch0.read_enabled)) begin
      rendering_read_high++;
    end
    late = request_edge_time >= 0.0;
    if (request_edge_time < 0.0) begin
      before_request++;
    end else if (write_edge_time < 0.0) begin
      in_request_cycle++;
    end else if (assert_time < write_edge_time + clk_period) begin
      in_write_cycle++;
    end else begin
      after_write++;
    end

    hold_core_reset();
    while (u_host.busy) begin
      @(posedge hclk);
    end
    wait_core_ready();
    front = 0;
    check_front();

    // the written macro must be at the back to be read
    if (target != !front) begin
      swap_buffers();
    end
    u_host.read(grid_address(n, coordinate), data);
    if (data === {8'd0, value}) begin
      took_new++;
    end else if (data === {8'd0, old_value} && placement != PLACE_OUTSIDE) begin
      kept_old++;
      if (late) begin
        kept_old_late++;
      end
    end else begin
      mismatches++;
      fail($sformatf("%s in u_grid%0d reads %08h after a reset %.3f ns after its address phase, old %06h, written %06h",
                     coordinate_name(n, coordinate), target, data, assert_time - start, old_value, value));
      $error("readback mismatch: %s in u_grid%0d", coordinate_name(n, coordinate), target);
    end
    model[target][n][coordinate] = data[23:0];
    u_host.read(grid_address(n, 1 - coordinate), data);
    if (data !== {8'd0, other_value}) begin
      mismatches++;
      fail($sformatf("%s in u_grid%0d reads %08h after a reset in the write of %s, expected %06h",
                     coordinate_name(n, 1 - coordinate), target, data, coordinate_name(n, coordinate), other_value));
      $error("readback mismatch: %s in u_grid%0d", coordinate_name(n, 1 - coordinate), target);
      model[target][n][1 - coordinate] = data[23:0];
    end
  endtask

  // The offset from the address phase to edge X, for the random placements
  task automatic measure_write();
    logic [23:0] value;
    realtime start;
    int n;
    n = $urandom_range(0, POINTS - 1);
    value = 24'($urandom);
    write_edge_time = -1.0;
    u_host.sync();
    start = $realtime;
    u_host.write(grid_address(n, 0), {8'd0, value});
    model[!front][n][0] = value;
    if (write_edge_time < 0.0) begin
      fail("the write to measure never reached a grid macro");
      write_offset = 20.0 * clk_period;
    end else begin
      write_offset = write_edge_time - start;
    end
    transfer_time = 2.0 * hclk_half * (u_host.done_edge - u_host.address_edge + 1);
    $display("grid write: edge X %.3f ns after the address phase, transfer of %0d hclk cycles", write_offset,
             u_host.done_edge - u_host.address_edge + 1);
  endtask

  // REFUSED WRITES
  // The offset from the address phase to the request edge of a grid write refused for a pending commit
  task automatic measure_refused();
    realtime start;
    int n;
    n = $urandom_range(0, POINTS - 1);
    u_host.write(COMMIT, 32'd1);
    u_host.sync();
    start = $realtime;
    request_edge_time = -1.0;
    u_host.write(grid_address(n, 1), {8'd0, 24'($urandom)}, 1'b1);
    if (request_edge_time < 0.0) begin
      fail("the refused write to measure never reached the core registers");
      request_offset = 12.0 * clk_period;
    end else begin
      request_offset = request_edge_time - start;
    end
    refused_time = 2.0 * hclk_half * (u_host.done_edge - u_host.address_edge + 1);
    take_commit();
    $display("grid write refused for a pending commit: request edge %.3f ns after the address phase, transfer of %0d hclk cycles",
             request_offset, u_host.done_edge - u_host.address_edge + 1);
  endtask

  // A grid write with a commit pending, and rst_n asserted at the given placement. The write must be answered
  // ERROR and leave both buffers unchanged. With field_start set, rt_field_start is sampled at S, from 4 cycles
  // before to 12 cycles after the reset is asserted. If the swap at F = S + period can come before the reset,
  // the write can be taken after the swap into the old front buffer, which then holds the old value or exactly
  // the new one. Either way a core reset leaves u_grid0 at the front, so the model's front is 0 afterwards.
  task automatic refused_trial(input bit front_wanted, input int placement, input int step, input bit field_start);
    logic [31:0] data;
    logic [31:0] read_data [0:1][0:1];
    logic [23:0] value;
    logic [23:0] expected;
    bit error;
    bit field_done;
    bit swap_possible;
    int n;
    int coordinate;
    int old_front;
    int start_cycle;
    realtime start;
    realtime assert_time;
    realtime delay;
    string word;

    if (front != front_wanted) begin
      swap_buffers();
    end
    old_front = front;
    n = $urandom_range(0, POINTS - 1);
    coordinate = $urandom_range(0, 1);
    value = 24'($urandom);
    word = coordinate_name(n, coordinate);
    refused++;
    refused_placed[placement]++;

    u_host.write(COMMIT, 32'd1);
    u_host.read_check(COMMIT, 32'd1, 32'd1, "COMMIT pending before the refused write");

    u_host.sync();
    start = $realtime;
    request_edge_time = -1.0;
    write_edge_time = -1.0;
    field_sample_time = -1.0;
    case (placement)
      PLACE_ANY: delay = $urandom_range(0, int'(refused_time * 1000.0)) / 1000.0;
      PLACE_OUTSIDE: delay = refused_time + 6.0 * hclk_half;
      default: delay = request_offset;
    endcase

    field_done = 1;
    if (field_start) begin
      field_trials++;
      field_done = 0;
      start_cycle = int'(cycle) + int'(delay / clk_period) + int'($urandom_range(0, 16)) - 4;
      if (start_cycle < int'(cycle) + 2) begin
        start_cycle = int'(cycle) + 2;
      end
      fork
        begin
          u_raster.start_field(0, 1'b0, 16'd0, 1, 2, 1'b0, start_cycle);
          field_done = 1;
        end
      join_none
    end
    fork
      u_host.transfer(1'b1, grid_address(n, coordinate), {8'($urandom), value}, 3'd2, data, error);
    join_none
    wait (u_host.busy);

    case (placement)
      PLACE_SWEPT: begin
        wait_edge(EDGE_REQUEST, word);
        #(step * clk_period / 16.0);
      end
      PLACE_ANY: begin
        #(delay);
      end
      default: begin
        while (u_host.busy) begin
          @(posedge hclk);
        end
        repeat ($urandom_range(1, 4)) @(posedge hclk);
        #($urandom_range(0, 19999) / 1000.0);
      end
    endcase
    rst_n = 1'b0;
    assert_time = $realtime;
    if (request_edge_time < 0.0) begin
      refused_before_request++;
    end else if (assert_time < request_edge_time + clk_period) begin
      refused_in_request_cycle++;
    end else begin
      refused_after_request++;
    end

    hold_core_reset();
    while (u_host.busy) begin
      @(posedge hclk);
    end
    wait (field_done);
    swap_possible = 0;
    if (field_start) begin
      if (field_sample_time < 0.0) begin
        fail($sformatf("the field start near the refused write of %s was never sampled", word));
      end else if (field_sample_time + clk_period < assert_time) begin
        field_swapped++;
        swap_possible = 1;
      end else if (field_sample_time < assert_time) begin
        field_first_cycle++;
        swap_possible = 1;
      end else if (field_sample_time < release_time) begin
        field_in_reset++;
      end else begin
        field_after_reset++;
      end
    end
    if (write_edge_time >= 0.0 && !swap_possible) begin
      refused_reached++;
      fail($sformatf("the write of %s with a commit pending raised MEN and WEN at %.3f ns, reset %.3f ns after its address phase",
                     word, write_edge_time, assert_time - start));
    end
    if (error) begin
      refused_error++;
    end else if (!swap_possible) begin
      fail($sformatf("the write of %s with a commit pending was answered OKAY, reset %.3f ns after its address phase",
                     word, assert_time - start));
    end
    wait_core_ready();
    front = 0;
    check_front();

    // u_grid1 is at the back after the reset, u_grid0 after one swap
    for (int m = 1; m >= 0; m--) begin
      if (m == 0) begin
        swap_buffers();
      end
      for (int c = 0; c < 2; c++) begin
        u_host.read(grid_address(n, c), read_data[m][c]);
      end
    end

    for (int m = 0; m < 2; m++) begin
      for (int c = 0; c < 2; c++) begin
        expected = model[m][n][c];
        words_compared++;
        if (read_data[m][c] === {8'd0, expected}) begin
          if (m != old_front) begin
            refused_kept++;
          end
        end else if (c == coordinate && m == old_front && swap_possible && read_data[m][c] === {8'd0, value}) begin
          field_took_new++;
        end else begin
          mismatches++;
          fail($sformatf("%s in u_grid%0d reads %08h after a refused write of %06h to %s and a reset %.3f ns after its address phase, expected %06h",
                         coordinate_name(n, c), m, read_data[m][c], value, word, assert_time - start, expected));
          $error("readback mismatch: %s in u_grid%0d", coordinate_name(n, c), m);
        end
        model[m][n][c] = read_data[m][c][23:0];
      end
    end
  endtask

  // RUN
  int sweeps = 8;
  int random_trials = 256;
  int refused_sweeps = 4;
  int refused_trials = 256;
  int rendering_sweeps = 1;
  int rendering_trials = 64;
  int total;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweeps=%d", sweeps));
    void'($value$plusargs("random_trials=%d", random_trials));
    void'($value$plusargs("refused_sweeps=%d", refused_sweeps));
    void'($value$plusargs("refused_trials=%d", refused_trials));
    void'($value$plusargs("rendering_sweeps=%d", rendering_sweeps));
    void'($value$plusargs("rendering_trials=%d", rendering_trials));
    no_overlap = $test$plusargs("no_overlap");
    process::self().srandom(seed);

    // hclk starts at a random phase, as the two clocks are asynchronous
    fork
      begin
        #(1.0 + $urandom_range(0, 15000) / 1000.0);
        forever #(hclk_half) hclk = ~hclk;
      end
    join_none

    $display("grid reset: seed %0d, clk period %.4f ns, %s", seed, clk_period,
             no_overlap ? "resets outside the grid writes" : "resets during the grid writes");
    start_up();
    check_front();

    // FILL BOTH BUFFERS
    fill_back();
    swap_buffers();
    fill_back();
    measure_write();

    // SWEEP AND RANDOM PLACEMENTS
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      for (int f = 0; f < 2; f++) begin
        for (int k = 0; k < 32; k++) begin
          trial(f[0], no_overlap ? PLACE_OUTSIDE : PLACE_SWEPT, k);
        end
      end
    end
    read_both("after the swept trials");
    for (int t = 0; t < random_trials; t++) begin
      trial(1'($urandom), no_overlap ? PLACE_OUTSIDE : PLACE_EARLY, 0);
    end
    read_both("after the trials up to the write edge");
    for (int t = 0; t < random_trials; t++) begin
      trial(1'($urandom), no_overlap ? PLACE_OUTSIDE : PLACE_ANY, 0);
    end
    read_both("after the trials over the whole transfer");

    // REFUSED WRITES
    measure_refused();
    for (int sweep = 0; sweep < refused_sweeps; sweep++) begin
      for (int f = 0; f < 2; f++) begin
        for (int k = 0; k < 32; k++) begin
          refused_trial(f[0], no_overlap ? PLACE_OUTSIDE : PLACE_SWEPT, k, 0);
        end
      end
    end
    for (int t = 0; t < refused_trials; t++) begin
      refused_trial(1'($urandom), no_overlap ? PLACE_OUTSIDE : PLACE_ANY, 0, 0);
      refused_trial(1'($urandom), no_overlap ? PLACE_OUTSIDE : PLACE_ANY, 0, 1);
    end
    read_both("after the refused writes");

    // RENDERING
    // Both buffers get a grid that renders, and the trials write only the points outside it
    fill_back(1);
    swap_buffers();
    fill_back(1);
    for (int sweep = 0; sweep < rendering_sweeps; sweep++) begin
      for (int f = 0; f < 2; f++) begin
        for (int k = 0; k < 64; k++) begin
          trial(f[0], no_overlap ? PLACE_OUTSIDE : PLACE_READ, k, 1);
        end
      end
    end
    for (int t = 0; t < rendering_trials; t++) begin
      trial(1'($urandom), no_overlap ? PLACE_OUTSIDE : PLACE_ANY, 0, 1);
    end
    read_both("after the rendering trials");

    // SUMMARY
    total = errors + u_host.errors + u_store.errors + u_watch0.events + u_watch1.events + u_watch0.wide_events
            + u_watch1.wide_events + u_next_state.request_events + u_next_state.swap_events;
    $display("trials: %0d (%0d with u_grid0 at the front, %0d with u_grid1)", trials, trials_front[0],
             trials_front[1]);
    $display("resets placed: %0d swept over the two cycles before the write edge, %0d at random up to it, %0d at random in the transfer, %0d swept over a render read, %0d outside the writes",
             placed[PLACE_SWEPT], placed[PLACE_EARLY], placed[PLACE_ANY], placed[PLACE_READ], placed[PLACE_OUTSIDE]);
    $display("resets asserted: %0d before the write reached the core registers, %0d in the cycle before MEN and WEN rose, %0d in the cycle up to the write edge, %0d after it",
             before_request, in_request_cycle, in_write_cycle, after_write);
    $display("written coordinate: %0d kept the old value (%0d with the reset after the write reached the core registers), %0d took the new one",
             kept_old, kept_old_late, took_new);
    $display("rendering: %0d trials, %0d resets asserted with MEN of the front macro high", rendering,
             rendering_read_high);
    $display("refused writes: %0d trials, %0d swept over the two cycles after the request edge, %0d at random in the transfer, %0d outside it",
             refused, refused_placed[PLACE_SWEPT], refused_placed[PLACE_ANY], refused_placed[PLACE_OUTSIDE]);
    $display("refused resets: %0d before the write reached the core registers, %0d in the cycle after, %0d later, %0d writes answered ERROR",
             refused_before_request, refused_in_request_cycle, refused_after_request, refused_error);
    $display("refused readback: %0d words of the refused write's buffer unchanged, %0d writes taken into the old front after a swap, %0d writes presented at a macro with no swap",
             refused_kept, field_took_new, refused_reached);
    $display("refused field starts: %0d trials, F before the reset in %0d, F in the reset's first cycle in %0d, S in the reset in %0d, S after it in %0d",
             field_trials, field_swapped, field_first_cycle, field_in_reset, field_after_reset);
    $display("pin check: %0d events at u_grid0, %0d at u_grid1 with MEN and WEN high", u_watch0.events, u_watch1.events);
    $display("pin check: %0d events at u_grid0, %0d at u_grid1 at any time, those above included", u_watch0.wide_events,
             u_watch1.wide_events);
    $display("next state: %0d changes of grid_request, %0d of grid_swap between clk edges",
             u_next_state.request_events, u_next_state.swap_events);
    $display("readback: %0d words compared, %0d mismatches", words_compared, mismatches);
    $display("other misses: %0d bench, %0d host, %0d field store", errors - mismatches, u_host.errors, u_store.errors);
    if (total == 0) begin
      $display("GRID RESET PASS");
    end else begin
      $error("%0d misses", total);
      $display("GRID RESET FAIL");
    end
    $finish;
  end

endmodule

// Any change of a grid macro's pins between clk edges, counted apart when MEN and WEN are high before or after it
module grid_pin_watch #(
  parameter string NAME = "u_grid"
) (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic [7:0]  addr,
  input logic [47:0] din,
  input logic [47:0] bm
);

  int events = 0;                      // with MEN and WEN high
  int wide_events = 0;                 // at any time, events included
  realtime edge_time = -1.0;
  logic write_enabled;
  logic read_enabled;

  assign write_enabled = men === 1'b1 && wen === 1'b1;
  assign read_enabled = men === 1'b1 && wen === 1'b0;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  // PINS AT THE END OF THE LAST EVENT
  logic        last_men;
  logic        last_wen;
  logic [7:0]  last_addr;
  logic [47:0] last_din;
  logic [47:0] last_bm;

  // TIME STEP BEING WATCHED
  bit          step_open = 0;
  bit          step_enabled;
  bit [4:0]    step_changed;
  logic        before_men;
  logic        before_wen;
  logic [7:0]  before_addr;
  logic [47:0] before_din;
  logic [47:0] before_bm;

  // The step is judged 1 ps later, so that a clk edge later in the same time step still counts
  always @(men, wen, addr, din, bm) begin
    if (!step_open) begin
      step_open = 1;
      step_enabled = last_men === 1'b1 && last_wen === 1'b1;
      step_changed = '0;
      before_men = last_men;
      before_wen = last_wen;
      before_addr = last_addr;
      before_din = last_din;
      before_bm = last_bm;
      fork
        judge_step($realtime);
      join_none
    end
    step_changed |= {men !== last_men, wen !== last_wen, addr !== last_addr, din !== last_din, bm !== last_bm};
    step_enabled |= men === 1'b1 && wen === 1'b1;
    last_men = men;
    last_wen = wen;
    last_addr = addr;
    last_din = din;
    last_bm = bm;
  end

  task automatic judge_step(input realtime step_time);
    string pins;
    #0.001;
    step_open = 0;
    if (step_changed != '0 && edge_time != step_time) begin
      wide_events++;
      pins = "";
      if (step_changed[4]) pins = {pins, $sformatf(" MEN %b->%b", before_men, men)};
      if (step_changed[3]) pins = {pins, $sformatf(" WEN %b->%b", before_wen, wen)};
      if (step_changed[2]) pins = {pins, $sformatf(" ADDR %h->%h", before_addr, addr)};
      if (step_changed[1]) pins = {pins, $sformatf(" DIN %h->%h", before_din, din)};
      if (step_changed[0]) pins = {pins, $sformatf(" BM %h->%h", before_bm, bm)};
      if (step_enabled) begin
        events++;
        if (events <= 20) begin
          $error("pin check: %.3f ns %s changed %.3f ns after a clk edge with MEN and WEN high:%s", step_time, NAME,
                 step_time - edge_time, pins);
        end
      end else if (wide_events - events <= 20) begin
        $error("pin check: %.3f ns %s changed %.3f ns after a clk edge:%s", step_time, NAME, step_time - edge_time,
               pins);
      end
    end
  endtask

endmodule

// Any change of the write port's next state between clk edges
module next_state_watch (
  input logic clk,
  input logic request,
  input logic swap
);

  int request_events = 0;
  int swap_events = 0;
  realtime edge_time = -1.0;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  logic     last_request;
  logic     last_swap;
  bit       step_open = 0;
  bit [1:0] step_changed;
  logic     before_request;
  logic     before_swap;

  // Judged 1 ps later, as at the pins
  always @(request, swap) begin
    if (!step_open) begin
      step_open = 1;
      step_changed = '0;
      before_request = last_request;
      before_swap = last_swap;
      fork
        judge_step($realtime);
      join_none
    end
    step_changed |= {request !== last_request, swap !== last_swap};
    last_request = request;
    last_swap = swap;
  end

  task automatic judge_step(input realtime step_time);
    #0.001;
    step_open = 0;
    if (edge_time != step_time) begin
      if (step_changed[1]) begin
        request_events++;
        if (request_events <= 20) begin
          $error("next state: %.3f ns grid_request changed %b->%b %.3f ns after a clk edge", step_time, before_request,
                 request, step_time - edge_time);
        end
      end
      if (step_changed[0]) begin
        swap_events++;
        if (swap_events <= 20) begin
          $error("next state: %.3f ns grid_swap changed %b->%b %.3f ns after a clk edge", step_time, before_swap, swap,
                 step_time - edge_time);
        end
      end
    end
  endtask

endmodule
