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

  // POSITION

  // Word A of each row, W(xi - 1, y_k), is worked out as the position comes in.
  wire [17:0] pos_xi = pos_x[23:6];
  wire [67:0] pos_word_a;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_word
      localparam [1:0] ROW_OFFSET = k - 1;

      wire [1:0]  row_low = pos_y[7:6] + ROW_OFFSET;
      wire [5:0]  tile_shift = {row_low, 4'd0} + {4'd0, row_low};

      // W = (xi - 1 - 17 (y mod 4)) >> 2 is xi >> 2 less a step of 0 to 13 that depends only
      // on the low bits, so the borrow into the tile bits picks a decrement worked out aside.
      wire [6:0]  low_part = {5'd0, pos_xi[1:0]} - 7'd1 - {1'b0, tile_shift};
      wire [1:0]  unused_texel = low_part[1:0];
      wire [4:0]  step = 5'd0 - low_part[6:2];
      wire [4:0]  word_low = {1'b0, pos_xi[5:2]} - step;
      wire [12:0] tile = {pos_xi[17], pos_xi[17:6]};
      wire [12:0] tile_before = tile - 13'd1;

      assign pos_word_a[17*k+16:17*k] = {word_low[4] ? tile_before : tile, word_low[3:0]};
    end
  endgenerate

  reg        held_valid;
  reg [7:0]  held_x;
  reg [23:0] held_y;
  reg [1:0]  held_qx;
  reg [1:0]  held_qy;
  reg        held_first;
  reg [67:0] held_word_a;           // row k in 17k+16:17k

  wire [1:0]  xi_low = held_x[7:6];
  wire [17:0] yi = held_y[23:6];

  // ROW STATE

  reg        front_valid;
  reg [17:0] front_yi;              // yi of the last position
  reg [67:0] front_word_a;          // words in A and B of row k, 17k+16:17k
  reg [67:0] front_word_b;
  reg [7:0]  sent;                  // reads of row k already packed, 2k+1:2k

  wire same_rows = front_valid & (front_yi == yi);

  // READS OF EACH ROW

  wire [71:0] row_y;
  wire [67:0] row_word;
  wire [67:0] row_word_b;
  wire [3:0]  row_lookup;
  wire [7:0]  row_bank;
  wire [7:0]  row_left;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_row
      localparam [17:0] ROW_OFFSET = k - 1;

      wire [17:0] y = yi + ROW_OFFSET;
      wire [16:0] word_a = held_word_a[17*k+16:17*k];
      wire [16:0] word_b = word_a + 17'd1;
      wire [16:0] front_a = front_word_a[17*k+16:17*k];
      wire [16:0] front_b = front_word_b[17*k+16:17*k];

      // nothing, one shift or a jump
      wire keep = same_rows & ~held_first & (front_a == word_a);
      wire shift = same_rows & ~held_first & (front_b == word_a);
      wire jump = ~keep & ~shift;
      wire [1:0] total = keep ? 2'd0 : (shift ? 2'd1 : 2'd2);
      wire [1:0] done = sent[2*k+1:2*k];
      wire first_of_jump = jump & (done == 2'd0);

      // A word in the row's current tile takes the row's slot with no lookup.
      wire [16:0] word = first_of_jump ? word_a : word_b;
      wire lookup_a = ~same_rows | (word_a[16:4] != front_b[16:4]);
      wire lookup_b = word_a[3:0] == 4'hf;

      assign row_y[18*k+17:18*k] = y;
      assign row_word[17*k+16:17*k] = word;
      assign row_word_b[17*k+16:17*k] = word_b;
      assign row_lookup[k] = first_of_jump ? lookup_a : lookup_b;
      assign row_bank[2*k+1:2*k] = y[1:0] + word[1:0];
      assign row_left[2*k+1:2*k] = total - done;
    end
  endgenerate

  // GREEDY PACKING

  // Rows 0 to 3 in order, each taking its next read when the command has fewer than two
  // reads and the bank is still free, as the reference model packs.
  wire [3:0] want;
  wire [3:0] take;

  assign want[0] = row_left[1:0] != 2'd0;
  assign want[1] = row_left[3:2] != 2'd0;
  assign want[2] = row_left[5:4] != 2'd0;
  assign want[3] = row_left[7:6] != 2'd0;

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

  wire last = (row_left[1:0] == {1'b0, take[0]})
            & (row_left[3:2] == {1'b0, take[1]})
            & (row_left[5:4] == {1'b0, take[2]})
            & (row_left[7:6] == {1'b0, take[3]});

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

  assign pos_ready = (~held_valid | finish) & ~field_start;

  // REGISTERS

  wire take_position = pos_valid & pos_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (field_start) begin
      held_valid <= 1'b0;
    end else if (take_position) begin
      held_valid <= 1'b1;
    end else if (finish) begin
      held_valid <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_x      <= 8'd0;
      held_y      <= 24'd0;
      held_qx     <= 2'd0;
      held_qy     <= 2'd0;
      held_first  <= 1'b0;
      held_word_a <= 68'd0;
    end else if (take_position) begin
      held_x      <= pos_x[7:0];
      held_y      <= pos_y;
      held_qx     <= pos_qx;
      held_qy     <= pos_qy;
      held_first  <= pos_first;
      held_word_a <= pos_word_a;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 8'd0;
    end else if (field_start | finish) begin
      sent <= 8'd0;
    end else if (emit) begin
      sent <= {sent[7:6] + {1'b0, take[3]},
               sent[5:4] + {1'b0, take[2]},
               sent[3:2] + {1'b0, take[1]},
               sent[1:0] + {1'b0, take[0]}};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid  <= 1'b0;
      front_yi     <= 18'd0;
      front_word_a <= 68'd0;
      front_word_b <= 68'd0;
    end else if (field_start) begin
      front_valid  <= 1'b0;
    end else if (finish) begin
      front_valid  <= 1'b1;
      front_yi     <= yi;
      front_word_a <= held_word_a;
      front_word_b <= row_word_b;
    end
  end

endmodule
