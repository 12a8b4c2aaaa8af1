// AHB-Lite slave with the hclk registers and the bus half of the bridge.
module ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        rst_core_n,       // core domain reset
  input  wire        commit_pending,   // core domain
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output reg  [31:0] hrdata,
  output reg         hreadyout,
  output reg         hresp,
  output reg         br_req,
  output reg         br_write,
  output reg  [11:2] br_addr,
  output reg  [31:0] br_wdata,
  input  wire        br_ack,           // core domain
  input  wire        br_error,         // core domain, held while br_ack is high
  input  wire [31:0] br_rdata,         // core domain, held while br_ack is high
  output reg         bus_ready         // low while the bus side is in reset
);

  localparam [31:0] IDENTITY = 32'h5752_0001;

  localparam [2:0] STATE_IDLE        = 3'd0;
  localparam [2:0] STATE_REQUEST     = 3'd1;
  localparam [2:0] STATE_ACKNOWLEDGE = 3'd2;
  localparam [2:0] STATE_CONFIRM     = 3'd3;
  localparam [2:0] STATE_ERROR_FIRST = 3'd4;
  localparam [2:0] STATE_ERROR_LAST  = 3'd5;

  // SYNCHRONIZERS

  wire core_ready;
  wire ack_seen;
  wire pending_seen;

  sync_bit u_core_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rst_core_n),
    .q     (core_ready)
  );

  sync_bit u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (br_ack),
    .q     (ack_seen)
  );

  sync_bit u_pending_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (commit_pending),
    .q     (pending_seen)
  );

  // BUS READY

  // The core half of the bridge sees the bus reset through this register, so
  // that the crossing starts at a clocked point and not at the hresetn pin.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= 1'b1;
    end
  end

  // ADDRESS DECODE

  wire [9:0] word = haddr[11:2];
  wire       transfer = hsel & hready & htrans[1];
  wire       word_size = (hsize == 3'b010);
  wire       register_row = (word[8:4] == 5'd0);
  wire       core_space = word[9] | (register_row & (word[3:0] >= 4'd4) & (word[3:0] <= 4'd13));
  wire       refused = ~word_size | (core_space & ~core_ready);

  wire [31:0] local_rdata = (word == 10'd0) ? IDENTITY :
                            (word == 10'd1) ? {30'd0, pending_seen, ~core_ready} :
                            32'd0;

  // NONSEQ and SEQ are handled alike, and the byte lanes are ignored
  wire unused_bits = &{1'b0, htrans[0], haddr[1:0]};

  // TRANSFER STATE

  reg [2:0]  state;
  reg [1:0]  confirm_count;
  reg        answer_error;
  reg [31:0] answer_rdata;

  wire start = transfer & ((state == STATE_IDLE) | (state == STATE_ERROR_LAST));

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= STATE_IDLE;
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
      hrdata        <= 32'd0;
      br_req        <= 1'b0;
      br_write      <= 1'b0;
      br_addr       <= 10'd0;
      br_wdata      <= 32'd0;
      confirm_count <= 2'd0;
      answer_error  <= 1'b0;
      answer_rdata  <= 32'd0;
    end else begin
      case (state)

        STATE_IDLE, STATE_ERROR_LAST: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          state     <= STATE_IDLE;
          if (start) begin
            if (refused) begin
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
              state     <= STATE_ERROR_FIRST;
            end else if (core_space) begin
              hreadyout <= 1'b0;
              br_write  <= hwrite;
              br_addr   <= word;
              state     <= STATE_REQUEST;
            end else begin
              hrdata <= local_rdata;
            end
          end
        end

        // data phase, request once the acknowledge is low
        STATE_REQUEST: begin
          if (br_write) begin
            br_wdata <= hwdata;
          end
          if (!core_ready) begin
            hresp <= 1'b1;
            state <= STATE_ERROR_FIRST;
          end else if (!ack_seen) begin
            br_req <= 1'b1;
            state  <= STATE_ACKNOWLEDGE;
          end
        end

        STATE_ACKNOWLEDGE: begin
          if (!core_ready) begin
            br_req <= 1'b0;
            hresp  <= 1'b1;
            state  <= STATE_ERROR_FIRST;
          end else if (ack_seen) begin
            br_req        <= 1'b0;
            answer_error  <= br_error;
            answer_rdata  <= br_rdata;
            confirm_count <= 2'd0;
            state         <= STATE_CONFIRM;
          end
        end

        // A core reset clears br_rdata together with br_ack, and the
        // synchronized acknowledge lags by up to three edges. The answer is
        // given only when the core is still seen out of reset at the third
        // edge after it was taken, so a reset never returns cleared data.
        STATE_CONFIRM: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            state <= STATE_ERROR_FIRST;
          end else if (confirm_count != 2'd2) begin
            confirm_count <= confirm_count + 2'd1;
          end else if (answer_error) begin
            hresp <= 1'b1;
            state <= STATE_ERROR_FIRST;
          end else begin
            hreadyout <= 1'b1;
            hrdata    <= answer_rdata;
            state     <= STATE_IDLE;
          end
        end

        STATE_ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state     <= STATE_ERROR_LAST;
        end

        default: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          state     <= STATE_IDLE;
        end

      endcase
    end
  end

endmodule
