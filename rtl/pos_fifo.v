// Two-entry skid FIFO whose ready input reaches only its pointers.
module pos_fifo #(
  parameter WIDTH = 54
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             flush,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output wire             full,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg             write_pointer;
  reg             read_pointer;
  reg [1:0]       count;

  wire pop = out_valid & out_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= {WIDTH{1'b0}};
      entry1 <= {WIDTH{1'b0}};
    end else if (push) begin
      if (write_pointer) begin
        entry1 <= push_data;
      end else begin
        entry0 <= push_data;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else if (flush) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign full = count[1];
  assign out_valid = count != 2'd0;
  assign out_data = read_pointer ? entry1 : entry0;

endmodule
