// Tag unit: window rows, tag lookups, victims, references, tile requests and gather commands.
module tag_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        field_start,
  input  wire        fs_req_flush,

  input  wire        pos_valid,
  output wire        pos_ready,
  input  wire [23:0] pos_x,
  input  wire [23:0] pos_y,
  input  wire [1:0]  pos_qx,
  input  wire [1:0]  pos_qy,
  input  wire        pos_first,

  output wire        cmdw_valid,
  output wire [63:0] cmdw_data,
  input  wire        cmdw_ready,
  output wire [63:0] slot_pending,

  input  wire [3:0]  rd_release,
  input  wire [23:0] rd_release_slot,
  input  wire        fill_done,
  input  wire [5:0]  fill_done_slot,

  output reg         req_valid,
  output reg  [5:0]  req_slot,
  output reg  [17:0] req_y,
  output reg  [17:0] req_x,
  output wire        pix_wr_count
);

  // WINDOW ROWS AND PACKING

  wire        window_valid;
  wire        window_ready;
  wire        window_pixel;
  wire [1:0]  window_offset;
  wire [5:0]  window_phase_x;
  wire [5:0]  window_phase_y;
  wire [1:0]  window_scale_x;
  wire [1:0]  window_scale_y;
  wire [1:0]  window_enable;
  wire [3:0]  window_row;
  wire [35:0] window_y;
  wire [33:0] window_word;
  wire [1:0]  window_lookup;

  tag_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .field_start     (field_start),
    .pos_valid       (pos_valid),
    .pos_ready       (pos_ready),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .pos_qx          (pos_qx),
    .pos_qy          (pos_qy),
    .pos_first       (pos_first),
    .command_valid   (window_valid),
    .command_ready   (window_ready),
    .command_pixel   (window_pixel),
    .command_offset  (window_offset),
    .command_phase_x (window_phase_x),
    .command_phase_y (window_phase_y),
    .command_scale_x (window_scale_x),
    .command_scale_y (window_scale_y),
    .read_enable     (window_enable),
    .read_row        (window_row),
    .read_y          (window_y),
    .read_word       (window_word),
    .read_lookup     (window_lookup)
  );

  // STAGES

  // A read moves from the window through the request register, the lookup stage (the key
  // copies in the array), the match stage (the array's quarter hits) and the queue, whose
  // head is the resolve stage. The lookup and match stages never stall: the request register
  // lets a read go only while fewer than four reads are on their way, which the queue can
  // always hold. An item is {pixel, offset, phase x, phase y, scale x, scale y, enable, row,
  // needed, y, word} in 96:0, with port i's y in 18i+51:18i+34 and word in 17i+16:17i.
  reg        request_valid;
  reg [96:0] request_item;
  reg        lookup_valid;
  reg [96:0] lookup_item;
  reg        match_valid;
  reg [96:0] match_item;
  reg [1:0]  match_same_before;   // the allocation seen at the lookup stage is this tile
  reg [2:0]  outstanding;         // reads in the lookup and match stages and the queue

  // command register, written into the delay FIFO
  reg        command_valid;
  reg [62:0] command_data;
  reg [1:0]  command_enable;
  reg [3:0]  command_row;
  reg [11:0] command_slot;
  reg [1:0]  command_touch;       // looked up, so the row moves to the slot
  reg [1:0]  command_had;         // the row held a slot before
  reg [11:0] command_old;

  // allocation made now, with the victim search's candidate
  wire        allocate;
  wire        candidate_valid;
  wire [5:0]  candidate;
  wire [17:0] allocate_y;
  wire [12:0] allocate_tile;

  // allocation made at the last edge, and the slots of the three before
  reg        allocated;
  reg        allocated_port;
  reg [5:0]  allocated_slot;
  reg [17:0] allocated_y;
  reg [12:0] allocated_tile;
  reg [2:0]  allocated_before;
  reg [17:0] allocated_slot_before;

  // copy of the command written at the last edge, whose references are taken now
  reg        copy_valid;
  reg [1:0]  copy_enable;
  reg [3:0]  copy_row;
  reg [11:0] copy_slot;
  reg [1:0]  copy_moves;
  reg [1:0]  copy_had;
  reg [11:0] copy_old;

  // current slot of each window row, as the resolve stage sees it
  reg [3:0]  row_known;
  reg [23:0] row_slot;

  // slot on which each window row holds its reference
  reg [3:0]  held_valid;
  reg [23:0] held_slot;

  // REQUEST REGISTER

  wire [96:0] window_item = {window_pixel, window_offset, window_phase_x, window_phase_y,
                             window_scale_x, window_scale_y, window_enable, window_row,
                             window_lookup, window_y, window_word};
  wire        request_move = request_valid & ~outstanding[2];

  assign window_ready = ~request_valid | request_move;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (field_start) begin
      request_valid <= 1'b0;
    end else if (window_ready) begin
      request_valid <= window_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_item <= 97'd0;
    end else if (window_valid & window_ready) begin
      request_item <= window_item;
    end
  end

  // TAG ARRAY

  wire [7:0]  quarter_hit;
  wire [31:0] quarter_index;

  // The array registers each allocation and writes it one edge later, so that the resolve
  // logic does not drive the 64 entries.
  tag_array u_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .field_start    (field_start),
    .key_y          (request_item[69:34]),
    .key_tile       ({request_item[33:21], request_item[16:4]}),
    .quarter_hit    (quarter_hit),
    .quarter_index  (quarter_index),
    .write_enable   (allocate),
    .write_slot     (candidate),
    .write_y        (allocate_y),
    .write_tile     (allocate_tile),
    .fill_done      (fill_done),
    .fill_done_slot (fill_done_slot),
    .pending        (slot_pending)
  );

  // LOOKUP AND MATCH STAGES

  // The array compares during the lookup stage against the tags written up to that edge, so
  // the allocation made at that edge, and the one made at the next, are taken in here.
  wire [1:0]  lookup_same;
  wire [1:0]  push_found;
  wire [11:0] push_slot;

  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_match
      wire [17:0] lookup_y = lookup_item[34+18*i+17:34+18*i];
      wire [12:0] lookup_tile = lookup_item[17*i+16:17*i+4];
      wire [17:0] match_y = match_item[34+18*i+17:34+18*i];
      wire [12:0] match_tile = match_item[17*i+16:17*i+4];
      wire [3:0]  hit = quarter_hit[4*i+3:4*i];
      wire [15:0] index = quarter_index[16*i+15:16*i];

      assign lookup_same[i] = allocated & (allocated_y == lookup_y) & (allocated_tile == lookup_tile);

      // quarter hits to a slot
      wire       array_found = |hit;
      wire [5:0] array_slot = {hit[3] | hit[2], hit[3] | hit[1],
                               index[15:12] | index[11:8] | index[7:4] | index[3:0]};

      // allocation seen at the lookup stage
      wire       over_before = allocated_before[0] & (allocated_slot_before[5:0] == array_slot);
      wire       found_before = match_same_before[i] | (array_found & ~over_before);
      wire [5:0] slot_before = match_same_before[i] ? allocated_slot_before[5:0] : array_slot;

      // allocation of the last edge
      wire       same_now = allocated & (allocated_y == match_y) & (allocated_tile == match_tile);
      wire       over_now = allocated & (allocated_slot == slot_before);

      assign push_found[i] = same_now | (found_before & ~over_now);
      assign push_slot[6*i+5:6*i] = same_now ? allocated_slot : slot_before;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      match_valid  <= 1'b0;
    end else if (field_start) begin
      lookup_valid <= 1'b0;
      match_valid  <= 1'b0;
    end else begin
      lookup_valid <= request_move;
      match_valid  <= lookup_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_item       <= 97'd0;
      match_item        <= 97'd0;
      match_same_before <= 2'd0;
    end else begin
      lookup_item       <= request_item;
      match_item        <= lookup_item;
      match_same_before <= lookup_same;
    end
  end

  // QUEUE

  wire        resolve_valid;
  wire [96:0] resolve_item;
  wire [1:0]  resolve_stored;
  wire [11:0] resolve_stored_slot;
  wire [1:0]  resolve_found;
  wire [11:0] resolve_slot;
  wire        resolve_move;

  tag_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .field_start      (field_start),
    .push             (match_valid),
    .push_item        (match_item),
    .push_found       (push_found),
    .push_slot        (push_slot),
    .pop              (resolve_move),
    .allocated        (allocated),
    .allocated_port   (allocated_port),
    .allocated_slot   (allocated_slot),
    .allocated_y      (allocated_y),
    .allocated_tile   (allocated_tile),
    .head_valid       (resolve_valid),
    .head_item        (resolve_item),
    .head_stored      (resolve_stored),
    .head_stored_slot (resolve_stored_slot),
    .head_found       (resolve_found),
    .head_slot        (resolve_slot)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (field_start) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, request_move} - {2'd0, resolve_move};
    end
  end

  // RESOLVE

  wire        resolve_pixel = resolve_item[96];
  wire [1:0]  resolve_offset = resolve_item[95:94];
  wire [5:0]  resolve_phase_x = resolve_item[93:88];
  wire [5:0]  resolve_phase_y = resolve_item[87:82];
  wire [1:0]  resolve_scale_x = resolve_item[81:80];
  wire [1:0]  resolve_scale_y = resolve_item[79:78];
  wire [1:0]  resolve_enable = resolve_item[77:76];
  wire [3:0]  resolve_row = resolve_item[75:72];
  wire [1:0]  resolve_needed = resolve_item[71:70];
  wire [35:0] resolve_y = resolve_item[69:34];
  wire [33:0] resolve_word = resolve_item[33:0];

  wire [63:0] unreferenced;
  wire        written = command_valid & cmdw_ready;
  wire [1:0]  miss;
  wire [1:0]  known;
  wire [1:0]  clash;
  wire [11:0] slot;
  wire [3:0]  bank;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_port
      wire [1:0]  y_low = resolve_y[18*i+1:18*i];
      wire [1:0]  word_low = resolve_word[17*i+1:17*i];
      wire [1:0]  row = resolve_row[2*i+1:2*i];
      wire        found = resolve_found[i];

      assign slot[6*i+5:6*i] = resolve_needed[i] ? resolve_slot[6*i+5:6*i] : row_slot[6*row +: 6];
      assign miss[i] = resolve_valid & resolve_enable[i] & resolve_needed[i] & ~found;
      assign known[i] = resolve_enable[i] & (found | ~resolve_needed[i]);
      assign clash[i] = (known[i] & (slot[6*i+5:6*i] == candidate))
                      | (command_valid & command_enable[i] & (command_slot[6*i+5:6*i] == candidate))
                      | (copy_valid & copy_enable[i] & (copy_slot[6*i+5:6*i] == candidate));
      assign bank[2*i+1:2*i] = y_low + word_low;
    end
  endgenerate

  // The candidate comes from state four edges old, so it is checked again here. A pending
  // flag is set one edge after its allocation, and until then the slot is held by the read
  // that took it, here or in the command register, so the clash covers it.
  wire victim_free = candidate_valid
                   & unreferenced[candidate]
                   & ~slot_pending[candidate]
                   & ~(|clash)
                   & ~fs_req_flush
                   & ~field_start;

  wire any_miss = miss[0] | miss[1];
  wire allocate_port = ~miss[0];

  assign allocate = any_miss & victim_free;
  assign allocate_y = allocate_port ? resolve_y[35:18] : resolve_y[17:0];
  assign allocate_tile = allocate_port ? resolve_word[33:21] : resolve_word[16:4];

  wire [5:0] final_slot0 = (allocate & ~allocate_port) ? candidate : slot[5:0];
  wire [5:0] final_slot1 = (allocate & allocate_port) ? candidate : slot[11:6];

  wire resolved = resolve_valid & ~(miss[0] & miss[1]) & (~any_miss | victim_free);
  wire command_open = ~command_valid | written;

  assign resolve_move = resolved & command_open;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated      <= 1'b0;
      allocated_port <= 1'b0;
      allocated_slot <= 6'd0;
      allocated_y    <= 18'd0;
      allocated_tile <= 13'd0;
    end else begin
      allocated      <= allocate;
      allocated_port <= allocate_port;
      allocated_slot <= candidate;
      allocated_y    <= allocate_y;
      allocated_tile <= allocate_tile;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated_before      <= 3'd0;
      allocated_slot_before <= 18'd0;
    end else begin
      allocated_before      <= {allocated_before[1:0], allocated};
      allocated_slot_before <= {allocated_slot_before[11:0], allocated_slot};
    end
  end

  // REQUESTS

  // origin 64 k + 17 (y mod 4), where the second term never carries into the first
  wire [5:0]  tile_shift = {allocate_y[1:0], 4'd0} + {4'd0, allocate_y[1:0]};
  wire [17:0] origin = {allocate_tile[11:0], tile_shift};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_slot  <= 6'd0;
      req_y     <= 18'd0;
      req_x     <= 18'd0;
    end else begin
      req_valid <= allocate;
      if (allocate) begin
        req_slot <= candidate;
        req_y    <= allocate_y;
        req_x    <= origin;
      end
    end
  end

  // ROW SLOTS

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_row
      wire from0 = resolve_move & resolve_enable[0] & (resolve_row[1:0] == i);
      wire from1 = resolve_move & resolve_enable[1] & (resolve_row[3:2] == i);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          row_slot[6*i+5:6*i] <= 6'd0;
        end else if (from0) begin
          row_slot[6*i+5:6*i] <= final_slot0;
        end else if (from1) begin
          row_slot[6*i+5:6*i] <= final_slot1;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          row_known[i] <= 1'b0;
        end else if (field_start) begin
          row_known[i] <= 1'b0;
        end else if (from0 | from1) begin
          row_known[i] <= 1'b1;
        end
      end
    end
  endgenerate

  // COMMAND REGISTER

  // Each bank's field is chosen by comparison rather than by a variable part-select on the
  // left of an assignment, which some readers of the RTL build wrongly.
  wire [43:0]  bank_fields;
  wire [10:0]  read_field0 = {1'b1, resolve_row[1:0], final_slot0, resolve_word[3:2]};
  wire [10:0]  read_field1 = {1'b1, resolve_row[3:2], final_slot1, resolve_word[20:19]};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank_field
      wire to_bank0 = resolve_enable[0] & (bank[1:0] == b);
      wire to_bank1 = resolve_enable[1] & (bank[3:2] == b);

      assign bank_fields[11*b+10:11*b] = to_bank1 ? read_field1 : (to_bank0 ? read_field0 : 11'd0);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (field_start) begin
      command_valid <= 1'b0;
    end else if (resolve_move) begin
      command_valid <= 1'b1;
    end else if (written) begin
      command_valid <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_data   <= 63'd0;
      command_enable <= 2'd0;
      command_row    <= 4'd0;
      command_slot   <= 12'd0;
      command_touch  <= 2'd0;
      command_had    <= 2'd0;
      command_old    <= 12'd0;
    end else if (resolve_move) begin
      command_data   <= {resolve_scale_y, resolve_scale_x, resolve_phase_y, resolve_phase_x,
                         ~resolve_pixel, resolve_offset, bank_fields};
      command_enable <= resolve_enable;
      command_row    <= resolve_row;
      command_slot   <= {final_slot1, final_slot0};
      command_touch  <= resolve_enable & resolve_needed;
      command_had    <= {row_known[resolve_row[3:2]], row_known[resolve_row[1:0]]};
      command_old    <= {row_slot[6*resolve_row[3:2] +: 6], row_slot[6*resolve_row[1:0] +: 6]};
    end
  end

  // A command written at the field start edge F belongs to the old field, and one still
  // waiting there is dropped.
  assign cmdw_valid = command_valid;
  assign cmdw_data = {1'b0, command_data};
  assign pix_wr_count = written & ~command_data[46];

  // REFERENCES

  // A command takes its references at the edge after it is written, from a copy, which keeps
  // the delay FIFO's ready out of the counters. From the resolve stage until then its slots
  // are kept out of victim choice, so a command dropped at a field start leaves nothing
  // behind. A read that was looked up always moves its row to another slot, because the
  // row's own tile never needs a lookup. A command written at F moves no row.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= written;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_enable <= 2'd0;
      copy_row    <= 4'd0;
      copy_slot   <= 12'd0;
      copy_moves  <= 2'd0;
      copy_had    <= 2'd0;
      copy_old    <= 12'd0;
    end else if (written) begin
      copy_enable <= command_enable;
      copy_row    <= command_row;
      copy_slot   <= command_slot;
      copy_moves  <= command_touch & {2{~field_start}};
      copy_had    <= command_had;
      copy_old    <= command_old;
    end
  end

  wire [1:0] moved = {2{copy_valid}} & copy_moves;

  // The rows give up their slots at the edge after F, when no command of either field can
  // move a row, so that the field start stays out of the counters.
  reg rows_forget;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_forget <= 1'b0;
    end else begin
      rows_forget <= field_start;
    end
  end

  tag_refcount u_refcount (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    ({2{copy_valid}} & copy_enable),
    .read_slot     (copy_slot),
    .read_joins    (moved),
    .release_valid (rd_release),
    .release_slot  (rd_release_slot),
    .leave_valid   ({rows_forget & held_valid[3],
                     rows_forget & held_valid[2],
                     rows_forget & held_valid[1],
                     rows_forget & held_valid[0],
                     moved & copy_had}),
    .leave_slot    ({held_slot, copy_old}),
    .unreferenced  (unreferenced)
  );

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_held
      wire join0 = moved[0] & (copy_row[1:0] == i);
      wire join1 = moved[1] & (copy_row[3:2] == i);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held_valid[i]        <= 1'b0;
          held_slot[6*i+5:6*i] <= 6'd0;
        end else if (rows_forget) begin
          held_valid[i]        <= 1'b0;
        end else if (join0) begin
          held_valid[i]        <= 1'b1;
          held_slot[6*i+5:6*i] <= copy_slot[5:0];
        end else if (join1) begin
          held_valid[i]        <= 1'b1;
          held_slot[6*i+5:6*i] <= copy_slot[11:6];
        end
      end
    end
  endgenerate

  // VICTIM

  tag_victim u_victim (
    .clk             (clk),
    .rst_n           (rst_n),
    .unreferenced    (unreferenced),
    .pending         (slot_pending),
    .exclude_valid   ({copy_valid & copy_enable[1],
                       copy_valid & copy_enable[0],
                       command_valid & command_enable[1],
                       command_valid & command_enable[0],
                       resolve_valid & resolve_enable[1] & resolve_needed[1] & resolve_stored[1],
                       resolve_valid & resolve_enable[0] & resolve_needed[0] & resolve_stored[0]}),
    .exclude_slot    ({copy_slot, command_slot, resolve_stored_slot}),
    .touch_valid     ({copy_valid & copy_moves[1], copy_valid & copy_moves[0]}),
    .touch_slot      (copy_slot),
    .recent_valid    ({allocated_before, allocated}),
    .recent_slot     ({allocated_slot_before, allocated_slot}),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

endmodule
