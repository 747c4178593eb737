--- a/model/rob_ref.sv
+++ b/model/rob_ref.sv
@@ -16,7 +16,19 @@
   localparam bit [7:0] REG_CLOCK_FORCE = 8'h10;
   localparam bit [7:0] REG_DONE_DROPS = 8'h11;
   localparam bit [7:0] REG_ISSUE_DROPS = 8'h12;
-  localparam bit [15:0] ID_VALUE = 16'h0B50;
+  localparam bit [15:0] ID_VALUE = 16'h0B51;
+
+  // A drop reaches its counter a fixed number of edges after the cycle in which
+  // its event or record was at the west port. A record held in the issue FIFO
+  // arrives later, so an issue drop is exact only when no record has been
+  // accepted for ISSUE_SETTLE cycles, and is otherwise known within DROP_LATENCY.
+  localparam int DONE_DROP_EDGE = 7;
+  localparam int ISSUE_DROP_EDGE = 6;
+  localparam int DROP_LATENCY = 16;
+  localparam int ISSUE_SETTLE = 32;
+
+  localparam int DONE_COUNTER = 0;
+  localparam int ISSUE_COUNTER = 1;
 
   localparam int STATUS_DONE = 0;
   localparam int STATUS_IN_RESET = 1;
@@ -27,6 +39,13 @@
     bit [31:0] word;
   } owed_t;
 
+  // a drop on its way to a counter, with the first and last edge at which it can arrive
+  typedef struct {
+    longint first;
+    longint last;
+    bit certain;
+  } drop_t;
+
   // result of an issue record
   typedef enum int {
     ISSUE_DROPPED = 0,
@@ -63,10 +82,13 @@
     // signaled entries whose completion record has not been seen
     owed_t owed [CONN_SPACE][$];
 
-    // registers, with the done counter as a range because a duplicate can meet its retirement
-    int done_drops_lo;
-    int done_drops_hi;
-    int issue_drops;
+    // Registers. Each counter holds a range, because a duplicate can meet its
+    // retirement, and the drops not yet in it wait in a queue of their own.
+    int count_lo [2];
+    int count_hi [2];
+    drop_t done_drops [$];
+    drop_t issue_drops [$];
+    longint accepted_at;
     bit clock_force;
     bit in_reset;
 
@@ -124,9 +146,11 @@
           finished_at[c][i] = 0;
         end
       end
-      done_drops_lo = 0;
-      done_drops_hi = 0;
-      issue_drops = 0;
+      count_lo = '{0, 0};
+      count_hi = '{0, 0};
+      done_drops.delete();
+      issue_drops.delete();
+      accepted_at = -(ISSUE_SETTLE + 1);
       clock_force = 0;
     endfunction
 
@@ -203,16 +227,20 @@
       return 1;
     endfunction
 
-    local function void count_done_drop(bit certain);
-      if (certain && done_drops_lo < COUNT_MAX)
-        done_drops_lo++;
-      if (done_drops_hi < COUNT_MAX)
-        done_drops_hi++;
+    local function void count_done_drop(bit certain, longint cycle);
+      drop_t d;
+      d.first = cycle + DONE_DROP_EDGE;
+      d.last = d.first;
+      d.certain = certain;
+      done_drops.push_back(d);
     endfunction
 
-    local function void count_issue_drop();
-      if (issue_drops < COUNT_MAX)
-        issue_drops++;
+    local function void count_issue_drop(longint cycle);
+      drop_t d;
+      d.first = cycle + ISSUE_DROP_EDGE;
+      d.last = cycle - accepted_at > ISSUE_SETTLE ? d.first : cycle + DROP_LATENCY;
+      d.certain = 1;
+      issue_drops.push_back(d);
     endfunction
 
     // issue record transferred at the west port in the given cycle
@@ -234,7 +262,7 @@
       end
 
       if (conn >= conns_total || seq != tail[conn]) begin
-        count_issue_drop();
+        count_issue_drop(cycle);
         issues_dropped++;
         return ISSUE_DROPPED;
       end
@@ -246,7 +274,7 @@
           error = $sformatf("record for conn %0d seq %0d sent against a full window whose head may retire", conn, seq);
           return ISSUE_UNDECIDED;
         end
-        count_issue_drop();
+        count_issue_drop(cycle);
         issues_dropped++;
         return ISSUE_DROPPED;
       end
@@ -256,7 +284,7 @@
           error = $sformatf("second fence for conn %0d seq %0d sent while the first may be released", conn, seq);
           return ISSUE_UNDECIDED;
         end
-        count_issue_drop();
+        count_issue_drop(cycle);
         issues_dropped++;
         return ISSUE_DROPPED;
       end
@@ -273,6 +301,7 @@
       end
       if (signaled)
         owed[conn].push_back('{seq: seq, word: word});
+      accepted_at = cycle;
       issues_accepted++;
       return ISSUE_ACCEPTED;
     endfunction
@@ -296,7 +325,7 @@
 
       // stale, early or out of range
       if (conn >= conns_total || !in_window(conn, seq)) begin
-        count_done_drop(1);
+        count_done_drop(1, cycle);
         dones_dropped++;
         return DONE_DROPPED;
       end
@@ -305,7 +334,7 @@
       // Either outcome is allowed until a settled event decides it, and each
       // early event adds at most one to the counter.
       if (early && !finished[conn][index] && cycle - issued_at[conn][index] < DONE_SETTLE) begin
-        count_done_drop(0);
+        count_done_drop(0, cycle);
         maybe[conn][index] = 1;
         dones_early++;
         return DONE_MAYBE_FINISHED;
@@ -330,12 +359,12 @@
         return DONE_NO_EFFECT;
       end
       if (counted) begin
-        count_done_drop(1);
+        count_done_drop(1, cycle);
         dones_dropped++;
         return DONE_DROPPED;
       end
       if (finished_through(conn, seq)) begin
-        count_done_drop(0);
+        count_done_drop(0, cycle);
         dones_maybe_dropped++;
         return DONE_MAYBE_DROPPED;
       end
@@ -492,8 +521,63 @@
       return address == REG_ID || address == REG_CONFIG || core_register(address);
     endfunction
 
+    function int counter_of(bit [7:0] address);
+      if (address == REG_DONE_DROPS)
+        return DONE_COUNTER;
+      if (address == REG_ISSUE_DROPS)
+        return ISSUE_COUNTER;
+      return -1;
+    endfunction
+
+    local function int saturate(int value);
+      return value > COUNT_MAX ? COUNT_MAX : value;
+    endfunction
+
+    local function void pending(int counter, output drop_t drops[$]);
+      if (counter == DONE_COUNTER)
+        drops = done_drops;
+      else
+        drops = issue_drops;
+    endfunction
+
+    local function void keep_pending(int counter, drop_t drops[$]);
+      if (counter == DONE_COUNTER)
+        done_drops = drops;
+      else
+        issue_drops = drops;
+    endfunction
+
+    // what a read returns once every drop so far has reached the counter
+    function void settled_range(int counter, output int low, output int high);
+      drop_t drops[$];
+      pending(counter, drops);
+      low = count_lo[counter];
+      high = count_hi[counter];
+      foreach (drops[i]) begin
+        if (drops[i].certain)
+          low++;
+        high++;
+      end
+      low = saturate(low);
+      high = saturate(high);
+    endfunction
+
+    // the counter and every drop on its way are known exactly
+    function bit counter_certain(int counter);
+      drop_t drops[$];
+      pending(counter, drops);
+      if (count_lo[counter] != count_hi[counter])
+        return 0;
+      foreach (drops[i])
+        if (!drops[i].certain)
+          return 0;
+      return 1;
+    endfunction
+
     // expected read value as a range (the done counter can be uncertain)
     function int read_status(bit [7:0] address, output bit [15:0] low, output bit [15:0] high);
+      int counter_low;
+      int counter_high;
       low = 0;
       high = 0;
       case (address)
@@ -509,13 +593,10 @@
           low = {15'd0, clock_force};
           high = low;
         end
-        REG_DONE_DROPS: begin
-          low = 16'(done_drops_lo);
-          high = 16'(done_drops_hi);
-        end
-        REG_ISSUE_DROPS: begin
-          low = 16'(issue_drops);
-          high = low;
+        REG_DONE_DROPS, REG_ISSUE_DROPS: begin
+          settled_range(counter_of(address), counter_low, counter_high);
+          low = 16'(counter_low);
+          high = 16'(counter_high);
         end
         default: return STATUS_NO_REGISTER;
       endcase
@@ -528,25 +609,82 @@
       return STATUS_NO_REGISTER;
     endfunction
 
+    // A counter read whose access edge lies in [first, last]. The read returns
+    // the drops that reached the counter before that edge, and the counter is
+    // loaded with the drops arriving at the edge, so every drop goes to exactly
+    // one read. Without check the value is judged by the caller and only the
+    // drops still on their way are kept.
+    function bit counter_read(int counter, longint first, longint last, bit [15:0] value, bit check = 1);
+      drop_t drops[$];
+      drop_t later[$];
+      int in_low = count_lo[counter];
+      int in_high = count_hi[counter];
+      int either_certain = 0;
+      int either = 0;
+      int low;
+      int high;
+
+      pending(counter, drops);
+      foreach (drops[i]) begin
+        if (drops[i].first >= last) begin
+          later.push_back(drops[i]);
+        end else if (drops[i].last < first) begin
+          if (drops[i].certain)
+            in_low++;
+          in_high++;
+        end else begin
+          if (drops[i].certain)
+            either_certain++;
+          either++;
+        end
+      end
+      low = saturate(in_low);
+      high = saturate(in_high + either);
+      if (check && (value < low || value > high)) begin
+        error = $sformatf("counter %0d read %0d at edges %0d..%0d, expected %0d..%0d (%0d drops arriving at the read)",
+                          counter, value, first, last, low, high, either);
+        return 0;
+      end
+
+      keep_pending(counter, later);
+      if (!check || value == COUNT_MAX) begin
+        count_lo[counter] = 0;
+        count_hi[counter] = either;
+      end else begin
+        count_lo[counter] = in_low + either_certain > value ? in_low + either_certain - value : 0;
+        count_hi[counter] = in_high + either - value < either ? in_high + either - value : either;
+      end
+      return 1;
+    endfunction
+
+    // A counter write whose access edge lies in [first, last]. The drops that
+    // reach the counter at or before that edge are lost.
+    function void counter_write(int counter, longint first, longint last, bit [15:0] value);
+      drop_t drops[$];
+      drop_t later[$];
+      int either = 0;
+
+      pending(counter, drops);
+      foreach (drops[i]) begin
+        if (drops[i].first > last)
+          later.push_back(drops[i]);
+        else if (drops[i].last > first)
+          either++;
+      end
+      keep_pending(counter, later);
+      count_lo[counter] = value;
+      count_hi[counter] = saturate(value + either);
+    endfunction
+
     // a write that the block answered with status 0
-    function void write_done(bit [7:0] address, bit [15:0] value);
+    function void write_done(bit [7:0] address, bit [15:0] value, longint first = 0, longint last = 0);
       case (address)
         REG_CLOCK_FORCE: clock_force = value[0];
-        REG_DONE_DROPS: begin
-          done_drops_lo = value;
-          done_drops_hi = value;
-        end
-        REG_ISSUE_DROPS: issue_drops = value;
+        REG_DONE_DROPS, REG_ISSUE_DROPS: counter_write(counter_of(address), first, last, value);
         default: ;
       endcase
     endfunction
 
-    // a counter read at a quiet point removes the uncertainty
-    function void done_drops_seen(bit [15:0] value);
-      done_drops_lo = value;
-      done_drops_hi = value;
-    endfunction
-
   endclass
 
 endpackage
--- a/tb/rob_bus.sv
+++ b/tb/rob_bus.sv
@@ -3,6 +3,7 @@
 interface rob_bus;
   logic        clk;
   logic        clk_stop = 0;
+  logic        scan_clocks = 0;
   logic        ring_clk;
   logic        rst_n;
   logic        ring_rst_n;
--- a/tb/rob_env.sv
+++ b/tb/rob_env.sv
@@ -12,9 +12,19 @@
   localparam int RING_TIMEOUT = 40;
   localparam int RING_LATENCY = 4;
   localparam int CORE_LATENCY = 16;
-  localparam int DROP_LATENCY = 16;
   localparam int FENCE_BOUND = 9;
   localparam int CMPL_BOUND = 11;
+  localparam int EDGE_HISTORY = 1024;
+  localparam int SHIFT_ROUNDS = 3;
+  localparam int SHIFT_MIN = 100;
+  localparam int SHIFT_MAX = 200;
+  localparam int SHIFT_RESET = 16;
+
+  // A request level rises at the first ring edge after the capture of its data
+  // word, and the core performs the access at its third edge after that level
+  // (two synchronizer flops, then the access).
+  localparam int REQUEST_RING_EDGES = 1;
+  localparam int ACCESS_CORE_EDGES = 3;
 
   localparam int PHASE_RUN = 0;
   localparam int PHASE_RESET = 1;
@@ -57,6 +67,7 @@
   realtime core_run_time;
   event stepped;
   bit stir;
+  bit in_shift;
 
   // random numbers
   longint unsigned rng_state;
@@ -94,6 +105,8 @@
   int range_records;
   int range_dones;
   int offers_held;
+  int checks_counter_exact;
+  int checks_counter_range;
 
   function void fail(string message);
     if (!failed) begin
@@ -462,6 +475,15 @@
       -> stepped;
       return;
     end
+    if (in_shift) begin
+      bus.issue_valid = 0;
+      bus.done0_valid = 0;
+      bus.done1_valid = 0;
+      bus.cmpl_ready = 1;
+      bus.scan_in = {3'(rng()), rng()};
+      -> stepped;
+      return;
+    end
     ir = bus.issue_ready;
     cv = bus.cmpl_valid;
     cd = bus.cmpl_data;
@@ -667,6 +689,23 @@
     -> stepped;
   endtask
 
+  // time of the rising edge that follows each step
+  longint rise_ps[EDGE_HISTORY];
+  longint last_rise;
+
+  // Inside an integer cast $realtime comes in whole units with Verilator
+  // 5.046, so the time passes through a realtime variable first.
+  function longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function void core_rise();
+    rise_ps[cycle % EDGE_HISTORY] = now_ps();
+    last_rise = cycle;
+  endfunction
+
   // core helpers
   task wait_cycles(int n);
     repeat (n) @(stepped);
@@ -766,6 +805,8 @@
   bit ring_tx_in_reset;
   longint ring_header_cycle;
   longint ring_last_cycle;
+  longint ring_last_ps;
+  longint ring_step_ps;
   int rx_state;
   bit [15:0] rx_header;
   longint rx_start;
@@ -786,12 +827,19 @@
     bit allow_cut;
 
     rcycle++;
+    ring_step_ps = now_ps();
     if (stir) begin
       bus.ring_in_strobe = rng() % 2;
       bus.ring_in_data = 16'(rng());
       -> ring_stepped;
       return;
     end
+    if (in_shift) begin
+      bus.ring_in_strobe = 0;
+      bus.ring_in_data = 0;
+      -> ring_stepped;
+      return;
+    end
     os = bus.ring_out_strobe;
     od = bus.ring_out_data;
 
@@ -834,8 +882,10 @@
         ring_header_cycle = rcycle;
       bus.ring_in_strobe = 1;
       bus.ring_in_data = ring_tx.pop_front();
-      if (ring_tx.size() == 0)
+      if (ring_tx.size() == 0) begin
         ring_last_cycle = rcycle;
+        ring_last_ps = ring_step_ps;
+      end
     end else begin
       ring_tx.delete();
       bus.ring_in_strobe = 0;
@@ -880,6 +930,36 @@
     end
   endtask
 
+  // rise of the request level for a frame whose data word was driven at the given time
+  function longint request_rise_ps(longint data_ps);
+    longint ring_ps = longint'(RING_PERIOD * 1000.0);
+    return data_ps + ring_ps / 2 + REQUEST_RING_EDGES * ring_ps;
+  endfunction
+
+  // Core edges at which an access whose request rose at the given time is
+  // performed. A core edge at the very time of the ring edge may or may not
+  // take the level, so the access then falls on one of two edges.
+  function void access_edges(longint rise, output longint first, output longint last);
+    longint n = last_rise;
+    while (n > 0 && last_rise - n < EDGE_HISTORY - 1 && rise_ps[(n - 1) % EDGE_HISTORY] > rise)
+      n--;
+    first = n + ACCESS_CORE_EDGES - 1;
+    last = first;
+    if (n > 0 && rise_ps[(n - 1) % EDGE_HISTORY] == rise)
+      first--;
+  endfunction
+
+  // Last access edge of a request queued at this ring step, from the clock
+  // periods. Where a core edge meets the ring edge the access can also fall on
+  // the edge before.
+  function longint planned_edge(output bit tie);
+    longint period_ps = longint'(clk_period * 1000.0);
+    longint rise = request_rise_ps(ring_step_ps + 2 * longint'(RING_PERIOD * 1000.0));
+    longint since = rise - rise_ps[last_rise % EDGE_HISTORY];
+    tie = since % period_ps == 0;
+    return last_rise + since / period_ps + ACCESS_CORE_EDGES;
+  endfunction
+
   // core reset state that a register request meets (0 running, 1 in reset, 2 either)
   function int core_state_at(realtime request_time);
     if (!bus.rst_n && rst_fall_time <= request_time - 4 * RING_PERIOD - 1.0)
@@ -890,15 +970,23 @@
     return 2;
   endfunction
 
+  // core edges of the last counter access, and what the counter reads returned
+  longint access_first;
+  longint access_last;
+  bit [15:0] counter_seen[2];
+  longint counter_sum[2];
+
   // one register access at node 0, checked against the register map
   task reg_access(input bit write, input bit [7:0] address, input bit [15:0] wdata,
                   output int status, output bit [15:0] rdata, input bit check_value = 1);
     frame_t f;
     bit answered;
     realtime request_time;
+    longint data_ps;
     int state;
     int expected;
     int latency;
+    int counter;
     bit [15:0] low;
     bit [15:0] high;
 
@@ -906,6 +994,7 @@
     ring_send(request_header(write, address), wdata);
     request_time = $realtime;
     ring_response(f, answered);
+    data_ps = ring_last_ps;
     if (!answered)
       fail($sformatf("no response to %s of register %h", write ? "write" : "read", address));
     status = f.header[13:12];
@@ -938,15 +1027,32 @@
                      address, expected));
     end
 
+    // counters are judged at the core edge of the access
+    counter = model.counter_of(address);
+    access_first = -1;
+    access_last = -1;
+    if (counter >= 0 && status == STATUS_DONE && state == 0) begin
+      access_edges(request_rise_ps(data_ps), access_first, access_last);
+      if (access_first == access_last)
+        checks_counter_exact++;
+      else
+        checks_counter_range++;
+    end
+
     if (status != STATUS_DONE || write) begin
       if (rdata != 0)
         fail($sformatf("data %h in a response with status %0d to register %h", rdata, status, address));
+    end else if (counter >= 0 && state != 2) begin
+      counter_seen[counter] = rdata;
+      counter_sum[counter] += rdata;
+      if (!model.counter_read(counter, access_first, access_last, rdata, check_value))
+        model_fail();
     end else if (state != 2 && check_value) begin
       if (rdata < low || rdata > high)
         fail($sformatf("register %h read %h, expected %h..%h", address, rdata, low, high));
     end
     if (write && status == STATUS_DONE && state != 2)
-      model.write_done(address, wdata);
+      model.write_done(address, wdata, access_first, access_last);
   endtask
 
   task reg_read_check(bit [7:0] address, output bit [15:0] value);
@@ -960,16 +1066,15 @@
     reg_access(1, address, value, status, rdata);
   endtask
 
-  // counters at a quiet point
+  // counters at a quiet point, which the reads clear
   task check_counters(bit exact = 0);
     bit [15:0] value;
     wait_quiet();
-    if (exact && model.done_drops_lo != model.done_drops_hi)
+    if (exact && !model.counter_certain(DONE_COUNTER))
       fail("bench: done drop count is not exact here");
     reg_read_check(REG_DONE_DROPS, value);
-    model.done_drops_seen(value);
     reg_read_check(REG_ISSUE_DROPS, value);
-    $display("counters: DONE_DROPS %0d ISSUE_DROPS %0d", model.done_drops_lo, model.issue_drops);
+    $display("counters: DONE_DROPS %0d ISSUE_DROPS %0d", counter_seen[DONE_COUNTER], counter_seen[ISSUE_COUNTER]);
   endtask
 
   // connections served, as CONFIG reports them
@@ -1183,7 +1288,7 @@
     gen_next_mode = TRAFFIC_NONE;
     drain();
     check_counters(1);
-    if (model.done_drops_lo != 0 || model.issue_drops != 0)
+    if (counter_seen[DONE_COUNTER] != 0 || counter_seen[ISSUE_COUNTER] != 0)
       fail("drops in the workload");
 
     wait_cycles(20);
@@ -1945,8 +2050,13 @@
     reg_access(0, REG_CLOCK_FORCE, 0, status, value);
     if (status != STATUS_IN_RESET)
       fail("CLOCK_FORCE answered during the core reset");
+    reg_access(0, REG_DONE_DROPS, 0, status, value);
+    if (status != STATUS_IN_RESET)
+      fail("DONE_DROPS read answered during the core reset");
     reg_access(1, REG_DONE_DROPS, 16'h7777, status, value);
     reg_access(0, REG_ISSUE_DROPS, 0, status, value);
+    if (status != STATUS_IN_RESET)
+      fail("ISSUE_DROPS read answered during the core reset");
     reg_read_check(REG_ID, value);
     reg_read_check(REG_CONFIG, value);
     // events while in reset are dropped uncounted
@@ -1970,6 +2080,9 @@
     if (!issue_result.exists(r.id) || issue_cycle_of[r.id] != cycle - 2)
       fail("record offered during reset not taken in the first ready cycle");
     check_all_registers();
+    if (counter_seen[DONE_COUNTER] != 1 || counter_seen[ISSUE_COUNTER] != 0)
+      fail($sformatf("counters read %0d and %0d after the reset, expected the one drop at wake",
+                     counter_seen[DONE_COUNTER], counter_seen[ISSUE_COUNTER]));
 
     // reuse from seq 0, where nothing retires without a new event
     foreach (held[i])
@@ -2051,6 +2164,18 @@
     return latency + 6;
   endfunction
 
+  // Fate of the counter read in the last sweep step: not performed, performed
+  // with its response lost, or answered. A read is performed once or not at
+  // all, and a performed read has cleared its counter.
+  localparam int FATE_NONE = -1;
+  localparam int FATE_KEPT = 0;
+  localparam int FATE_LOST = 1;
+  localparam int FATE_ANSWERED = 2;
+
+  int read_fate;
+  int fates[3];
+  int lost_after_edge;
+
   // one access met by a reset that starts offset ring cycles after the request is queued
   task ring_sweep_one(bit write, bit [7:0] address, bit [15:0] wdata, int offset, bit core, bit ring,
                       real phase_ns);
@@ -2061,14 +2186,20 @@
     bit [15:0] prior[3];
     bit [7:0] core_registers[3] = '{REG_CLOCK_FORCE, REG_DONE_DROPS, REG_ISSUE_DROPS};
     int status;
+    longint reset_ps;
+    longint first;
+    longint last;
+    bit performed;
 
     ring_expect_none();
     foreach (core_registers[i])
       void'(model.read_status(core_registers[i], prior[i], high));
+    ring_last_ps = -1;
     ring_tx.push_back(request_header(write, address));
     ring_tx.push_back(wdata);
     ring_cycles(offset);
     #(phase_ns);
+    reset_ps = now_ps();
     if (ring)
       ring_reset_fall();
     if (core)
@@ -2117,29 +2248,49 @@
 
     sweep_outcome[status < 0 ? 3 : status]++;
 
+    // a ring reset after the access edge leaves the access performed
+    performed = 0;
+    if (ring && !core && ring_last_ps >= 0) begin
+      access_edges(request_rise_ps(ring_last_ps), first, last);
+      performed = reset_ps > rise_ps[last % EDGE_HISTORY];
+    end
+
     // read back: a write is performed once or not at all, and a core reset clears it
+    read_fate = FATE_NONE;
     reg_read_check(REG_ID, value);
     foreach (core_registers[i]) begin
       bit [7:0] a = core_registers[i];
       bit [15:0] written = a == REG_CLOCK_FORCE ? {15'd0, wdata[0]} : wdata;
       bit [15:0] old_value = core ? 16'd0 : prior[i];
       bit targeted = write && a == address;
+      bit counter_read = !write && a == address && model.counter_of(a) >= 0;
       int st;
       // the targeted register and one other in turn, with a full read back after each sweep
-      if (!targeted && i != offset % 3)
+      if (!targeted && !counter_read && i != offset % 3)
         continue;
       reg_access(0, a, 0, st, value, 0);
       if (st != STATUS_DONE)
         fail($sformatf("register %h answered %0d after the resets", a, st));
-      if (targeted && !core && status == STATUS_DONE) begin
+      if (targeted && !core && (status == STATUS_DONE || performed)) begin
         if (value != written)
-          fail($sformatf("register %h reads %h after a confirmed write of %h", a, value, written));
+          fail($sformatf("register %h reads %h after a performed write of %h", a, value, written));
+      end else if (counter_read) begin
+        string how = status == STATUS_DONE ? "answered" : (performed ? "performed" : "interrupted");
+        if (value != 0 && (value != old_value || status == STATUS_DONE || performed))
+          fail($sformatf("register %h reads %h after a read of %h that was %s", a, value, old_value, how));
+        if (!core && old_value != 0)
+          read_fate = status == STATUS_DONE ? FATE_ANSWERED : (value == 0 ? FATE_LOST : FATE_KEPT);
+        if (read_fate == FATE_LOST && performed)
+          lost_after_edge++;
       end else if (!(value == old_value || (targeted && status != STATUS_IN_RESET && value == written))) begin
         fail($sformatf("register %h reads %h after an interrupted access (expected %h%s)", a, value, old_value,
                        targeted ? $sformatf(" or %h", written) : ""));
       end
-      model.write_done(a, value);
+      if (model.counter_of(a) < 0)
+        model.write_done(a, value);
     end
+    if (read_fate != FATE_NONE)
+      fates[read_fate]++;
   endtask
 
   task test_reset_ring();
@@ -2158,13 +2309,27 @@
     for (int kind = 0; kind < 3; kind++) begin
       // from before the header to past the end of the response
       int span = sweep_span(kind != 2);
+      int last_fate = FATE_KEPT;
       for (int offset = 0; offset < span; offset++) begin
         bit write = kind == 0;
         bit [7:0] address = kind == 0 ? REG_DONE_DROPS : (kind == 1 ? REG_ISSUE_DROPS : REG_ID);
+        // a count for the read to clear
+        if (kind == 1)
+          reg_write_check(REG_ISSUE_DROPS, 16'h0100 + 16'(offset));
         ring_sweep_one(write, address, 16'h5A00 + 16'(offset), offset, 0, 1, 0.0);
+        if (kind == 1) begin
+          if (read_fate == FATE_NONE || read_fate < last_fate)
+            fail($sformatf("read of ISSUE_DROPS met by a ring reset at offset %0d: fate %0d after %0d", offset,
+                           read_fate, last_fate));
+          last_fate = read_fate;
+        end
       end
       check_all_registers();
     end
+    $display("reads met by a ring reset: %0d not performed, %0d performed and lost (%0d after the access edge), %0d answered",
+             fates[FATE_KEPT], fates[FATE_LOST], lost_after_edge, fates[FATE_ANSWERED]);
+    if (fates[FATE_KEPT] == 0 || fates[FATE_LOST] == 0 || lost_after_edge == 0 || fates[FATE_ANSWERED] == 0)
+      fail("bench: the ring reset sweep missed a fate of the counter read");
 
     // a request sent during the reset is lost, and a header exactly four
     // ring cycles after the reset rises is taken
@@ -2229,6 +2394,78 @@
     check_all_registers();
   endtask
 
+  // scan shift
+  int shift_rounds;
+  int shift_cycles_total;
+
+  // Both resets are asserted for the last cycles of shift, so that the slices of the RTL are already in
+  // reset when scan_en falls.
+  task shift_round();
+    int cycles = urange(SHIFT_MIN, SHIFT_MAX);
+
+    // traffic at the functional rates
+    random_traffic_setup(conns_total, 1);
+    traffic_mode = TRAFFIC_RANDOM;
+    gen_next_mode = TRAFFIC_RANDOM;
+    ready_mode = READY_RANDOM;
+    ready_per_mille = urange(300, 1000);
+    traffic_pause = 0;
+    wait_cycles(urange(600, 2000));
+
+    // issue port idle and done events stopped, with entries left open
+    traffic_pause = 1;
+    issue_drain_queue();
+    clear_done_events();
+    wake_done_valid = 0;
+    wait_cycles(urange(1, 30));
+
+    // shift at 100 MHz, scan_in random in every cycle
+    judge_core = 0;
+    judge_ring = 0;
+    in_shift = 1;
+    bus.scan_clocks = 1;
+    bus.scan_en = 1;
+    wait_cycles(cycles);
+    bus.rst_n = 0;
+    bus.ring_rst_n = 0;
+    wait_cycles(SHIFT_RESET);
+    bus.scan_en = 0;
+    bus.scan_in = 0;
+    bus.scan_clocks = 0;
+    in_shift = 0;
+    shift_rounds++;
+    shift_cycles_total += cycles + SHIFT_RESET;
+    $display("shift: round %0d, %0d cycles with scan_en high", shift_rounds, cycles + SHIFT_RESET);
+
+    // both resets at their minimum length
+    fork
+      core_reset_pulse();
+      ring_reset_pulse();
+    join
+    wait_core_running();
+    ring_cycles(4);
+    check_all_registers();
+  endtask
+
+  task test_shift(int rounds);
+    for (int round = 0; round < rounds; round++)
+      shift_round();
+
+    // full function after the last round
+    random_traffic_setup(conns_total, 1);
+    traffic_mode = TRAFFIC_RANDOM;
+    gen_next_mode = TRAFFIC_RANDOM;
+    traffic_pause = 0;
+    ready_mode = READY_RANDOM;
+    ready_per_mille = 700;
+    wait_cycles(2000);
+    drain();
+    ready_mode = READY_HIGH;
+    check_counters();
+    check_all_registers();
+    $display("shift: %0d rounds, %0d cycles in shift", shift_rounds, shift_cycles_total);
+  endtask
+
   // one record a cycle on one connection, each finished early, until its tail reaches stop_at
   task wrap_advance(int conn, bit [15:0] stop_at);
     longint stall = cycle;
@@ -2341,16 +2578,11 @@
 
   // A counter write in the middle of a drop in every cycle. The drops that
   // reach the counter after the write edge add to the written value, and the
-  // ones before it are lost. A drop counts within 16 cycles, so only the drops
-  // from 16 cycles before the request to its response can fall either way.
+  // ones before it and at it are lost.
   task write_during_drops(bit [7:0] address, bit [15:0] value);
     int length = 160;
     longint first = cycle + 2;
-    longint drop_cycle[$];
-    longint requested;
-    longint answered;
-    int certain;
-    int either;
+    int total = 0;
     int status;
     bit [15:0] rdata;
 
@@ -2359,7 +2591,7 @@
         for (int p = 0; p < 2; p++) begin
           int conn = any_conn();
           schedule_done(conn, model.head[conn] - 16'(urange(1, 200)), first + k, p);
-          drop_cycle.push_back(first + k);
+          total++;
         end
     end else begin
       for (int k = 0; k < length; k++) begin
@@ -2369,36 +2601,239 @@
         r.force_send = 1;
         r.expect_result = 0;
         issue_q.push_back(r);
+        total++;
       end
     end
     wait_cycles(50);
-    requested = cycle;
     reg_access(1, address, value, status, rdata);
-    answered = cycle;
     issue_drain_queue();
     wait_quiet();
-    if (address == REG_ISSUE_DROPS)
-      foreach (issue_cycle_of[id])
-        if (issue_result[id] == ISSUE_DROPPED && issue_cycle_of[id] >= first)
-          drop_cycle.push_back(issue_cycle_of[id]);
-
-    certain = 0;
-    either = 0;
-    foreach (drop_cycle[i])
-      if (drop_cycle[i] > answered)
-        certain++;
-      else if (drop_cycle[i] >= requested - DROP_LATENCY)
-        either++;
-    if (certain == 0 || either == 0 || certain + either == drop_cycle.size())
+    reg_access(0, address, 0, status, rdata);
+    if (rdata <= value || rdata >= value + 16'(total))
       fail($sformatf("bench: register %h written outside its drop stream", address));
+    $display("write met drops: register %h wrote %h read %h, %0d drops lost of %0d", address, value, rdata,
+             int'(value) + total - int'(rdata), total);
+  endtask
+
+  // Drops planned to reach the counters at the edges from three before to four
+  // after the access edge of one request, done_count[j + 3] and issue_count[j + 3]
+  // at edge j. At the access edge a drop of edge -1 is already in the counter,
+  // one of edge 0 is the sum that the edge adds, one of edge 1 is in the top's
+  // register of slice pulses, one of edge 2 in the slice's pulse register, and
+  // those of edges 3 and 4 are still inside the slice.
+  int met_done[2][8][3];
+  int met_issue[2][8][2];
+  int drops_planned[2];
+
+  task access_meets_drops(bit write, bit [7:0] address, bit [15:0] wdata, int done_count[8], int issue_count[8],
+                          output bit [15:0] value, input bit at_tie = 0);
+    longint target;
+    bit tie;
+    issue_req_t planned[$];
+    longint planned_at[$];
+    int status;
+    int counter = model.counter_of(address);
+    longint stop = rcycle + 2400;
+
+    // a ring step whose request meets a core edge, or meets none
+    ring_expect_none();
+    do begin
+      @(ring_stepped);
+      target = planned_edge(tie);
+      if (rcycle > stop)
+        fail("bench: no ring step found for the access");
+    end while (tie != at_tie || ring_tx.size() > 0);
+
+    for (int j = -3; j <= 4; j++) begin
+      for (int p = 0; p < done_count[j + 3]; p++) begin
+        int conn = any_conn();
+        longint at = target + j - DONE_DROP_EDGE;
+        if (at <= cycle)
+          fail("bench: drop planned in the past");
+        schedule_done(conn, model.head[conn] - 16'(urange(1, 200)), at, p);
+        drops_planned[DONE_COUNTER]++;
+      end
+      if (issue_count[j + 3] > 0) begin
+        issue_req_t r = make_req(conn_of((j + 3) % SLICES, any_local()), 0, 1, -1);
+        r.seq_given = 1;
+        r.seq = model.tail[r.conn] + 16'(urange(1, 100));
+        r.force_send = 1;
+        r.expect_result = 0;
+        planned.push_back(r);
+        planned_at.push_back(target + j - ISSUE_DROP_EDGE);
+        drops_planned[ISSUE_COUNTER]++;
+      end
+    end
+
+    // each record offered in the cycle before its transfer
+    fork
+      begin
+        foreach (planned[i]) begin
+          wait_until_cycle(planned_at[i] - 1);
+          issue_q.push_back(planned[i]);
+        end
+      end
+    join_none
+    reg_access(write, address, wdata, status, value);
 
-    reg_access(0, address, 0, status, rdata, 0);
-    if (rdata < value + 16'(certain) || rdata > value + 16'(certain + either))
-      fail($sformatf("register %h reads %h after a write of %h met %0d drops (expected %h..%h)", address, rdata, value,
-                     drop_cycle.size(), value + 16'(certain), value + 16'(certain + either)));
-    $display("write met drops: register %h wrote %h read %h, %0d drops after the response, %0d around the write",
-             address, value, rdata, certain, either);
-    model.write_done(address, rdata);
+    if (status != STATUS_DONE || access_first != target - at_tie || access_last != target)
+      fail($sformatf("bench: access to register %h at edges %0d..%0d (status %0d), planned for %0d", address,
+                     access_first, access_last, status, target));
+    issue_drain_queue();
+    foreach (planned[i])
+      if (!issue_result.exists(planned[i].id) || issue_cycle_of[planned[i].id] != planned_at[i])
+        fail($sformatf("bench: record planned for cycle %0d not taken then", planned_at[i]));
+    for (int j = 0; j < 8 && !at_tie; j++) begin
+      if (counter == DONE_COUNTER)
+        met_done[write][j][done_count[j]] = 1;
+      else
+        met_issue[write][j][issue_count[j]] = 1;
+    end
+  endtask
+
+  // a read that clears, and reads and writes met by drops at every stage on their way
+  task counter_stages();
+    bit [15:0] value;
+    bit [15:0] first_value;
+    int done_count[8];
+    int issue_count[8];
+    longint sum_before[2];
+    int planned_before[2];
+
+    foreach (met_done[w, j, n])
+      met_done[w][j][n] = 0;
+    foreach (met_issue[w, j, n])
+      met_issue[w][j][n] = 0;
+    drops_planned = '{0, 0};
+    check_counters(1);
+
+    // a read clears, so a second read finds nothing
+    for (int k = 0; k < 5; k++)
+      schedule_done(k, model.head[k] - 16'd3, cycle + 1 + k / 2, k % 2);
+    wait_quiet();
+    reg_read_check(REG_DONE_DROPS, first_value);
+    reg_read_check(REG_DONE_DROPS, value);
+    if (first_value != 5 || value != 0)
+      fail($sformatf("DONE_DROPS read %0d then %0d, expected 5 then 0", first_value, value));
+    reg_write_check(REG_ISSUE_DROPS, 16'h0321);
+    reg_read_check(REG_ISSUE_DROPS, first_value);
+    reg_read_check(REG_ISSUE_DROPS, value);
+    if (first_value != 16'h0321 || value != 0)
+      fail($sformatf("ISSUE_DROPS read %h then %h after a write of 0321", first_value, value));
+
+    // Reads met by 0, 1 or 2 done drops and 0 or 1 issue drop at every edge.
+    // Each round moves the done counts by one edge, and every third round the
+    // issue counts.
+    sum_before = counter_sum;
+    planned_before = drops_planned;
+    for (int round = 0; round < 6; round++) begin
+      for (int j = 0; j < 8; j++) begin
+        done_count[j] = (round + j) % 3;
+        issue_count[j] = (round / 3 + j) % 2;
+      end
+      access_meets_drops(0, round % 2 == 0 ? REG_DONE_DROPS : REG_ISSUE_DROPS, 0, done_count, issue_count, value);
+      access_meets_drops(0, round % 2 == 0 ? REG_ISSUE_DROPS : REG_DONE_DROPS, 0, done_count, issue_count, value);
+    end
+
+    // A request level that rises with a core edge may be taken at that edge or
+    // the next, so this read is judged over both and the reads must still add up.
+    done_count = '{0, 0, 1, 2, 1, 0, 0, 0};
+    issue_count = '{0, 0, 1, 1, 1, 0, 0, 0};
+    access_meets_drops(0, REG_DONE_DROPS, 0, done_count, issue_count, value, 1);
+    check_counters(1);
+    foreach (sum_before[c])
+      if (counter_sum[c] - sum_before[c] != drops_planned[c] - planned_before[c])
+        fail($sformatf("counter %0d: reads add up to %0d, %0d drops were made", c, counter_sum[c] - sum_before[c],
+                       drops_planned[c] - planned_before[c]));
+
+    // writes met the same way, the drops up to the write edge lost
+    for (int round = 0; round < 6; round++) begin
+      for (int j = 0; j < 8; j++) begin
+        done_count[j] = (round + j) % 3;
+        issue_count[j] = (round / 3 + j) % 2;
+      end
+      access_meets_drops(1, round % 2 == 0 ? REG_DONE_DROPS : REG_ISSUE_DROPS, 16'h0800 + 16'(round),
+                         done_count, issue_count, value);
+      reg_read_check(round % 2 == 0 ? REG_DONE_DROPS : REG_ISSUE_DROPS, value);
+      if (value < 16'h0800 + 16'(round))
+        fail($sformatf("counter read %h after a write of %h", value, 16'h0800 + 16'(round)));
+    end
+    check_counters(1);
+
+    for (int w = 0; w < 2; w++)
+      for (int j = 0; j < 8; j++) begin
+        for (int n = 0; n < 3; n++)
+          if (!met_done[w][j][n])
+            fail($sformatf("bench: no %s met by %0d done drops at edge %0d", w ? "write" : "read", n, j - 3));
+        for (int n = 0; n < 2; n++)
+          if (!met_issue[w][j][n])
+            fail($sformatf("bench: no %s met by %0d issue drops at edge %0d", w ? "write" : "read", n, j - 3));
+      end
+    $display("counter stages: reads and writes met by 0 to 2 done drops and 0 to 1 issue drop at edges -3 to 4");
+  endtask
+
+  // reads of both counters back to back under a stream of drops
+  task back_to_back_reads();
+    int length = 600;
+    longint first;
+    longint sum_before[2];
+    int made[2] = '{0, 0};
+    bit [15:0] value;
+    bit [7:0] order[8] = '{REG_DONE_DROPS, REG_ISSUE_DROPS, REG_DONE_DROPS, REG_DONE_DROPS, REG_ISSUE_DROPS,
+                           REG_ISSUE_DROPS, REG_DONE_DROPS, REG_ISSUE_DROPS};
+    int reads = 0;
+
+    check_counters(1);
+    sum_before = counter_sum;
+    first = cycle + 4;
+    for (int k = 0; k < length; k++) begin
+      for (int p = 0; p < (k / 7) % 3; p++) begin
+        int conn = any_conn();
+        schedule_done(conn, model.head[conn] - 16'(urange(1, 200)), first + k, p);
+        made[DONE_COUNTER]++;
+      end
+      if (k % 5 != 4) begin
+        issue_req_t r = make_req(conn_of(k % SLICES, any_local()), 0, 1, -1);
+        r.seq_given = 1;
+        r.seq = model.tail[r.conn] + 16'(urange(1, 100));
+        r.force_send = 1;
+        r.expect_result = 0;
+        issue_q.push_back(r);
+        made[ISSUE_COUNTER]++;
+      end
+    end
+    while (cycle < first + length) begin
+      reg_read_check(order[reads % 8], value);
+      reads++;
+    end
+    issue_drain_queue();
+    check_counters(1);
+    foreach (made[c])
+      if (counter_sum[c] - sum_before[c] != made[c])
+        fail($sformatf("counter %0d: %0d back-to-back reads add up to %0d, %0d drops were made", c, reads,
+                       counter_sum[c] - sum_before[c], made[c]));
+    $display("back to back: %0d reads, %0d done drops, %0d issue drops", reads, made[DONE_COUNTER],
+             made[ISSUE_COUNTER]);
+  endtask
+
+  // A saturated counter reads FFFF and starts again from the drops that arrive at the read.
+  task saturated_reads();
+    int done_count[8] = '{0, 1, 2, 2, 1, 0, 0, 0};
+    int issue_count[8] = '{1, 1, 1, 1, 0, 1, 0, 0};
+    bit [15:0] value;
+    bit [7:0] address[2] = '{REG_DONE_DROPS, REG_ISSUE_DROPS};
+
+    check_counters(1);
+    foreach (address[c]) begin
+      reg_write_check(address[c], 16'hFFFE);
+      access_meets_drops(0, address[c], 0, done_count, issue_count, value);
+      if (value != 16'hFFFF)
+        fail($sformatf("register %h read %h when saturated", address[c], value));
+      reg_read_check(address[c], value);
+      if (value != (c == DONE_COUNTER ? 16'd3 : 16'd2))
+        fail($sformatf("register %h read %0d after its saturated read", address[c], value));
+    end
+    check_counters(1);
   endtask
 
   task test_registers();
@@ -2446,7 +2881,7 @@
       issue_wait(r, result, seq, at);
     end
     check_counters(1);
-    if (model.done_drops_lo != 'hFFFF || model.issue_drops != 'hFFFF)
+    if (counter_seen[DONE_COUNTER] != 16'hFFFF || counter_seen[ISSUE_COUNTER] != 16'hFFFF)
       fail("bench: counters did not reach saturation");
     reg_write_check(REG_DONE_DROPS, 0);
     reg_write_check(REG_ISSUE_DROPS, 0);
@@ -2457,6 +2892,11 @@
     write_during_drops(REG_ISSUE_DROPS, 16'h0C30);
     check_counters(1);
 
+    // clear on read
+    counter_stages();
+    back_to_back_reads();
+    saturated_reads();
+
     // unmapped addresses and read-only registers
     foreach (unmapped[i]) begin
       bit [7:0] a = unmapped[i];
@@ -2505,6 +2945,8 @@
     $display("checked: held completions %0d, held issue offers %0d, reset cycles %0d", checks_stable,
              offers_held, checks_reset);
     $display("checked: register responses %0d, forwarded frames %0d", checks_register, checks_forward);
+    $display("checked: counter accesses at a known edge %0d, at one of two edges %0d", checks_counter_exact,
+             checks_counter_range);
     $display("checked: latency cases %0d, rate windows %0d, round-robin turns %0d", checks_latency, checks_rate,
              checks_fairness);
     $display("ring response latency max: ring registers %0d, core registers %0d", ring_latency_max[0],
@@ -2528,8 +2970,12 @@
 
   task run();
     realtime limit_ns;
+    int rounds;
     failed = 0;
     stir = 0;
+    in_shift = 0;
+    shift_rounds = 0;
+    shift_cycles_total = 0;
     cycle = 0;
     rcycle = 0;
     judge_core = 0;
@@ -2565,6 +3011,14 @@
     range_records = 0;
     range_dones = 0;
     offers_held = 0;
+    checks_counter_exact = 0;
+    checks_counter_range = 0;
+    counter_seen = '{0, 0};
+    counter_sum = '{0, 0};
+    drops_planned = '{0, 0};
+    last_rise = 0;
+    ring_last_ps = -1;
+    ring_step_ps = 0;
     ring_tx_in_reset = 0;
     bus.clk_stop = 0;
     log_port = PORT_NONE;
@@ -2572,6 +3026,9 @@
     ring_latency_max[1] = 0;
     foreach (sweep_outcome[i])
       sweep_outcome[i] = 0;
+    fates = '{0, 0, 0};
+    lost_after_edge = 0;
+    read_fate = FATE_NONE;
     rx_state = 0;
     ring_header_cycle = 0;
     ring_last_cycle = 0;
@@ -2593,6 +3050,8 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("rounds=%d", rounds))
+      rounds = SHIFT_ROUNDS;
     clk_period = read_period();
     reset_min_ns = 16.0 * clk_period > 5.0 * RING_PERIOD ? 16.0 * clk_period : 5.0 * RING_PERIOD;
     rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9) ^ 64'(test_name.len());
@@ -2605,6 +3064,7 @@
     bus.ring_rst_n = 0;
     bus.scan_en = 0;
     bus.scan_in = 0;
+    bus.scan_clocks = 0;
     bus.issue_valid = 0;
     bus.issue_data = 0;
     bus.done0_valid = 0;
@@ -2620,6 +3080,8 @@
       "random": limit_ns = 30000;
       "wrap": limit_ns = 90000;
       "gaps": limit_ns = 40000;
+      "reset_both": limit_ns = 25000 + 12000 * rounds;
+      "shift": limit_ns = 10000 + 12000 * rounds;
       default: limit_ns = 25000;
     endcase
     fork
@@ -2644,6 +3106,7 @@
       stir = 0;
       @(stepped);
       test_reset_both();
+      test_shift(rounds);
       finish_run(200);
     end else begin
       start_up();
@@ -2689,6 +3152,10 @@
           test_registers();
           finish_run(40);
         end
+        "shift": begin
+          test_shift(rounds);
+          finish_run(200);
+        end
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -31,7 +31,10 @@
     .scan_out        (bus.scan_out)
   );
 
-  // clk from +period_ns, held low while clk_stop is set, ring_clk at 5 ns with an unrelated phase
+  localparam real SCAN_PERIOD = 10.0;
+
+  // clk from +period_ns, held low while clk_stop is set, ring_clk at 5 ns with an unrelated phase,
+  // and both at 100 MHz while scan_clocks is set
   initial begin
     real period;
     real low;
@@ -44,20 +47,29 @@
       if (bus.clk_stop)
         wait (!bus.clk_stop);
       bus.clk = 1;
-      #(period - low);
+      #(bus.scan_clocks ? SCAN_PERIOD / 2 : period - low);
       bus.clk = 0;
-      #(low);
+      #(bus.scan_clocks ? SCAN_PERIOD / 2 : low);
     end
   end
 
+  // In shift ring_clk rises a quarter period after clk, away from the falling edge of clk at which
+  // scan_in changes.
   initial begin
     bus.ring_clk = 0;
     #1.7;
+    bus.ring_clk = 1;
+    #2.5;
     forever begin
-      bus.ring_clk = 1;
-      #2.5;
       bus.ring_clk = 0;
-      #2.5;
+      if (bus.scan_clocks) begin
+        @(posedge bus.clk);
+        #(SCAN_PERIOD / 4);
+      end else begin
+        #2.5;
+      end
+      bus.ring_clk = 1;
+      #(bus.scan_clocks ? SCAN_PERIOD / 2 : 2.5);
     end
   end
 
@@ -69,6 +81,9 @@
   always @(negedge bus.clk)
     env.core_step();
 
+  always @(posedge bus.clk)
+    env.core_rise();
+
   always @(negedge bus.ring_clk)
     env.ring_step();
 
