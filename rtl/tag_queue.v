// Looked-up reads waiting for the resolve stage, kept up to date with every allocation.
module tag_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        field_start,

  input  wire        push,
  input  wire [96:0] push_item,
  input  wire [1:0]  push_found,
  input  wire [11:0] push_slot,
  input  wire        pop,

  input  wire        allocated,       // allocation made at the last edge
  input  wire        allocated_port,
  input  wire [5:0]  allocated_slot,
  input  wire [17:0] allocated_y,
  input  wire [12:0] allocated_tile,

  output wire        head_valid,
  output wire [96:0] head_item,
  output wire [1:0]  head_stored,     // hits as registered, for the victim search
  output wire [11:0] head_stored_slot,
  output wire [1:0]  head_found,      // hits with the last allocation taken in
  output wire [11:0] head_slot
);

  // Entry 0 is the head, so the resolve logic sees its registers with no multiplexer. An
  // entry's hits were found against the tags of an earlier edge. Every edge, the allocation
  // of the edge before is taken in: a lookup of that tile now hits its slot, and a hit on
  // the slot it took is lost.
  localparam ENTRIES = 4;

  reg  [ENTRIES-1:0]      valid;
  wire [ENTRIES:0]        valid_above = {1'b0, valid};
  wire [ENTRIES-1:0]      valid_below = {valid[ENTRIES-2:0], 1'b1};
  wire [97*ENTRIES+96:0]  item;       // entry e in 97e+96:97e, with an empty one above the last
  wire [2*ENTRIES+1:0]    found;
  wire [12*ENTRIES+11:0]  slot;

  assign item[97*ENTRIES+96:97*ENTRIES] = 97'd0;
  assign found[2*ENTRIES+1:2*ENTRIES] = 2'd0;
  assign slot[12*ENTRIES+11:12*ENTRIES] = 12'd0;

  // HEAD MATCHES

  // Every allocation is made for a read of the head, so the item that is head at the next
  // edge is compared with both reads of the head now: the head itself, the entry behind it,
  // or the pushed item. The head then takes in an allocation from these registers instead of
  // comparing with the allocated tag, which keeps the comparison out of the resolve logic.
  wire [107:0] candidate_y = {push_item[69:34], item[166:131], item[69:34]};  // pushed, second, head
  wire [77:0]  candidate_tile = {push_item[33:21], push_item[16:4], item[130:118], item[113:101],
                                 item[33:21], item[16:4]};
  wire [11:0]  head_compare;      // candidate c, read i, head read h in 4c+2i+h
  wire         pushed_to_head = push & (pop ? (valid[0] & ~valid[1]) : ~valid[0]);
  reg  [3:0]   head_match;

  genvar c;
  genvar e;
  genvar p;
  genvar h;
  generate
    for (c = 0; c < 3; c = c + 1) begin : g_candidate
      for (p = 0; p < 2; p = p + 1) begin : g_read
        for (h = 0; h < 2; h = h + 1) begin : g_head_read
          wire same_y = candidate_y[36*c+18*p+17:36*c+18*p] == item[34+18*h+17:34+18*h];
          wire same_tile = candidate_tile[26*c+13*p+12:26*c+13*p] == item[17*h+16:17*h+4];

          assign head_compare[4*c+2*p+h] = same_y & same_tile;
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_match <= 4'd0;
    end else if (pushed_to_head) begin
      head_match <= head_compare[11:8];
    end else if (pop) begin
      head_match <= head_compare[7:4];
    end else begin
      head_match <= head_compare[3:0];
    end
  end

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg [96:0] entry_item;
      reg [1:0]  entry_found;
      reg [11:0] entry_slot;

      // FORWARDING
      for (p = 0; p < 2; p = p + 1) begin : g_port
        wire [5:0]  hit_slot = entry_slot[6*p+5:6*p];
        wire        same_tile;
        wire        overwritten = allocated & (allocated_slot == hit_slot);

        if (e == 0) begin : g_head
          assign same_tile = allocated & head_match[2*p+allocated_port];
        end else begin : g_behind
          wire [17:0] y = entry_item[34+18*p+17:34+18*p];
          wire [12:0] tile = entry_item[17*p+16:17*p+4];

          assign same_tile = allocated & (allocated_y == y) & (allocated_tile == tile);
        end

        assign found[2*e+p] = same_tile | (entry_found[p] & ~overwritten);
        assign slot[12*e+6*p+5:12*e+6*p] = same_tile ? allocated_slot : hit_slot;
      end

      assign item[97*e+96:97*e] = entry_item;

      if (e == 0) begin : g_stored
        assign head_stored = entry_found;
        assign head_stored_slot = entry_slot;
      end

      // SHIFT AND PUSH

      // A pushed read goes behind the last valid entry, which moves down by one on a pop.
      wire last_after_pop = valid_above[e] & ~valid_above[e+1];
      wire first_free = valid_below[e] & ~valid_above[e];
      wire take_push = push & (pop ? last_after_pop : first_free);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid[e] <= 1'b0;
        end else if (field_start) begin
          valid[e] <= 1'b0;
        end else if (take_push) begin
          valid[e] <= 1'b1;
        end else if (pop) begin
          valid[e] <= valid_above[e+1];
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_item  <= 97'd0;
          entry_found <= 2'd0;
          entry_slot  <= 12'd0;
        end else if (take_push) begin
          entry_item  <= push_item;
          entry_found <= push_found;
          entry_slot  <= push_slot;
        end else if (pop) begin
          entry_item  <= item[97*e+193:97*e+97];
          entry_found <= found[2*e+3:2*e+2];
          entry_slot  <= slot[12*e+23:12*e+12];
        end else begin
          entry_found <= found[2*e+1:2*e];
          entry_slot  <= slot[12*e+11:12*e];
        end
      end
    end
  endgenerate

  assign head_valid = valid[0];
  assign head_item = item[96:0];
  assign head_found = found[1:0];
  assign head_slot = slot[11:0];

endmodule
