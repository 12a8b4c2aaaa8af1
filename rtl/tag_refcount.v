// Reference counts of the 64 slots, each taking several increments and decrements at one edge.
module tag_refcount (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [1:0]  read_valid,      // command reads written at this edge
  input  wire [11:0] read_slot,       // read i in 6i+5:6i
  input  wire [1:0]  read_joins,      // the read's window row moves to its slot
  input  wire [3:0]  release_valid,   // bank reads, one for each bank
  input  wire [23:0] release_slot,
  input  wire [5:0]  leave_valid,     // window rows giving up a slot
  input  wire [35:0] leave_slot,

  output reg  [63:0] unreferenced
);

  // The reads of a command come from different window rows and so from different tiles, so a
  // bank read releases a slot at most once at an edge, and the four release matches are ORed.
  // At most 261 commands lie between the command write and the bank read, and the four rows
  // add four, so 9 bits hold the count.
  genvar s;
  genvar i;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_slot
      wire [1:0] read_match;
      wire [3:0] release_match;
      wire [5:0] leave_match;
      reg  [8:0] count;

      for (i = 0; i < 2; i = i + 1) begin : g_read
        assign read_match[i] = read_valid[i] & (read_slot[6*i+5:6*i] == s);
      end
      for (i = 0; i < 4; i = i + 1) begin : g_release
        assign release_match[i] = release_valid[i] & (release_slot[6*i+5:6*i] == s);
      end
      for (i = 0; i < 6; i = i + 1) begin : g_leave
        assign leave_match[i] = leave_valid[i] & (leave_slot[6*i+5:6*i] == s);
      end

      wire [2:0] up = {2'd0, read_match[0]} + {2'd0, read_match[0] & read_joins[0]}
                    + {2'd0, read_match[1]} + {2'd0, read_match[1] & read_joins[1]};
      wire [2:0] down = {2'd0, leave_match[0]} + {2'd0, leave_match[1]} + {2'd0, leave_match[2]}
                      + {2'd0, leave_match[3]} + {2'd0, leave_match[4]} + {2'd0, leave_match[5]}
                      + {2'd0, |release_match};

      // The change lies within -7 and +4, so it is added to the low three bits, and the carry
      // or borrow picks one of the high parts worked out ahead from the count alone.
      wire [4:0] low = {2'd0, count[2:0]} + {2'd0, up} - {2'd0, down};
      wire [5:0] high_up = count[8:3] + 6'd1;
      wire [5:0] high_down = count[8:3] - 6'd1;
      wire       high_zero = count[8:3] == 6'd0;
      reg  [5:0] high;

      always @(*) begin
        case (low[4:3])
          2'b01:   high = high_up;
          2'b11:   high = high_down;
          default: high = count[8:3];
        endcase
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count           <= 9'd0;
          unreferenced[s] <= 1'b1;
        end else begin
          count           <= {high, low[2:0]};
          unreferenced[s] <= high_zero & (low == 5'd0);
        end
      end
    end
  endgenerate

endmodule
