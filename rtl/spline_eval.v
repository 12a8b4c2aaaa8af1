// Spline evaluator with its set-up on one multiply-accumulate unit, pixel stepping and a skid FIFO.
module spline_eval (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_clocked_n,       // clocked copy of the core reset
  input  wire        rst_test_n,          // core reset in test mode
  input  wire        scan_en,
  input  wire        field_start,

  input  wire        act_interlace,
  input  wire [10:0] act_width,
  input  wire [7:0]  act_pw,
  input  wire [23:0] act_ustep,
  input  wire [23:0] act_vstep,

  input  wire        line_valid,
  output wire        line_ready,
  input  wire [7:0]  line_patch_row,      // j
  input  wire [7:0]  line_row_in_patch,   // rr
  input  wire        line_last,

  output wire        grid_rd_en,
  output wire [7:0]  grid_rd_addr,
  input  wire [47:0] grid_rd_data,

  output wire        pos_valid,
  input  wire        pos_ready,
  output wire [23:0] pos_x,
  output wire [23:0] pos_y,
  output wire [1:0]  pos_qx,
  output wire [1:0]  pos_qy,
  output wire        pos_first,
  output wire        field_done          // the field's last position is taken
);

  // PROGRAM CODES
  localparam STATE_IDLE        = 3'd0;
  localparam STATE_FIELD       = 3'd1;
  localparam STATE_LINE_WAIT   = 3'd2;
  localparam STATE_LINE        = 3'd3;
  localparam STATE_COLUMN_WAIT = 3'd4;
  localparam STATE_COLUMN      = 3'd5;
  localparam STATE_PATCH_WAIT  = 3'd6;
  localparam STATE_PATCH       = 3'd7;

  localparam A_POINTS   = 3'd0;
  localparam A_PRODUCTS = 3'd1;
  localparam A_USTEP    = 3'd2;
  localparam A_H2       = 3'd3;
  localparam A_VSTEP    = 3'd4;
  localparam A_T        = 3'd5;
  localparam A_T2       = 3'd6;
  localparam A_SIGMA    = 3'd7;

  localparam FORM_CENTER = 3'd0;   // x0 + 4 x1 + x2
  localparam FORM_SLOPE  = 3'd1;   // x2 - x0
  localparam FORM_CURVE  = 3'd2;   // x0 - 2 x1 + x2
  localparam FORM_INNER  = 3'd3;   // x1 - x2
  localparam FORM_OUTER  = 3'd4;   // x3 - x0

  localparam POINTS_WINDOW = 1'b0;
  localparam POINTS_GRID   = 1'b1;

  localparam SUM_F1 = 3'd0;        // P1 + P2 + P3
  localparam SUM_F2 = 3'd1;        // 2 P2 + 6 P3
  localparam SUM_F3 = 3'd2;        // 6 P3
  localparam SUM_U0 = 3'd3;        // P1
  localparam SUM_U1 = 3'd4;        // 2 P2 + 3 P3

  localparam B_RR     = 4'd0;
  localparam B_T      = 4'd1;
  localparam B_T2     = 4'd2;
  localparam B_T3     = 4'd3;
  localparam B_UNIT   = 4'd4;      // 65536
  localparam B_USTEP  = 4'd5;
  localparam B_USTEP8 = 4'd6;      // USTEP * 256
  localparam B_H2     = 4'd7;
  localparam B_H3     = 4'd8;
  localparam B_K      = 4'd9;
  localparam B_VSTEP  = 4'd10;

  localparam PART_FULL = 2'd0;
  localparam PART_LOW  = 2'd1;
  localparam PART_HIGH = 2'd2;

  localparam DEST_NONE   = 5'd0;
  localparam DEST_H2     = 5'd1;
  localparam DEST_H3     = 5'd2;
  localparam DEST_T      = 5'd3;
  localparam DEST_T2     = 5'd4;
  localparam DEST_T3     = 5'd5;
  localparam DEST_SIGMA  = 5'd6;
  localparam DEST_COLUMN = 5'd7;
  localparam DEST_P1     = 5'd8;
  localparam DEST_P2     = 5'd9;
  localparam DEST_P3     = 5'd10;
  localparam DEST_F0     = 5'd11;
  localparam DEST_F1     = 5'd12;
  localparam DEST_F2     = 5'd13;
  localparam DEST_F3     = 5'd14;
  localparam DEST_U0     = 5'd15;
  localparam DEST_U1     = 5'd16;

  localparam [26:0] K = 27'd119304647;

  // CONTROL STATE
  reg [2:0]  state;
  reg [4:0]  step;
  reg        half;                 // column program: 0 for x, 1 for y
  reg [1:0]  set_index;            // patch program: C_x, C_y, D_x, D_y
  reg [2:0]  columns_left;
  reg [7:0]  column_next;
  reg [7:0]  row_base;             // 19 j, the grid word of point (0, j)
  reg [7:0]  rr;
  reg        line_is_last;
  reg [11:0] remaining;            // pixels of the line from the next patch on
  reg        remaining_fits;       // the next patch is the line's last
  reg        first_patch;
  reg        patch_is_last;

  reg        queued_valid;
  reg [7:0]  queued_length;
  reg        queued_first;
  reg        queued_last_patch;
  reg        queued_last_line;
  wire       queued_done;
  wire       load;

  wire       grid_full;

  wire patch_set_end = (set_index[1] ? step == 5'd15 : step == 5'd19);
  wire patch_start = state == STATE_PATCH_WAIT && !queued_valid;

  // The x words of a column are fetched ahead of it and its y words during its x half. Either
  // fetch lands its first word in the cycle after the last pass that reads the words it replaces.
  reg  fetch_start;
  wire fetch_again = state == STATE_COLUMN && !half && step == 5'd6;

  always @(*) begin
    fetch_start = 1'b0;
    if (state == STATE_LINE && step == 5'd0) begin
      fetch_start = 1'b1;
    end
    if (state == STATE_COLUMN && half && step == 5'd6 && columns_left != 3'd1) begin
      fetch_start = 1'b1;
    end
    if (patch_start && !remaining_fits) begin
      fetch_start = 1'b1;
    end
  end

  assign line_ready = state == STATE_LINE_WAIT;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 5'd0;
      half <= 1'b0;
      set_index <= 2'd0;
      columns_left <= 3'd0;
      column_next <= 8'd0;
      row_base <= 8'd0;
      rr <= 8'd0;
      line_is_last <= 1'b0;
      remaining <= 12'd0;
      remaining_fits <= 1'b0;
      first_patch <= 1'b0;
      patch_is_last <= 1'b0;
    end else if (field_start) begin
      state <= STATE_FIELD;
      step <= 5'd0;
    end else begin
      if (fetch_start) begin
        column_next <= column_next + 8'd1;
      end

      // Set one cycle after remaining, which changes only at a line or patch start.
      remaining_fits <= (remaining <= {4'd0, act_pw});

      case (state)
        STATE_FIELD: begin
          step <= step + 5'd1;
          if (step == 5'd6) begin
            state <= STATE_LINE_WAIT;
          end
        end

        STATE_LINE_WAIT: begin
          step <= 5'd0;
          if (line_valid) begin
            state <= STATE_LINE;
            row_base <= {line_patch_row[3:0], 4'd0} + {line_patch_row[6:0], 1'b0} + line_patch_row;
            rr <= line_row_in_patch;
            line_is_last <= line_last;
            column_next <= 8'd0;
            columns_left <= 3'd4;
            remaining <= {1'b0, act_width};
            first_patch <= 1'b1;
          end
        end

        STATE_LINE: begin
          step <= step + 5'd1;
          if (step == 5'd8) begin
            state <= STATE_COLUMN_WAIT;
          end
        end

        STATE_COLUMN_WAIT: begin
          step <= 5'd0;
          half <= 1'b0;
          if (grid_full) begin
            state <= STATE_COLUMN;
          end
        end

        STATE_COLUMN: begin
          if (step == 5'd10) begin
            step <= 5'd0;
            half <= 1'b1;
            if (half) begin
              columns_left <= columns_left - 3'd1;
              state <= (columns_left == 3'd1) ? STATE_PATCH_WAIT : STATE_COLUMN_WAIT;
            end
          end else begin
            step <= step + 5'd1;
          end
        end

        STATE_PATCH_WAIT: begin
          step <= 5'd0;
          set_index <= 2'd0;
          if (patch_start) begin
            state <= STATE_PATCH;
            patch_is_last <= remaining_fits;
            remaining <= remaining - {4'd0, act_pw};
            first_patch <= 1'b0;
          end
        end

        STATE_PATCH: begin
          if (patch_set_end) begin
            step <= 5'd0;
            set_index <= set_index + 2'd1;
            if (set_index == 2'd3) begin
              state <= patch_is_last ? STATE_LINE_WAIT : STATE_COLUMN_WAIT;
              columns_left <= 3'd1;
            end
          end else begin
            step <= step + 5'd1;
          end
        end

        default: begin
          step <= 5'd0;
        end
      endcase
    end
  end

  // PATCH DESCRIPTION FOR THE STEPPING
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_length <= 8'd0;
      queued_first <= 1'b0;
      queued_last_patch <= 1'b0;
      queued_last_line <= 1'b0;
    end else if (field_start) begin
      queued_valid <= 1'b0;
    end else begin
      if (patch_start) begin
        queued_length <= remaining_fits ? remaining[7:0] : act_pw;
        queued_first <= first_patch;
        queued_last_patch <= remaining_fits;
        queued_last_line <= line_is_last;
      end
      if (queued_done) begin
        queued_valid <= 1'b1;
      end else if (load) begin
        queued_valid <= 1'b0;
      end
    end
  end

  // PROGRAM DECODE
  reg        decode_valid;
  reg [2:0]  decode_a;
  reg [2:0]  decode_form;
  reg        decode_points;
  reg [2:0]  decode_sum;
  reg [3:0]  decode_b;
  reg [1:0]  decode_scale;
  reg [1:0]  decode_part;
  reg        decode_first;
  reg        decode_shift;
  reg        decode_round;
  reg        decode_last;
  reg [4:0]  decode_dest;
  reg [1:0]  decode_set;
  reg        decode_rotate;
  reg        decode_done;

  always @(*) begin
    decode_valid = 1'b0;
    decode_a = A_POINTS;
    decode_form = FORM_CENTER;
    decode_points = POINTS_WINDOW;
    decode_sum = SUM_F1;
    decode_b = B_K;
    decode_scale = 2'd1;
    decode_part = PART_FULL;
    decode_first = 1'b0;
    decode_shift = 1'b0;
    decode_round = 1'b0;
    decode_last = 1'b0;
    decode_dest = DEST_NONE;
    decode_set = set_index;
    decode_rotate = 1'b0;
    decode_done = 1'b0;

    case (state)
      // h2 = (h1 h1) >> 16 and h3 = (h2 h1) >> 24
      STATE_FIELD: begin
        decode_b = B_USTEP;
        decode_a = step[2] ? A_H2 : A_USTEP;
        case (step)
          5'd0, 5'd5: begin
            decode_valid = 1'b1;
            decode_first = 1'b1;
            decode_part = PART_LOW;
          end
          5'd1, 5'd6: begin
            decode_valid = 1'b1;
            decode_shift = 1'b1;
            decode_part = PART_HIGH;
            decode_last = 1'b1;
            decode_dest = step[2] ? DEST_H3 : DEST_H2;
          end
          default: begin
            decode_valid = 1'b0;
          end
        endcase
      end

      // t, t2 and t3, each waiting for the one before
      STATE_LINE: begin
        decode_first = 1'b1;
        decode_last = 1'b1;
        case (step)
          5'd0: begin
            decode_valid = 1'b1;
            decode_a = A_VSTEP;
            decode_b = B_RR;
            decode_dest = DEST_T;
          end
          5'd4: begin
            decode_valid = 1'b1;
            decode_a = A_T;
            decode_b = B_T;
            decode_dest = DEST_T2;
          end
          5'd8: begin
            decode_valid = 1'b1;
            decode_a = A_T2;
            decode_b = B_T;
            decode_dest = DEST_T3;
          end
          default: begin
            decode_valid = 1'b0;
          end
        endcase
      end

      // Sums in powers of t: C = 65536 CENTER + 3t SLOPE + 3t2 CURVE + t3 OUTER + 3t3 INNER is
      // the sum of N_k G(k), and with R = 65536 SLOPE + 2t CURVE + t2 OUTER + 3t2 INNER the sum of
      // M_k G(k) is 3R, so D = ((3R >> 8) VSTEP) >> 16.
      STATE_COLUMN: begin
        decode_valid = 1'b1;
        decode_points = POINTS_GRID;
        decode_set = {1'b0, half};
        case (step)
          5'd0: begin
            decode_form = FORM_SLOPE;
            decode_b = B_UNIT;
            decode_first = 1'b1;
          end
          5'd1: begin
            decode_form = FORM_CURVE;
            decode_b = B_T;
            decode_scale = 2'd2;
          end
          5'd2: begin
            decode_form = FORM_OUTER;
            decode_b = B_T2;
          end
          5'd3: begin
            decode_form = FORM_INNER;
            decode_b = B_T2;
            decode_scale = 2'd3;
            decode_last = 1'b1;
            decode_dest = DEST_SIGMA;
          end
          5'd4: begin
            decode_form = FORM_CENTER;
            decode_b = B_UNIT;
            decode_first = 1'b1;
          end
          5'd5: begin
            decode_form = FORM_SLOPE;
            decode_b = B_T;
            decode_scale = 2'd3;
          end
          5'd6: begin
            decode_form = FORM_CURVE;
            decode_b = B_T2;
            decode_scale = 2'd3;
          end
          5'd7: begin
            decode_form = FORM_OUTER;
            decode_b = B_T3;
          end
          5'd8: begin
            decode_form = FORM_INNER;
            decode_b = B_T3;
            decode_scale = 2'd3;
            decode_last = 1'b1;
            decode_dest = DEST_COLUMN;
          end
          5'd9: begin
            decode_a = A_SIGMA;
            decode_b = B_VSTEP;
            decode_part = PART_LOW;
            decode_first = 1'b1;
          end
          default: begin
            decode_a = A_SIGMA;
            decode_b = B_VSTEP;
            decode_part = PART_HIGH;
            decode_shift = 1'b1;
            decode_last = 1'b1;
            decode_dest = DEST_COLUMN;
            decode_set = {1'b1, half};
          end
        endcase
      end

      // A0 = CENTER, A1 = 3 SLOPE, A2 = 3 CURVE and A3 = OUTER + 3 INNER, so the factors of 3 go
      // to b: P3 = OUTER h3 + INNER (3 h3), P2 = CURVE (3 h2), P1 = SLOPE (3 h1 2^8) and
      // F0 = (CENTER K) >> 28. The other values are div36 of sums of P1, P2 and P3.
      STATE_PATCH: begin
        decode_valid = 1'b1;
        decode_points = POINTS_WINDOW;
        decode_a = step < 5'd10 ? A_POINTS : A_PRODUCTS;
        decode_part = step[0] ? PART_HIGH : PART_LOW;
        decode_shift = step[0];
        decode_first = !step[0] && step != 5'd2;
        decode_last = step[0] && step != 5'd1;
        decode_rotate = patch_set_end;
        decode_done = patch_set_end && set_index == 2'd3;
        case (step)
          5'd0, 5'd1: begin
            decode_form = FORM_OUTER;
            decode_b = B_H3;
          end
          5'd2, 5'd3: begin
            decode_form = FORM_INNER;
            decode_b = B_H3;
            decode_scale = 2'd3;
            decode_dest = DEST_P3;
          end
          5'd4, 5'd5: begin
            decode_form = FORM_CURVE;
            decode_b = B_H2;
            decode_scale = 2'd3;
            decode_dest = DEST_P2;
          end
          5'd6, 5'd7: begin
            decode_form = FORM_SLOPE;
            decode_b = B_USTEP8;
            decode_scale = 2'd3;
            decode_dest = DEST_P1;
          end
          5'd8, 5'd9: begin
            decode_form = FORM_CENTER;
            decode_round = !set_index[1];
            decode_dest = DEST_F0;
          end
          5'd10, 5'd11: begin
            decode_sum = SUM_F3;
            decode_dest = DEST_F3;
          end
          5'd12, 5'd13: begin
            decode_sum = SUM_F2;
            decode_dest = DEST_F2;
          end
          5'd14, 5'd15: begin
            decode_sum = SUM_F1;
            decode_dest = DEST_F1;
          end
          5'd16, 5'd17: begin
            decode_sum = SUM_U1;
            decode_dest = DEST_U1;
          end
          default: begin
            decode_sum = SUM_U0;
            decode_dest = DEST_U0;
          end
        endcase
      end

      default: begin
        decode_valid = 1'b0;
      end
    endcase
  end

  // ISSUE STAGE
  reg        op_valid;
  reg [2:0]  op_a;
  reg [2:0]  op_form;
  reg        op_points;
  reg [2:0]  op_sum;
  reg [3:0]  op_b;
  reg [1:0]  op_scale;
  reg [1:0]  op_part;
  reg        op_first;
  reg        op_shift;
  reg        op_round;
  reg        op_last;
  reg [4:0]  op_dest;
  reg [1:0]  op_set;
  reg        op_rotate;
  reg        op_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_a <= A_POINTS;
      op_form <= FORM_CENTER;
      op_points <= POINTS_WINDOW;
      op_sum <= SUM_F1;
      op_b <= B_K;
      op_scale <= 2'd1;
      op_part <= PART_FULL;
      op_first <= 1'b0;
      op_shift <= 1'b0;
      op_round <= 1'b0;
      op_last <= 1'b0;
      op_dest <= DEST_NONE;
      op_set <= 2'd0;
      op_rotate <= 1'b0;
      op_done <= 1'b0;
    end else begin
      op_valid <= decode_valid & ~field_start;
      op_a <= decode_a;
      op_form <= decode_form;
      op_points <= decode_points;
      op_sum <= decode_sum;
      op_b <= decode_b;
      op_scale <= decode_scale;
      op_part <= decode_part;
      op_first <= decode_first;
      op_shift <= decode_shift;
      op_round <= decode_round;
      op_last <= decode_last;
      op_dest <= decode_dest;
      op_set <= decode_set;
      op_rotate <= decode_rotate;
      op_done <= decode_done;
    end
  end

  // SET-UP SCRATCH REGISTERS
  wire [23:0] grid_word [0:3];     // x or y of rows j to j + 3
  reg [24:0] h2;                   // h2 <= 2^24 for PW >= 16
  reg [20:0] h3;                   // h3 <= 2^20
  reg [15:0] t;
  reg [15:0] t2;
  reg [15:0] t3;
  reg [34:0] sigma;                // 3R >> 8, |3R| < 2^41.2
  reg [72:0] p1;                   // |P1| < 2^71.2
  reg [69:0] p2;                   // |P2| < 2^68.2
  reg [64:0] p3;                   // |P3| < 2^63.6

  // POINT SUMS
  wire [41:0] window_column0;      // |C| < 2^40.6, |D| < 2^37.2
  wire [41:0] window_column1;
  wire [41:0] window_column2;
  wire [41:0] window_column3;

  reg [44:0] point0;
  reg [44:0] point1;
  reg [44:0] point2;
  reg [44:0] point3;

  always @(*) begin
    if (op_points == POINTS_GRID) begin
      point0 = {{21{grid_word[0][23]}}, grid_word[0]};
      point1 = {{21{grid_word[1][23]}}, grid_word[1]};
      point2 = {{21{grid_word[2][23]}}, grid_word[2]};
      point3 = {{21{grid_word[3][23]}}, grid_word[3]};
    end else begin
      point0 = {{3{window_column0[41]}}, window_column0};
      point1 = {{3{window_column1[41]}}, window_column1};
      point2 = {{3{window_column2[41]}}, window_column2};
      point3 = {{3{window_column3[41]}}, window_column3};
    end
  end

  reg [44:0] point_term1;
  reg [44:0] point_term2;
  reg [44:0] point_term3;

  // A negated term is inverted here and its +1 enters as the carry.
  always @(*) begin
    case (op_form)
      FORM_SLOPE: begin
        point_term1 = point2;
        point_term2 = ~point0;
        point_term3 = 45'd0;
      end
      FORM_CURVE: begin
        point_term1 = point0;
        point_term2 = point2;
        point_term3 = ~{point1[43:0], 1'b0};
      end
      FORM_INNER: begin
        point_term1 = point1;
        point_term2 = ~point2;
        point_term3 = 45'd0;
      end
      FORM_OUTER: begin
        point_term1 = point3;
        point_term2 = ~point0;
        point_term3 = 45'd0;
      end
      default: begin
        point_term1 = point0;
        point_term2 = point2;
        point_term3 = {point1[42:0], 2'd0};
      end
    endcase
  end

  wire        point_carry = op_form != FORM_CENTER;
  wire [44:0] point_sum = point_term1 + point_term2 + point_term3 + {44'd0, point_carry};

  // PRODUCT SUMS
  wire [72:0] p2_wide = {{3{p2[69]}}, p2};
  wire [72:0] p3_wide = {{8{p3[64]}}, p3};

  reg [72:0] product_term1;
  reg [72:0] product_term2;
  reg [72:0] product_term3;

  always @(*) begin
    case (op_sum)
      SUM_F2: begin
        product_term1 = {p3_wide[70:0], 2'd0};
        product_term2 = {p2_wide[71:0], 1'b0};
        product_term3 = {p3_wide[71:0], 1'b0};
      end
      SUM_F3: begin
        product_term1 = {p3_wide[70:0], 2'd0};
        product_term2 = 73'd0;
        product_term3 = {p3_wide[71:0], 1'b0};
      end
      SUM_U0: begin
        product_term1 = p1;
        product_term2 = 73'd0;
        product_term3 = 73'd0;
      end
      SUM_U1: begin
        product_term1 = p3_wide;
        product_term2 = {p2_wide[71:0], 1'b0};
        product_term3 = {p3_wide[71:0], 1'b0};
      end
      default: begin
        product_term1 = p1;
        product_term2 = p2_wide;
        product_term3 = p3_wide;
      end
    endcase
  end

  wire [44:0] product_sum;          // the sum >> 28
  wire [27:0] product_low_unused;

  assign {product_sum, product_low_unused} = product_term1 + product_term2 + product_term3;

  // OPERANDS
  reg [44:0] operand_a;

  always @(*) begin
    case (op_a)
      A_PRODUCTS: operand_a = product_sum;
      A_USTEP:    operand_a = {21'd0, act_ustep};
      A_H2:       operand_a = {20'd0, h2};
      A_VSTEP:    operand_a = {21'd0, act_vstep};
      A_T:        operand_a = {29'd0, t};
      A_T2:       operand_a = {29'd0, t2};
      A_SIGMA:    operand_a = {{10{sigma[34]}}, sigma};
      default:    operand_a = point_sum;
    endcase
  end

  reg [26:0] b_source;

  always @(*) begin
    case (op_b)
      B_RR:     b_source = {19'd0, rr};
      B_T:      b_source = {11'd0, t};
      B_T2:     b_source = {11'd0, t2};
      B_T3:     b_source = {11'd0, t3};
      B_UNIT:   b_source = 27'd65536;
      B_USTEP:  b_source = {3'd0, act_ustep};
      B_USTEP8: b_source = {3'd0, act_ustep};
      B_H2:     b_source = {2'd0, h2};
      B_H3:     b_source = {6'd0, h3};
      B_VSTEP:  b_source = {3'd0, act_vstep};
      default:  b_source = K;
    endcase
  end

  // Only sources below 2^25 are scaled, so 27 bits hold 3 times any of them.
  wire [26:0] b_double = {b_source[25:0], 1'b0};
  wire [26:0] b_scaled = (op_scale == 2'd3) ? b_source + b_double :
                         (op_scale == 2'd2) ? b_double :
                         b_source;
  wire [33:0] b_value = (op_b == B_USTEP8) ? {b_scaled[25:0], 8'd0} : {7'd0, b_scaled};

  reg [17:0] operand_b;

  always @(*) begin
    case (op_part)
      PART_LOW:  operand_b = {2'd0, b_value[15:0]};
      PART_HIGH: operand_b = b_value[33:16];
      default:   operand_b = b_value[17:0];
    endcase
  end

  // MULTIPLY-ACCUMULATE
  wire [72:0] accumulator;

  spline_mac u_mac (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (op_valid),
    .issue_first (op_first),
    .issue_shift (op_shift),
    .issue_round (op_round),
    .issue_a     (operand_a),
    .issue_b     (operand_b),
    .accumulator (accumulator)
  );

  // RESULT PIPELINE
  // A result is written four cycles after its last pass issues, so a pass that reads it must issue
  // at least four steps later. The programs are ordered so that none waits.
  reg        result_write [0:2];
  reg [4:0]  result_dest [0:2];
  reg [1:0]  result_set [0:2];
  reg        result_done [0:2];

  integer stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (stage = 0; stage < 3; stage = stage + 1) begin
        result_write[stage] <= 1'b0;
        result_dest[stage] <= DEST_NONE;
        result_set[stage] <= 2'd0;
        result_done[stage] <= 1'b0;
      end
    end else begin
      result_write[0] <= op_valid & op_last & ~field_start;
      result_dest[0] <= op_dest;
      result_set[0] <= op_set;
      result_done[0] <= op_done;
      for (stage = 1; stage < 3; stage = stage + 1) begin
        result_write[stage] <= result_write[stage - 1] & ~field_start;
        result_dest[stage] <= result_dest[stage - 1];
        result_set[stage] <= result_set[stage - 1];
        result_done[stage] <= result_done[stage - 1];
      end
    end
  end

  wire       write_enable = result_write[2];
  wire [4:0] write_dest = result_dest[2];
  wire [1:0] write_set = result_set[2];

  assign queued_done = write_enable & result_done[2];

  // GRID FETCH
  reg        fetch_active;
  reg        fetch_y;
  reg [1:0]  fetch_row;
  reg [7:0]  fetch_base;
  reg [7:0]  fetch_address;
  reg [1:0]  capture_valid;
  reg [1:0]  capture_y;
  reg [1:0]  capture_row0;
  reg [1:0]  capture_row1;
  reg        grid_full_q;

  // The fetch drives the front grid macro's enable and address, so a core
  // reset clears it only at a clk edge.
  always @(posedge clk or negedge rst_test_n) begin
    if (!rst_test_n) begin
      fetch_active <= 1'b0;
      fetch_address <= 8'd0;
    end else if (!rst_clocked_n) begin
      fetch_active <= 1'b0;
      fetch_address <= 8'd0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_address <= row_base + column_next;
      end else if (fetch_again) begin
        fetch_active <= 1'b1;
        fetch_address <= fetch_base;
      end else if (fetch_active) begin
        fetch_address <= fetch_address + 8'd19;
        if (fetch_row == 2'd3) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_y <= 1'b0;
      fetch_row <= 2'd0;
      fetch_base <= 8'd0;
      capture_valid <= 2'd0;
      capture_y <= 2'd0;
      capture_row0 <= 2'd0;
      capture_row1 <= 2'd0;
      grid_full_q <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_y <= 1'b0;
        fetch_row <= 2'd0;
        fetch_base <= row_base + column_next;
      end else if (fetch_again) begin
        fetch_y <= 1'b1;
        fetch_row <= 2'd0;
      end else if (fetch_active) begin
        fetch_row <= fetch_row + 2'd1;
      end

      // A word read in cycle n is on grid_rd_data in cycle n + 2.
      capture_valid <= {capture_valid[0], fetch_active};
      capture_y <= {capture_y[0], fetch_y};
      capture_row0 <= fetch_row;
      capture_row1 <= capture_row0;

      if (fetch_start) begin
        grid_full_q <= 1'b0;
      end else if (capture_valid[1] && capture_row1 == 2'd3) begin
        grid_full_q <= 1'b1;
      end
    end
  end

  assign grid_rd_en = fetch_active;
  assign grid_rd_addr = fetch_address;
  assign grid_full = grid_full_q;

  wire capture = capture_valid[1];

  // SCRATCH WRITES
  // Each word has its own clock gate, so that none needs a hold multiplexer.
  wire       write_basis = write_enable && write_dest >= DEST_H2 && write_dest <= DEST_T3;
  wire [4:0] write_words;
  wire [4:0] word_clk;

  assign write_words[0] = write_basis;
  assign write_words[1] = write_enable && write_dest == DEST_SIGMA;
  assign write_words[2] = write_enable && write_dest == DEST_P1;
  assign write_words[3] = write_enable && write_dest == DEST_P2;
  assign write_words[4] = write_enable && write_dest == DEST_P3;

  genvar word;
  generate
    for (word = 0; word < 5; word = word + 1) begin : g_word_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_words[word]),
        .test_enable (scan_en),
        .gated_clk   (word_clk[word])
      );
    end
  endgenerate

  always @(posedge word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      h2 <= 25'd0;
      h3 <= 21'd0;
      t <= 16'd0;
      t2 <= 16'd0;
      t3 <= 16'd0;
    end else begin
      case (write_dest)
        DEST_H2: h2 <= accumulator[40:16];
        DEST_H3: h3 <= accumulator[44:24];
        DEST_T:  t <= (accumulator[31:24] != 8'd0) ? 16'hffff : accumulator[23:8];
        DEST_T2: t2 <= accumulator[31:16];
        default: t3 <= accumulator[31:16];
      endcase
    end
  end

  wire [34:0] tripled;
  wire [7:0]  tripled_low_unused;

  assign {tripled, tripled_low_unused} = accumulator[42:0] + {accumulator[41:0], 1'b0};

  always @(posedge word_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      sigma <= 35'd0;
    end else begin
      sigma <= tripled;
    end
  end

  always @(posedge word_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      p1 <= 73'd0;
    end else begin
      p1 <= accumulator;
    end
  end

  always @(posedge word_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      p2 <= 70'd0;
    end else begin
      p2 <= accumulator[69:0];
    end
  end

  always @(posedge word_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      p3 <= 65'd0;
    end else begin
      p3 <= accumulator[64:0];
    end
  end

  // GRID WORDS
  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_row
      wire row_clk;
      reg [23:0] word_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (capture && capture_row1 == row),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= 24'd0;
        end else begin
          word_q <= capture_y[1] ? grid_rd_data[23:0] : grid_rd_data[47:24];
        end
      end

      assign grid_word[row] = word_q;
    end
  endgenerate

  // COLUMN WINDOW
  wire        column_write = write_enable && write_dest == DEST_COLUMN;
  wire [41:0] column_value = write_set[1] ? accumulator[57:16] : accumulator[41:0];

  spline_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rotate      (op_valid & op_rotate),
    .write       (column_write),
    .write_set   (write_set),
    .write_value (column_value),
    .column0     (window_column0),
    .column1     (window_column1),
    .column2     (window_column2),
    .column3     (window_column3)
  );

  // FORWARD DIFFERENCES
  reg [5:0] setup_write_cx;
  reg [5:0] setup_write_cy;
  reg [3:0] setup_write_dx;
  reg [3:0] setup_write_dy;
  reg [5:0] setup_write;

  always @(*) begin
    setup_write = 6'd0;
    if (write_enable && write_dest >= DEST_F0) begin
      case (write_dest)
        DEST_F0: setup_write = 6'b000001;
        DEST_F1: setup_write = 6'b000010;
        DEST_F2: setup_write = 6'b000100;
        DEST_F3: setup_write = 6'b001000;
        DEST_U0: setup_write = 6'b010000;
        default: setup_write = 6'b100000;
      endcase
    end
    setup_write_cx = (write_set == 2'd0) ? setup_write : 6'd0;
    setup_write_cy = (write_set == 2'd1) ? setup_write : 6'd0;
    setup_write_dx = (write_set == 2'd2) ? setup_write[3:0] : 4'd0;
    setup_write_dy = (write_set == 2'd3) ? setup_write[3:0] : 4'd0;
  end

  wire        step_pixel;
  wire [23:0] position_x;
  wire [23:0] position_y;
  wire [19:0] cx_fraction_unused;
  wire [19:0] cy_fraction_unused;
  wire [39:0] cx_u0;
  wire [39:0] cy_u0;
  wire [39:0] dx_f0;
  wire [39:0] dy_f0;
  wire [39:0] dx_u0_unused;
  wire [39:0] dy_u0_unused;

  // F0 of C_x and C_y is kept modulo 2^44, which is all that X and Y need, and carries the
  // rounding half 2^19 from its set-up so that X and Y round to the nearest 1/64 texel. Every
  // other register holds its worst case within the specification's grid, PW and PH bounds.
  spline_set #(
    .WIDTH_F0       (44),            // modulo 2^44
    .WIDTH_F1       (40),            // |F1| < 2^38.6
    .WIDTH_F2       (38),            // |F2| < 2^36.1
    .WIDTH_F3       (35),            // |F3| < 2^33.1
    .WIDTH_U0       (40),            // |U0| < 2^38.6
    .WIDTH_U1       (37),            // |U1| < 2^36.0
    .HAS_DERIVATIVE (1)
  ) u_set_cx (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .setup_write (setup_write_cx),
    .setup_f0    (accumulator[71:28]),
    .setup_value (accumulator[71:32]),
    .load        (load),
    .step        (step_pixel),
    .f0          ({position_x, cx_fraction_unused}),
    .u0          (cx_u0)
  );

  spline_set #(
    .WIDTH_F0       (44),            // modulo 2^44
    .WIDTH_F1       (40),            // |F1| < 2^38.6
    .WIDTH_F2       (38),            // |F2| < 2^36.1
    .WIDTH_F3       (35),            // |F3| < 2^33.1
    .WIDTH_U0       (40),            // |U0| < 2^38.6
    .WIDTH_U1       (37),            // |U1| < 2^36.0
    .HAS_DERIVATIVE (1)
  ) u_set_cy (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .setup_write (setup_write_cy),
    .setup_f0    (accumulator[71:28]),
    .setup_value (accumulator[71:32]),
    .load        (load),
    .step        (step_pixel),
    .f0          ({position_y, cy_fraction_unused}),
    .u0          (cy_u0)
  );

  spline_set #(
    .WIDTH_F0       (40),            // |F0| < 2^38.6
    .WIDTH_F1       (37),            // |F1| < 2^35.2
    .WIDTH_F2       (34),            // |F2| < 2^32.6
    .WIDTH_F3       (31),            // |F3| < 2^29.6
    .WIDTH_U0       (40),
    .WIDTH_U1       (37),
    .HAS_DERIVATIVE (0)
  ) u_set_dx (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .setup_write (setup_write_dx),
    .setup_f0    (accumulator[67:28]),
    .setup_value (accumulator[68:32]),
    .load        (load),
    .step        (step_pixel),
    .f0          (dx_f0),
    .u0          (dx_u0_unused)
  );

  spline_set #(
    .WIDTH_F0       (40),            // |F0| < 2^38.6
    .WIDTH_F1       (37),            // |F1| < 2^35.2
    .WIDTH_F2       (34),            // |F2| < 2^32.6
    .WIDTH_F3       (31),            // |F3| < 2^29.6
    .WIDTH_U0       (40),
    .WIDTH_U1       (37),
    .HAS_DERIVATIVE (0)
  ) u_set_dy (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .setup_write (setup_write_dy),
    .setup_f0    (accumulator[67:28]),
    .setup_value (accumulator[68:32]),
    .load        (load),
    .step        (step_pixel),
    .f0          (dy_f0),
    .u0          (dy_u0_unused)
  );

  // PIXEL STEPPING
  reg       active;
  reg [7:0] pixels_left;           // after the current one, in this patch
  reg       patch_end;             // the current pixel is the patch's last
  reg       pixel_first;           // the current pixel starts a line
  reg       active_last;           // the patch ends the field

  wire fifo_full;
  wire emit = active & ~fifo_full;

  assign load = queued_valid & (~active | (emit & patch_end));
  assign step_pixel = emit & ~patch_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pixels_left <= 8'd0;
      patch_end <= 1'b0;
      pixel_first <= 1'b0;
      active_last <= 1'b0;
    end else if (field_start) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
      pixels_left <= queued_length - 8'd1;
      patch_end <= queued_length == 8'd1;
      pixel_first <= queued_first;
      active_last <= queued_last_line & queued_last_patch;
    end else if (emit) begin
      pixels_left <= pixels_left - 8'd1;
      patch_end <= pixels_left == 8'd1;
      pixel_first <= 1'b0;
      if (patch_end) begin
        active <= 1'b0;
      end
    end
  end

  // SCALE CODES
  // q is 0 below 1.25 texels, 1 below 1.5, 2 below 1.75 and 3 from there, on |value| or 2 |value|.
  function [1:0] scale_code;
    input [39:0] value;
    input        doubled;
    reg   [16:0] ones;
    reg          carry;
    reg          saturated;
    reg   [3:0]  level;
    begin
      // For a negative value the inverted bits are |value| - 1, and the 1 reaches the compared
      // bits only when every bit below them is 0.
      ones = value[39:23] ^ {17{value[39]}};
      carry = value[39] & (doubled ? value[22:0] == 23'd0 : value[23:0] == 24'd0);
      saturated = doubled ? ones[16:3] != 14'd0 : ones[16:4] != 13'd0;
      level = {1'b0, doubled ? ones[2:0] : ones[3:1]} + {3'd0, carry};
      if (saturated || level >= 4'd7) begin
        scale_code = 2'd3;
      end else if (level == 4'd6) begin
        scale_code = 2'd2;
      end else if (level == 4'd5) begin
        scale_code = 2'd1;
      end else begin
        scale_code = 2'd0;
      end
    end
  endfunction

  wire [1:0] code_xu = scale_code(cx_u0, 1'b0);
  wire [1:0] code_xv = scale_code(dx_f0, act_interlace);
  wire [1:0] code_yu = scale_code(cy_u0, 1'b0);
  wire [1:0] code_yv = scale_code(dy_f0, act_interlace);

  wire [1:0] code_x = (code_xu > code_xv) ? code_xu : code_xv;
  wire [1:0] code_y = (code_yu > code_yv) ? code_yu : code_yv;

  // SKID FIFO
  wire        position_last = active_last & patch_end;
  wire [53:0] position = {position_last, pixel_first, code_y, code_x, position_y, position_x};
  wire        fifo_valid;
  wire [53:0] fifo_head;

  pos_fifo #(
    .WIDTH (54)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (field_start),
    .push      (emit),
    .push_data (position),
    .full      (fifo_full),
    .out_valid (fifo_valid),
    .out_ready (pos_ready),
    .out_data  (fifo_head)
  );

  // Nothing is offered in the cycle before F, so no old position is taken at F.
  assign pos_valid = fifo_valid & ~field_start;
  assign pos_x = fifo_head[23:0];
  assign pos_y = fifo_head[47:24];
  assign pos_qx = fifo_head[49:48];
  assign pos_qy = fifo_head[51:50];
  assign pos_first = fifo_head[52];
  assign field_done = pos_valid & pos_ready & fifo_head[53];

endmodule
