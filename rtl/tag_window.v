// Window rows of the tag unit, with the reads of each position packed into commands.
module tag_window (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        field_start,

  input  wire        pos_valid,
  output wire        pos_ready,
  input  wire [23:0] pos_x,
  input  wire [23:0] pos_y,
  input  wire [1:0]  pos_qx,
  input  wire [1:0]  pos_qy,
  input  wire        pos_first,

  output wire        command_valid,
  input  wire        command_ready,
  output wire        command_pixel,
  output wire [1:0]  command_offset,
  output wire [5:0]  command_phase_x,
  output wire [5:0]  command_phase_y,
  output wire [1:0]  command_scale_x,
  output wire [1:0]  command_scale_y,
  output wire [1:0]  read_enable,
  output wire [3:0]  read_row,        // port i in 2i+1:2i
  output wire [35:0] read_y,          // port i in 18i+17:18i
  output wire [33:0] read_word,       // port i in 17i+16:17i
  output wire [1:0]  read_lookup
);

  // INPUT BUFFER

  // Positions wait in a buffer of two, so that pos_ready comes from a register and every
  // position reaches the held register from a register.
  reg [1:0]  waiting;               // positions in the buffer
  reg        write_entry;
  reg        read_entry;
  reg [52:0] entry0;                // {first, qy, qx, y, x}
  reg [52:0] entry1;

  wire [52:0] buffer_head = read_entry ? entry1 : entry0;
  wire [17:0] buffer_xi = buffer_head[23:6];
  wire [1:0]  buffer_yi_low = buffer_head[31:30];

  // POSITION

  // Word A of each row, W(xi - 1, y_k), is worked out as the position leaves the buffer, and
  // waits with it in the staged register.
  reg        staged_valid;
  reg [7:0]  staged_x;
  reg [23:0] staged_y;
  reg [1:0]  staged_qx;
  reg [1:0]  staged_qy;
  reg        staged_first;
  reg [67:0] staged_word_a;         // row k in 17k+16:17k

  wire [67:0] buffer_word_a;
  wire [17:0] staged_yi = staged_y[23:6];

  genvar k;
  genvar b;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_word
      localparam [1:0] ROW_OFFSET = k - 1;

      wire [1:0]  row_low = buffer_yi_low + ROW_OFFSET;
      wire [5:0]  tile_shift = {row_low, 4'd0} + {4'd0, row_low};

      // W = (xi - 1 - 17 (y mod 4)) >> 2 is xi >> 2 less a step of 0 to 13 that depends only
      // on the low bits, so the borrow into the tile bits picks a decrement worked out aside.
      wire [6:0]  low_part = {5'd0, buffer_xi[1:0]} - 7'd1 - {1'b0, tile_shift};
      wire [1:0]  unused_texel = low_part[1:0];
      wire [4:0]  step = 5'd0 - low_part[6:2];
      wire [4:0]  word_low = {1'b0, buffer_xi[5:2]} - step;
      wire [12:0] tile = {buffer_xi[17], buffer_xi[17:6]};
      wire [12:0] tile_before = tile - 13'd1;

      assign buffer_word_a[17*k+16:17*k] = {word_low[4] ? tile_before : tile, word_low[3:0]};
    end
  endgenerate

  reg        held_valid;
  reg [7:0]  held_x;
  reg [23:0] held_y;
  reg [1:0]  held_qx;
  reg [1:0]  held_qy;
  reg [67:0] held_word_a;           // row k in 17k+16:17k
  reg [7:0]  held_bank_a;           // bank of word A of row k, 2k+1:2k
  reg [5:0]  held_same_bank;        // rows 01, 02, 03, 12, 13, 23 read one bank
  reg [3:0]  held_lookup;           // word A of row k lies outside the row's tile
  reg [7:0]  left;                  // reads of row k still to pack, 2k+1:2k

  wire [1:0]  xi_low = held_x[7:6];
  wire [17:0] yi = held_y[23:6];

  // ROW STATE

  // Once a position is packed, its rows hold words A and B. The held register keeps the last
  // position until the next one is taken, so it is also the state of the rows.
  reg        rows_valid;            // a position of this field has been packed

  wire [67:0] row_word_b;

  // NEXT POSITION

  // The reads that a position needs follow from the position before it, so they are worked
  // out as it is taken, against the held position when that one finishes at the same edge.
  // That keeps the comparisons out of the loop that packs the held position.
  wire        last_valid = held_valid | rows_valid;
  wire        next_same_rows = last_valid & (yi == staged_yi) & ~staged_first;
  wire [7:0]  next_left;
  wire [7:0]  next_bank_a;
  wire [3:0]  next_lookup;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_next
      localparam [1:0] ROW_OFFSET = k - 1;

      wire [16:0] word_a = staged_word_a[17*k+16:17*k];
      wire [16:0] last_a = held_word_a[17*k+16:17*k];
      wire [16:0] last_b = row_word_b[17*k+16:17*k];

      // nothing, one shift or a jump
      wire keep = next_same_rows & (last_a == word_a);
      wire shift = next_same_rows & (last_b == word_a);

      assign next_left[2*k+1:2*k] = keep ? 2'd0 : (shift ? 2'd1 : 2'd2);
      assign next_bank_a[2*k+1:2*k] = staged_yi[1:0] + ROW_OFFSET + word_a[1:0];
      assign next_lookup[k] = ~(last_valid & (yi == staged_yi)) | (word_a[16:4] != last_b[16:4]);
    end
  endgenerate

  // Word A of two rows lies in one bank exactly when word B does.
  wire [5:0] next_same_bank = {next_bank_a[5:4] == next_bank_a[7:6],
                               next_bank_a[3:2] == next_bank_a[7:6],
                               next_bank_a[3:2] == next_bank_a[5:4],
                               next_bank_a[1:0] == next_bank_a[7:6],
                               next_bank_a[1:0] == next_bank_a[5:4],
                               next_bank_a[1:0] == next_bank_a[3:2]};

  // READS OF EACH ROW

  wire [71:0] row_y;
  wire [67:0] row_word;
  wire [3:0]  row_lookup;
  wire [7:0]  row_bank;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_row
      localparam [17:0] ROW_OFFSET = k - 1;

      wire [17:0] y = yi + ROW_OFFSET;
      wire [16:0] word_a = held_word_a[17*k+16:17*k];
      wire [16:0] word_b;
      wire [1:0]  bank_a = held_bank_a[2*k+1:2*k];

      // Each bit of the increment takes its own carry, so that no carry ripples into the
      // comparison that sizes the next position.
      assign word_b[0] = ~word_a[0];
      for (b = 1; b < 17; b = b + 1) begin : g_carry
        assign word_b[b] = word_a[b] ^ (&word_a[b-1:0]);
      end

      // Two reads left means a jump with nothing read yet, which starts at word A.
      wire first_of_jump = left[2*k+1:2*k] == 2'd2;

      // A word in the row's current tile takes the row's slot with no lookup.
      wire [16:0] word = first_of_jump ? word_a : word_b;
      wire lookup_a = held_lookup[k];
      wire lookup_b = word_a[3:0] == 4'hf;

      assign row_y[18*k+17:18*k] = y;
      assign row_word[17*k+16:17*k] = word;
      assign row_word_b[17*k+16:17*k] = word_b;
      assign row_lookup[k] = first_of_jump ? lookup_a : lookup_b;
      assign row_bank[2*k+1:2*k] = first_of_jump ? bank_a : bank_a + 2'd1;
    end
  endgenerate

  // GREEDY PACKING

  // Rows 0 to 3 in order, each taking its next read when the command has fewer than two
  // reads and the bank is still free, as the reference model packs.
  wire [3:0] want;
  wire [3:0] take;

  assign want[0] = left[1:0] != 2'd0;
  assign want[1] = left[3:2] != 2'd0;
  assign want[2] = left[5:4] != 2'd0;
  assign want[3] = left[7:6] != 2'd0;

  assign take[0] = want[0];
  assign take[1] = want[1]
                 & ~(take[0] & (row_bank[3:2] == row_bank[1:0]));
  assign take[2] = want[2]
                 & ~(take[0] & take[1])
                 & ~(take[0] & (row_bank[5:4] == row_bank[1:0]))
                 & ~(take[1] & (row_bank[5:4] == row_bank[3:2]));
  assign take[3] = want[3]
                 & ~(take[0] & take[1])
                 & ~(take[0] & take[2])
                 & ~(take[1] & take[2])
                 & ~(take[0] & (row_bank[7:6] == row_bank[1:0]))
                 & ~(take[1] & (row_bank[7:6] == row_bank[3:2]))
                 & ~(take[2] & (row_bank[7:6] == row_bank[5:4]));

  // The position is done when this command takes every read left: no row needs two, at most
  // two rows need one, and two such rows read different banks, which are their B words. That
  // is what the packing above takes, worked out without it to keep it out of the loop.
  wire needs_two = left[7] | left[5] | left[3] | left[1];
  wire three_rows = (want[0] & want[1] & want[2])
                  | (want[0] & want[1] & want[3])
                  | (want[0] & want[2] & want[3])
                  | (want[1] & want[2] & want[3]);
  wire bank_taken = (want[0] & want[1] & held_same_bank[0])
                  | (want[0] & want[2] & held_same_bank[1])
                  | (want[0] & want[3] & held_same_bank[2])
                  | (want[1] & want[2] & held_same_bank[3])
                  | (want[1] & want[3] & held_same_bank[4])
                  | (want[2] & want[3] & held_same_bank[5]);
  wire last = ~needs_two & ~three_rows & ~bank_taken;

  wire two_reads = (take[0] & (take[1] | take[2] | take[3]))
                 | (take[1] & (take[2] | take[3]))
                 | (take[2] & take[3]);

  reg [1:0] low_row;
  reg [1:0] high_row;

  always @(*) begin
    casez (take)
      4'b???1: low_row = 2'd0;
      4'b??10: low_row = 2'd1;
      4'b?100: low_row = 2'd2;
      default: low_row = 2'd3;
    endcase
  end

  always @(*) begin
    casez (take)
      4'b1???: high_row = 2'd3;
      4'b01??: high_row = 2'd2;
      4'b001?: high_row = 2'd1;
      default: high_row = 2'd0;
    endcase
  end

  // COMMAND OUT

  wire emit = held_valid & command_ready;
  wire finish = emit & last;

  assign command_valid = held_valid;
  assign command_pixel = last;
  assign command_offset = xi_low - yi[1:0];
  assign command_phase_x = held_x[5:0];
  assign command_phase_y = held_y[5:0];
  assign command_scale_x = held_qx;
  assign command_scale_y = held_qy;

  assign read_enable = {two_reads, |take};
  assign read_row = {high_row, low_row};
  assign read_y = {row_y[18*high_row +: 18], row_y[18*low_row +: 18]};
  assign read_word = {row_word[17*high_row +: 17], row_word[17*low_row +: 17]};
  assign read_lookup = {row_lookup[high_row], row_lookup[low_row]};

  assign pos_ready = ~waiting[1] & ~field_start;

  // REGISTERS

  wire take_position = pos_valid & pos_ready;
  wire held_free = ~held_valid | finish;
  wire load_held = held_free & staged_valid;
  wire load_staged = (waiting != 2'd0) & (~staged_valid | load_held);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= 2'd0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
    end else if (field_start) begin
      waiting     <= 2'd0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
    end else begin
      waiting     <= waiting + {1'b0, take_position} - {1'b0, load_staged};
      write_entry <= write_entry ^ take_position;
      read_entry  <= read_entry ^ load_staged;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= 53'd0;
    end else if (take_position & ~write_entry) begin
      entry0 <= {pos_first, pos_qy, pos_qx, pos_y, pos_x};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1 <= 53'd0;
    end else if (take_position & write_entry) begin
      entry1 <= {pos_first, pos_qy, pos_qx, pos_y, pos_x};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (field_start) begin
      staged_valid <= 1'b0;
    end else if (load_staged) begin
      staged_valid <= 1'b1;
    end else if (load_held) begin
      staged_valid <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_x      <= 8'd0;
      staged_y      <= 24'd0;
      staged_qx     <= 2'd0;
      staged_qy     <= 2'd0;
      staged_first  <= 1'b0;
      staged_word_a <= 68'd0;
    end else if (load_staged) begin
      staged_x      <= buffer_head[7:0];
      staged_y      <= buffer_head[47:24];
      staged_qx     <= buffer_head[49:48];
      staged_qy     <= buffer_head[51:50];
      staged_first  <= buffer_head[52];
      staged_word_a <= buffer_word_a;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (field_start) begin
      held_valid <= 1'b0;
    end else if (load_held) begin
      held_valid <= 1'b1;
    end else if (finish) begin
      held_valid <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_x         <= 8'd0;
      held_y         <= 24'd0;
      held_qx        <= 2'd0;
      held_qy        <= 2'd0;
      held_word_a    <= 68'd0;
      held_bank_a    <= 8'd0;
      held_same_bank <= 6'd0;
      held_lookup    <= 4'd0;
    end else if (load_held) begin
      held_x         <= staged_x;
      held_y         <= staged_y;
      held_qx        <= staged_qx;
      held_qy        <= staged_qy;
      held_word_a    <= staged_word_a;
      held_bank_a    <= next_bank_a;
      held_same_bank <= next_same_bank;
      held_lookup    <= next_lookup;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= 8'd0;
    end else if (field_start) begin
      left <= 8'd0;
    end else if (load_held) begin
      left <= next_left;
    end else if (emit) begin
      left <= {left[7:6] - {1'b0, take[3]},
               left[5:4] - {1'b0, take[2]},
               left[3:2] - {1'b0, take[1]},
               left[1:0] - {1'b0, take[0]}};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else if (field_start) begin
      rows_valid <= 1'b0;
    end else if (finish) begin
      rows_valid <= 1'b1;
    end
  end

endmodule
