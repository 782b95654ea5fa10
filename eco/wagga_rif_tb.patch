--- a/tb/wagga_rif_tb.sv
+++ b/tb/wagga_rif_tb.sv
@@ -177,6 +177,7 @@
   rif_tables   tables        = new();
   rif_counters counters      = new();
   rif_log      violations    = new();
+  rif_status   log_status    = new();
 
   typedef struct {
     outcome_t     outcome;
@@ -258,6 +259,7 @@
   int          cancel_count  = 0;
   int          ring_cycle    = 0;
   int          commit_e1 [int];
+  int          log_access_cycle = 0;
   realtime     commit_moment [int];
 
   // ---------------------------------------------------------------------------
@@ -360,6 +362,8 @@
     bit               in_reset;
 
     cycle++;
+    log_status.advance(cycle - STATUS_LAG);
+    report_status();
     in_reset = rst_core_n !== 1'b1;
     reset_edges = in_reset ? reset_edges + 1 : 0;
     if (in_reset) begin
@@ -443,6 +447,12 @@
     drive_core();
   endfunction
 
+  function automatic void report_status();
+    while (log_status.complaints.size() > 0) begin
+      fail(log_status.complaints.pop_front());
+    end
+  endfunction
+
   function automatic void flush_outcomes();
     for (int port = 0; port < PORTS; port++) begin
       expected[port].delete();
@@ -534,6 +544,7 @@
     end
     if (verdict.reason != REASON_NONE) begin
       violations.deny(port, header, verdict.reason, cycle);
+      log_status.deny(port, cycle);
     end
   endfunction
 
@@ -780,6 +791,10 @@
   function automatic void ring_accept(logic [63:0] data);
     ring_read_t read;
     ring_taken++;
+    log_status.access_taken(cycle);
+    if (data[47:32] >= 16'h0100 && data[47:32] < 16'h0300 && data[37:32] inside {6'h05, 6'h07}) begin
+      log_access_cycle = cycle;
+    end
     if (ring_live_edges <= 3 && (data[47:32] >= 16'h0100 && data[47:32] < 16'h0300
                                  || data[63] && data[47:32] == 16'h001F)) begin
       fail($sformatf("core-domain access or commit to %h taken %0d ring edges after a ring reset",
@@ -811,6 +826,9 @@
                          && $realtime - core_fall_time > 150.0;
     read.ring_quiet    = $realtime - ring_rise_time > 100.0;
     outstanding.push_back(read);
+    if (log_status_address(read.address)) begin
+      log_status.read(int'((read.address - 16'h0100) >> 6), cycle);
+    end
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -912,6 +930,7 @@
     end else if (offset == 7) begin
       idle = cycle - last_accept[port] > 24 && stream[port] == STREAM_OFF && script[port].size() == 0;
       violations.free(port, value[3:0], idle);
+      log_status.free(port, value[4:0], cycle, $realtime - core_rise_time < 150.0);
     end
   endfunction
 
@@ -955,6 +974,17 @@
       end else if (!may_error) begin
         check_core_register(read, data[31:0]);
       end
+
+      // A LOG_STATUS read that the core answered just after a core reset
+      // ended must find the log empty, and any other unchecked read may or
+      // may not have acted
+      if (log_status_address(read.address) && (data[63] || may_error)) begin
+        if (!data[63] && !must_error && core_rise_time > core_fall_time && read.moment > core_rise_time) begin
+          check_log_status(int'((read.address - 16'h0100) >> 6), data[31:0]);
+        end else begin
+          log_status.forget(int'((read.address - 16'h0100) >> 6), cycle);
+        end
+      end
     end else begin
       if (data[63] || data[31:0] != 0) begin
         fail($sformatf("unmapped address %h read as %h", read.address, data));
@@ -1047,6 +1077,8 @@
                        port, offset, value, lowest, highest));
       end
       counters.note_read(port, offset, value);
+    end else if (offset == 5) begin
+      check_log_status(port, value);
     end else if (offset >= 8 && offset < 8 + 8 * LOG_DEPTH && ((offset - 8) % 8) < 5) begin
       check_log_word(port, (offset - 8) / 8, (offset - 8) % 8, value);
     end else if (value != 0) begin
@@ -1054,6 +1086,18 @@
     end
   endfunction
 
+  function automatic bit log_status_address(logic [15:0] address);
+    return address >= 16'h0100 && address < 16'h0300 && address[5:0] == 6'h05;
+  endfunction
+
+  function automatic void check_log_status(int port, logic [31:0] value);
+    if (value[31:5] != 0) begin
+      fail($sformatf("port %0d LOG_STATUS unused bits set: %h", port, value));
+    end
+    log_status.answer(port, value[4:0], cycle);
+    report_status();
+  endfunction
+
   function automatic void check_log_word(int port, int entry, int word, logic [31:0] value);
     log_entry_t  snap;
     logic [31:0] expected_value;
@@ -1115,6 +1159,7 @@
     tables.clear();
     counters.clear();
     violations.clear();
+    log_status.clear();
     stamp_known   = 0;
     core_running  = 0;
     port_ready    = '0;
@@ -1146,6 +1191,7 @@
     if (!level) begin
       ring_resets++;
       clear_ring_registers();
+      log_status.ring_reset(cycle);
       foreach (broadcasts[index]) begin
         if (broadcasts[index].e1 < 0 || cycle < broadcasts[index].e1 + 5) begin
           broadcasts[index].tentative = 1;
@@ -1702,6 +1748,7 @@
   // ---------------------------------------------------------------------------
   task automatic test_workload();
     logic [31:0] words [5];
+    logic [31:0] value;
     int  freed;
     int  window;
     real rate;
@@ -1731,6 +1778,14 @@
     stop_rule_stream();
     wait_applied();
 
+    // Every log has overflowed
+    for (int port = 0; port < PORTS; port++) begin
+      read_log_status(port, value);
+      if (value[4] !== 1'b1) begin
+        fail($sformatf("port %0d: LOG_STATUS %h, no denial lost in the workload", port, value));
+      end
+    end
+
     // Counter reads and clears, and a log free, with traffic still flowing
     for (int port = 0; port < PORTS; port++) begin
       read_counters(port);
@@ -1750,6 +1805,13 @@
       read_counters(port);
     end
 
+    // Losses after the first LOG_STATUS read are reported, then cleared
+    for (int port = 0; port < PORTS; port++) begin
+      expect_log_status(port, 5'h1F, "after the workload");
+      ring_write(core_address(port, 7), 32'h1F);
+      expect_log_status(port, 5'h00, "after the workload and LOG_FREE 0x1F");
+    end
+
     lowest_rate = 200.0;
     lowest_port = 0;
     for (int port = 0; port < PORTS; port++) begin
@@ -2575,7 +2637,7 @@
   // ---------------------------------------------------------------------------
   // Counters and log
   // ---------------------------------------------------------------------------
-  localparam int READ_ONLY_OFFSETS [9] = '{0, 1, 2, 3, 4, 8'h09, 8'h10, 8'h18, 8'h20};
+  localparam int READ_ONLY_OFFSETS [10] = '{0, 1, 2, 3, 4, 5, 8'h09, 8'h10, 8'h18, 8'h20};
 
   task automatic test_log();
     rule_t       rule;
@@ -2600,6 +2662,7 @@
       ring_peek(core_address(2, COUNT_DROP));
     end
     read_log(2);
+    ring_peek(core_address(2, 5));
 
     // The snapshot taken by word 0 outlives a free of its entry
     ring_read(core_address(2, 8 + 16), value, error);
@@ -2632,6 +2695,8 @@
     read_counters(2);
     read_counters(5);
     read_log(5);
+    ring_peek(core_address(2, 5));
+    ring_peek(core_address(5, 5));
     if (counters.value(2, COUNT_DROP) == 0) begin
       fail("no drop counted after the counter clear");
     end
@@ -2722,6 +2787,307 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Lost denials and LOG_STATUS
+  // ---------------------------------------------------------------------------
+  localparam int RACE_DELAYS = 14;
+
+  task automatic read_log_status(int port, output logic [31:0] value);
+    bit error;
+    ring_read(core_address(port, 5), value, error);
+    if (error) begin
+      fail($sformatf("port %0d: LOG_STATUS read answered with the error bit", port));
+    end
+  endtask
+
+  task automatic expect_log_status(int port, logic [4:0] expected, string step);
+    logic [31:0] value;
+    read_log_status(port, value);
+    if (value !== 32'(expected)) begin
+      fail($sformatf("port %0d %s: LOG_STATUS %h, expected %h", port, step, value, expected));
+    end
+  endtask
+
+  task automatic deny_headers(int port, int count);
+    for (int index = 0; index < count; index++) begin
+      script[port].push_back(index % 2 == 0 ? write_header(random_key(0)) : read_header(random_key(1)));
+    end
+    wait_idle();
+  endtask
+
+  // Empties the log and clears lost, then fills all four entries
+  task automatic refill_log(int port);
+    logic [31:0] value;
+    read_log_status(port, value);
+    ring_write(core_address(port, 7), 32'h1F);
+    expect_log_status(port, 5'h00, "after LOG_FREE 0x1F");
+    deny_headers(port, LOG_DEPTH);
+    expect_log_status(port, 5'h0F, "with the log full");
+  endtask
+
+  // A LOG_FREE write or a LOG_STATUS read, and one denial offered a number of
+  // core cycles after the access. The ring edge that takes the access is at a
+  // fixed phase to the core clock, so each delay meets the access at its own
+  // edge. The offset returned is the denial's acceptance edge less the edge
+  // at which the ring took the access.
+  task automatic race_denial(int port, bit write, logic [4:0] mask, int delay,
+                             output logic [31:0] value, output int offset);
+    bit error;
+    value = '0;
+    repeat (4) @(posedge ring_clk);
+    #0.2;
+    fork
+      begin
+        @(posedge ring_clk);
+        #0.2;
+        if (write) begin
+          ring_write(core_address(port, 7), 32'(mask));
+        end else begin
+          ring_read(core_address(port, 5), value, error);
+        end
+      end
+      begin
+        repeat (delay) @(posedge core_clk);
+        #0.2;
+        script[port].push_back(write_header(random_key(0)));
+      end
+    join
+    wait_idle();
+    offset = last_accept[port] - log_access_cycle;
+  endtask
+
+  task automatic test_lost();
+    logic [31:0] value;
+    logic [31:0] returned;
+    logic [31:0] words [5];
+    logic [3:0]  others;
+    bit          error;
+    int          offset;
+    int          entry;
+    int          kept_latest;
+    int          taken_earliest;
+    int          returned_latest;
+    int          unread_earliest;
+    bit [1:0]    seen;
+
+    startup();
+
+    // A loss with the log full is counted but not logged
+    deny_headers(1, LOG_DEPTH);
+    expect_log_status(1, 5'h0F, "with the log full");
+    read_counters(1);
+    deny_headers(1, 2);
+    expect_log_status(1, 5'h1F, "after two denials with the log full");
+    read_log(1);
+    ring_read(core_address(1, COUNT_DROP), value, error);
+    if (value != 3) begin
+      fail($sformatf("port 1: %0d drops counted of 3, two with the log free", value));
+    end
+    ring_read(core_address(1, COUNT_UR), value, error);
+    if (value != 3) begin
+      fail($sformatf("port 1: %0d UR completions counted of 3", value));
+    end
+
+    // An entry freed on the denial's edge takes it
+    kept_latest    = -1000;
+    taken_earliest = 1000;
+    seen           = '0;
+    for (int delay = 0; delay < RACE_DELAYS; delay++) begin
+      entry = delay % LOG_DEPTH;
+      refill_log(2);
+      race_denial(2, 1, 5'(1 << entry), delay, value, offset);
+      read_log_status(2, value);
+      others = 4'hF & ~4'(1 << entry);
+      if ((value[3:0] & others) != others || value[4] == value[entry]) begin
+        fail($sformatf("port 2: LOG_STATUS %h after entry %0d was freed with a denial at offset %0d",
+                       value, entry, offset));
+      end
+      if (value[entry]) begin
+        seen[1] = 1'b1;
+        taken_earliest = offset < taken_earliest ? offset : taken_earliest;
+        read_log_entry(2, entry, words);
+        void'(resolve_entry(2, entry, words, last_accept[2], last_accept[2]));
+      end else begin
+        seen[0] = 1'b1;
+        kept_latest = offset > kept_latest ? offset : kept_latest;
+      end
+    end
+    if (seen != 2'b11) begin
+      fail($sformatf("free sweep saw %s only", seen[1] ? "retaken entries" : "losses"));
+    end
+    $display("note: a freed entry took denials from offset %0d, lost them up to offset %0d",
+             taken_earliest, kept_latest);
+
+    // A loss on the read's edge stays unread
+    returned_latest = -1000;
+    unread_earliest = 1000;
+    seen            = '0;
+    for (int delay = 0; delay < RACE_DELAYS; delay++) begin
+      refill_log(3);
+      race_denial(3, 0, '0, delay, returned, offset);
+      ring_write(core_address(3, 7), 32'h10);
+      read_log_status(3, value);
+      if (returned[3:0] != 4'hF || value[3:0] != 4'hF || value[4] == returned[4]) begin
+        fail($sformatf("port 3: LOG_STATUS read %h with a denial at offset %0d, then %h after LOG_FREE 0x10",
+                       returned, offset, value));
+      end
+      if (returned[4]) begin
+        seen[1] = 1'b1;
+        returned_latest = offset > returned_latest ? offset : returned_latest;
+      end else begin
+        seen[0] = 1'b1;
+        unread_earliest = offset < unread_earliest ? offset : unread_earliest;
+      end
+    end
+    if (seen != 2'b11) begin
+      fail($sformatf("read sweep saw %s only", seen[1] ? "returned losses" : "unread losses"));
+    end
+    $display("note: LOG_STATUS returned losses up to offset %0d, left them unread from offset %0d",
+             returned_latest, unread_earliest);
+
+    // A loss on the clearing edge keeps lost. Every outcome reads the same,
+    // so the sweep must pass the offset at which the free sweep found the
+    // write's own edge.
+    seen = '0;
+    for (int delay = 0; delay < RACE_DELAYS; delay++) begin
+      refill_log(4);
+      deny_headers(4, 1);
+      expect_log_status(4, 5'h1F, "after a loss");
+      race_denial(4, 1, 5'h10, delay, value, offset);
+      expect_log_status(4, 5'h1F, $sformatf("after LOG_FREE 0x10 with a loss at offset %0d", offset));
+      seen[0] |= offset == taken_earliest;
+    end
+    if (!seen[0]) begin
+      fail($sformatf("clear sweep never put the loss at offset %0d", taken_earliest));
+    end
+
+    // LOG_FREE bit 4 with an entry, a denial around it
+    seen = '0;
+    for (int delay = 0; delay < RACE_DELAYS; delay++) begin
+      entry = (delay + 1) % LOG_DEPTH;
+      refill_log(5);
+      deny_headers(5, 1);
+      expect_log_status(5, 5'h1F, "after a loss");
+      race_denial(5, 1, 5'h10 | 5'(1 << entry), delay, value, offset);
+      read_log_status(5, value);
+      others = 4'hF & ~4'(1 << entry);
+      if (value != 32'h0F && value != {27'h0, 1'b1, others}) begin
+        fail($sformatf("port 5: LOG_STATUS %h after LOG_FREE %h with a denial at offset %0d",
+                       value, 5'h10 | 5'(1 << entry), offset));
+      end
+      seen[value[4]] = 1'b1;
+    end
+    if (seen != 2'b11) begin
+      fail("sweep of LOG_FREE with bit 4 and an entry saw one outcome only");
+    end
+
+    // A loss between the LOG_STATUS read and LOG_FREE 0x1F
+    refill_log(6);
+    fork
+      read_log(6);
+      begin
+        repeat (200) @(posedge core_clk);
+        script[6].push_back(write_header(random_key(0)));
+      end
+    join
+    ring_write(core_address(6, 7), 32'h1F);
+    expect_log_status(6, 5'h10, "after a loss while the entries were read and LOG_FREE 0x1F");
+    ring_write(core_address(6, 7), 32'h10);
+    expect_log_status(6, 5'h00, "after the loss was read and LOG_FREE 0x10");
+
+    // Bit 4 alone, entries alone, both together, and writes to LOG_STATUS
+    refill_log(7);
+    deny_headers(7, 1);
+    ring_write(core_address(7, 5), 32'hFFFF_FFFF);
+    ring_write(core_address(7, 7), 32'h10);
+    expect_log_status(7, 5'h1F, "after a LOG_STATUS write and LOG_FREE 0x10 with the loss unread");
+    ring_write(core_address(7, 5), 32'h0000_0000);
+    ring_write(core_address(7, 7), 32'h0C);
+    expect_log_status(7, 5'h13, "after LOG_FREE 0x0C");
+    ring_write(core_address(7, 7), 32'h10);
+    expect_log_status(7, 5'h03, "after LOG_FREE 0x10");
+    deny_headers(7, 3);
+    expect_log_status(7, 5'h1F, "after three denials with two entries free");
+    ring_write(core_address(7, 7), 32'h15);
+    expect_log_status(7, 5'h0A, "after LOG_FREE 0x15");
+    ring_write(core_address(7, 7), 32'h10);
+    expect_log_status(7, 5'h0A, "after LOG_FREE 0x10 with no loss");
+    deny_headers(7, 3);
+    expect_log_status(7, 5'h1F, "after three denials with two entries free");
+    ring_write(core_address(7, 6), 32'h1F);
+    expect_log_status(7, 5'h1F, "after COUNTER_CLEAR 0x1F");
+    ring_write(core_address(7, 7), 32'h10);
+    expect_log_status(7, 5'h0F, "after the loss was read and LOG_FREE 0x10");
+
+    // LOG_STATUS takes no snapshot
+    ring_peek(core_address(7, 8 + 8));
+    ring_peek(core_address(7, 5));
+    for (int word = 1; word < 5; word++) begin
+      ring_peek(core_address(7, 8 + 8 + word));
+    end
+
+    // Core reset in mid-traffic with lost set
+    for (int port = 0; port < PORTS; port += 3) begin
+      stream[port] = STREAM_DENY;
+    end
+    repeat (60) @(posedge core_clk);
+    read_log_status(3, value);
+    if (value[4] !== 1'b1) begin
+      fail($sformatf("port 3: LOG_STATUS %h under a stream of denials", value));
+    end
+    repeat (20) @(posedge core_clk);
+    #0.3;
+    set_core_reset(0);
+    streams_off();
+    repeat (25) @(posedge core_clk);
+    #0.3;
+    set_core_reset(1);
+    ring_read(core_address(6, 5), value, error);
+    if (!error && value != 0) begin
+      fail($sformatf("port 6: LOG_STATUS %h in the first cycle after a core reset", value));
+    end
+    wait_running();
+    for (int port = 0; port < PORTS; port++) begin
+      expect_log_status(port, 5'h00, "after a core reset");
+    end
+
+    // Ring reset in mid-traffic with lost set
+    stream[0] = STREAM_DENY;
+    stream[5] = STREAM_DENY;
+    repeat (60) @(posedge core_clk);
+    set_ring_reset(0);
+    fork
+      ring_read(core_address(0, 5), value, error);
+      begin
+        repeat (8) @(posedge ring_clk);
+        #0.7;
+        set_ring_reset(1);
+      end
+    join
+    if (error || value[4] !== 1'b1) begin
+      fail($sformatf("port 0: LOG_STATUS %h (error %0d) in the first access after a ring reset", value, error));
+    end
+    ring_peek(core_address(5, 5));
+    streams_off();
+    wait_idle();
+    expect_log_status(0, 5'h1F, "after a ring reset");
+
+    // An unread loss outlives a ring reset
+    refill_log(5);
+    deny_headers(5, 1);
+    set_ring_reset(0);
+    repeat (6) @(posedge ring_clk);
+    set_ring_reset(1);
+    ring_write(core_address(5, 7), 32'h10);
+    expect_log_status(5, 5'h1F, "after a ring reset and LOG_FREE 0x10 with the loss unread");
+    ring_write(core_address(5, 7), 32'h10);
+    expect_log_status(5, 5'h0F, "after the loss was read and LOG_FREE 0x10");
+
+    read_all_counters();
+    minimum_outputs = 100;
+    minimum_reads   = 300;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Core reset alone
   // ---------------------------------------------------------------------------
   task automatic core_reset_cycle(int hold);
@@ -2732,6 +3098,7 @@
     #0.3;
     set_core_reset(1);
     ring_peek(core_address(random_source.below(PORTS), random_source.below(COUNTERS)));
+    ring_peek(core_address(random_source.below(PORTS), 5));
   endtask
 
   task automatic read_across_core_reset(logic [15:0] address);
@@ -2881,10 +3248,14 @@
       stream[port] = STREAM_MIX;
     end
     repeat (300) @(posedge core_clk);
+    for (int port = 0; port < PORTS; port++) begin
+      ring_peek(core_address(port, 5));
+    end
     streams_off();
     wait_idle();
     read_all_counters();
     read_log(1);
+    ring_peek(core_address(1, 5));
     minimum_outputs = 2000;
   endtask
 
@@ -2944,6 +3315,7 @@
     repeat (20) @(posedge ring_clk);
     ring_reset_with_read(core_address(4, COUNT_UR));
     read_staging();
+    ring_reset_with_read(core_address(4, 5));
     repeat (40) @(posedge core_clk);
 
     // A read lost with the ring node, then a read of another register
@@ -3006,6 +3378,9 @@
     streams_off();
     wait_idle();
     read_all_counters();
+    for (int port = 0; port < PORTS; port++) begin
+      ring_peek(core_address(port, 5));
+    end
     minimum_outputs = 2000;
   endtask
 
@@ -3143,6 +3518,8 @@
   task automatic finish_run();
     wait_idle();
     repeat (20) @(posedge ring_clk);
+    log_status.advance(cycle + STATUS_LATE);
+    report_status();
     for (int port = 0; port < PORTS; port++) begin
       if (expected[port].size() != 0) begin
         fail($sformatf("port %0d: %0d outcomes never left", port, expected[port].size()));
@@ -3191,6 +3568,7 @@
       "workload":     limit_us = 30.0 + 3.0 * real'(cycles) / 1000.0;
       "deny", "ecc":  limit_us = 120.0;
       "log":          limit_us = 60.0;
+      "lost":         limit_us = 60.0;
       "scan":         limit_us = 200.0;
       default:        limit_us = 40.0;
     endcase
@@ -3214,6 +3592,7 @@
       "multihit":     test_multihit();
       "epoch":        test_epoch();
       "log":          test_log();
+      "lost":         test_lost();
       "reset_core":   test_reset_core();
       "reset_ring":   test_reset_ring();
       "scan":         test_scan();
