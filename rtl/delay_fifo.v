// Delay FIFO of gather commands with the issue decision and the issue register.
module delay_fifo (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cmdw_valid,
  input  wire [63:0] cmdw_data,
  output reg         cmdw_ready,

  input  wire [63:0] slot_pending,
  input  wire        port_beat_valid,
  input  wire [1:0]  port_beat_bank,
  input  wire        credit_return,

  output reg         cmd_pixel,
  output reg  [3:0]  cmd_bank_en,
  output reg  [7:0]  cmd_bank_row,
  output reg  [31:0] cmd_bank_addr,
  output reg  [1:0]  cmd_offset,
  output reg  [5:0]  issue_phase_x,
  output reg  [5:0]  issue_phase_y,
  output reg  [1:0]  issue_scale_x,
  output reg  [1:0]  issue_scale_y,

  output reg  [3:0]  rd_release,
  output reg  [23:0] rd_release_slot
);

  // Bit 63 is reserved and is not kept past the memories
  localparam WIDTH = 63;

  reg  [7:0]       write_pointer;
  reg  [7:0]       read_pointer;
  reg  [8:0]       stored;          // commands in the memories
  reg  [1:0]       held;            // commands read and not yet issued, at most 3
  reg              read_stage;
  reg              capture_valid;
  reg  [WIDTH-1:0] capture;
  reg              prefetch0_valid;
  reg  [WIDTH-1:0] prefetch0;
  reg              prefetch1_valid;
  reg  [WIDTH-1:0] prefetch1;
  reg              head_valid;
  reg  [WIDTH-1:0] head;
  reg  [4:0]       credits;
  wire             issue;

  // MEMORIES

  // A read starts only when the head and both prefetch entries have room for every command already
  // read, counting the one that leaves in this cycle, so the capture register never has to hold.
  wire        write = cmdw_valid & cmdw_ready;
  wire        read  = (stored != 9'd0) & ((held != 2'd3) | issue);
  wire [31:0] read_lo;
  wire [31:0] read_hi;
  wire        unused_reserved = read_hi[31];

  sram_2p_256x32 u_dfifo_lo (
    .clk     (clk),
    .wr_en   (write),
    .wr_addr (write_pointer),
    .wr_data (cmdw_data[31:0]),
    .rd_en   (read),
    .rd_addr (read_pointer),
    .rd_data (read_lo)
  );

  sram_2p_256x32 u_dfifo_hi (
    .clk     (clk),
    .wr_en   (write),
    .wr_addr (write_pointer),
    .wr_data (cmdw_data[63:32]),
    .rd_en   (read),
    .rd_addr (read_pointer),
    .rd_data (read_hi)
  );

  // The late read only selects between finished values
  wire [8:0] stored_written = stored + {8'd0, write};
  wire       full_unless_read = (stored == 9'd256) | ((stored == 9'd255) & write);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      stored        <= 9'd0;
      cmdw_ready    <= 1'b0;
      held          <= 2'd0;
      read_stage    <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      stored     <= read ? stored_written - 9'd1 : stored_written;
      cmdw_ready <= read | ~full_unless_read;
      held       <= held + {1'b0, read} - {1'b0, issue};
      read_stage <= read;
    end
  end

  // CAPTURE

  // Loaded every cycle straight from the macro pins, because clock to output leaves no time for logic
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture       <= {WIDTH{1'b0}};
    end else begin
      capture_valid <= read_stage;
      capture       <= {read_hi[30:0], read_lo};
    end
  end

  // PREFETCH AND HEAD

  wire head_open = ~head_valid | issue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch0_valid <= 1'b0;
      prefetch1_valid <= 1'b0;
      head_valid      <= 1'b0;
    end else if (head_open) begin
      if (prefetch0_valid) begin
        head_valid      <= 1'b1;
        prefetch0_valid <= prefetch1_valid | capture_valid;
        prefetch1_valid <= prefetch1_valid & capture_valid;
      end else begin
        head_valid <= capture_valid;
      end
    end else if (capture_valid) begin
      if (prefetch0_valid)
        prefetch1_valid <= 1'b1;
      else
        prefetch0_valid <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch0 <= {WIDTH{1'b0}};
      prefetch1 <= {WIDTH{1'b0}};
      head      <= {WIDTH{1'b0}};
    end else if (head_open) begin
      if (prefetch0_valid) begin
        head <= prefetch0;
        if (prefetch1_valid) begin
          prefetch0 <= prefetch1;
          prefetch1 <= capture;
        end else begin
          prefetch0 <= capture;
        end
      end else begin
        head <= capture;
      end
    end else if (capture_valid) begin
      if (prefetch0_valid)
        prefetch1 <= capture;
      else
        prefetch0 <= capture;
    end
  end

  // ISSUE DECISION

  wire [3:0]  head_bank_en   = {head[43], head[32], head[21], head[10]};
  wire [7:0]  head_bank_row  = {head[42:41], head[31:30], head[20:19], head[9:8]};
  wire [31:0] head_bank_addr = {head[40:33], head[29:22], head[18:11], head[7:0]};
  wire        head_pixel     = ~head[46];

  wire [3:0] slot_busy;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      assign slot_busy[b] = head_bank_en[b] & slot_pending[head_bank_addr[8 * b + 2 +: 6]];
    end
  endgenerate

  wire fill_collision = port_beat_valid & head_bank_en[port_beat_bank];
  wire credit_empty   = head_pixel & (credits == 5'd0);

  assign issue = head_valid & ~(|slot_busy) & ~fill_collision & ~credit_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= 5'd24;
    else
      credits <= credits - {4'd0, issue & head_pixel} + {4'd0, credit_return};
  end

  // ISSUE REGISTER

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_pixel   <= 1'b0;
      cmd_bank_en <= 4'd0;
    end else begin
      cmd_pixel   <= issue & head_pixel;
      cmd_bank_en <= issue ? head_bank_en : 4'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_bank_row  <= 8'd0;
      cmd_bank_addr <= 32'd0;
      cmd_offset    <= 2'd0;
      issue_phase_x <= 6'd0;
      issue_phase_y <= 6'd0;
      issue_scale_x <= 2'd0;
      issue_scale_y <= 2'd0;
    end else if (issue) begin
      cmd_bank_row  <= head_bank_row;
      cmd_bank_addr <= head_bank_addr;
      cmd_offset    <= head[45:44];
      issue_phase_x <= head[52:47];
      issue_phase_y <= head[58:53];
      issue_scale_x <= head[60:59];
      issue_scale_y <= head[62:61];
    end
  end

  // READ RELEASES

  // Presented in the cycle before the bank read at p + 2, so that the tag unit releases at that edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_release      <= 4'd0;
      rd_release_slot <= 24'd0;
    end else begin
      rd_release      <= cmd_bank_en;
      rd_release_slot <= {cmd_bank_addr[31:26], cmd_bank_addr[23:18], cmd_bank_addr[15:10], cmd_bank_addr[7:2]};
    end
  end

endmodule
