--- a/rtl/rif_slice.sv
+++ b/rtl/rif_slice.sv
@@ -78,6 +78,7 @@
   logic                write;
   logic [COUNTERS-1:0] counter_clear;
   logic [ENTRIES-1:0]  log_free;
+  logic                status_clear;
 
   assign addressed = access_valid && access_port == 3'(INDEX);
 
@@ -86,10 +87,12 @@
       selected      <= 1'b0;
       counter_clear <= '0;
       log_free      <= '0;
+      status_clear  <= 1'b0;
     end else begin
       selected      <= addressed;
       counter_clear <= addressed && access_write && access_offset == 6'h06 ? access_data[COUNTERS-1:0] : '0;
       log_free      <= addressed && access_write && access_offset == 6'h07 ? access_data[ENTRIES-1:0] : '0;
+      status_clear  <= addressed && access_write && access_offset == 6'h07 && access_data[4];
     end
   end
 
@@ -109,6 +112,7 @@
   logic                log_word;
   logic [COUNTERS-1:0] counter_read;
   logic [ENTRIES-1:0]  snapshot;
+  logic                status_read;
 
   assign read_now    = selected & ~write;
   assign entry_index = 2'(offset[5:3] - 3'd1);
@@ -119,6 +123,8 @@
     assign counter_read[k] = read_now && offset == 6'(k);
   end
 
+  assign status_read = read_now && offset == 6'h05;
+
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_decode
     assign snapshot[e] = read_now && offset == 6'(8 + 8 * e);
   end
@@ -232,6 +238,27 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Lost denials
+  // ---------------------------------------------------------------------------
+  // A clear keeps every loss that no LOG_STATUS read has returned, and a loss
+  // on the read's own edge is not in the value that the read returns
+  logic loss;
+  logic lost;
+  logic unread;
+
+  assign loss = denial & (&kept);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lost   <= 1'b0;
+      unread <= 1'b0;
+    end else begin
+      lost   <= (status_clear ? unread : lost) | loss;
+      unread <= (status_read ? 1'b0 : unread) | loss;
+    end
+  end
+
   // One snapshot serves the port, because software reads an entry's words
   // in order and word 0 of another entry replaces it
   rif_clock_gate u_snap_gate (
@@ -306,6 +333,8 @@
   // ---------------------------------------------------------------------------
   // Only one access is in flight, so idle hops carry zero and an OR merges
   // this slice's answer into the chain. A write is answered with zero data.
+  // LOG_STATUS is merged the same way, since every other read returns 0 at
+  // offset 0x05.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       return_out_valid <= 1'b0;
@@ -315,7 +344,7 @@
   end
 
   always_ff @(posedge clk) begin
-    return_out_data <= return_in_data | (read_now ? read_data : 32'd0);
+    return_out_data <= return_in_data | (read_now ? read_data : 32'd0) | (status_read ? {27'd0, lost, entry_valid} : 32'd0);
   end
 
 endmodule
