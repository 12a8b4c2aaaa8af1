// Tag array of the texel cache, 64 slots in flops with two lookup ports.
module tag_array (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        field_start,

  input  wire [35:0] key_y,           // port i in 18i+17:18i
  input  wire [25:0] key_tile,        // port i in 13i+12:13i
  output reg  [7:0]  quarter_hit,     // port i, quarter q in 4i+q
  output reg  [31:0] quarter_index,   // port i, quarter q in 16i+4q+3:16i+4q

  input  wire        write_enable,    // allocation, written at the next edge
  input  wire [5:0]  write_slot,
  input  wire [17:0] write_y,
  input  wire [12:0] write_tile,

  input  wire        fill_done,
  input  wire [5:0]  fill_done_slot,
  output reg  [63:0] pending
);

  // The tag is the source row and the tile index. The word index of column xi - 1 - 51 needs
  // 17 bits for any 18-bit xi, so the tile index (word index >> 4) needs 13.
  reg  [63:0] valid;
  wire [63:0] match0;
  wire [63:0] match1;

  // KEY COPIES

  // Each quarter of the array compares against its own copy of the key, so that the key
  // reaches 16 comparators instead of 64 across the unit.
  wire [143:0] quarter_y;
  wire [103:0] quarter_tile;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_key
      reg [35:0] copy_y;
      reg [25:0] copy_tile;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          copy_y    <= 36'd0;
          copy_tile <= 26'd0;
        end else begin
          copy_y    <= key_y;
          copy_tile <= key_tile;
        end
      end

      assign quarter_y[36*q+35:36*q] = copy_y;
      assign quarter_tile[26*q+25:26*q] = copy_tile;
    end
  endgenerate

  // WRITE REGISTERS

  // The allocation is registered here and written into its entry at the next edge, so that
  // the 64 entries load registers of their own rather than the allocation logic.
  reg        store_enable;
  reg [5:0]  store_slot;
  reg [17:0] store_y;
  reg [12:0] store_tile;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_slot   <= 6'd0;
      store_y      <= 18'd0;
      store_tile   <= 13'd0;
    end else begin
      store_enable <= write_enable;
      store_slot   <= write_slot;
      store_y      <= write_y;
      store_tile   <= write_tile;
    end
  end

  // ENTRIES

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_entry
      localparam integer QUARTER = s / 16;

      wire write_here = store_enable & (store_slot == s);
      wire entry_clk;
      reg  [17:0] entry_y;
      reg  [12:0] entry_tile;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_here),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_y    <= 18'd0;
          entry_tile <= 13'd0;
        end else begin
          entry_y    <= store_y;
          entry_tile <= store_tile;
        end
      end

      // A tile written at the field start edge belongs to the old field and stays invalid.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid[s] <= 1'b0;
        end else if (field_start) begin
          valid[s] <= 1'b0;
        end else if (write_here) begin
          valid[s] <= 1'b1;
        end
      end

      // A slot is never written while pending, so the two never meet.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending[s] <= 1'b0;
        end else if (write_here) begin
          pending[s] <= 1'b1;
        end else if (fill_done && fill_done_slot == s) begin
          pending[s] <= 1'b0;
        end
      end

      wire [35:0] y = quarter_y[36*QUARTER+35:36*QUARTER];
      wire [25:0] tile = quarter_tile[26*QUARTER+25:26*QUARTER];

      assign match0[s] = valid[s] & (entry_y == y[17:0]) & (entry_tile == tile[12:0]);
      assign match1[s] = valid[s] & (entry_y == y[35:18]) & (entry_tile == tile[25:13]);
    end
  endgenerate

  // QUARTER ENCODING

  // At most one entry matches, so each index bit is the OR of the matches that have it set.
  localparam [15:0] INDEX_BIT0 = 16'haaaa;
  localparam [15:0] INDEX_BIT1 = 16'hcccc;
  localparam [15:0] INDEX_BIT2 = 16'hf0f0;
  localparam [15:0] INDEX_BIT3 = 16'hff00;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quarter
      wire [15:0] port0 = match0[16*q+15:16*q];
      wire [15:0] port1 = match1[16*q+15:16*q];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          quarter_hit[q]                  <= 1'b0;
          quarter_hit[4+q]                <= 1'b0;
          quarter_index[4*q+3:4*q]        <= 4'd0;
          quarter_index[16+4*q+3:16+4*q]  <= 4'd0;
        end else begin
          quarter_hit[q]                  <= |port0;
          quarter_hit[4+q]                <= |port1;
          quarter_index[4*q+3:4*q]        <= {|(port0 & INDEX_BIT3), |(port0 & INDEX_BIT2),
                                              |(port0 & INDEX_BIT1), |(port0 & INDEX_BIT0)};
          quarter_index[16+4*q+3:16+4*q]  <= {|(port1 & INDEX_BIT3), |(port1 & INDEX_BIT2),
                                              |(port1 & INDEX_BIT1), |(port1 & INDEX_BIT0)};
        end
      end
    end
  endgenerate

endmodule
