`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  int errors = 0;
  int unsigned edge_count = 0;
  bit data_phase = 0;
  bit previous_resp = 0;
  bit previous_ready = 1;

  // LAST TRANSFER
  int unsigned address_edge = 0;
  int unsigned done_edge = 0;
  int waits = 0;
  bit aborted = 0;
  bit busy = 0;

  // Tasks drive the bus 1 ns after a rising edge, never in the edge's own time step
  event drive_point;
  realtime drive_time = -1.0;

  initial begin
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
  end

  // Single slave, so the interconnect returns the slave's hreadyout during a data phase and 1 otherwise
  assign hready = data_phase ? hreadyout : 1'b1;

  // data_phase drives hready, a design input, so it changes 1 ns after the edge as well
  always @(posedge hclk) begin
    bit next_phase;
    edge_count <= edge_count + 1;
    previous_resp <= hresp;
    previous_ready <= hreadyout;
    next_phase = data_phase;
    if (!hresetn) begin
      next_phase = 1'b0;
    end else if (hready) begin
      next_phase = hsel && htrans[1];
    end
    #1;
    data_phase = next_phase;
  end

  always @(posedge hclk) begin
    #1;
    drive_time = $realtime;
    -> drive_point;
  end

  // Waits for the next drive point, unless this is one
  task automatic sync();
    if ($realtime != drive_time) begin
      @(drive_point);
    end
  endtask

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %.1f ns host: %s", $realtime, message);
    end
  endtask

  task automatic idle();
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // One non-pipelined transfer, from the next drive point to the edge that ends its data phase
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output bit error);
    busy = 1;
    aborted = 0;
    error = 0;
    rdata = 32'd0;
    waits = 0;
    sync();
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    address_edge = edge_count;
    if (!hresetn) begin
      aborted = 1;
    end
    sync();
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'($urandom);

    while (!aborted) begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1;
      end else if ($isunknown(hreadyout)) begin
        report($sformatf("hreadyout unknown in the data phase of address %03h", address));
      end else if (hreadyout) begin
        break;
      end else begin
        waits++;
        if (waits > 400) begin
          report($sformatf("transfer to address %03h did not end in 400 cycles", address));
          aborted = 1;
        end
      end
    end

    done_edge = edge_count;
    if (!aborted) begin
      rdata = hrdata;
      error = hresp;
      if ($isunknown(hresp)) begin
        report($sformatf("hresp unknown at the end of a transfer to address %03h", address));
      end
      if (hresp === 1'b1 && !(previous_resp === 1'b1 && previous_ready === 1'b0)) begin
        report($sformatf("ERROR response to address %03h was not two cycles long", address));
      end
      if (!write && hresp === 1'b0 && $isunknown(hrdata)) begin
        report($sformatf("read of address %03h returned unknown bits %08h", address, hrdata));
      end
    end
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] ignored;
    bit error;
    transfer(1'b1, address, data, 3'd2, ignored, error);
    if (aborted) begin
      report($sformatf("write of %08h to %03h was abandoned", data, address));
    end else if (error != expect_error) begin
      report($sformatf("write of %08h to %03h answered %s", data, address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    transfer(1'b0, address, 32'd0, 3'd2, data, error);
    if (aborted) begin
      report($sformatf("read of %03h was abandoned", address));
    end else if (error != expect_error) begin
      report($sformatf("read of %03h answered %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    read(address, data);
    if (!aborted && (data & mask) !== (expected & mask)) begin
      report($sformatf("%s read %08h, expected %08h under mask %08h", name, data, expected, mask));
    end
  endtask

endmodule
