--- a/tb/rif_model.sv
+++ b/tb/rif_model.sv
@@ -498,4 +498,343 @@
     endfunction
   endclass
 
+  // ---------------------------------------------------------------------------
+  // Log status and lost denials
+  // ---------------------------------------------------------------------------
+  // A denial reaches the log a fixed number of edges after its header was
+  // accepted, but the edge at which a ring access acts is known only to a
+  // window. The model keeps every state that some placement of the accesses
+  // inside their windows reaches, and a read passes when one placement
+  // returns the value seen. Times count acceptance edges, and the model runs
+  // STATUS_LAG edges behind the bench so that a window can open before the
+  // ring took its access.
+  localparam int STATUS_LAG   = 20;
+  localparam int STATUS_EARLY = 16;
+  localparam int STATUS_LATE  = 60;
+  localparam int STATUS_OPEN  = 32'h3FFF_FFFF;
+
+  typedef struct packed {
+    logic [4:0] returned;
+    logic       pending;
+    logic [3:0] applied;
+    logic       unread;
+    logic       lost;
+    logic [3:0] valid;
+  } status_path_t;
+
+  typedef struct {
+    bit         read;
+    logic [4:0] mask;
+    int         first;
+    int         last;
+    bit         optional;
+    bit         observed;
+    bit         any_value;
+    logic [4:0] value;
+  } status_access_t;
+
+  class rif_status;
+    status_path_t   paths [PORTS][$];
+    status_access_t accesses [PORTS][$];
+    int             denials [PORTS][$];
+    logic [4:0]     last_value [PORTS];
+    int             moment;
+    string          complaints [$];
+
+    status_path_t   fresh [$];
+    bit             seen [int];
+
+    function new();
+      moment = 0;
+      clear();
+    endfunction
+
+    function void clear();
+      for (int port = 0; port < PORTS; port++) begin
+        paths[port].delete();
+        paths[port].push_back('0);
+        accesses[port].delete();
+        denials[port].delete();
+        last_value[port] = '0;
+      end
+    endfunction
+
+    // One edge of the slice: the free mask applies first, a denial takes the
+    // lowest entry left free, and a read returns the state before the edge
+    function status_path_t take_edge(status_path_t path, bit denial, bit read, logic [4:0] mask);
+      status_path_t next;
+      logic [3:0]   kept;
+      bit           loss;
+
+      next       = path;
+      kept       = path.valid & ~mask[3:0];
+      loss       = denial && kept == 4'hF;
+      next.valid = kept;
+
+      // Lowest free entry
+      if (denial && !loss) begin
+        next.valid = kept | (~kept & (kept + 4'd1));
+      end
+
+      next.unread = read ? loss : path.unread | loss;
+      if (mask[4] && !next.unread) begin
+        next.lost = 1'b0;
+      end else begin
+        next.lost = path.lost | loss;
+      end
+      return next;
+    endfunction
+
+    function void keep(status_path_t path);
+      if (!seen.exists(int'(path))) begin
+        seen[int'(path)] = 1;
+        fresh.push_back(path);
+      end
+    endfunction
+
+    function void take_fresh(int port);
+      paths[port] = fresh;
+      fresh.delete();
+      seen.delete();
+    endfunction
+
+    // After a mismatch every state is possible again, so one fault is
+    // reported once and later reads are still checked against each other
+    function void restart(int port);
+      status_path_t path;
+      fresh.delete();
+      seen.delete();
+      for (int state = 0; state < 64; state++) begin
+        path       = '0;
+        path.valid = 4'(state);
+        path.lost  = state[4];
+        path.unread = state[5];
+        keep(path);
+      end
+      take_fresh(port);
+      accesses[port].delete();
+    endfunction
+
+    function void step(int port, int now);
+      status_path_t   path;
+      status_path_t   next;
+      status_access_t access;
+      logic [4:0]     returned;
+      bit             denial;
+      bit             ready;
+      int             lowest;
+
+      denial = 0;
+      while (denials[port].size() > 0 && denials[port][0] <= now) begin
+        denial |= denials[port][0] == now;
+        void'(denials[port].pop_front());
+      end
+      if (!denial && (accesses[port].size() == 0 || accesses[port][0].first > now)) begin
+        return;
+      end
+
+      fresh.delete();
+      seen.delete();
+      foreach (paths[port][index]) begin
+        path  = paths[port][index];
+        ready = 0;
+        if (path.applied < accesses[port].size()) begin
+          access = accesses[port][path.applied];
+          ready  = now >= access.first;
+        end
+
+        // Access still to come
+        if (!ready || now < access.last) begin
+          keep(take_edge(path, denial, 0, '0));
+        end
+        if (!ready) begin
+          continue;
+        end
+
+        // Access lost with a reset
+        if (access.optional) begin
+          next = take_edge(path, denial, 0, '0);
+          next.applied++;
+          keep(next);
+        end
+
+        // Access on this edge
+        if (access.read) begin
+          returned = {path.lost, path.valid};
+          next = take_edge(path, denial, 1, '0);
+          next.applied++;
+          if (access.any_value) begin
+            keep(next);
+          end else if (access.observed) begin
+            if (returned == access.value) begin
+              keep(next);
+            end
+          end else begin
+            next.pending  = 1'b1;
+            next.returned = returned;
+            keep(next);
+          end
+        end else begin
+          next = take_edge(path, denial, 0, access.mask);
+          next.applied++;
+          keep(next);
+        end
+      end
+
+      if (fresh.size() == 0) begin
+        complaints.push_back($sformatf("port %0d: LOG_STATUS read %h fits no order of the denials and ring accesses near edge %0d",
+                                       port, last_value[port], now));
+        restart(port);
+        return;
+      end
+      take_fresh(port);
+
+      // Accesses that every path has made
+      forever begin
+        if (accesses[port].size() == 0) begin
+          break;
+        end
+        lowest = 15;
+        foreach (paths[port][index]) begin
+          if (paths[port][index].applied < lowest) begin
+            lowest = paths[port][index].applied;
+          end
+        end
+        if (lowest == 0) begin
+          break;
+        end
+        void'(accesses[port].pop_front());
+        foreach (paths[port][index]) begin
+          paths[port][index].applied--;
+        end
+      end
+    endfunction
+
+    function void advance(int target);
+      while (moment < target) begin
+        moment++;
+        for (int port = 0; port < PORTS; port++) begin
+          step(port, moment);
+        end
+      end
+    endfunction
+
+    function void deny(int port, int cycle);
+      denials[port].push_back(cycle);
+    endfunction
+
+    // The ring node takes a new access only after the core side has answered
+    // the last one, so every write before it has acted
+    function void access_taken(int cycle);
+      for (int port = 0; port < PORTS; port++) begin
+        foreach (accesses[port][index]) begin
+          if (!accesses[port][index].read && accesses[port][index].last > cycle) begin
+            accesses[port][index].last = cycle;
+          end
+        end
+      end
+    endfunction
+
+    function void queue(int port, status_access_t access);
+      if (access.first <= moment) begin
+        access.first = moment + 1;
+      end
+      if (accesses[port].size() >= 15) begin
+        complaints.push_back($sformatf("port %0d: more than 15 log accesses in one window", port));
+        restart(port);
+      end
+      accesses[port].push_back(access);
+    endfunction
+
+    function void read(int port, int cycle);
+      status_access_t access;
+      access = '{1, '0, cycle - STATUS_EARLY, STATUS_OPEN, 0, 0, 0, '0};
+      queue(port, access);
+    endfunction
+
+    function void free(int port, logic [4:0] mask, int cycle, bit optional);
+      status_access_t access;
+      access = '{0, mask, cycle - STATUS_EARLY, cycle + STATUS_LATE, optional, 0, 0, '0};
+      queue(port, access);
+    endfunction
+
+    function int open_read(int port);
+      foreach (accesses[port][index]) begin
+        if (accesses[port][index].read && !accesses[port][index].observed
+            && !accesses[port][index].any_value) begin
+          return index;
+        end
+      end
+      return -1;
+    endfunction
+
+    // The value of a read answered without error
+    function void answer(int port, logic [4:0] value, int cycle);
+      int    index;
+      string choices;
+
+      last_value[port] = value;
+      index = open_read(port);
+      if (index >= 0) begin
+        accesses[port][index].observed = 1;
+        accesses[port][index].value    = value;
+        accesses[port][index].last     = cycle;
+      end
+      choices = "";
+      fresh.delete();
+      seen.delete();
+      foreach (paths[port][path_index]) begin
+        if (!paths[port][path_index].pending) begin
+          keep(paths[port][path_index]);
+        end else begin
+          choices = {choices, $sformatf(" %h", paths[port][path_index].returned)};
+          if (paths[port][path_index].returned == value) begin
+            paths[port][path_index].pending  = 1'b0;
+            paths[port][path_index].returned = '0;
+            keep(paths[port][path_index]);
+          end
+        end
+      end
+      if (fresh.size() == 0) begin
+        complaints.push_back($sformatf("port %0d: LOG_STATUS read %h, expected one of%s", port, value, choices));
+        restart(port);
+        return;
+      end
+      take_fresh(port);
+    endfunction
+
+    // A read whose value is not checked, or that a reset may have cancelled
+    function void forget(int port, int cycle);
+      int index;
+      index = open_read(port);
+      if (index >= 0) begin
+        accesses[port][index].any_value = 1;
+        accesses[port][index].optional  = 1;
+        accesses[port][index].last      = cycle;
+      end
+      fresh.delete();
+      seen.delete();
+      foreach (paths[port][path_index]) begin
+        paths[port][path_index].pending  = 1'b0;
+        paths[port][path_index].returned = '0;
+        keep(paths[port][path_index]);
+      end
+      take_fresh(port);
+    endfunction
+
+    // An access in flight at a ring reset may or may not reach the core
+    function void ring_reset(int cycle);
+      for (int port = 0; port < PORTS; port++) begin
+        if (open_read(port) >= 0) begin
+          forget(port, cycle + STATUS_EARLY);
+        end
+        foreach (accesses[port][index]) begin
+          if (!accesses[port][index].read && accesses[port][index].last > cycle) begin
+            accesses[port][index].optional = 1;
+          end
+        end
+      end
+    endfunction
+  endclass
+
 endpackage
