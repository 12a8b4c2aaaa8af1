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

  // STAGE REGISTERS

  // lookup stage: the tag compare runs on these
  reg        lookup_valid;
  reg        lookup_pixel;
  reg [1:0]  lookup_offset;
  reg [5:0]  lookup_phase_x;
  reg [5:0]  lookup_phase_y;
  reg [1:0]  lookup_scale_x;
  reg [1:0]  lookup_scale_y;
  reg [1:0]  lookup_enable;
  reg [3:0]  lookup_row;
  reg [35:0] lookup_y;
  reg [33:0] lookup_word;
  reg [1:0]  lookup_needed;

  // resolve stage: hits, misses and the victim
  reg        resolve_valid;
  reg        resolve_pixel;
  reg [1:0]  resolve_offset;
  reg [5:0]  resolve_phase_x;
  reg [5:0]  resolve_phase_y;
  reg [1:0]  resolve_scale_x;
  reg [1:0]  resolve_scale_y;
  reg [1:0]  resolve_enable;
  reg [3:0]  resolve_row;
  reg [35:0] resolve_y;
  reg [33:0] resolve_word;
  reg [1:0]  resolve_needed;
  reg [1:0]  resolve_found;
  reg [11:0] resolve_slot;

  // command register, written into the delay FIFO
  reg        command_valid;
  reg [62:0] command_data;
  reg [1:0]  command_enable;
  reg [3:0]  command_row;
  reg [11:0] command_slot;
  reg [1:0]  command_touch;       // looked up, so the row moves to the slot
  reg [1:0]  command_had;         // the row held a slot before
  reg [11:0] command_old;

  // allocation made at the last edge, and the slots of the two before
  reg        allocated;
  reg [5:0]  allocated_slot;
  reg [17:0] allocated_y;
  reg [12:0] allocated_tile;
  reg [1:0]  allocated_before;
  reg [11:0] allocated_slot_before;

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

  // TAG ARRAY

  wire [1:0]  lookup_hit;
  wire [11:0] lookup_hit_slot;
  wire        allocate;
  wire [5:0]  candidate;
  wire [17:0] allocate_y;
  wire [12:0] allocate_tile;

  tag_array u_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .field_start    (field_start),
    .lookup_y       (lookup_y),
    .lookup_tile    ({lookup_word[33:21], lookup_word[16:4]}),
    .hit            (lookup_hit),
    .hit_slot       (lookup_hit_slot),
    .write_enable   (allocate),
    .write_slot     (candidate),
    .write_y        (allocate_y),
    .write_tile     (allocate_tile),
    .fill_done      (fill_done),
    .fill_done_slot (fill_done_slot),
    .pending        (slot_pending)
  );

  // RESOLVE

  wire        candidate_valid;
  wire [63:0] unreferenced;
  wire        written = command_valid & cmdw_ready;
  wire [1:0]  found;
  wire [1:0]  miss;
  wire [1:0]  known;
  wire [1:0]  clash;
  wire [11:0] slot;
  wire [3:0]  bank;

  // The lookup stage compared against the tags before the last edge. A hit on the slot
  // allocated at that edge is stale, and a lookup of the tile allocated there is a hit.
  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_port
      wire [17:0] y = resolve_y[18*i+17:18*i];
      wire [12:0] tile = resolve_word[17*i+16:17*i+4];
      wire [1:0]  word_low = resolve_word[17*i+1:17*i];
      wire [5:0]  stored = resolve_slot[6*i+5:6*i];
      wire [1:0]  row = resolve_row[2*i+1:2*i];
      wire        same_tile = allocated & (allocated_y == y) & (allocated_tile == tile);
      wire        overwritten = allocated & (allocated_slot == stored);
      wire [5:0]  looked_up = same_tile ? allocated_slot : stored;

      assign found[i] = same_tile | (resolve_found[i] & ~overwritten);
      assign slot[6*i+5:6*i] = resolve_needed[i] ? looked_up : row_slot[6*row +: 6];
      assign miss[i] = resolve_valid & resolve_enable[i] & resolve_needed[i] & ~found[i];
      assign known[i] = resolve_enable[i] & (found[i] | ~resolve_needed[i]);
      assign clash[i] = (known[i] & (slot[6*i+5:6*i] == candidate))
                      | (command_valid & command_enable[i] & (command_slot[6*i+5:6*i] == candidate))
                      | (copy_valid & copy_enable[i] & (copy_slot[6*i+5:6*i] == candidate));
      assign bank[2*i+1:2*i] = y[1:0] + word_low;
    end
  endgenerate

  // The candidate comes from state four edges old, so it is checked again here.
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
  wire resolve_move = resolved & command_open;
  wire resolve_open = ~resolve_valid | resolve_move;
  wire lookup_move = lookup_valid & resolve_open;

  assign window_ready = ~lookup_valid | lookup_move;

  // LOOKUP STAGE

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (field_start) begin
      lookup_valid <= 1'b0;
    end else if (~lookup_valid | lookup_move) begin
      lookup_valid <= window_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pixel   <= 1'b0;
      lookup_offset  <= 2'd0;
      lookup_phase_x <= 6'd0;
      lookup_phase_y <= 6'd0;
      lookup_scale_x <= 2'd0;
      lookup_scale_y <= 2'd0;
      lookup_enable  <= 2'd0;
      lookup_row     <= 4'd0;
      lookup_y       <= 36'd0;
      lookup_word    <= 34'd0;
      lookup_needed  <= 2'd0;
    end else if (window_valid & window_ready) begin
      lookup_pixel   <= window_pixel;
      lookup_offset  <= window_offset;
      lookup_phase_x <= window_phase_x;
      lookup_phase_y <= window_phase_y;
      lookup_scale_x <= window_scale_x;
      lookup_scale_y <= window_scale_y;
      lookup_enable  <= window_enable;
      lookup_row     <= window_row;
      lookup_y       <= window_y;
      lookup_word    <= window_word;
      lookup_needed  <= window_lookup;
    end
  end

  // RESOLVE STAGE

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else if (field_start) begin
      resolve_valid <= 1'b0;
    end else if (resolve_open) begin
      resolve_valid <= lookup_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_pixel   <= 1'b0;
      resolve_offset  <= 2'd0;
      resolve_phase_x <= 6'd0;
      resolve_phase_y <= 6'd0;
      resolve_scale_x <= 2'd0;
      resolve_scale_y <= 2'd0;
      resolve_enable  <= 2'd0;
      resolve_row     <= 4'd0;
      resolve_y       <= 36'd0;
      resolve_word    <= 34'd0;
      resolve_needed  <= 2'd0;
    end else if (lookup_move) begin
      resolve_pixel   <= lookup_pixel;
      resolve_offset  <= lookup_offset;
      resolve_phase_x <= lookup_phase_x;
      resolve_phase_y <= lookup_phase_y;
      resolve_scale_x <= lookup_scale_x;
      resolve_scale_y <= lookup_scale_y;
      resolve_enable  <= lookup_enable;
      resolve_row     <= lookup_row;
      resolve_y       <= lookup_y;
      resolve_word    <= lookup_word;
      resolve_needed  <= lookup_needed;
    end
  end

  // While a command waits here, its hits are kept up to date with its own allocations.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_found <= 2'd0;
      resolve_slot  <= 12'd0;
    end else if (lookup_move) begin
      resolve_found <= lookup_hit;
      resolve_slot  <= lookup_hit_slot;
    end else begin
      resolve_found <= found | {allocate & allocate_port, allocate & ~allocate_port};
      resolve_slot  <= {final_slot1, final_slot0};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated      <= 1'b0;
      allocated_slot <= 6'd0;
      allocated_y    <= 18'd0;
      allocated_tile <= 13'd0;
    end else begin
      allocated      <= allocate;
      allocated_slot <= candidate;
      allocated_y    <= allocate_y;
      allocated_tile <= allocate_tile;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated_before      <= 2'd0;
      allocated_slot_before <= 12'd0;
    end else begin
      allocated_before      <= {allocated_before[0], allocated};
      allocated_slot_before <= {allocated_slot_before[5:0], allocated_slot};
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
                       resolve_valid & resolve_enable[1] & resolve_needed[1] & resolve_found[1],
                       resolve_valid & resolve_enable[0] & resolve_needed[0] & resolve_found[0]}),
    .exclude_slot    ({copy_slot, command_slot, resolve_slot}),
    .touch_valid     ({copy_valid & copy_moves[1], copy_valid & copy_moves[0]}),
    .touch_slot      (copy_slot),
    .recent_valid    ({allocated_before, allocated}),
    .recent_slot     ({allocated_slot_before, allocated_slot}),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

endmodule
