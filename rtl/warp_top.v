// Top level of the mesh-grid warp engine: shared units and the four lane partitions.
module warp_top (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire [31:0]  hrdata,
  output wire         hreadyout,
  output wire         hresp,

  input  wire         rt_field_start,
  input  wire         rt_field_parity,
  input  wire         rt_line_start,

  output wire         fs_req_valid,
  output wire [5:0]   fs_req_slot,
  output wire [17:0]  fs_req_y,
  output wire [17:0]  fs_req_x,
  output wire         fs_req_flush,
  input  wire         fs_fill_valid,
  input  wire [5:0]   fs_fill_slot,
  input  wire [191:0] fs_fill_data,

  output wire         pix_valid,
  output wire [47:0]  pix_data,
  input  wire         pix_ready,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [17:0]  scan_in,
  output wire [17:0]  scan_out
);

  // RESETS

  wire rst_core_n;
  wire rst_clocked_n;
  wire rst_test_n;

  reset_sync u_core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_sync_n    (rst_core_n),
    .rst_clocked_n (rst_clocked_n),
    .rst_test_n    (rst_test_n)
  );

  // The lanes take the core reset one register later, timed like data. In
  // test mode their pins follow rst_n directly, so that shifting this
  // register through a scan chain cannot reset the lanes.
  reg  lane_reset_q;
  wire lane_rst_n;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_reset_q <= 1'b0;
    end else begin
      lane_reset_q <= 1'b1;
    end
  end

  assign lane_rst_n = test_mode ? rst_n : lane_reset_q;

  // RASTER PORT REGISTERS

  reg rt_field_start_q;
  reg rt_field_parity_q;
  reg rt_line_start_q;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rt_field_parity_q <= 1'b0;
      rt_line_start_q <= 1'b0;
    end else begin
      rt_field_parity_q <= rt_field_parity;
      rt_line_start_q <= rt_line_start;
    end
  end

  // The field start decides the grid swap, so it takes the core reset only
  // at a clk edge.
  always @(posedge clk or negedge rst_test_n) begin
    if (!rst_test_n) begin
      rt_field_start_q <= 1'b0;
    end else if (!rst_clocked_n) begin
      rt_field_start_q <= 1'b0;
    end else begin
      rt_field_start_q <= rt_field_start;
    end
  end

  wire field_start;

  assign field_start = rt_field_start_q;

  // AHB SLAVE AND BRIDGE

  wire        commit_pending;
  wire        br_req;
  wire        br_write;
  wire [11:2] br_addr;
  wire [31:0] br_wdata;
  wire        br_ack;
  wire        br_error;
  wire [31:0] br_rdata;
  wire        bus_ready;

  ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rst_core_n     (rst_core_n),
    .commit_pending (commit_pending),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .br_req         (br_req),
    .br_write       (br_write),
    .br_addr        (br_addr),
    .br_wdata       (br_wdata),
    .br_ack         (br_ack),
    .br_error       (br_error),
    .br_rdata       (br_rdata),
    .bus_ready      (bus_ready)
  );

  wire        creq_valid;
  wire        creq_write;
  wire [11:2] creq_addr;
  wire [31:0] creq_wdata;
  wire        cresp_valid;
  wire        cresp_error;
  wire [31:0] cresp_rdata;

  bridge_core u_bridge_core (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_clocked_n (rst_clocked_n),
    .rst_test_n    (rst_test_n),
    .bus_ready     (bus_ready),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack),
    .br_error      (br_error),
    .br_rdata      (br_rdata),
    .creq_valid    (creq_valid),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .cresp_valid   (cresp_valid),
    .cresp_error   (cresp_error),
    .cresp_rdata   (cresp_rdata)
  );

  // CORE REGISTERS AND GRID

  wire        hg_valid;
  wire        hg_write;
  wire [8:0]  hg_addr;
  wire [23:0] hg_wdata;
  wire        hg_done;
  wire [23:0] hg_rdata;
  wire        grid_front;
  wire        grid_swap;
  wire        field_active;
  wire        overrun_event;
  wire        beat_dropped;
  wire        act_enable;
  wire        act_interlace;
  wire [10:0] act_width;
  wire [10:0] act_lines;
  wire [7:0]  act_pw;
  wire [7:0]  act_ph;
  wire [23:0] act_ustep;
  wire [23:0] act_vstep;

  core_regs u_core_regs (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_clocked_n  (rst_clocked_n),
    .rst_test_n     (rst_test_n),
    .scan_en        (scan_en),
    .creq_valid     (creq_valid),
    .creq_write     (creq_write),
    .creq_addr      (creq_addr),
    .creq_wdata     (creq_wdata),
    .cresp_valid    (cresp_valid),
    .cresp_error    (cresp_error),
    .cresp_rdata    (cresp_rdata),
    .hg_valid       (hg_valid),
    .hg_write       (hg_write),
    .hg_addr        (hg_addr),
    .hg_wdata       (hg_wdata),
    .hg_done        (hg_done),
    .hg_rdata       (hg_rdata),
    .grid_front     (grid_front),
    .grid_swap      (grid_swap),
    .field_start    (field_start),
    .field_active   (field_active),
    .overrun_event  (overrun_event),
    .beat_dropped   (beat_dropped),
    .line_start_q   (rt_line_start_q),
    .commit_pending (commit_pending),
    .fs_req_flush   (fs_req_flush),
    .act_enable     (act_enable),
    .act_interlace  (act_interlace),
    .act_width      (act_width),
    .act_lines      (act_lines),
    .act_pw         (act_pw),
    .act_ph         (act_ph),
    .act_ustep      (act_ustep),
    .act_vstep      (act_vstep)
  );

  wire        grid_rd_en;
  wire [7:0]  grid_rd_addr;
  wire [47:0] grid_rd_data;

  grid_buffer u_grid_buffer (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_clocked_n (rst_clocked_n),
    .rst_test_n    (rst_test_n),
    .grid_swap     (grid_swap),
    .grid_front    (grid_front),
    .hg_valid      (hg_valid),
    .hg_write      (hg_write),
    .hg_addr       (hg_addr),
    .hg_wdata      (hg_wdata),
    .hg_done       (hg_done),
    .hg_rdata      (hg_rdata),
    .grid_rd_en    (grid_rd_en),
    .grid_rd_addr  (grid_rd_addr),
    .grid_rd_data  (grid_rd_data)
  );

  // SEQUENCER AND SPLINE EVALUATOR

  wire       line_valid;
  wire       line_ready;
  wire [7:0] line_patch_row;
  wire [7:0] line_row_in_patch;
  wire       line_last;
  wire       field_done;

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .field_start       (field_start),
    .rt_field_parity_q (rt_field_parity_q),
    .act_enable        (act_enable),
    .act_interlace     (act_interlace),
    .act_width         (act_width),
    .act_lines         (act_lines),
    .act_pw            (act_pw),
    .act_ph            (act_ph),
    .field_parity      (),
    .field_active      (field_active),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_patch_row    (line_patch_row),
    .line_row_in_patch (line_row_in_patch),
    .line_last         (line_last),
    .field_done        (field_done)
  );

  wire        pos_valid;
  wire        pos_ready;
  wire [23:0] pos_x;
  wire [23:0] pos_y;
  wire [1:0]  pos_qx;
  wire [1:0]  pos_qy;
  wire        pos_first;

  spline_eval u_spline_eval (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rst_clocked_n     (rst_clocked_n),
    .rst_test_n        (rst_test_n),
    .scan_en           (scan_en),
    .field_start       (field_start),
    .act_interlace     (act_interlace),
    .act_width         (act_width),
    .act_pw            (act_pw),
    .act_ustep         (act_ustep),
    .act_vstep         (act_vstep),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_patch_row    (line_patch_row),
    .line_row_in_patch (line_row_in_patch),
    .line_last         (line_last),
    .grid_rd_en        (grid_rd_en),
    .grid_rd_addr      (grid_rd_addr),
    .grid_rd_data      (grid_rd_data),
    .pos_valid         (pos_valid),
    .pos_ready         (pos_ready),
    .pos_x             (pos_x),
    .pos_y             (pos_y),
    .pos_qx            (pos_qx),
    .pos_qy            (pos_qy),
    .pos_first         (pos_first),
    .field_done        (field_done)
  );

  // TAG UNIT

  wire        cmdw_valid;
  wire [63:0] cmdw_data;
  wire        cmdw_ready;
  wire [63:0] slot_pending;
  wire [3:0]  rd_release;
  wire [23:0] rd_release_slot;
  wire        fill_done;
  wire [5:0]  fill_done_slot;
  wire        pix_wr_count;
  wire        req_valid;
  wire [5:0]  req_slot;
  wire [17:0] req_y;
  wire [17:0] req_x;

  tag_unit u_tag_unit (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .field_start     (field_start),
    .fs_req_flush    (fs_req_flush),
    .pos_valid       (pos_valid),
    .pos_ready       (pos_ready),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .pos_qx          (pos_qx),
    .pos_qy          (pos_qy),
    .pos_first       (pos_first),
    .cmdw_valid      (cmdw_valid),
    .cmdw_data       (cmdw_data),
    .cmdw_ready      (cmdw_ready),
    .slot_pending    (slot_pending),
    .rd_release      (rd_release),
    .rd_release_slot (rd_release_slot),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .req_valid       (req_valid),
    .req_slot        (req_slot),
    .req_y           (req_y),
    .req_x           (req_x),
    .pix_wr_count    (pix_wr_count)
  );

  assign fs_req_valid = req_valid;
  assign fs_req_slot = req_slot;
  assign fs_req_y = req_y;
  assign fs_req_x = req_x;

  // FILL PATH

  wire         port_beat_valid;
  wire [1:0]   port_beat_bank;
  wire [7:0]   port_beat_addr;
  wire [191:0] port_beat_data;

  fill_queue u_fill_queue (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .fs_fill_valid   (fs_fill_valid),
    .fs_fill_slot    (fs_fill_slot),
    .fs_fill_data    (fs_fill_data),
    .fs_req_flush    (fs_req_flush),
    .req_valid       (req_valid),
    .req_slot        (req_slot),
    .req_y           (req_y[1:0]),
    .port_beat_valid (port_beat_valid),
    .port_beat_bank  (port_beat_bank),
    .port_beat_addr  (port_beat_addr),
    .port_beat_data  (port_beat_data),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .beat_dropped    (beat_dropped)
  );

  wire [3:0]  lane_fill_valid;
  wire [7:0]  lane_fill_bank;
  wire [31:0] lane_fill_addr;
  wire [191:0] lane_fill_data;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_fill_station
      fill_station u_fill_station (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .beat_valid (port_beat_valid),
        .beat_bank  (port_beat_bank),
        .beat_addr  (port_beat_addr),
        .beat_data  (port_beat_data[48*lane+47:48*lane]),
        .fill_valid (lane_fill_valid[lane]),
        .fill_bank  (lane_fill_bank[2*lane+1:2*lane]),
        .fill_addr  (lane_fill_addr[8*lane+7:8*lane]),
        .fill_data  (lane_fill_data[48*lane+47:48*lane])
      );
    end
  endgenerate

  // DELAY FIFO AND FOOTPRINT

  wire        credit_return;
  wire        cmd_pixel;
  wire [3:0]  cmd_bank_en;
  wire [7:0]  cmd_bank_row;
  wire [31:0] cmd_bank_addr;
  wire [1:0]  cmd_offset;
  wire [5:0]  issue_phase_x;
  wire [5:0]  issue_phase_y;
  wire [1:0]  issue_scale_x;
  wire [1:0]  issue_scale_y;

  delay_fifo u_delay_fifo (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .cmdw_valid      (cmdw_valid),
    .cmdw_data       (cmdw_data),
    .cmdw_ready      (cmdw_ready),
    .slot_pending    (slot_pending),
    .port_beat_valid (port_beat_valid),
    .port_beat_bank  (port_beat_bank),
    .credit_return   (credit_return),
    .cmd_pixel       (cmd_pixel),
    .cmd_bank_en     (cmd_bank_en),
    .cmd_bank_row    (cmd_bank_row),
    .cmd_bank_addr   (cmd_bank_addr),
    .cmd_offset      (cmd_offset),
    .issue_phase_x   (issue_phase_x),
    .issue_phase_y   (issue_phase_y),
    .issue_scale_x   (issue_scale_x),
    .issue_scale_y   (issue_scale_y),
    .rd_release      (rd_release),
    .rd_release_slot (rd_release_slot)
  );

  wire [63:0] cmd_weight;

  footprint u_footprint (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .phase_x    (issue_phase_x),
    .phase_y    (issue_phase_y),
    .scale_x    (issue_scale_x),
    .scale_y    (issue_scale_y),
    .cmd_weight (cmd_weight)
  );

  // LANES

  wire [47:0] lane_result;
  wire [47:0] station_result;

  warp_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .fill_valid    (lane_fill_valid[0]),
    .fill_bank     (lane_fill_bank[1:0]),
    .fill_addr     (lane_fill_addr[7:0]),
    .fill_data     (lane_fill_data[47:0]),
    .cmd_pixel     (cmd_pixel),
    .cmd_bank_en   (cmd_bank_en),
    .cmd_bank_row  (cmd_bank_row),
    .cmd_bank_addr (cmd_bank_addr),
    .cmd_offset    (cmd_offset),
    .cmd_weight    (cmd_weight),
    .res_data      (lane_result[11:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  warp_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .fill_valid    (lane_fill_valid[1]),
    .fill_bank     (lane_fill_bank[3:2]),
    .fill_addr     (lane_fill_addr[15:8]),
    .fill_data     (lane_fill_data[95:48]),
    .cmd_pixel     (cmd_pixel),
    .cmd_bank_en   (cmd_bank_en),
    .cmd_bank_row  (cmd_bank_row),
    .cmd_bank_addr (cmd_bank_addr),
    .cmd_offset    (cmd_offset),
    .cmd_weight    (cmd_weight),
    .res_data      (lane_result[23:12]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  warp_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .fill_valid    (lane_fill_valid[2]),
    .fill_bank     (lane_fill_bank[5:4]),
    .fill_addr     (lane_fill_addr[23:16]),
    .fill_data     (lane_fill_data[143:96]),
    .cmd_pixel     (cmd_pixel),
    .cmd_bank_en   (cmd_bank_en),
    .cmd_bank_row  (cmd_bank_row),
    .cmd_bank_addr (cmd_bank_addr),
    .cmd_offset    (cmd_offset),
    .cmd_weight    (cmd_weight),
    .res_data      (lane_result[35:24]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  warp_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .fill_valid    (lane_fill_valid[3]),
    .fill_bank     (lane_fill_bank[7:6]),
    .fill_addr     (lane_fill_addr[31:24]),
    .fill_data     (lane_fill_data[191:144]),
    .cmd_pixel     (cmd_pixel),
    .cmd_bank_en   (cmd_bank_en),
    .cmd_bank_row  (cmd_bank_row),
    .cmd_bank_addr (cmd_bank_addr),
    .cmd_offset    (cmd_offset),
    .cmd_weight    (cmd_weight),
    .res_data      (lane_result[47:36]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:16]),
    .scan_out      (scan_out[17:16])
  );

  // Top-level chains are stitched in the layout.
  wire [9:0] unused_scan_in;

  assign unused_scan_in = scan_in[9:0];
  assign scan_out[9:0] = 10'd0;

  // OUTPUT PATH

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_res_station
      res_station u_res_station (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .res_data     (lane_result[12*lane+11:12*lane]),
        .station_data (station_result[12*lane+11:12*lane])
      );
    end
  endgenerate

  // Lane 0 (Y) leaves in bits 47:36 of a pixel, lane 3 (key) in 11:0.
  wire [47:0] station_pixel;

  assign station_pixel = {station_result[11:0], station_result[23:12], station_result[35:24], station_result[47:36]};

  output_fifo u_output_fifo (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .field_start   (field_start),
    .act_enable    (act_enable),
    .act_width     (act_width),
    .act_lines     (act_lines),
    .pix_wr_count  (pix_wr_count),
    .cmd_pixel     (cmd_pixel),
    .station_data  (station_pixel),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .credit_return (credit_return),
    .overrun_event (overrun_event)
  );

endmodule
