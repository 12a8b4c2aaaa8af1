// Core half of the bus bridge: takes each request once and holds its answer.
module bridge_core (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        rst_clocked_n,    // synchronous copy of the core reset
  input  wire        rst_test_n,       // core reset in test mode
  input  wire        bus_ready,        // hclk domain, low while the bus side is in reset
  input  wire        br_req,           // hclk domain
  input  wire        br_write,         // hclk domain, held while br_req is high
  input  wire [11:2] br_addr,          // hclk domain, held while br_req is high
  input  wire [31:0] br_wdata,         // hclk domain, held while br_req is high
  output reg         br_ack,
  output reg         br_error,
  output reg  [31:0] br_rdata,
  output reg         creq_valid,
  output reg         creq_write,
  output reg  [11:2] creq_addr,
  output reg  [31:0] creq_wdata,
  input  wire        cresp_valid,
  input  wire        cresp_error,
  input  wire [31:0] cresp_rdata
);

  localparam [1:0] STATE_IDLE     = 2'd0;
  localparam [1:0] STATE_CONFIRM  = 2'd1;
  localparam [1:0] STATE_RESPONSE = 2'd2;
  localparam [1:0] STATE_ACK      = 2'd3;

  // SYNCHRONIZERS

  wire request_seen;
  wire bus_ready_seen;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (br_req),
    .q     (request_seen)
  );

  sync_bit u_bus_ready_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (bus_ready),
    .q     (bus_ready_seen)
  );

  // HANDSHAKE

  reg [1:0] state;
  reg [1:0] confirm_count;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state         <= STATE_IDLE;
      confirm_count <= 2'd0;
      br_ack        <= 1'b0;
      br_error      <= 1'b0;
      br_rdata      <= 32'd0;
    end else begin
      if (!bus_ready_seen) begin
        state  <= STATE_IDLE;
        br_ack <= 1'b0;
      end else begin
        case (state)

          STATE_IDLE: begin
            if (request_seen) begin
              confirm_count <= 2'd0;
              state         <= STATE_CONFIRM;
            end
          end

          // A bus reset clears the request word together with br_req, and
          // the synchronized request lags by up to three edges. The word is
          // used only when the request is still seen at the third edge after
          // it was taken, so a bus reset never writes cleared data.
          STATE_CONFIRM: begin
            if (!request_seen) begin
              state <= STATE_IDLE;
            end else if (confirm_count != 2'd2) begin
              confirm_count <= confirm_count + 2'd1;
            end else begin
              state <= STATE_RESPONSE;
            end
          end

          STATE_RESPONSE: begin
            if (cresp_valid) begin
              br_error <= cresp_error;
              br_rdata <= cresp_rdata;
              br_ack   <= 1'b1;
              state    <= STATE_ACK;
            end
          end

          default: begin
            if (!request_seen) begin
              br_ack <= 1'b0;
              state  <= STATE_IDLE;
            end
          end

        endcase
      end
    end
  end

  // REQUEST TO THE CORE REGISTERS

  // The request feeds the grid macros' write port through the core
  // registers, so it takes the core reset only at a clk edge. A reset that
  // comes after the request is issued lets the held word complete.
  wire request_taken  = bus_ready_seen & (state == STATE_IDLE) & request_seen;
  wire request_issued = bus_ready_seen & (state == STATE_CONFIRM) & request_seen & (confirm_count == 2'd2);

  always @(posedge clk or negedge rst_test_n) begin
    if (!rst_test_n) begin
      creq_valid <= 1'b0;
      creq_write <= 1'b0;
      creq_addr  <= 10'd0;
      creq_wdata <= 32'd0;
    end else if (!rst_clocked_n) begin
      creq_valid <= 1'b0;
      creq_write <= 1'b0;
      creq_addr  <= 10'd0;
      creq_wdata <= 32'd0;
    end else begin
      creq_valid <= request_issued;
      if (request_taken) begin
        creq_write <= br_write;
        creq_addr  <= br_addr;
        creq_wdata <= br_wdata;
      end
    end
  end

endmodule
