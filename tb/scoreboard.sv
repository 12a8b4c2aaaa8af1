`timescale 1ns/1ps

module scoreboard (
  input  logic        clk,
  input  int unsigned cycle,
  input  logic        enable,
  input  logic        rst_n,
  input  int          width,
  input  logic        pix_valid,
  input  logic [47:0] pix_data,
  input  logic        pix_ready,
  input  logic        rt_field_start,
  input  int          field_index,
  input  bit          field_pixels
);

  // Bit 51 marks a word that the case file did not fill
  logic [51:0] expected [0:65535];
  int field_size = 0;

  int errors = 0;
  bit overrun_allowed = 0;

  // CURRENT FIELD
  int current = -1;
  bit current_pixels = 0;
  int count = 0;
  bit done = 0;
  int unsigned field_sequence = 0;
  int unsigned start_edge = 0;          // field start edge F
  int unsigned last_transfer = 0;

  // NEXT FIELD
  bit switching = 0;
  int unsigned switch_edge = 0;
  int next_field = -1;
  bit next_pixels = 0;

  // HISTORY
  bit held = 0;
  logic [47:0] held_data = 48'd0;
  int reset_edges = 0;
  int transfers = 0;
  int fields_cut = 0;
  int cut_count = 0;
  int unsigned last_valid = 0;
  bit mark_hit = 0;
  int unsigned mark_cycle = 0;
  int mark_index = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %.1f ns pixels: %s", $realtime, message);
    end
  endtask

  task automatic load(input string path, input int size, input int fields);
    field_size = size;
    for (int i = 0; i < 65536; i++) begin
      expected[i] = {4'h8, 48'd0};
    end
    if (size * fields > 65535) begin
      report($sformatf("%s: %0d pixels do not fit the bench", path, size * fields));
      return;
    end
    $readmemh(path, expected);
    if (expected[size * fields - 1][51] || !expected[size * fields][51]) begin
      report($sformatf("%s does not hold exactly %0d pixels", path, size * fields));
    end
  endtask

  // Before a new case is loaded, so that its size is not held against the field just ended
  task automatic close_field();
    if (current >= 0 && current_pixels && count < field_size) begin
      report($sformatf("field %0d closed after %0d of %0d pixels", current, count, field_size));
    end
    current = -1;
  endtask

  function automatic logic [47:0] pixel(input int field, input int index);
    return expected[field * field_size + index][47:0];
  endfunction

  always @(posedge clk) begin
    if (!enable) begin
      held = 0;
      current = -1;
      switching = 0;
      done = 0;
      reset_edges = 2;
    end else if (rst_n !== 1'b1) begin
      if (pix_valid !== 1'b0) begin
        report("pix_valid is not low while the core is in reset");
      end
      held = 0;
      current = -1;
      switching = 0;
      done = 0;
      reset_edges = 0;
    end else begin

      // Still in reset until the second edge after rst_n rises
      if (reset_edges < 2) begin
        reset_edges++;
        if (pix_valid !== 1'b0) begin
          report("pix_valid is not low while the core leaves reset");
        end
      end

      // FIELD SWITCH AFTER F
      if (switching && cycle == switch_edge + 1) begin
        if (current >= 0 && current_pixels && count < field_size) begin
          if (overrun_allowed) begin
            fields_cut++;
            cut_count = count;
          end else begin
            report($sformatf("field %0d cut short after %0d of %0d pixels", current, count, field_size));
          end
        end
        current = next_field;
        current_pixels = next_pixels;
        count = 0;
        done = !next_pixels;
        start_edge = switch_edge;
        field_sequence++;
        switching = 0;
        held = 0;
      end

      // HOLD WHILE NOT READY
      if ($isunknown(pix_valid)) begin
        report("pix_valid is unknown");
      end else if (held && !(pix_valid === 1'b1 && pix_data === held_data)) begin
        report($sformatf("pixel %012h changed or vanished before pix_ready", held_data));
      end
      if (pix_valid === 1'b1) begin
        last_valid = cycle;
      end

      // TRANSFER
      if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
        transfers++;
        if (!mark_hit) begin
          mark_hit = 1;
          mark_cycle = cycle;
          mark_index = count;
        end
        if (current < 0 || !current_pixels || count >= field_size) begin
          report($sformatf("unexpected pixel %012h", pix_data));
        end else begin
          if (pix_data !== pixel(current, count)) begin
            report($sformatf("field %0d line %0d pixel %0d: got %012h, expected %012h", current,
                             count / width, count % width, pix_data, pixel(current, count)));
          end
          last_transfer = cycle;
          count++;
          if (count == field_size) begin
            done = 1;
          end
        end
      end
      held = pix_valid === 1'b1 && pix_ready !== 1'b1;
      held_data = pix_data;

      // FIELD START SAMPLED
      if (rt_field_start === 1'b1) begin
        switching = 1;
        switch_edge = cycle + 1;
        next_field = field_index;
        next_pixels = field_pixels;
      end
    end
  end

endmodule
