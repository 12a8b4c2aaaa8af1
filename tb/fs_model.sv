`timescale 1ns/1ps

module fs_model (
  input  logic         clk,
  input  int unsigned  cycle,
  input  logic         enable,
  input  logic [15:0]  seed,
  input  int           field_number,
  input  int           source_width,
  input  int           source_height,
  input  logic         fs_req_valid,
  input  logic [5:0]   fs_req_slot,
  input  logic [17:0]  fs_req_y,
  input  logic [17:0]  fs_req_x,
  input  logic         fs_req_flush,
  output logic         fs_fill_valid,
  output logic [5:0]   fs_fill_slot,
  output logic [191:0] fs_fill_data
);

  typedef struct {
    logic [5:0]  slot;
    int          y;
    int          x;
    logic [15:0] seed;
    int unsigned due;
  } request_t;

  // SETTINGS
  int latency = 120;
  int latency_spread = 0;      // extra random latency, 0 to this many cycles
  int gap_percent = 0;         // chance of an idle gap before a beat
  int gap_max = 3;
  bit junk_when_idle = 0;      // random slot and data while fs_fill_valid is low
  bit hold = 0;                // a request starts only when release_budget allows it
  int release_budget = 0;

  // STATE
  request_t queue [$];
  bit slot_busy [64];
  int outstanding = 0;
  int beat = 0;
  int gap = 0;
  bit driven_real = 0;
  bit driven_last = 0;
  bit driven_inject = 0;
  logic [5:0] driven_slot_of_last = 6'd0;
  logic drive_valid = 1'b0;
  logic [5:0] drive_slot = 6'd0;
  logic [191:0] drive_data = '0;
  int inject_pending = 0;
  logic [5:0] inject_slot = 6'd0;

  // STATISTICS
  int errors = 0;
  int requests = 0;
  int beats = 0;
  int bursts_done = 0;
  int max_outstanding = 0;
  int unsigned last_event_cycle = 0;
  int repeats = 0;             // requests for a tile already requested in the same field
  int unsigned burst_end_cycle = 0;
  int injected_flush_high = 0;
  int injected_flush_low = 0;

  // TILES OF THE FIELD
  bit requested [string];
  int seen_number = 0;
  int unsigned field_edge = 0;

  function automatic logic [11:0] texel(input int x, input int y, input int comp, input logic [15:0] field_seed);
    logic [31:0] value;
    if (x >= 0 && x < source_width && y >= 0 && y < source_height) begin
      value = (x * 32'd73856093) ^ (y * 32'd19349663) ^ (comp * 32'd83492791) ^ (field_seed * 32'd2654435761);
      return value[22:11];
    end
    case (comp)
      0: return 12'd256;
      1: return 12'd2048;
      2: return 12'd2048;
      default: return 12'd0;
    endcase
  endfunction

  function automatic logic [191:0] beat_data(input request_t request, input int word);
    logic [191:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < 4; e++) begin
        data[48 * lane + 12 * e +: 12] = texel(request.x + 4 * word + e, request.y, lane, request.seed);
      end
    end
    return data;
  endfunction

  function automatic logic [191:0] random_data();
    logic [191:0] data;
    for (int i = 0; i < 6; i++) begin
      data[32 * i +: 32] = $urandom;
    end
    return data;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %.1f ns field store: %s", $realtime, message);
    end
  endtask

  task automatic configure(input int first_beat, input int spread, input int gaps, input bit junk);
    latency = first_beat;
    latency_spread = spread;
    gap_percent = gaps;
    junk_when_idle = junk;
  endtask

  // Sends a beat with a stale or unknown slot at the next edge, whatever the flush.
  task automatic inject(input logic [5:0] slot);
    inject_slot = slot;
    inject_pending = 1;
  endtask

  task automatic drop_all();
    queue.delete();
    for (int s = 0; s < 64; s++) begin
      slot_busy[s] = 0;
    end
    outstanding = 0;
    beat = 0;
    gap = 0;
    requested.delete();
  endtask

  always @(posedge clk) begin
    request_t request;
    bit send;
    string tile;

    if (!enable) begin
      drop_all();
      driven_real = 0;
      driven_last = 0;
      driven_inject = 0;
      inject_pending = 0;
      drive_valid = 1'b0;
      drive_slot = 6'd0;
      drive_data = '0;
    end else begin

      // BEAT TAKEN AT THIS EDGE
      if (driven_real) begin
        beats++;
        last_event_cycle = cycle;
      end
      if (driven_inject) begin
        if (fs_req_flush === 1'b1) begin
          injected_flush_high++;
        end else begin
          injected_flush_low++;
        end
      end

      // Requests up to F belong to the old field
      if (field_number != seen_number) begin
        seen_number = field_number;
        field_edge = cycle;
        requested.delete();
      end

      // REQUEST CHECKS
      if ($isunknown(fs_req_flush)) begin
        report("fs_req_flush is unknown");
      end else if (fs_req_flush) begin
        if (fs_req_valid !== 1'b0) begin
          report("fs_req_valid is not low while fs_req_flush is high");
        end
        drop_all();
      end else if ($isunknown(fs_req_valid)) begin
        report("fs_req_valid is unknown");
      end else if (fs_req_valid) begin
        request.slot = fs_req_slot;
        request.y = $signed(fs_req_y);
        request.x = $signed(fs_req_x);
        request.seed = seed;
        request.due = cycle + latency + (latency_spread > 0 ? $urandom_range(0, latency_spread) : 0);
        requests++;
        last_event_cycle = cycle;
        if ($isunknown({fs_req_slot, fs_req_y, fs_req_x})) begin
          report("request with unknown slot, row or column");
        end
        if (((request.x - 17 * (request.y & 3)) & 63) != 0) begin
          report($sformatf("request slot %0d row %0d column %0d is not a tile origin", request.slot, request.y, request.x));
        end
        if (slot_busy[request.slot]) begin
          report($sformatf("slot %0d requested again while its request is outstanding", request.slot));
        end
        slot_busy[request.slot] = 1;
        outstanding++;
        if (outstanding > 64) begin
          report($sformatf("%0d requests outstanding, more than 64", outstanding));
        end
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
        queue.push_back(request);

        // A tile requested again in the same field was evicted in between
        if (cycle > field_edge + 1) begin
          tile = $sformatf("%0d,%0d", request.y, request.x);
          if (requested.exists(tile)) begin
            repeats++;
          end
          requested[tile] = 1;
        end
      end

      // LAST BEAT OF A REQUEST TAKEN
      if (driven_last && fs_req_flush === 1'b0) begin
        slot_busy[driven_slot_of_last] = 0;
        outstanding--;
        bursts_done++;
        burst_end_cycle = cycle;
      end

      // NEXT BEAT
      driven_real = 0;
      driven_last = 0;
      driven_inject = 0;
      send = 0;
      if (fs_req_flush === 1'b0 && queue.size() > 0 && queue[0].due <= cycle + 1) begin
        if (beat == 0 && hold && release_budget == 0) begin
          send = 0;
        end else if (gap > 0) begin
          gap--;
        end else begin
          send = 1;
        end
      end

      if (send) begin
        if (beat == 0 && hold) begin
          release_budget--;
        end
        drive_valid = 1'b1;
        drive_slot = queue[0].slot;
        drive_data = beat_data(queue[0], beat);
        driven_real = 1;
        beat++;
        if (beat == 16) begin
          driven_last = 1;
          driven_slot_of_last = queue[0].slot;
          void'(queue.pop_front());
          beat = 0;
        end
        if (!hold && gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
          gap = $urandom_range(1, gap_max);
        end
      end else if (inject_pending > 0) begin
        drive_valid = 1'b1;
        drive_slot = inject_slot;
        drive_data = random_data();
        driven_inject = 1;
        inject_pending = 0;
      end else begin
        drive_valid = 1'b0;
        if (junk_when_idle) begin
          drive_slot = 6'($urandom);
          drive_data = random_data();
        end
      end
    end
  end

  // Outputs change 1 ns after the edge, so no register of the design, gated or not, sees them at that edge
  initial begin
    fs_fill_valid = 1'b0;
    fs_fill_slot = 6'd0;
    fs_fill_data = '0;
  end

  always @(posedge clk) begin
    #1;
    fs_fill_valid = drive_valid;
    fs_fill_slot = drive_slot;
    fs_fill_data = drive_data;
  end

endmodule
