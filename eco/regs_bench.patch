--- a/tb/rob_core_regs_tb.sv
+++ b/tb/rob_core_regs_tb.sv
@@ -0,0 +1,783 @@
+`timescale 1ns/1ps
+
+module rob_core_regs_tb;
+
+  localparam int DONE = 0;
+  localparam int ISSUE = 1;
+  localparam int PLAN = 64;
+  localparam int QUIET = 12;
+  localparam int LATENCY_SWEEP = 8;
+  localparam int FIRST_OFFSET = -6;
+  localparam int LAST_OFFSET = 3;
+  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
+  localparam int RESET_CYCLES = 16;
+  localparam int FORCE_ADDRESS = 0;
+  localparam int BACK_TO_BACK_READS = 240;
+  localparam int LIMIT_CYCLES = 100000;
+
+  // The acknowledge has no bound of its own at this unit. Allow 8 edges, well
+  // inside the 16 ring cycles in which a core register's response leaves.
+  localparam int ACKNOWLEDGE_LIMIT = 8;
+
+  logic        clk = 0;
+  logic        reset_n = 0;
+  logic        ring_reset_n = 0;
+  wire         crossing_reset_n;
+  logic        scan_en = 0;
+  logic        request = 0;
+  logic [1:0]  request_address = 0;
+  logic        request_write = 0;
+  logic [15:0] request_data = 0;
+  wire         acknowledge;
+  wire  [15:0] read_data;
+  logic [15:0] slice_done_drop = 0;
+  logic [7:0]  slice_issue_drop = 0;
+  wire         clock_force;
+
+  // either reset clears the core half of the crossing, as in rob_regs
+  assign crossing_reset_n = reset_n & ring_reset_n;
+
+  rob_core_regs dut (
+    .clk              (clk),
+    .reset_n          (reset_n),
+    .crossing_reset_n (crossing_reset_n),
+    .scan_en          (scan_en),
+    .request          (request),
+    .request_address  (request_address),
+    .request_write    (request_write),
+    .request_data     (request_data),
+    .acknowledge      (acknowledge),
+    .read_data        (read_data),
+    .slice_done_drop  (slice_done_drop),
+    .slice_issue_drop (slice_issue_drop),
+    .clock_force      (clock_force)
+  );
+
+  // clock, 900 MHz
+  initial begin
+    #0.555;
+    forever begin
+      clk = 1;
+      #0.556;
+      clk = 0;
+      #0.555;
+    end
+  end
+
+  // drops planned for the coming edges
+  logic [15:0] done_plan [PLAN];
+  logic [7:0]  issue_plan [PLAN];
+  bit          background = 0;
+
+  // reference counters, and the sums on their way to them
+  int          latency [2];
+  bit          latency_known = 0;
+  int          pipe [2][PLAN];
+  int          count [2];
+  bit          count_known [2];
+  logic        force_value = 0;
+
+  // the last edge
+  int          cycle = 0;
+  bit          performed = 0;
+  int          access_edge = -1;
+  int          accesses = 0;
+  logic [15:0] expected_data = 0;
+  bit          expected_known = 0;
+  logic [15:0] held_data = 0;
+  bit          holding = 0;
+
+  // drops made and returned
+  int          made [2];
+  int          returned [2];
+  int          reads [2];
+  int          checked_reads = 0;
+
+  string test_name = "setup";
+  string selected = "all";
+  bit [31:0] random_state = 32'h1234_5678;
+
+  function automatic string counter_name(input int counter);
+    string name;
+    name = counter == DONE ? "DONE_DROPS" : "ISSUE_DROPS";
+    return name;
+  endfunction
+
+  function automatic string register_name(input int address);
+    string name;
+    name = "CLOCK_FORCE";
+    if (address != FORCE_ADDRESS)
+      name = counter_name(address - 1);
+    return name;
+  endfunction
+
+  function automatic void fail(input string message);
+    $display("BENCH FAIL %s (edge %0d, %s)", message, cycle, test_name);
+    $error("%s", message);
+    $finish;
+  endfunction
+
+  function automatic int unsigned random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  function automatic int random_below(input int limit);
+    return int'(random_word() % limit);
+  endfunction
+
+  function automatic int top_sum(input int counter);
+    return counter == DONE ? 16 : 8;
+  endfunction
+
+  // drop patterns
+  // A slice reports 0, 1 or 2 done drops in a cycle. Twos are placed before
+  // ones, starting at a slice and stride that change with the variant, so that
+  // every slice carries both bit patterns.
+  function automatic logic [15:0] done_pattern(input int sum, input int variant);
+    logic [15:0] pattern;
+    int least;
+    int most;
+    int twos;
+    int slice;
+    int stride;
+    least = sum > 8 ? sum - 8 : 0;
+    most = sum / 2;
+    twos = least + variant % (most - least + 1);
+    stride = (variant / 8) % 2 == 1 ? 3 : 5;
+    pattern = 0;
+    for (int index = 0; index < sum - twos; index++) begin
+      slice = (variant + index * stride) % 8;
+      pattern[slice*2 +: 2] = index < twos ? 2'd2 : 2'd1;
+    end
+    return pattern;
+  endfunction
+
+  function automatic logic [7:0] issue_pattern(input int sum, input int variant);
+    logic [7:0] pattern;
+    int stride;
+    stride = (variant / 8) % 2 == 1 ? 5 : 3;
+    pattern = 0;
+    for (int index = 0; index < sum; index++)
+      pattern[(variant * 3 + index * stride) % 8] = 1'b1;
+    return pattern;
+  endfunction
+
+  function automatic int done_count(input logic [15:0] pattern);
+    int total;
+    total = 0;
+    for (int slice = 0; slice < 8; slice++)
+      total += pattern[slice*2 +: 2];
+    return total;
+  endfunction
+
+  function automatic int issue_count(input logic [7:0] pattern);
+    int total;
+    total = 0;
+    for (int slice = 0; slice < 8; slice++)
+      total += pattern[slice];
+    return total;
+  endfunction
+
+  function automatic void plan(input int counter, input int target, input int sum, input int variant);
+    int slot;
+    if (target <= cycle || target >= cycle + PLAN)
+      fail($sformatf("bench: drops planned for edge %0d", target));
+    slot = target % PLAN;
+    if (counter == DONE) begin
+      if (done_plan[slot] != 0 && sum != 0)
+        fail($sformatf("bench: done drops planned twice for edge %0d", target));
+      done_plan[slot] |= done_pattern(sum, variant);
+    end else begin
+      if (issue_plan[slot] != 0 && sum != 0)
+        fail($sformatf("bench: issue drops planned twice for edge %0d", target));
+      issue_plan[slot] |= issue_pattern(sum, variant);
+    end
+  endfunction
+
+  // Draw the sum and the placement in separate statements, since simulators
+  // evaluate the arguments of a call in different orders.
+  function automatic void plan_random(input int counter, input int target);
+    int sum;
+    int variant;
+    sum = random_below(top_sum(counter) + 1);
+    variant = random_below(64);
+    plan(counter, target, sum, variant);
+  endfunction
+
+  // reference edge
+  function automatic void model_edge(input logic acknowledge_before);
+    int due [2];
+    int slot;
+    int address;
+    slot = cycle % PLAN;
+    for (int counter = 0; counter < 2; counter++) begin
+      due[counter] = pipe[counter][slot];
+      pipe[counter][slot] = 0;
+    end
+    address = int'(request_address);
+    performed = request === 1'b1 && acknowledge_before === 1'b0 && reset_n === 1'b1 && crossing_reset_n === 1'b1;
+    if (performed) begin
+      if (address == 3)
+        fail("bench: access to address 3, which the ring node never sends to the core");
+      access_edge = cycle;
+      accesses++;
+      if (address == FORCE_ADDRESS) begin
+        expected_data = {15'd0, force_value};
+        expected_known = 1;
+      end else begin
+        expected_data = 16'(count[address - 1]);
+        expected_known = latency_known && count_known[address - 1];
+      end
+    end
+
+    // core reset
+    if (reset_n !== 1'b1) begin
+      for (int counter = 0; counter < 2; counter++) begin
+        count[counter] = 0;
+        count_known[counter] = 1;
+        for (int index = 0; index < PLAN; index++)
+          pipe[counter][index] = 0;
+      end
+      force_value = 0;
+      return;
+    end
+
+    // drops taken at this edge
+    if (latency_known) begin
+      pipe[DONE][(cycle + latency[DONE]) % PLAN] += done_count(slice_done_drop);
+      pipe[ISSUE][(cycle + latency[ISSUE]) % PLAN] += issue_count(slice_issue_drop);
+      made[DONE] += done_count(slice_done_drop);
+      made[ISSUE] += issue_count(slice_issue_drop);
+    end
+
+    // registers
+    if (performed && request_write && address == FORCE_ADDRESS)
+      force_value = request_data[0];
+    for (int counter = 0; counter < 2; counter++) begin
+      if (performed && address == counter + 1 && request_write) begin
+        count[counter] = int'(request_data);
+        count_known[counter] = 1;
+      end else if (performed && address == counter + 1) begin
+        count[counter] = due[counter];
+        count_known[counter] = 1;
+      end else if (count[counter] + due[counter] > 16'hffff) begin
+        count[counter] = 16'hffff;
+      end else begin
+        count[counter] += due[counter];
+      end
+    end
+  endfunction
+
+  function automatic void check_ports(input logic acknowledge_before);
+    if (performed) begin
+      if (acknowledge !== 1'b1)
+        fail($sformatf("no acknowledge after the access to address %0d at edge %0d", request_address, cycle));
+      holding = !request_write;
+      held_data = read_data;
+      if (!request_write && expected_known) begin
+        checked_reads++;
+        if (read_data !== expected_data)
+          fail($sformatf("%s read %04h, expected %04h", register_name(int'(request_address)), read_data, expected_data));
+      end
+    end else begin
+      if (acknowledge === 1'b1 && acknowledge_before !== 1'b1)
+        fail("acknowledge rose without an access");
+      if (crossing_reset_n !== 1'b1 && acknowledge !== 1'b0)
+        fail("acknowledge is not low after an edge in the crossing reset");
+      if (acknowledge === 1'b1 && holding && read_data !== held_data)
+        fail($sformatf("read data changed from %04h to %04h while acknowledge was high", held_data, read_data));
+      if (acknowledge_before === 1'b1 && acknowledge === 1'b0 && request === 1'b1 && crossing_reset_n === 1'b1)
+        fail("acknowledge fell while the request was high");
+    end
+    if (clock_force !== force_value)
+      fail($sformatf("clock_force is %b, expected %b", clock_force, force_value));
+  endfunction
+
+  // one edge, inputs driven and outputs sampled at the falling edge
+  task automatic step();
+    logic acknowledge_before;
+    int slot;
+    slot = (cycle + 1) % PLAN;
+    if (background && done_plan[slot] == 0 && issue_plan[slot] == 0) begin
+      plan_random(DONE, cycle + 1);
+      plan_random(ISSUE, cycle + 1);
+    end
+    slice_done_drop = done_plan[slot];
+    slice_issue_drop = issue_plan[slot];
+    done_plan[slot] = 0;
+    issue_plan[slot] = 0;
+    acknowledge_before = acknowledge;
+    @(posedge clk);
+    @(negedge clk);
+    cycle++;
+    model_edge(acknowledge_before);
+    check_ports(acknowledge_before);
+    if (cycle > LIMIT_CYCLES)
+      fail("watchdog");
+  endtask
+
+  task automatic quiet(input int edges);
+    for (int index = 0; index < edges; index++)
+      step();
+  endtask
+
+  task automatic quiet_until(input int target);
+    while (cycle < target)
+      step();
+  endtask
+
+  task automatic wait_acknowledge_low();
+    int waited;
+    waited = 0;
+    while (acknowledge !== 1'b0) begin
+      step();
+      waited++;
+      if (waited > ACKNOWLEDGE_LIMIT)
+        fail($sformatf("acknowledge still high %0d edges after the request fell", waited));
+    end
+  endtask
+
+  // handshake, the request raised in the cycle before the planned edge
+  task automatic access_at(input int target, input int address, input bit write, input logic [15:0] data,
+                           output logic [15:0] value);
+    if (target <= cycle)
+      fail($sformatf("bench: access planned for past edge %0d", target));
+    quiet_until(target - 1);
+    if (acknowledge !== 1'b0)
+      fail($sformatf("acknowledge still high before the access planned for edge %0d", target));
+    request = 1;
+    request_address = address[1:0];
+    request_write = write;
+    request_data = data;
+    step();
+    if (access_edge != target)
+      fail($sformatf("the access planned for edge %0d was not performed", target));
+    value = read_data;
+    request = 0;
+    wait_acknowledge_low();
+  endtask
+
+  task automatic read_at(input int counter, input int target, output logic [15:0] value);
+    access_at(target, counter + 1, 0, 16'd0, value);
+    returned[counter] += int'(value);
+    reads[counter]++;
+  endtask
+
+  task automatic read_now(input int counter, output logic [15:0] value);
+    read_at(counter, cycle + 1, value);
+  endtask
+
+  task automatic write_at(input int counter, input int target, input logic [15:0] data);
+    logic [15:0] value;
+    access_at(target, counter + 1, 1, data, value);
+  endtask
+
+  task automatic write_now(input int counter, input logic [15:0] data);
+    write_at(counter, cycle + 1, data);
+  endtask
+
+  task automatic expect_read(input int counter, input int expected, input string what);
+    logic [15:0] value;
+    read_now(counter, value);
+    if (int'(value) != expected)
+      fail($sformatf("%s read %04h %s, expected %04h", counter_name(counter), value, what, expected));
+  endtask
+
+  // drops made against drops returned
+  task automatic open_tally();
+    logic [15:0] value;
+    quiet(QUIET);
+    read_now(DONE, value);
+    read_now(ISSUE, value);
+    for (int counter = 0; counter < 2; counter++) begin
+      made[counter] = 0;
+      returned[counter] = 0;
+      reads[counter] = 0;
+    end
+  endtask
+
+  task automatic close_tally();
+    logic [15:0] value;
+    quiet(QUIET);
+    read_now(DONE, value);
+    read_now(ISSUE, value);
+    for (int counter = 0; counter < 2; counter++)
+      if (made[counter] != returned[counter])
+        fail($sformatf("%0d drops made for %s, %0d returned by its %0d reads",
+                       made[counter], counter_name(counter), returned[counter], reads[counter]));
+    $display("%s: %0d done drops in %0d reads and %0d issue drops in %0d reads, each returned once",
+             test_name, made[DONE], reads[DONE], made[ISSUE], reads[ISSUE]);
+  endtask
+
+  // latency
+  // A single drop is taken at edge P and its counter read at edge P + delay,
+  // after a write of 0. The first delay whose read returns the drop is one
+  // more than the edges from P to the edge that adds it.
+  task automatic test_latency();
+    logic [15:0] value;
+    int first;
+    int pulse_edge;
+    test_name = "latency";
+    for (int counter = 0; counter < 2; counter++) begin
+      first = -1;
+      for (int delay = 0; delay <= LATENCY_SWEEP; delay++) begin
+        write_now(counter, 16'd0);
+        quiet(QUIET);
+        pulse_edge = cycle + 2;
+        plan(counter, pulse_edge, 1, delay);
+        read_at(counter, pulse_edge + delay, value);
+        if (value > 1)
+          fail($sformatf("%s read %04h after a write of 0 and one drop", counter_name(counter), value));
+        if (value == 1 && first < 0)
+          first = delay;
+        if (value == 0 && first >= 0)
+          fail($sformatf("%s returned a drop read %0d edges after it, and not %0d edges after it",
+                         counter_name(counter), first, delay));
+        quiet(QUIET);
+      end
+      if (first < 0)
+        fail($sformatf("no drop reached %s within %0d edges", counter_name(counter), LATENCY_SWEEP));
+      latency[counter] = first - 1;
+      if (latency[counter] < 1 || latency[counter] > 2)
+        fail($sformatf("a drop taken at the edge of a read is added to %s %0d edges after it, not one or two",
+                       counter_name(counter), latency[counter]));
+      $display("latency: a drop on a slice's output at edge P is added to %s at edge P+%0d",
+               counter_name(counter), latency[counter]);
+    end
+
+    latency_known = 1;
+    count_known[DONE] = 0;
+    count_known[ISSUE] = 0;
+    write_now(DONE, 16'd0);
+    write_now(ISSUE, 16'd0);
+  endtask
+
+  // a read clears
+  task automatic test_clears();
+    test_name = "clears";
+    for (int counter = 0; counter < 2; counter++) begin
+      plan(counter, cycle + 2, 3, 1);
+      plan(counter, cycle + 4, 2, 6);
+      quiet(QUIET);
+      expect_read(counter, 5, "after 5 drops");
+      expect_read(counter, 0, "after a read of 5 drops");
+      expect_read(counter, 0, "after a read of 0");
+    end
+  endtask
+
+  // reads met by every sum at every edge around them
+  task automatic test_sweep();
+    logic [15:0] first;
+    logic [15:0] second;
+    logic [15:0] other;
+    int read_edge;
+    int variant;
+    int sum;
+    int total;
+    int early;
+    test_name = "sweep";
+    variant = 0;
+    open_tally();
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int drops = 0; drops <= top_sum(counter); drops++) begin
+        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+          read_edge = cycle + 2 - FIRST_OFFSET;
+          plan(counter, read_edge + offset, drops, variant);
+          plan_random(1 - counter, read_edge + FIRST_OFFSET + random_below(OFFSETS));
+          read_at(counter, read_edge, first);
+          quiet_until(read_edge + LAST_OFFSET + latency[counter] + 1);
+          read_now(counter, second);
+          read_now(1 - counter, other);
+          early = offset + latency[counter] < 0 ? drops : 0;
+          if (first != early || first + second != drops)
+            fail($sformatf("%s reads returned %0d and %0d for %0d drops taken %0d edges from the first read, expected %0d and %0d",
+                           counter_name(counter), first, second, drops, offset, early, drops - early));
+          variant++;
+        end
+      end
+    end
+
+    // every edge around the read at once
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int rotation = 0; rotation <= top_sum(counter); rotation++) begin
+        read_edge = cycle + 2 - FIRST_OFFSET;
+        total = 0;
+        early = 0;
+        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+          sum = (rotation + offset - FIRST_OFFSET) % (top_sum(counter) + 1);
+          plan(counter, read_edge + offset, sum, variant);
+          plan_random(1 - counter, read_edge + offset);
+          total += sum;
+          if (offset + latency[counter] < 0)
+            early += sum;
+          variant++;
+        end
+        read_at(counter, read_edge, first);
+        quiet_until(read_edge + LAST_OFFSET + latency[counter] + 1);
+        read_now(counter, second);
+        read_now(1 - counter, other);
+        if (first != early || first + second != total)
+          fail($sformatf("%s reads returned %0d and %0d with drops at every edge around the first (rotation %0d), expected %0d and %0d",
+                         counter_name(counter), first, second, rotation, early, total - early));
+      end
+    end
+    close_tally();
+  endtask
+
+  // back-to-back reads under drops at every edge
+  task automatic test_back_to_back();
+    logic [15:0] value;
+    int last_edge;
+    int closest;
+    test_name = "back_to_back";
+    open_tally();
+    background = 1;
+    last_edge = -1;
+    closest = LIMIT_CYCLES;
+    for (int index = 0; index < BACK_TO_BACK_READS; index++) begin
+      read_now(index % 6 == 1 || index % 6 >= 4 ? ISSUE : DONE, value);
+      if (last_edge >= 0 && access_edge - last_edge < closest)
+        closest = access_edge - last_edge;
+      last_edge = access_edge;
+    end
+    background = 0;
+    close_tally();
+    $display("back_to_back: the closest reads are %0d edges apart", closest);
+  endtask
+
+  // writes
+  task automatic test_write();
+    logic [15:0] values [4];
+    logic [15:0] value;
+    int write_edge;
+    int drops;
+    int variant;
+    int expected;
+    test_name = "write";
+    values[0] = 16'h5a5a;
+    values[1] = 16'h0001;
+    values[2] = 16'hffff;
+    values[3] = 16'h8000;
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int index = 0; index < 4; index++) begin
+        write_now(counter, values[index]);
+        expect_read(counter, values[index], "after a write");
+        expect_read(counter, 0, "after a read of a written value");
+      end
+    end
+
+    // a write met by drops
+    variant = 0;
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+        write_edge = cycle + 2 - FIRST_OFFSET;
+        drops = 1 + variant % top_sum(counter);
+        plan(counter, write_edge + offset, drops, variant);
+        write_at(counter, write_edge, 16'(16'h1200 + 16 * (offset - FIRST_OFFSET)));
+        quiet_until(write_edge + LAST_OFFSET + latency[counter] + 1);
+        expected = 16'h1200 + 16 * (offset - FIRST_OFFSET) + (offset + latency[counter] > 0 ? drops : 0);
+        expect_read(counter, expected, $sformatf("after a write met by %0d drops taken %0d edges from it", drops, offset));
+        variant++;
+      end
+    end
+
+    // reads of clock force clear nothing
+    plan(DONE, cycle + 2, 11, 2);
+    plan(ISSUE, cycle + 2, 6, 3);
+    quiet(QUIET);
+    access_at(cycle + 1, FORCE_ADDRESS, 1, 16'hfffd, value);
+    access_at(cycle + 1, FORCE_ADDRESS, 0, 16'h0000, value);
+    access_at(cycle + 1, FORCE_ADDRESS, 0, 16'h0000, value);
+    if (value !== 16'h0001)
+      fail($sformatf("CLOCK_FORCE read %04h twice after a write of fffd, expected 0001", value));
+    access_at(cycle + 1, FORCE_ADDRESS, 1, 16'h0000, value);
+    access_at(cycle + 1, FORCE_ADDRESS, 0, 16'h0000, value);
+    if (value !== 16'h0000)
+      fail($sformatf("CLOCK_FORCE read %04h after a write of 0", value));
+    expect_read(DONE, 11, "after reads of CLOCK_FORCE");
+    expect_read(ISSUE, 6, "after reads of CLOCK_FORCE");
+  endtask
+
+  // saturation
+  task automatic test_saturation();
+    logic [15:0] value;
+    int sums [4];
+    int read_edge;
+    int top;
+    test_name = "saturation";
+    for (int counter = 0; counter < 2; counter++) begin
+      top = top_sum(counter);
+
+      // one sum short, and one over
+      write_now(counter, 16'hffff - top);
+      plan(counter, cycle + 2, top, 3);
+      quiet(QUIET);
+      expect_read(counter, 16'hffff, "after a sum that reaches ffff");
+      expect_read(counter, 0, "after a read of ffff");
+      write_now(counter, 16'hffff - top + 1);
+      plan(counter, cycle + 2, top, 4);
+      quiet(QUIET);
+      expect_read(counter, 16'hffff, "after a sum one over ffff");
+
+      // a saturated counter read while sums arrive
+      sums[0] = 0;
+      sums[1] = 1;
+      sums[2] = top / 2;
+      sums[3] = top;
+      for (int index = 0; index < 4; index++) begin
+        write_now(counter, 16'hfff0);
+        read_edge = cycle + 14;
+        for (int pulse = read_edge - latency[counter] - 5; pulse < read_edge - latency[counter]; pulse++)
+          plan(counter, pulse, top, pulse);
+        plan(counter, read_edge - latency[counter], sums[index], index);
+        plan(counter, read_edge - latency[counter] + 1, top, index + 5);
+        read_at(counter, read_edge, value);
+        if (value !== 16'hffff)
+          fail($sformatf("%s read %04h when saturated, expected ffff", counter_name(counter), value));
+        quiet(QUIET);
+        expect_read(counter, sums[index] + top, $sformatf("after a saturated read met by %0d drops and %0d after it",
+                                                          sums[index], top));
+      end
+    end
+  endtask
+
+  // resets
+  task automatic test_reset();
+    int reset_edge;
+    int release_edge;
+    int read_edge;
+    int after;
+    test_name = "reset";
+
+    // accesses during a core reset
+    plan(DONE, cycle + 2, 9, 1);
+    plan(ISSUE, cycle + 2, 5, 2);
+    quiet(QUIET);
+    reset_edge = cycle + 8;
+    for (int pulse = reset_edge - 3; pulse < reset_edge + RESET_CYCLES; pulse++) begin
+      plan(DONE, pulse, 1 + pulse % 16, pulse);
+      plan(ISSUE, pulse, 1 + pulse % 8, pulse);
+    end
+    quiet_until(reset_edge - 1);
+    reset_n = 0;
+    for (int index = 0; index < 5; index++) begin
+      request_address = index == 4 ? FORCE_ADDRESS : (index % 2) + 1;
+      request_write = index >= 2;
+      request_data = index == 4 ? 16'h0001 : 16'h1234;
+      request = 1;
+      quiet(2);
+      if (acknowledge !== 1'b0)
+        fail("acknowledge high for an access during the core reset");
+      request = 0;
+      step();
+    end
+    quiet_until(reset_edge + RESET_CYCLES - 1);
+    if (access_edge >= reset_edge)
+      fail($sformatf("an access was performed at edge %0d in the core reset", access_edge));
+    release_edge = cycle + 1;
+    reset_n = 1;
+    after = 0;
+    for (int pulse = release_edge; pulse < release_edge + 4; pulse++) begin
+      plan(DONE, pulse, 2, pulse);
+      after += 2;
+    end
+    quiet(QUIET);
+    expect_read(DONE, after, "after reads and writes in the core reset");
+    expect_read(ISSUE, 0, "after reads and writes in the core reset");
+
+    // a read performed just before the core reset
+    plan(ISSUE, cycle + 2, 7, 3);
+    quiet(QUIET);
+    read_edge = cycle + 1;
+    request = 1;
+    request_address = ISSUE + 1;
+    request_write = 0;
+    step();
+    if (access_edge != read_edge || read_data !== 16'd7)
+      fail($sformatf("ISSUE_DROPS read %04h at edge %0d before the core reset, expected 0007", read_data, access_edge));
+    reset_n = 0;
+    plan(ISSUE, cycle + 1, 3, 4);
+    step();
+    if (acknowledge !== 1'b0)
+      fail("acknowledge still high after an edge in the core reset");
+    request = 0;
+    quiet(RESET_CYCLES);
+    reset_n = 1;
+    quiet(QUIET);
+    expect_read(ISSUE, 0, "after a read performed just before the core reset");
+
+    // accesses performed before a ring reset stay performed
+    for (int counter = 0; counter < 2; counter++) begin
+      plan(counter, cycle + 2, 6, counter);
+      quiet(QUIET);
+      read_edge = cycle + 4;
+      plan(counter, read_edge - latency[counter], 4, 5);
+      plan(counter, read_edge + 1, 2, 6);
+      quiet_until(read_edge - 1);
+      request = 1;
+      request_address = counter + 1;
+      request_write = counter == ISSUE;
+      request_data = 16'h0300;
+      step();
+      if (access_edge != read_edge)
+        fail("the access before the ring reset was not performed");
+      if (counter == DONE && read_data !== 16'd6)
+        fail($sformatf("DONE_DROPS read %04h before the ring reset, expected 0006", read_data));
+      ring_reset_n = 0;
+      request = 0;
+      after = counter == DONE ? 4 + 2 : 16'h0300 + 2;
+      for (int pulse = cycle + 2; pulse < cycle + RESET_CYCLES; pulse += 3) begin
+        plan(counter, pulse, 1, pulse);
+        after++;
+      end
+      quiet(RESET_CYCLES);
+      ring_reset_n = 1;
+      quiet(QUIET);
+      expect_read(counter, after, "after an access that a ring reset met");
+    end
+  endtask
+
+  initial begin
+    if (!$value$plusargs("test=%s", selected))
+      selected = "all";
+    if (selected != "all" && selected != "clears" && selected != "sweep" && selected != "back_to_back"
+        && selected != "write" && selected != "saturation" && selected != "reset")
+      fail($sformatf("unknown test %s", selected));
+    for (int index = 0; index < PLAN; index++) begin
+      done_plan[index] = 0;
+      issue_plan[index] = 0;
+      pipe[DONE][index] = 0;
+      pipe[ISSUE][index] = 0;
+    end
+
+    // reset
+    quiet(RESET_CYCLES);
+    reset_n = 1;
+    ring_reset_n = 1;
+    quiet(4);
+
+    test_latency();
+    if (selected == "all" || selected == "clears")
+      test_clears();
+    if (selected == "all" || selected == "sweep")
+      test_sweep();
+    if (selected == "all" || selected == "back_to_back")
+      test_back_to_back();
+    if (selected == "all" || selected == "write")
+      test_write();
+    if (selected == "all" || selected == "saturation")
+      test_saturation();
+    if (selected == "all" || selected == "reset")
+      test_reset();
+
+    test_name = "end";
+    quiet(QUIET);
+    $display("accesses %0d, reads checked %0d, edges %0d", accesses, checked_reads, cycle);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
