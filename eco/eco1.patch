--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -24,7 +24,7 @@
   output reg         bus_ready         // low while the bus side is in reset
 );
 
-  localparam [31:0] IDENTITY = 32'h5752_0001;
+  localparam [31:0] IDENTITY = 32'h5752_0002;
 
   localparam [2:0] STATE_IDLE        = 3'd0;
   localparam [2:0] STATE_REQUEST     = 3'd1;
--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -55,8 +55,8 @@
   wire write_refused = write_request & commit_pending & (staged_select | grid_space);
   wire staged_write  = write_request & ~commit_pending;
   wire commit_write  = write_request & select_commit & creq_wdata[0];
-  wire overrun_clear = write_request & select_overrun;
-  wire drop_clear    = write_request & select_drop;
+  wire overrun_clear = creq_valid & select_overrun;
+  wire drop_clear    = creq_valid & select_drop;
   wire grid_request  = creq_valid & grid_space & ~write_refused;
 
   // bits that no register holds
--- a/tb/warp_tb.sv
+++ b/tb/warp_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] OVERRUN_COUNT = 12'h02C;
   localparam logic [11:0] DROP_COUNT    = 12'h030;
   localparam logic [11:0] LINE_COUNT    = 12'h034;
-  localparam logic [31:0] ID_VALUE      = 32'h5752_0001;
+  localparam logic [31:0] ID_VALUE      = 32'h5752_0002;
 
   // CLOCKS AND RESETS
   real clk_period = 7.2727;
@@ -1045,9 +1045,8 @@
     $display("overrun: field 0 cut after %0d of %0d pixels", u_score.cut_count, width * lines);
     u_host.read_check(CORE_STATUS, 32'h0000_0008, 32'h0000_0008, "OVERRUN");
     u_host.read_check(OVERRUN_COUNT, 32'd1, 32'h0000_FFFF, "OVERRUN_COUNT");
-    u_host.write(OVERRUN_COUNT, 32'd0);
-    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after its clearing write");
-    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_0008, "OVERRUN after the clearing write");
+    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after the read that cleared it");
+    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_0008, "OVERRUN after a read of OVERRUN_COUNT");
 
     // a field start right after another, before any pixel
     start_field(0);
@@ -1059,7 +1058,78 @@
     end
     repeat (100) @(posedge clk);
     u_host.read_check(CORE_STATUS, 32'h0000_0008, 32'h0000_000A, "CORE_STATUS after the last field");
-    u_host.read_check(OVERRUN_COUNT, 32'd1, 32'h0000_FFFF, "OVERRUN_COUNT after the second overrun");
+    u_host.write(OVERRUN_COUNT, 32'd0);
+    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after its clearing write");
+    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_0008, "OVERRUN after the clearing write");
+
+    overrun_count_sweep();
+  endtask
+
+  // No pixel is taken, so every field start is an overrun. Each trial starts a read of OVERRUN_COUNT and samples a
+  // field start 2 to 17 clk cycles after the read's first drive point, twice over, so the overruns fall before, on
+  // and after the edge at which the read clears the count. Every overrun must be returned by exactly one read, and
+  // OVERRUN must be set exactly while an overrun is still to be read.
+  task automatic overrun_count_sweep();
+    logic [31:0] data;
+    int unsigned base;
+    int offset;
+    int cut_base;
+    int overruns;
+    int total;
+    int pending;
+    int counted_before;
+    int counted_after;
+
+    ready_percent = 0;
+    start_field(0);
+    repeat (12) @(posedge clk);
+    u_host.read(OVERRUN_COUNT, data);
+    cut_base = u_score.fields_cut;
+    total = 0;
+    counted_before = 0;
+    counted_after = 0;
+    for (int trial = 0; trial < 32; trial++) begin
+      offset = trial % 16;
+      pending = u_score.fields_cut - cut_base - total;
+      u_host.sync();
+      base = cycle;
+      fork
+        u_host.read(OVERRUN_COUNT, data);
+        start_field(trial % 2, 1, base + 2 + offset);
+      join
+      repeat (12) @(posedge clk);
+      total += data[15:0];
+      if (data[15:0] == pending + 1) begin
+        counted_before++;
+      end else if (data[15:0] == pending) begin
+        counted_after++;
+      end else begin
+        fail($sformatf("OVERRUN_COUNT read %0d with a field start %0d cycles into the read, expected %0d or %0d",
+                       data[15:0], offset, pending, pending + 1));
+      end
+      overruns = u_score.fields_cut - cut_base;
+      u_host.read_check(CORE_STATUS, overruns > total ? 32'h0000_0008 : 32'd0, 32'h0000_0008,
+                        $sformatf("OVERRUN with %0d overruns not yet read", overruns - total));
+    end
+
+    // one complete field, whose start cuts the last field of the sweep
+    ready_percent = 100;
+    start_field(1);
+    wait_field_done(100000);
+    repeat (100) @(posedge clk);
+    u_host.read(OVERRUN_COUNT, data);
+    total += data[15:0];
+    overruns = u_score.fields_cut - cut_base;
+    $display("overrun: %0d overruns read as %0d, %0d reads counted the field start in their own read, %0d after it",
+             overruns, total, counted_before, counted_after);
+    if (total != overruns) begin
+      fail($sformatf("OVERRUN_COUNT reads add up to %0d over %0d overruns", total, overruns));
+    end
+    if (counted_before == 0 || counted_after == 0) begin
+      fail("OVERRUN_COUNT sweep: the field starts did not fall on both sides of the edge that clears the count");
+    end
+    u_host.read_check(CORE_STATUS, 32'd0, 32'h0000_0008, "OVERRUN after every overrun was read");
+    u_host.read_check(OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after every overrun was read");
   endtask
 
   task automatic run_edges();
@@ -1217,6 +1287,101 @@
     u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after the first field from a random start");
   endtask
 
+  // Beats with no request outstanding are dropped while the host reads DROP_COUNT back to back. In the first half
+  // of the reads a beat arrives at every edge, so every read meets a beat at the edge that clears the count. In the
+  // second half beats come at random edges. Every beat must be returned by exactly one read.
+  task automatic drop_count_totals(input int reads);
+    logic [31:0] data;
+    int first;
+    int dropped;
+    int total;
+    int largest;
+    bit streaming;
+    bit every_edge;
+
+    first = u_store.injected_flush_low;
+    total = 0;
+    largest = 0;
+    streaming = 1;
+    every_edge = 1;
+    fork
+      begin
+        for (int r = 0; r < reads; r++) begin
+          every_edge = r < reads / 2;
+          u_host.read(DROP_COUNT, data);
+          total += data[15:0];
+          largest = data[15:0] > largest ? data[15:0] : largest;
+        end
+        streaming = 0;
+      end
+      begin
+        while (streaming) begin
+          @(posedge clk);
+          if (every_edge || $urandom_range(0, 1) == 1) begin
+            u_store.inject(6'd9);
+          end
+        end
+      end
+    join
+    repeat (8) @(posedge clk);
+    u_host.read(DROP_COUNT, data);
+    total += data[15:0];
+    dropped = u_store.injected_flush_low - first;
+    $display("resets: %0d beats dropped during %0d reads of DROP_COUNT, at most %0d in one read", dropped, reads,
+             largest);
+    if (total != dropped) begin
+      fail($sformatf("DROP_COUNT reads add up to %0d over %0d dropped beats", total, dropped));
+    end
+    u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after every dropped beat was read");
+  endtask
+
+  // An AHB reset at each hclk edge of a read of DROP_COUNT, with no beat during the read. A reset that the core half
+  // of the bridge sees before it issues the read leaves the count, and a later one loses it with the answer. Once
+  // a reset loses the count, every later one must.
+  task automatic sweep_count_read();
+    logic [31:0] data;
+    bit error;
+    int first;
+    int count;
+    int length;
+    int kept;
+    int lost_from;
+
+    u_host.read(DROP_COUNT, data);
+    length = u_host.done_edge - u_host.address_edge;
+    kept = 0;
+    lost_from = -1;
+    for (int k = 0; k <= length + 2; k++) begin
+      first = u_store.injected_flush_low;
+      repeat (1 + k % 3) begin
+        @(posedge clk);
+        u_store.inject(6'd9);
+      end
+      repeat (6) @(posedge clk);
+      count = u_store.injected_flush_low - first;
+      @(posedge hclk);
+      fork
+        u_host.transfer(1'b0, DROP_COUNT, 32'd0, 3'd2, data, error);
+      join_none
+      repeat (1 + k) @(posedge hclk);
+      pulse_bus_reset();
+      first_access_after_bus_reset();
+      u_host.read(DROP_COUNT, data);
+      if (lost_from < 0 && data === 32'(count)) begin
+        kept++;
+      end else if (lost_from < 0 && data === 32'd0) begin
+        lost_from = k;
+      end else if (data !== 32'd0) begin
+        fail($sformatf("DROP_COUNT read %08h after an AHB reset %0d edges into its read of %0d, lost from edge %0d",
+                       data, k, count, lost_from));
+      end
+    end
+    $display("resets: an AHB reset loses DROP_COUNT from hclk edge %0d of a %0d-edge read", lost_from, length);
+    if (kept == 0 || lost_from < 0) begin
+      fail("DROP_COUNT: the AHB resets did not fall on both sides of the point where the read clears it");
+    end
+  endtask
+
   task automatic run_resets();
     int unsigned rise;
     int requests;
@@ -1303,9 +1468,16 @@
       u_store.inject(6'd9);
     end
     repeat (4) @(posedge clk);
-    u_host.read_check(DROP_COUNT, 32'd8, 32'h0000_FFFF, "DROP_COUNT of beats with no request outstanding");
+    u_host.read_check(DROP_COUNT, 32'd2, 32'h0000_FFFF, "DROP_COUNT of beats with no request outstanding");
+    repeat (3) begin
+      @(posedge clk);
+      u_store.inject(6'd9);
+    end
+    repeat (4) @(posedge clk);
     u_host.write(DROP_COUNT, 32'd0);
     u_host.read_check(DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after its clearing write");
+    drop_count_totals(48);
+    sweep_count_read();
 
     // LONG CORE RESET
     ready_percent = 50;
