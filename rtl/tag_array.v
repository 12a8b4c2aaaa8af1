// Tag array of the texel cache, 64 slots in flops with two lookup ports.
module tag_array (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        field_start,

  input  wire [35:0] lookup_y,        // port i in 18i+17:18i
  input  wire [25:0] lookup_tile,     // port i in 13i+12:13i
  output wire [1:0]  hit,
  output wire [11:0] hit_slot,        // port i in 6i+5:6i

  input  wire        write_enable,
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

  // ENTRIES

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_entry
      wire write_here = write_enable & (write_slot == s);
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
          entry_y    <= write_y;
          entry_tile <= write_tile;
        end
      end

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

      assign match0[s] = valid[s] & (entry_y == lookup_y[17:0]) & (entry_tile == lookup_tile[12:0]);
      assign match1[s] = valid[s] & (entry_y == lookup_y[35:18]) & (entry_tile == lookup_tile[25:13]);
    end
  endgenerate

  // HIT ENCODING

  // At most one entry matches, so each slot bit is the OR of the matches that have it set.
  localparam [63:0] SLOT_BIT0 = 64'haaaa_aaaa_aaaa_aaaa;
  localparam [63:0] SLOT_BIT1 = 64'hcccc_cccc_cccc_cccc;
  localparam [63:0] SLOT_BIT2 = 64'hf0f0_f0f0_f0f0_f0f0;
  localparam [63:0] SLOT_BIT3 = 64'hff00_ff00_ff00_ff00;
  localparam [63:0] SLOT_BIT4 = 64'hffff_0000_ffff_0000;
  localparam [63:0] SLOT_BIT5 = 64'hffff_ffff_0000_0000;

  assign hit[0] = |match0;
  assign hit[1] = |match1;

  assign hit_slot[0]  = |(match0 & SLOT_BIT0);
  assign hit_slot[1]  = |(match0 & SLOT_BIT1);
  assign hit_slot[2]  = |(match0 & SLOT_BIT2);
  assign hit_slot[3]  = |(match0 & SLOT_BIT3);
  assign hit_slot[4]  = |(match0 & SLOT_BIT4);
  assign hit_slot[5]  = |(match0 & SLOT_BIT5);
  assign hit_slot[6]  = |(match1 & SLOT_BIT0);
  assign hit_slot[7]  = |(match1 & SLOT_BIT1);
  assign hit_slot[8]  = |(match1 & SLOT_BIT2);
  assign hit_slot[9]  = |(match1 & SLOT_BIT3);
  assign hit_slot[10] = |(match1 & SLOT_BIT4);
  assign hit_slot[11] = |(match1 & SLOT_BIT5);

endmodule
