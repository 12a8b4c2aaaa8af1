// Field sequencer that starts each field at F and gives the spline evaluator the frame row of each line.
module sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        field_start,
  input  wire        rt_field_parity_q,   // port register, valid with field_start

  input  wire        act_enable,
  input  wire        act_interlace,
  input  wire [10:0] act_width,
  input  wire [10:0] act_lines,
  input  wire [7:0]  act_pw,
  input  wire [7:0]  act_ph,

  output reg         field_parity,
  output wire        field_active,

  output wire        line_valid,
  input  wire        line_ready,
  output reg  [7:0]  line_patch_row,      // j = r div PH
  output reg  [7:0]  line_row_in_patch,   // rr = r mod PH
  output wire        line_last,

  input  wire        field_done
);

  localparam PHASE_IDLE  = 2'd0;
  localparam PHASE_START = 2'd1;
  localparam PHASE_LINES = 2'd2;
  localparam PHASE_DRAIN = 2'd3;

  reg [1:0]  phase;
  reg        running;
  reg [10:0] lines_left;
  reg [1:0]  row_step;             // frame rows from one output line to the next

  // A zero size would give a field that never ends, so it renders nothing.
  wire renderable = act_enable && act_width != 11'd0 && act_lines != 11'd0 && act_pw != 8'd0;

  wire       take = line_valid & line_ready;
  wire [8:0] row_sum = {1'b0, line_row_in_patch} + {7'd0, row_step};
  wire       row_wraps = row_sum >= {1'b0, act_ph};
  wire [7:0] row_wrapped = row_sum[7:0] - act_ph;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      running <= 1'b0;
      lines_left <= 11'd0;
      row_step <= 2'd1;
      field_parity <= 1'b0;
      line_patch_row <= 8'd0;
      line_row_in_patch <= 8'd0;
    end else if (field_start) begin
      phase <= PHASE_START;
      running <= 1'b1;
      field_parity <= rt_field_parity_q;
    end else begin
      case (phase)
        // The active registers are valid from here on.
        PHASE_START: begin
          lines_left <= act_lines;
          row_step <= {act_interlace, ~act_interlace};
          line_patch_row <= 8'd0;
          line_row_in_patch <= {7'd0, act_interlace & field_parity};
          if (renderable) begin
            phase <= PHASE_LINES;
          end else begin
            phase <= PHASE_IDLE;
            running <= 1'b0;
          end
        end

        PHASE_LINES: begin
          if (take) begin
            lines_left <= lines_left - 11'd1;
            if (row_wraps) begin
              line_patch_row <= line_patch_row + 8'd1;
              line_row_in_patch <= row_wrapped;
            end else begin
              line_row_in_patch <= row_sum[7:0];
            end
            if (lines_left == 11'd1) begin
              phase <= PHASE_DRAIN;
            end
          end
        end

        PHASE_DRAIN: begin
          if (field_done) begin
            phase <= PHASE_IDLE;
            running <= 1'b0;
          end
        end

        default: begin
          running <= 1'b0;
        end
      endcase
    end
  end

  assign line_valid = phase == PHASE_LINES;
  assign line_last = lines_left == 11'd1;
  assign field_active = running & act_enable;

endmodule
