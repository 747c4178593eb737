`timescale 1ns/1ps

module rob_slice_tb;

  localparam int CONNS = 28;
  localparam int CREDITS = 6;
  localparam int WINDOW = 32;
  localparam int DEPTH = 256;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 4;
  localparam int RELEASE_BOUND = 5;
  localparam int COMPLETION_BOUND = 7;
  localparam int LIMIT_CYCLES = 20000;

  // busy has no specified bound to fall, so allow 16 cycles, well over the six
  // edges from the input registers to the output registers
  localparam int BUSY_BOUND = 16;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        scan_en = 0;
  logic [3:0]  scan_in = 0;
  wire  [3:0]  scan_out;
  logic        issue_valid = 0;
  logic [53:0] issue_data = 0;
  wire         issue_credit;
  logic        done0_valid = 0;
  logic [20:0] done0_data = 0;
  logic        done1_valid = 0;
  logic [20:0] done1_data = 0;
  wire         cmpl_valid;
  wire         cmpl_more;
  wire  [52:0] cmpl_data;
  logic        cmpl_grant = 0;
  wire         notice_valid;
  wire         notice_more;
  wire  [19:0] notice_data;
  logic        notice_grant = 0;
  wire  [1:0]  done_drop;
  wire         issue_drop;
  wire         busy;

  rob_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .issue_valid  (issue_valid),
    .issue_data   (issue_data),
    .issue_credit (issue_credit),
    .done0_valid  (done0_valid),
    .done0_data   (done0_data),
    .done1_valid  (done1_valid),
    .done1_data   (done1_data),
    .cmpl_valid   (cmpl_valid),
    .cmpl_more    (cmpl_more),
    .cmpl_data    (cmpl_data),
    .cmpl_grant   (cmpl_grant),
    .notice_valid (notice_valid),
    .notice_more  (notice_more),
    .notice_data  (notice_data),
    .notice_grant (notice_grant),
    .done_drop    (done_drop),
    .issue_drop   (issue_drop),
    .busy         (busy)
  );

  // clock
  real period = 1.111;
  real low_time = 0.555;
  real sample_delay = 0.277;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    low_time = $floor(period * 500.0) / 1000.0;
    sample_delay = period / 4.0;
    forever begin
      #(low_time) clk = 1;
      #(period - low_time) clk = 0;
    end
  end

  // inputs for the next cycle
  logic        next_rst_n = 0;
  logic        next_issue_valid = 0;
  logic [53:0] next_issue_data = 0;
  logic        next_done0_valid = 0;
  logic [20:0] next_done0_data = 0;
  logic        next_done1_valid = 0;
  logic [20:0] next_done1_data = 0;
  logic        next_cmpl_grant = 0;
  logic        next_notice_grant = 0;

  // connection model
  logic [15:0] head [CONNS];
  logic [15:0] tail [CONNS];
  logic [15:0] completion_next [CONNS];
  bit          fence_pending [CONNS];
  logic [15:0] fence_seq [CONNS];
  int          release_offer [CONNS];
  int          completion_offer [CONNS];
  int          slot_count [CONNS];
  int          last_credit [CONNS];
  logic [31:0] ring_word [CONNS*DEPTH];
  bit          finished [CONNS*DEPTH];
  bit          accepted [CONNS*DEPTH];

  // records waiting for their credit pulse
  int          sent_conn [16];
  logic [15:0] sent_seq [16];
  bit          sent_accept [16];
  int          sent_write = 0;
  int          sent_read = 0;

  // accepted entries without a done event
  int          pool_conn [CONNS*WINDOW];
  logic [15:0] pool_seq [CONNS*WINDOW];
  int          pool_count = 0;

  // port state
  int   cycle = 0;
  int   reset_age = 0;
  int   credits = CREDITS;
  bit   credit_delayed = 0;
  int   quiet = 0;
  int   cmpl_rate = 100;
  int   notice_rate = 100;
  bit   done_set_due [8];
  int   issue_drops_expected = 0;
  int   issue_drops_seen = 0;
  int   done_drops_expected = 0;
  int   done_drops_seen = 0;
  int   cmpl_offer = 0;
  int   notice_offer = 0;
  logic        last_cmpl_valid = 0;
  logic        last_cmpl_more = 0;
  logic        last_cmpl_grant = 0;
  logic [52:0] last_cmpl_data = 0;
  logic        last_notice_valid = 0;
  logic        last_notice_more = 0;
  logic        last_notice_grant = 0;
  logic [19:0] last_notice_data = 0;

  // totals
  int records_sent = 0;
  int completions_taken = 0;
  int notices_taken = 0;
  int entries_credited = 0;
  int releases_taken = 0;
  int issue_drops_total = 0;
  int done_drops_total = 0;
  int release_latency_max = 0;
  int completion_latency_max = 0;

  // a variable bound keeps the simulator from unrolling the loops over connections
  int served = CONNS;
  bit slice_work = 0;

  string test_name = "traffic";
  int seed = 1;
  bit [31:0] random_state = 32'h1234_5678;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, %s)", message, cycle, test_name);
    $error("%s", message);
    $finish;
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100)
      return 1;
    return random_below(100) < percent;
  endfunction

  function automatic int entry(input int conn, input logic [15:0] seq);
    return conn * DEPTH + int'(seq[7:0]);
  endfunction

  // seq in [first, last)
  function automatic bit in_range(input logic [15:0] seq, input logic [15:0] first, input logic [15:0] last);
    logic [15:0] offset;
    logic [15:0] size;
    offset = seq - first;
    size = last - first;
    return offset < size;
  endfunction

  function automatic bit fence_releasable(input int conn);
    logic [15:0] seq;
    if (!fence_pending[conn])
      return 0;
    for (seq = head[conn]; seq != fence_seq[conn]; seq++)
      if (!finished[entry(conn, seq)])
        return 0;
    return 1;
  endfunction

  function automatic bit conn_has_work(input int conn);
    if (head[conn] != tail[conn] && finished[entry(conn, head[conn])]
        && !(fence_pending[conn] && fence_seq[conn] == head[conn]))
      return 1;
    if (fence_releasable(conn))
      return 1;
    if (completion_next[conn] != head[conn] && in_range(completion_next[conn], head[conn] - 16'd64, head[conn]))
      return 1;
    return 0;
  endfunction

  function automatic bit slice_has_work();
    if (sent_write != sent_read)
      return 1;
    if (issue_drops_seen != issue_drops_expected || done_drops_seen != done_drops_expected)
      return 1;
    if (cmpl_valid || notice_valid)
      return 1;
    for (int conn = 0; conn < served; conn++)
      if (conn_has_work(conn))
        return 1;
    return 0;
  endfunction

  function automatic string work_left();
    string text;
    text = "";
    if (sent_write != sent_read)
      text = {text, $sformatf(" %0d records without credit,", sent_write - sent_read)};
    if (issue_drops_seen != issue_drops_expected)
      text = {text, $sformatf(" issue drops %0d of %0d,", issue_drops_seen, issue_drops_expected)};
    if (done_drops_seen != done_drops_expected)
      text = {text, $sformatf(" done drops %0d of %0d,", done_drops_seen, done_drops_expected)};
    for (int conn = 0; conn < served; conn++) begin
      if (fence_releasable(conn))
        text = {text, $sformatf(" conn %0d fence %04h not released,", conn, fence_seq[conn])};
      else if (conn_has_work(conn) && completion_next[conn] != head[conn])
        text = {text, $sformatf(" conn %0d completion %04h not sent,", conn, completion_next[conn])};
      else if (conn_has_work(conn))
        text = {text, $sformatf(" conn %0d entry %04h finished without credit,", conn, head[conn])};
    end
    return text;
  endfunction

  function automatic void skip_unsignaled(input int conn);
    while (completion_next[conn] != head[conn] && in_range(completion_next[conn], head[conn] - 16'd64, head[conn])
           && !ring_word[entry(conn, completion_next[conn])][0])
      completion_next[conn]++;
  endfunction

  function automatic void pool_remove(input int conn, input logic [15:0] seq);
    for (int index = 0; index < pool_count; index++)
      if (pool_conn[index] == conn && pool_seq[index] == seq) begin
        pool_count--;
        pool_conn[index] = pool_conn[pool_count];
        pool_seq[index] = pool_seq[pool_count];
        return;
      end
  endfunction

  function automatic void model_clear();
    for (int conn = 0; conn < served; conn++) begin
      head[conn] = 0;
      tail[conn] = 0;
      completion_next[conn] = 0;
      fence_pending[conn] = 0;
      fence_seq[conn] = 0;
      release_offer[conn] = 0;
      completion_offer[conn] = 0;
      slot_count[conn] = 0;
      last_credit[conn] = 0;
    end
    for (int index = 0; index < CONNS * DEPTH; index++) begin
      ring_word[index] = 0;
      finished[index] = 0;
      accepted[index] = 0;
    end
    for (int index = 0; index < 8; index++)
      done_set_due[index] = 0;
    sent_write = 0;
    sent_read = 0;
    pool_count = 0;
    credits = CREDITS;
    credit_delayed = 0;
    quiet = 0;
    issue_drops_expected = 0;
    issue_drops_seen = 0;
    done_drops_expected = 0;
    done_drops_seen = 0;
    last_cmpl_valid = 0;
    last_cmpl_more = 0;
    last_cmpl_grant = 0;
    last_cmpl_data = 0;
    last_notice_valid = 0;
    last_notice_more = 0;
    last_notice_grant = 0;
    last_notice_data = 0;
  endfunction

  // completion taken
  task automatic take_completion();
    int conn;
    logic [15:0] seq;
    logic [31:0] word;
    conn = int'(cmpl_data[4:0]);
    seq = cmpl_data[20:5];
    word = cmpl_data[52:21];
    if (conn >= CONNS)
      fail($sformatf("completion for conn %0d, which the slice does not serve", conn));
    while (completion_next[conn] != tail[conn] && !ring_word[entry(conn, completion_next[conn])][0])
      completion_next[conn]++;
    if (completion_next[conn] == tail[conn])
      fail($sformatf("completion for conn %0d seq %04h, but no signaled entry is owed", conn, seq));
    if (seq != completion_next[conn])
      fail($sformatf("completion for conn %0d seq %04h, expected seq %04h", conn, seq, completion_next[conn]));
    if (word != ring_word[entry(conn, seq)])
      fail($sformatf("completion for conn %0d seq %04h carries ring word %08h, expected %08h",
                     conn, seq, word, ring_word[entry(conn, seq)]));
    if (in_range(seq, head[conn], tail[conn]))
      for (logic [15:0] ahead = head[conn]; ahead != seq + 16'd1; ahead++)
        if (!finished[entry(conn, ahead)])
          fail($sformatf("completion for conn %0d seq %04h before entry %04h finished", conn, seq, ahead));
    completion_next[conn] = seq + 16'd1;
    skip_unsignaled(conn);
    completion_offer[conn] = cmpl_offer;
    completions_taken++;
  endtask

  // notice taken, slot 0 first
  task automatic take_notice();
    logic [9:0] slot;
    int conn;
    int credit;
    for (int index = 0; index < 2; index++) begin
      slot = notice_data[index*10 +: 10];
      conn = int'(slot[5:1]);
      credit = int'(slot[8:6]);
      if (slot[0] != (credit != 0 || slot[9]))
        fail($sformatf("notice slot %0d has valid %0d with credit %0d and release %0d", index, slot[0], credit, slot[9]));
      if (!slot[0]) begin
        if (index == 0)
          fail("notice offered with slot 0 empty");
        if (slot != 0)
          fail($sformatf("empty notice slot 1 is %03h, not zero", slot));
        continue;
      end
      if (conn >= CONNS)
        fail($sformatf("notice slot for conn %0d, which the slice does not serve", conn));
      if (credit > 4)
        fail($sformatf("notice slot for conn %0d credits %0d entries, more than a scan retires", conn, credit));
      for (int count = 0; count < credit; count++) begin
        if (head[conn] == tail[conn])
          fail($sformatf("notice credits conn %0d beyond its tail %04h", conn, tail[conn]));
        if (fence_pending[conn] && fence_seq[conn] == head[conn])
          fail($sformatf("notice credits conn %0d past its pending fence %04h", conn, fence_seq[conn]));
        if (!finished[entry(conn, head[conn])])
          fail($sformatf("notice credits conn %0d entry %04h, which has not finished", conn, head[conn]));
        head[conn]++;
        entries_credited++;
      end
      skip_unsignaled(conn);
      if (slot[9]) begin
        if (!fence_pending[conn])
          fail($sformatf("notice releases a fence of conn %0d, which has none pending", conn));
        for (logic [15:0] ahead = head[conn]; ahead != fence_seq[conn]; ahead++)
          if (!finished[entry(conn, ahead)])
            fail($sformatf("notice releases the fence %04h of conn %0d before entry %04h finished",
                           fence_seq[conn], conn, ahead));
        fence_pending[conn] = 0;
        release_offer[conn] = notice_offer;
        releases_taken++;
      end
      slot_count[conn]++;
      last_credit[conn] = credit;
    end
    notices_taken++;
  endtask

  task automatic return_credit();
    int conn;
    logic [15:0] seq;
    if (sent_write == sent_read)
      fail("issue_credit pulses with no issue record in the slice");
    conn = sent_conn[sent_read % 16];
    seq = sent_seq[sent_read % 16];
    if (sent_accept[sent_read % 16]) begin
      accepted[entry(conn, seq)] = 1;
      pool_conn[pool_count] = conn;
      pool_seq[pool_count] = seq;
      pool_count++;
    end
    sent_read++;
  endtask

  task automatic monitor();
    int unreturned;
    if (cycle > LIMIT_CYCLES)
      fail($sformatf("watchdog: the run is still going after %0d cycles", LIMIT_CYCLES));

    if (!rst_n) begin
      reset_age++;
      if (reset_age > RESET_SETTLE && (cmpl_valid || notice_valid || issue_credit || issue_drop || done_drop != 0))
        fail("an output of the slice is active during reset");
      next_cmpl_grant = 0;
      next_notice_grant = 0;
      return;
    end
    reset_age = 0;

    if ($isunknown({cmpl_valid, cmpl_more, cmpl_data, notice_valid, notice_more, notice_data,
                    issue_credit, issue_drop, done_drop, busy}))
      fail("an output of the slice is unknown after reset");

    // valid, more and grant
    if (cmpl_more && !cmpl_valid)
      fail("cmpl_more is high while cmpl_valid is low");
    if (notice_more && !notice_valid)
      fail("notice_more is high while notice_valid is low");
    if (cmpl_grant && !cmpl_valid)
      fail("cmpl_valid is low in a granted cycle");
    if (notice_grant && !notice_valid)
      fail("notice_valid is low in a granted cycle");
    if (last_cmpl_valid && !last_cmpl_grant && (!cmpl_valid || cmpl_data != last_cmpl_data))
      fail($sformatf("the completion record %014h changed before it was granted", last_cmpl_data));
    // an empty slot 1 may be filled while the notice waits for its grant
    if (last_notice_valid && !last_notice_grant
        && (!notice_valid || notice_data[9:0] != last_notice_data[9:0]
            || (last_notice_data[10] && notice_data[19:10] != last_notice_data[19:10])))
      fail($sformatf("the notice %05h changed to %05h before it was granted", last_notice_data, notice_data));
    if (last_cmpl_grant && last_cmpl_more && !cmpl_valid)
      fail("cmpl_more was high at a grant, but no completion record followed");
    if (last_notice_grant && last_notice_more && !notice_valid)
      fail("notice_more was high at a grant, but no notice followed");

    if (cmpl_valid && (!last_cmpl_valid || last_cmpl_grant))
      cmpl_offer = cycle;
    if (notice_valid && (!last_notice_valid || last_notice_grant))
      notice_offer = cycle;
    if (cmpl_grant)
      take_completion();
    if (notice_grant)
      take_notice();

    // a credit is spent from the cycle after its pulse, as the top's counter does
    unreturned = sent_write - sent_read - (issue_valid ? 1 : 0);
    credits += credit_delayed;
    credit_delayed = issue_credit;
    if (issue_credit)
      return_credit();

    // drops
    issue_drops_seen += issue_drop;
    done_drops_seen += int'(done_drop);
    issue_drops_total += issue_drop;
    done_drops_total += int'(done_drop);
    if (done_drop == 2'd3)
      fail("done_drop counts three drops, but a cycle carries two done events");
    if (issue_drops_seen > issue_drops_expected)
      fail($sformatf("issue_drop pulsed for an issue record that follows the rules (%0d drops, %0d expected)",
                     issue_drops_seen, issue_drops_expected));
    if (done_drops_seen > done_drops_expected)
      fail($sformatf("done_drop pulsed for a done event of an outstanding entry (%0d drops, %0d expected)",
                     done_drops_seen, done_drops_expected));

    // busy
    if (!busy) begin
      if (cmpl_valid)
        fail("busy is low while a completion record is offered");
      if (notice_valid)
        fail("busy is low while a notice is offered");
      if (issue_credit)
        fail("busy is low during an issue_credit pulse");
      if (issue_drop || done_drop != 0)
        fail("busy is low during a drop pulse");
      if (unreturned > 0)
        fail("busy is low while an issue record waits in the slice for its credit");
      if (done_set_due[cycle % 8])
        fail("busy is low in the cycle after a done flop was set");
    end
    done_set_due[cycle % 8] = 0;
    slice_work = slice_has_work();
    if (slice_work || issue_valid || done0_valid || done1_valid)
      quiet = 0;
    else
      quiet++;
    if (busy && quiet > BUSY_BOUND)
      fail($sformatf("busy is still high %0d cycles after the slice ran out of work", quiet - 1));

    next_cmpl_grant = cmpl_valid && (!cmpl_grant || cmpl_more) && chance(cmpl_rate);
    next_notice_grant = notice_valid && (!notice_grant || notice_more) && chance(notice_rate);
    last_cmpl_valid = cmpl_valid;
    last_cmpl_more = cmpl_more;
    last_cmpl_grant = cmpl_grant;
    last_cmpl_data = cmpl_data;
    last_notice_valid = notice_valid;
    last_notice_more = notice_more;
    last_notice_grant = notice_grant;
    last_notice_data = notice_data;
  endtask

  // drive the inputs at the falling edge, sample the outputs a quarter period later
  event sampled;

  always @(negedge clk) begin
    cycle++;
    rst_n = next_rst_n;
    issue_valid = next_issue_valid;
    issue_data = next_issue_data;
    done0_valid = next_done0_valid;
    done0_data = next_done0_data;
    done1_valid = next_done1_valid;
    done1_data = next_done1_data;
    cmpl_grant = next_cmpl_grant;
    notice_grant = next_notice_grant;
    next_issue_valid = 0;
    next_done0_valid = 0;
    next_done1_valid = 0;
    #(sample_delay);
    monitor();
    -> sampled;
  end

  task automatic step();
    @(sampled);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic reset_slice();
    next_rst_n = 0;
    next_cmpl_grant = 0;
    next_notice_grant = 0;
    run_cycles(RESET_CYCLES);
    model_clear();
    next_rst_n = 1;
    run_cycles(RESET_SETTLE);
  endtask

  // stimulus
  task automatic wait_credit();
    int waited;
    waited = 0;
    while (credits == 0) begin
      step();
      waited++;
      if (waited > 200)
        fail("no issue credit came back in 200 cycles");
    end
  endtask

  function automatic bit has_room(input int conn);
    logic [15:0] oldest;
    oldest = in_range(completion_next[conn], head[conn] - 16'd64, head[conn]) ? completion_next[conn] : head[conn];
    return (tail[conn] - head[conn]) < WINDOW && (tail[conn] - oldest) < DEPTH - 2 * WINDOW;
  endfunction

  // a record that breaks a rule goes with accept 0 and must be dropped
  task automatic send_record(input int conn, input logic [15:0] seq, input bit fence,
                             input logic [31:0] word, input bit accept);
    wait_credit();
    credits--;
    next_issue_valid = 1;
    next_issue_data = {word, fence, seq, conn[4:0]};
    sent_conn[sent_write % 16] = conn;
    sent_seq[sent_write % 16] = seq;
    sent_accept[sent_write % 16] = accept;
    sent_write++;
    records_sent++;
    if (accept) begin
      ring_word[entry(conn, seq)] = word;
      finished[entry(conn, seq)] = 0;
      accepted[entry(conn, seq)] = 0;
      if (fence) begin
        fence_pending[conn] = 1;
        fence_seq[conn] = seq;
      end
      tail[conn]++;
    end else begin
      issue_drops_expected++;
    end
  endtask

  task automatic issue(input int conn, input bit fence, input bit signaled);
    if (!has_room(conn))
      fail($sformatf("bench: conn %0d has no room for another record", conn));
    send_record(conn, tail[conn], fence, (random_word() & 32'hffff_fffe) | 32'(signaled), 1);
    step();
  endtask

  // done event in the next cycle
  function automatic void send_done(input int port, input int conn, input logic [15:0] seq, input bit drop);
    if (port == 0) begin
      next_done0_valid = 1;
      next_done0_data = {seq, conn[4:0]};
    end else begin
      next_done1_valid = 1;
      next_done1_data = {seq, conn[4:0]};
    end
    if (drop) begin
      done_drops_expected++;
    end else if (!finished[entry(conn, seq)]) begin
      if (!accepted[entry(conn, seq)] || !in_range(seq, head[conn], tail[conn])) begin
        $display("BENCH FAIL bench: done event for conn %0d seq %04h before its credit", conn, seq);
        $fatal(1, "done event before its credit");
      end
      finished[entry(conn, seq)] = 1;
      done_set_due[(cycle + 3) % 8] = 1;
      pool_remove(conn, seq);
    end
  endfunction

  task automatic done(input int port, input int conn, input logic [15:0] seq);
    send_done(port, conn, seq, 0);
    step();
  endtask

  task automatic wait_accepted(input int conn, input logic [15:0] seq);
    int waited;
    waited = 0;
    while (!accepted[entry(conn, seq)]) begin
      step();
      waited++;
      if (waited > 100)
        fail($sformatf("no credit for the record of conn %0d seq %04h in 100 cycles", conn, seq));
    end
  endtask

  task automatic finish_pool();
    int index;
    while (pool_count > 0) begin
      index = random_below(pool_count);
      send_done(0, pool_conn[index], pool_seq[index], 0);
      if (pool_count > 0) begin
        index = random_below(pool_count);
        send_done(1, pool_conn[index], pool_seq[index], 0);
      end
      step();
    end
  endtask

  // wait for no work and busy low
  task automatic settle(input int limit);
    int waited;
    cmpl_rate = 100;
    notice_rate = 100;
    waited = 0;
    step();
    while (slice_work || busy) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("the slice still has work after %0d cycles:%s", limit, work_left()));
    end
  endtask

  task automatic expect_idle(input int count, input string stretch);
    for (int index = 1; index <= count; index++) begin
      step();
      if (busy)
        fail($sformatf("busy is high in cycle %0d of %0d of %s", index, count, stretch));
      if (cmpl_valid || notice_valid || issue_credit || issue_drop || done_drop != 0)
        fail($sformatf("an output is active in cycle %0d of %0d of %s", index, count, stretch));
    end
  endtask

  task automatic expect_busy(input string cause);
    if (!busy)
      fail($sformatf("busy did not rise after %s", cause));
  endtask

  task automatic check_release(input int conn, input int from, input string what);
    int waited;
    waited = 0;
    while (fence_pending[conn]) begin
      step();
      waited++;
      if (waited > 50)
        fail($sformatf("no release for the fence of conn %0d (%s)", conn, what));
    end
    if (release_offer[conn] - from > RELEASE_BOUND)
      fail($sformatf("release for conn %0d offered %0d cycles after %s, bound %0d",
                     conn, release_offer[conn] - from, what, RELEASE_BOUND));
    if (release_offer[conn] - from > release_latency_max)
      release_latency_max = release_offer[conn] - from;
  endtask

  task automatic check_completion(input int conn, input logic [15:0] seq, input int from);
    int waited;
    waited = 0;
    while (!in_range(seq, head[conn] - 16'd64, completion_next[conn])) begin
      step();
      waited++;
      if (waited > 50)
        fail($sformatf("no completion for conn %0d seq %04h", conn, seq));
    end
    if (completion_offer[conn] - from > COMPLETION_BOUND)
      fail($sformatf("completion for conn %0d seq %04h offered %0d cycles after its done event, bound %0d",
                     conn, seq, completion_offer[conn] - from, COMPLETION_BOUND));
    if (completion_offer[conn] - from > completion_latency_max)
      completion_latency_max = completion_offer[conn] - from;
  endtask

  task automatic end_run();
    settle(400);
    expect_idle(64, "the final idle stretch");
    for (int conn = 0; conn < served; conn++) begin
      if (head[conn] != tail[conn])
        fail($sformatf("conn %0d ends with %0d entries without credit", conn, tail[conn] - head[conn]));
      if (fence_pending[conn])
        fail($sformatf("conn %0d ends with its fence %04h not released", conn, fence_seq[conn]));
      if (completion_next[conn] != head[conn])
        fail($sformatf("conn %0d ends with completion %04h not sent", conn, completion_next[conn]));
    end
    if (credits + credit_delayed != CREDITS)
      fail($sformatf("%0d of %0d issue credits came back", credits + credit_delayed, CREDITS));
    if (issue_drops_seen != issue_drops_expected || done_drops_seen != done_drops_expected)
      fail($sformatf("drops: issue %0d of %0d, done %0d of %0d", issue_drops_seen, issue_drops_expected,
                     done_drops_seen, done_drops_expected));
    $display("records %0d, completions %0d, notices %0d, credits %0d, releases %0d, drops %0d and %0d, cycles %0d",
             records_sent, completions_taken, notices_taken, entries_credited, releases_taken,
             issue_drops_total, done_drops_total, cycle);
    if (release_latency_max > 0 || completion_latency_max > 0)
      $display("release latency max %0d, completion latency max %0d", release_latency_max, completion_latency_max);
    $display("BENCH PASS");
    $finish;
  endtask

  // idle
  task automatic test_idle();
    expect_idle(400, "the idle stretch after reset");

    issue(3, 0, 1);
    step();
    expect_busy("an issue record");
    wait_accepted(3, 0);
    run_cycles(20);
    done(0, 3, 0);
    run_cycles(2);
    expect_busy("a done event");
    settle(100);
    expect_idle(300, "the idle stretch after one entry");

    // late head
    for (int index = 0; index < 4; index++)
      issue(7, 0, 1);
    wait_accepted(7, 3);
    done(0, 7, 1);
    done(1, 7, 2);
    done(0, 7, 3);
    settle(100);
    expect_idle(100, "the idle stretch behind an unfinished head");
    if (head[7] != 0)
      fail("conn 7 was credited behind its unfinished head");
    done(1, 7, 0);
    settle(100);
    if (head[7] != 4 || slot_count[7] != 1 || last_credit[7] != 4)
      fail($sformatf("conn 7 retired in %0d notice slots, expected one slot with credit 4", slot_count[7]));
    expect_idle(100, "the idle stretch after the late head");
  endtask

  // directed cases
  task automatic test_directed();
    int from;

    // latency of one entry
    issue(3, 0, 1);
    wait_accepted(3, 0);
    run_cycles(10);
    done(1, 3, 0);
    check_completion(3, 0, cycle);
    settle(100);

    // fence on a drained connection, released with no done event
    issue(4, 1, 1);
    check_release(4, cycle, "its transfer on a drained connection");
    settle(100);
    expect_idle(40, "the idle stretch behind a released fence");
    done(0, 4, 0);
    settle(100);

    // fence behind three entries, with two entries behind it
    issue(6, 0, 1);
    issue(6, 0, 0);
    issue(6, 0, 1);
    issue(6, 1, 1);
    issue(6, 0, 1);
    issue(6, 0, 0);
    wait_accepted(6, 5);
    send_done(0, 6, 4, 0);
    send_done(1, 6, 4, 0);
    step();
    done(0, 6, 5);
    settle(100);
    if (head[6] != 0)
      fail("conn 6 was credited behind its unfinished head");
    send_done(0, 6, 0, 0);
    send_done(1, 6, 1, 0);
    step();
    settle(100);
    done(1, 6, 2);
    from = cycle;
    check_release(6, from, "the done event ahead of the fence");
    settle(100);
    if (head[6] != 3)
      fail($sformatf("conn 6 was credited to %04h, expected 0003 with the fence not finished", head[6]));
    done(0, 6, 3);
    settle(100);

    // four connections in lock step, with done events in reverse order
    for (int round = 0; round < 6; round++)
      for (int conn = 20; conn < 24; conn++)
        issue(conn, 0, round % 2 == 0);
    wait_accepted(23, 5);
    for (int round = 5; round >= 0; round--)
      for (int conn = 20; conn < 24; conn += 2) begin
        send_done(0, conn, round[15:0], 0);
        send_done(1, conn + 1, round[15:0], 0);
        step();
      end
    settle(200);

    // drops
    send_record(10, 5, 0, 32'h0000_0011, 0);
    step();
    issue(10, 0, 1);
    send_record(29, 0, 0, 32'h0000_0021, 0);
    step();
    issue(11, 0, 0);
    issue(11, 1, 1);
    send_record(11, tail[11], 1, 32'h0000_0031, 0);
    step();
    issue(11, 0, 1);
    wait_accepted(11, 2);
    done(0, 10, 0);
    settle(100);
    send_done(0, 10, 0, 1);
    send_done(1, 10, 1, 1);
    step();
    send_done(1, 30, 0, 1);
    send_done(0, 31, 0, 1);
    step();
    settle(100);
    done(1, 11, 2);
    done(0, 11, 0);
    check_release(11, cycle, "the done event ahead of the fence");
    done(1, 11, 1);
    settle(100);

    // a full window, a 33rd record dropped, done events in reverse order
    for (int index = 0; index < WINDOW; index++)
      issue(12, 0, index % 3 != 1);
    send_record(12, tail[12], 0, 32'h0000_0041, 0);
    step();
    wait_accepted(12, 31);
    settle(100);
    for (int index = WINDOW - 1; index >= 0; index--)
      done(index % 2, 12, index[15:0]);
    settle(200);
    issue(12, 0, 1);
    wait_accepted(12, 32);
    done(0, 12, 32);
    settle(100);

    // completions held, then notices held
    cmpl_rate = 0;
    for (int round = 0; round < 6; round++)
      for (int conn = 14; conn < 20; conn++)
        issue(conn, 0, 1);
    wait_accepted(19, 5);
    finish_pool();
    cmpl_rate = 0;
    run_cycles(120);
    settle(300);
    notice_rate = 0;
    for (int round = 0; round < 6; round++)
      for (int conn = 14; conn < 20; conn++)
        issue(conn, round == 3, 1);
    wait_accepted(19, 11);
    finish_pool();
    notice_rate = 0;
    run_cycles(120);
    settle(300);

    // reset in the middle of traffic
    cmpl_rate = 0;
    notice_rate = 0;
    for (int conn = 0; conn < 6; conn++) begin
      issue(conn, 0, 1);
      issue(conn, conn == 2, 1);
    end
    wait_accepted(5, 1);
    for (int conn = 0; conn < 6; conn++)
      done(conn % 2, conn, 16'd0);
    reset_slice();
    cmpl_rate = 100;
    notice_rate = 100;
    expect_idle(60, "the idle stretch after a reset in traffic");
    issue(2, 0, 1);
    wait_accepted(2, 0);
    done(0, 2, 0);
    check_completion(2, 0, cycle);
    settle(100);

    // a fence on every drained connection
    for (int conn = 0; conn < CONNS; conn++) begin
      issue(conn, 1, 1);
      check_release(conn, cycle, "its transfer on a drained connection");
      done(conn % 2, conn, tail[conn] - 16'd1);
      settle(100);
    end
  endtask

  // random traffic
  task automatic test_traffic();
    int first;
    int count;
    int issue_rate;
    int done_rate;
    int conn;
    int index;
    logic [15:0] seq;
    for (int phase = 0; phase < 12; phase++) begin
      case (phase % 4)
        0: begin first = 0; count = CONNS; end
        1: begin first = random_below(CONNS); count = 1; end
        2: begin first = random_below(CONNS - 4); count = 4; end
        default: begin first = 0; count = CONNS; end
      endcase
      issue_rate = 30 + random_below(71);
      done_rate = 30 + random_below(50);
      cmpl_rate = (phase % 3 == 2) ? random_below(30) : 40 + random_below(61);
      notice_rate = (phase % 4 == 3) ? random_below(30) : 40 + random_below(61);
      for (int tick = 0; tick < 240; tick++) begin
        if (credits > 0 && chance(issue_rate)) begin
          conn = first + random_below(count);
          if (has_room(conn))
            send_record(conn, tail[conn], !fence_pending[conn] && chance(6),
                        (random_word() & 32'hffff_fffe) | (chance(60) ? 1 : 0), 1);
        end
        if (pool_count > 0 && chance(done_rate)) begin
          index = random_below(pool_count);
          conn = pool_conn[index];
          seq = pool_seq[index];
          send_done(0, conn, seq, 0);
          if (chance(8))
            send_done(1, conn, seq, 0);
        end
        if (pool_count > 0 && !next_done1_valid && chance(done_rate)) begin
          index = random_below(pool_count);
          send_done(1, pool_conn[index], pool_seq[index], 0);
        end
        step();
      end
      if (phase % 4 == 1) begin
        finish_pool();
        settle(400);
        expect_idle(32, "a pause in the traffic");
      end
    end
    finish_pool();
  endtask

  // sustained traffic over every connection, with every grant given
  task automatic test_workload();
    int conn;
    int index;
    int window_start;
    cmpl_rate = 100;
    notice_rate = 100;
    window_start = 0;
    for (int tick = 0; tick < 3000; tick++) begin
      if (tick == 1000)
        window_start = records_sent;
      if (credits > 0) begin
        conn = random_below(CONNS);
        if (has_room(conn))
          send_record(conn, tail[conn], 0, (random_word() & 32'hffff_fffe) | (chance(75) ? 1 : 0), 1);
      end
      if (pool_count > 0) begin
        index = random_below(pool_count);
        send_done(0, pool_conn[index], pool_seq[index], 0);
      end
      if (pool_count > 0) begin
        index = random_below(pool_count);
        send_done(1, pool_conn[index], pool_seq[index], 0);
      end
      step();
    end
    $display("FIGURE issue_per_kcycle %0d", (records_sent - window_start) / 2);
    finish_pool();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    sample_delay = period / 4.0;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    model_clear();
    reset_slice();
    case (test_name)
      "idle": test_idle();
      "directed": test_directed();
      "traffic": test_traffic();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
