// Victim search: the least recently used free slot, lowest index on a tie, in four stages.
module tag_victim (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [63:0] unreferenced,
  input  wire [63:0] pending,
  input  wire [5:0]  exclude_valid,
  input  wire [35:0] exclude_slot,
  input  wire [1:0]  touch_valid,
  input  wire [11:0] touch_slot,
  input  wire [3:0]  recent_valid,    // allocations at the last four edges
  input  wire [23:0] recent_slot,

  output reg         candidate_valid,
  output reg  [5:0]  candidate
);

  // A node keeps the older of two entries {valid, age, slot}, the left (lower) one on a tie.
  function [12:0] older;
    input [12:0] left;
    input [12:0] right;
    begin
      if (right[12] && (!left[12] || right[11:6] > left[11:6]))
        older = right;
      else
        older = left;
    end
  endfunction

  // AGES

  // Ages count lookup edges since the slot's last lookup and stop at 63, so slots idle
  // longer than that tie and go by index. Six bits keep two tree levels within a cycle.
  wire [383:0] ages;
  wire [63:0]  eligible;
  reg  [63:0]  eligible_q;
  wire         any_touch = |touch_valid;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_slot
      reg  [5:0] age;
      wire       touched = (touch_valid[0] & (touch_slot[5:0] == s))
                         | (touch_valid[1] & (touch_slot[11:6] == s));
      wire       excluded = (exclude_valid[0] & (exclude_slot[5:0] == s))
                          | (exclude_valid[1] & (exclude_slot[11:6] == s))
                          | (exclude_valid[2] & (exclude_slot[17:12] == s))
                          | (exclude_valid[3] & (exclude_slot[23:18] == s))
                          | (exclude_valid[4] & (exclude_slot[29:24] == s))
                          | (exclude_valid[5] & (exclude_slot[35:30] == s));

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          age <= 6'd0;
        end else if (touched) begin
          age <= 6'd0;
        end else if (any_touch && age != 6'h3f) begin
          age <= age + 6'd1;
        end
      end

      assign ages[6*s+5:6*s] = age;
      assign eligible[s] = unreferenced[s] & ~pending[s] & ~excluded;
    end
  endgenerate

  // ELIGIBLE SLOTS

  // Registered, so that the exclusions stay out of the first stage.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= 64'd0;
    end else begin
      eligible_q <= eligible;
    end
  end

  // FIRST STAGE, 64 TO 16

  wire [831:0] level0;
  wire [415:0] level1;
  wire [207:0] level2;
  reg  [207:0] best16;

  genvar n;
  generate
    for (n = 0; n < 64; n = n + 1) begin : g_leaf
      localparam [5:0] SLOT = n;
      assign level0[13*n+12:13*n] = {eligible_q[n], ages[6*n+5:6*n], SLOT};
    end
    for (n = 0; n < 32; n = n + 1) begin : g_level1
      assign level1[13*n+12:13*n] = older(level0[26*n+12:26*n], level0[26*n+25:26*n+13]);
    end
    for (n = 0; n < 16; n = n + 1) begin : g_level2
      assign level2[13*n+12:13*n] = older(level1[26*n+12:26*n], level1[26*n+25:26*n+13]);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best16 <= 208'd0;
    end else begin
      best16 <= level2;
    end
  end

  // SECOND STAGE, 16 TO 4

  wire [103:0] level3;
  wire [51:0]  level4;
  reg  [51:0]  best4;

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_level3
      assign level3[13*n+12:13*n] = older(best16[26*n+12:26*n], best16[26*n+25:26*n+13]);
    end
    for (n = 0; n < 4; n = n + 1) begin : g_level4
      assign level4[13*n+12:13*n] = older(level3[26*n+12:26*n], level3[26*n+25:26*n+13]);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best4 <= 52'd0;
    end else begin
      best4 <= level4;
    end
  end

  // THIRD STAGE, 4 TO 1

  // The slots allocated since the eligible flags were taken are dropped here, so that misses
  // in a row get different slots without waiting for the search. A slot's pending flag is
  // set one edge after its allocation, so that takes the last four.
  wire [51:0] fresh;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_fresh
      wire [5:0] slot = best4[13*n+5:13*n];
      wire       taken = (recent_valid[0] & (recent_slot[5:0] == slot))
                       | (recent_valid[1] & (recent_slot[11:6] == slot))
                       | (recent_valid[2] & (recent_slot[17:12] == slot))
                       | (recent_valid[3] & (recent_slot[23:18] == slot));
      assign fresh[13*n+12:13*n] = {best4[13*n+12] & ~taken, best4[13*n+11:13*n]};
    end
  endgenerate

  wire [25:0] level5;

  generate
    for (n = 0; n < 2; n = n + 1) begin : g_level5
      assign level5[13*n+12:13*n] = older(fresh[26*n+12:26*n], fresh[26*n+25:26*n+13]);
    end
  endgenerate

  wire take_right = level5[25] & (~level5[12] | (level5[24:19] > level5[11:6]));

  // The candidate is four edges old when used, so the tag unit checks it again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate       <= 6'd0;
    end else begin
      candidate_valid <= level5[12] | level5[25];
      candidate       <= take_right ? level5[18:13] : level5[5:0];
    end
  end

endmodule
