// Output FIFO and east pixel port, with credits, field start discard and overrun detection.
module output_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        field_start,
  input  wire        act_enable,
  input  wire [10:0] act_width,
  input  wire [10:0] act_lines,

  input  wire        pix_wr_count,
  input  wire        cmd_pixel,
  input  wire [47:0] station_data,

  output reg         pix_valid,
  output reg  [47:0] pix_data,
  input  wire        pix_ready,

  output reg         credit_return,
  output reg         overrun_event
);

  localparam DEPTH = 24;

  // PIXEL VALID PIPELINE

  reg [9:0] pixel_stage;            // bit n is edge p + n + 1

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pixel_stage <= 10'd0;
    else
      pixel_stage <= {pixel_stage[8:0], cmd_pixel};
  end

  wire arrive_valid = pixel_stage[9];

  // DISCARD COUNT

  reg  [8:0] outstanding;           // pixel commands written and not yet arrived
  reg  [8:0] discard;
  wire [8:0] outstanding_next = outstanding + {8'd0, pix_wr_count} - {8'd0, arrive_valid};
  wire       discarding = field_start | (discard != 9'd0);
  wire       arrive = arrive_valid & ~discarding;
  wire       drop = arrive_valid & discarding;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 9'd0;
      discard     <= 9'd0;
    end else begin
      outstanding <= outstanding_next;
      if (field_start)
        discard <= outstanding_next;
      else if (drop)
        discard <= discard - 9'd1;
    end
  end

  // FIFO ENTRIES

  reg  [4:0]  write_pointer;
  reg  [4:0]  read_pointer;
  reg  [4:0]  count;
  wire [48*DEPTH-1:0] entries;

  wire fifo_empty = count == 5'd0;
  wire out_free = ~pix_valid | pix_ready;
  wire pop = out_free & ~fifo_empty & ~field_start;
  wire bypass = out_free & fifo_empty & arrive;

  // Every arrival is written at the write pointer, also on a bypass, to keep pix_ready out of the
  // clock gate enables. That entry is always free, because each entry and each pixel on its way
  // holds one of the 24 credits.
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire       entry_clk;
      reg [47:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (arrive & (write_pointer == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry <= 48'd0;
        else
          entry <= station_data;
      end

      assign entries[48 * i +: 48] = entry;
    end
  endgenerate

  wire [4:0] next_write = (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
  wire [4:0] next_read  = (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;

  // Written so that pix_ready only selects between finished values
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 5'd0;
    end else if (field_start) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 5'd0;
    end else if (out_free) begin
      if (!fifo_empty) begin
        read_pointer <= next_read;
        if (arrive)
          write_pointer <= next_write;
        else
          count <= count - 5'd1;
      end
    end else if (arrive) begin
      write_pointer <= next_write;
      count         <= count + 5'd1;
    end
  end

  // OUTPUT REGISTER

  reg [47:0] fifo_head;
  integer    k;

  always @(*) begin
    fifo_head = 48'd0;
    for (k = 0; k < DEPTH; k = k + 1)
      if (read_pointer == k[4:0])
        fifo_head = entries[48 * k +: 48];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pix_valid <= 1'b0;
    else if (field_start)
      pix_valid <= 1'b0;
    else if (out_free)
      pix_valid <= ~fifo_empty | arrive;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pix_data <= 48'd0;
    else if (pop | bypass)
      pix_data <= fifo_empty ? station_data : fifo_head;
  end

  // CREDITS

  // Credits are paid back one a cycle, because a field start can free up to 24 at once. The leaving pixel
  // is counted a cycle late to keep pix_ready out of the sum.
  reg        leave_event;
  reg  [4:0] owed;
  wire [4:0] owed_total = owed + {4'd0, leave_event} + {4'd0, drop} + (field_start ? count : 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_event   <= 1'b0;
      owed          <= 5'd0;
      credit_return <= 1'b0;
    end else begin
      leave_event   <= pop | bypass;
      owed          <= owed_total - {4'd0, owed_total != 5'd0};
      credit_return <= owed_total != 5'd0;
    end
  end

  // OVERRUN

  reg  [10:0] column;
  reg  [10:0] line;
  wire        transfer = pix_valid & pix_ready;
  wire        column_last = (column + 11'd1) == act_width;
  wire        lines_done = line >= act_lines;
  wire        lines_done_after = (line + 11'd1) >= act_lines;
  wire        complete_step = column_last ? lines_done_after : lines_done;
  wire        complete = transfer ? complete_step : lines_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column        <= 11'd0;
      line          <= 11'd0;
      overrun_event <= 1'b0;
    end else if (field_start) begin
      column        <= 11'd0;
      line          <= 11'd0;
      overrun_event <= act_enable & ~complete;
    end else begin
      overrun_event <= 1'b0;
      if (transfer) begin
        if (column_last) begin
          column <= 11'd0;
          line   <= line + 11'd1;
        end else begin
          column <= column + 11'd1;
        end
      end
    end
  end

endmodule
