// Core register file: staged and active registers, commit, status and counters.
module core_regs (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        rst_clocked_n,  // synchronous copy of the core reset
  input  wire        rst_test_n,     // core reset in test mode
  input  wire        scan_en,
  input  wire        creq_valid,
  input  wire        creq_write,
  input  wire [11:2] creq_addr,
  input  wire [31:0] creq_wdata,
  output wire        cresp_valid,
  output wire        cresp_error,
  output wire [31:0] cresp_rdata,
  output reg         hg_valid,
  output reg         hg_write,
  output reg  [8:0]  hg_addr,
  output reg  [23:0] hg_wdata,
  input  wire        hg_done,
  input  wire [23:0] hg_rdata,
  input  wire        grid_front,
  output wire        grid_swap,
  input  wire        field_start,
  input  wire        field_active,
  input  wire        overrun_event,
  input  wire        beat_dropped,
  input  wire        line_start_q,
  output reg         commit_pending,
  output reg         fs_req_flush,
  output reg         act_enable,
  output reg         act_interlace,
  output reg  [10:0] act_width,
  output reg  [10:0] act_lines,
  output reg  [7:0]  act_pw,
  output reg  [7:0]  act_ph,
  output reg  [23:0] act_ustep,
  output reg  [23:0] act_vstep
);

  // DECODE

  wire       grid_space = creq_addr[11];
  wire       register_space = ~creq_addr[11] & (creq_addr[10:6] == 5'd0);
  wire [3:0] index = creq_addr[5:2];

  wire select_control  = register_space & (index == 4'h4);
  wire select_size     = register_space & (index == 4'h5);
  wire select_patch    = register_space & (index == 4'h6);
  wire select_ustep    = register_space & (index == 4'h7);
  wire select_vstep    = register_space & (index == 4'h8);
  wire select_commit   = register_space & (index == 4'h9);
  wire select_overrun  = register_space & (index == 4'hB);
  wire select_drop     = register_space & (index == 4'hC);

  wire staged_select = select_control | select_size | select_patch | select_ustep | select_vstep;
  wire write_request = creq_valid & creq_write;
  wire write_refused = write_request & commit_pending & (staged_select | grid_space);
  wire staged_write  = write_request & ~commit_pending;
  wire commit_write  = write_request & select_commit & creq_wdata[0];
  wire overrun_clear = write_request & select_overrun;
  wire drop_clear    = write_request & select_drop;
  wire grid_request  = creq_valid & grid_space & ~write_refused;

  // bits that no register holds
  wire unused_bits = &{1'b0, creq_wdata[31:27]};

  // STAGED REGISTERS

  wire control_clk;
  wire size_clk;
  wire patch_clk;
  wire ustep_clk;
  wire vstep_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (staged_write & select_control),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_size_gate (
    .clk         (clk),
    .enable      (staged_write & select_size),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (staged_write & select_patch),
    .test_enable (scan_en),
    .gated_clk   (patch_clk)
  );

  clock_gate u_ustep_gate (
    .clk         (clk),
    .enable      (staged_write & select_ustep),
    .test_enable (scan_en),
    .gated_clk   (ustep_clk)
  );

  clock_gate u_vstep_gate (
    .clk         (clk),
    .enable      (staged_write & select_vstep),
    .test_enable (scan_en),
    .gated_clk   (vstep_clk)
  );

  reg        staged_enable;
  reg        staged_interlace;
  reg [10:0] staged_width;
  reg [10:0] staged_lines;
  reg [7:0]  staged_pw;
  reg [7:0]  staged_ph;
  reg [23:0] staged_ustep;
  reg [23:0] staged_vstep;

  always @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_enable    <= 1'b0;
      staged_interlace <= 1'b0;
    end else begin
      staged_enable    <= creq_wdata[0];
      staged_interlace <= creq_wdata[1];
    end
  end

  always @(posedge size_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_width <= 11'd0;
      staged_lines <= 11'd0;
    end else begin
      staged_width <= creq_wdata[10:0];
      staged_lines <= creq_wdata[26:16];
    end
  end

  always @(posedge patch_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_pw <= 8'd0;
      staged_ph <= 8'd0;
    end else begin
      staged_pw <= creq_wdata[7:0];
      staged_ph <= creq_wdata[15:8];
    end
  end

  always @(posedge ustep_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_ustep <= 24'd0;
    end else begin
      staged_ustep <= creq_wdata[23:0];
    end
  end

  always @(posedge vstep_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_vstep <= 24'd0;
    end else begin
      staged_vstep <= creq_wdata[23:0];
    end
  end

  // COMMIT AND SWAP

  // the swap decision uses the pending flag from before this edge, so a
  // commit written at the field start edge waits for the next field start
  assign grid_swap = field_start & commit_pending;

  // The flag refuses grid writes and decides the swap, so it takes the core
  // reset only at a clk edge, as the grid write port's registers do.
  always @(posedge clk or negedge rst_test_n) begin
    if (!rst_test_n) begin
      commit_pending <= 1'b0;
    end else if (!rst_clocked_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_write | (commit_pending & ~field_start);
    end
  end

  // ACTIVE REGISTERS

  wire active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (grid_swap),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always @(posedge active_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      act_enable    <= 1'b0;
      act_interlace <= 1'b0;
      act_width     <= 11'd0;
      act_lines     <= 11'd0;
      act_pw        <= 8'd0;
      act_ph        <= 8'd0;
      act_ustep     <= 24'd0;
      act_vstep     <= 24'd0;
    end else begin
      act_enable    <= staged_enable;
      act_interlace <= staged_interlace;
      act_width     <= staged_width;
      act_lines     <= staged_lines;
      act_pw        <= staged_pw;
      act_ph        <= staged_ph;
      act_ustep     <= staged_ustep;
      act_vstep     <= staged_vstep;
    end
  end

  // STATUS COUNTERS

  reg        overrun_flag;
  reg [15:0] overrun_count;
  reg [15:0] drop_count;
  reg [10:0] line_count;

  // a clearing write and an event at the same edge leave the event counted
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrun_flag  <= 1'b0;
      overrun_count <= 16'd0;
    end else if (overrun_clear) begin
      overrun_flag  <= overrun_event;
      overrun_count <= {15'd0, overrun_event};
    end else if (overrun_event) begin
      overrun_flag <= 1'b1;
      if (overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, beat_dropped};
    end else if (beat_dropped & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_count <= 11'd0;
    end else if (field_start) begin
      line_count <= {10'd0, line_start_q};
    end else if (line_start_q & (line_count != 11'h7FF)) begin
      line_count <= line_count + 11'd1;
    end
  end

  // FILL FLUSH

  reg [3:0] flush_count;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_req_flush <= 1'b1;
      flush_count  <= 4'd0;
    end else if (fs_req_flush) begin
      flush_count <= flush_count + 4'd1;
      if (flush_count == 4'd15) begin
        fs_req_flush <= 1'b0;
      end
    end
  end

  // READ MUX

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (register_space) begin
      case (index)
        4'h4: read_value = {30'd0, staged_interlace, staged_enable};
        4'h5: read_value = {5'd0, staged_lines, 5'd0, staged_width};
        4'h6: read_value = {16'd0, staged_ph, staged_pw};
        4'h7: read_value = {8'd0, staged_ustep};
        4'h8: read_value = {8'd0, staged_vstep};
        4'h9: read_value = {31'd0, commit_pending};
        4'hA: read_value = {28'd0, overrun_flag, grid_front, field_active, commit_pending};
        4'hB: read_value = {16'd0, overrun_count};
        4'hC: read_value = {16'd0, drop_count};
        4'hD: read_value = {21'd0, line_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  // RESPONSE

  reg        register_response;
  reg        register_error;
  reg [31:0] register_rdata;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      register_response <= 1'b0;
      register_error    <= 1'b0;
      register_rdata    <= 32'd0;
    end else begin
      register_response <= creq_valid & ~grid_request;
      register_error    <= write_refused;
      if (creq_valid) begin
        register_rdata <= creq_write ? 32'd0 : read_value;
      end
    end
  end

  assign cresp_valid = register_response | hg_done;
  assign cresp_error = register_response & register_error;
  assign cresp_rdata = (hg_done & ~hg_write) ? {8'd0, hg_rdata} : register_rdata;

  // GRID HOST PORT

  // These registers drive the back grid macro's write port, so a core reset
  // clears them only at a clk edge and never between the edges of a write.
  always @(posedge clk or negedge rst_test_n) begin
    if (!rst_test_n) begin
      hg_valid <= 1'b0;
      hg_write <= 1'b0;
      hg_addr  <= 9'd0;
      hg_wdata <= 24'd0;
    end else if (!rst_clocked_n) begin
      hg_valid <= 1'b0;
      hg_write <= 1'b0;
      hg_addr  <= 9'd0;
      hg_wdata <= 24'd0;
    end else begin
      hg_valid <= grid_request;
      if (grid_request) begin
        hg_write <= creq_write;
        hg_addr  <= creq_addr[10:2];
        hg_wdata <= creq_wdata[23:0];
      end
    end
  end

endmodule
