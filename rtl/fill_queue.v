// West fill port with the queue of outstanding tile requests.
module fill_queue (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         fs_fill_valid,
  input  wire [5:0]   fs_fill_slot,
  input  wire [191:0] fs_fill_data,
  input  wire         fs_req_flush,

  input  wire         req_valid,
  input  wire [5:0]   req_slot,
  input  wire [1:0]   req_y,          // low bits of the tile row

  output wire         port_beat_valid,
  output wire [1:0]   port_beat_bank,
  output wire [7:0]   port_beat_addr,
  output wire [191:0] port_beat_data,

  output reg          fill_done,
  output reg  [5:0]   fill_done_slot,
  output reg          beat_dropped
);

  // PORT REGISTER

  reg         port_valid;
  reg [5:0]   port_slot;
  reg [191:0] port_data;
  reg         port_flush;           // flush as it stood when the beat was presented

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_slot  <= 6'd0;
      port_data  <= 192'd0;
      port_flush <= 1'b1;
    end else begin
      port_valid <= fs_fill_valid;
      port_slot  <= fs_fill_slot;
      port_data  <= fs_fill_data;
      port_flush <= fs_req_flush;
    end
  end

  // REQUEST QUEUE

  reg  [5:0] write_pointer;
  reg  [5:0] read_pointer;
  reg  [6:0] count;
  reg  [5:0] entry_slot [0:63];
  reg  [1:0] entry_row  [0:63];

  reg        head_valid;
  reg  [5:0] head_slot;
  reg  [1:0] head_row;
  reg  [3:0] beat_count;

  wire [5:0] next_pointer = read_pointer + 6'd1;
  wire       take = port_valid & ~port_flush & head_valid & (port_slot == head_slot);
  wire       last_beat = take & (beat_count == 4'd15);

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_entry
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_slot[i] <= 6'd0;
          entry_row[i]  <= 2'd0;
        end else if (req_valid && write_pointer == i) begin
          entry_slot[i] <= req_slot;
          entry_row[i]  <= req_y;
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      count         <= 7'd0;
    end else begin
      if (req_valid)
        write_pointer <= write_pointer + 6'd1;
      if (last_beat)
        read_pointer <= next_pointer;
      count <= count + {6'd0, req_valid} - {6'd0, last_beat};
    end
  end

  // Head copy of the oldest entry, so that the slot compare does not wait for the queue multiplexer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slot  <= 6'd0;
      head_row   <= 2'd0;
    end else if (last_beat) begin
      if (count > 7'd1) begin
        head_slot <= entry_slot[next_pointer];
        head_row  <= entry_row[next_pointer];
      end else if (req_valid) begin
        head_slot <= req_slot;
        head_row  <= req_y;
      end else begin
        head_valid <= 1'b0;
      end
    end else if (!head_valid && req_valid) begin
      head_valid <= 1'b1;
      head_slot  <= req_slot;
      head_row   <= req_y;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_count <= 4'd0;
    else if (take)
      beat_count <= beat_count + 4'd1;
  end

  // BEAT TO LANES

  assign port_beat_valid = take;
  assign port_beat_bank  = head_row + beat_count[1:0];
  assign port_beat_addr  = {head_slot, beat_count[3:2]};
  assign port_beat_data  = port_data;

  // COMPLETION AND DROPS

  reg       done_stage;
  reg [5:0] done_stage_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_stage      <= 1'b0;
      done_stage_slot <= 6'd0;
      fill_done       <= 1'b0;
      fill_done_slot  <= 6'd0;
      beat_dropped    <= 1'b0;
    end else begin
      done_stage      <= last_beat;
      done_stage_slot <= head_slot;
      fill_done       <= done_stage;
      fill_done_slot  <= done_stage_slot;
      beat_dropped    <= port_valid & ~take;
    end
  end

endmodule
