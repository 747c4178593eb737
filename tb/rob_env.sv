`timescale 1ns/1ps

import rob_ref_pkg::*;

class rob_env;

  localparam int RESET_ACT = 16;
  localparam int WAKE_LIMIT = 12;
  localparam int RING_RESET_ACT = 4;
  localparam real RING_PERIOD = 5.0;
  localparam int WHEEL = 4096;
  localparam int RING_TIMEOUT = 40;
  localparam int RING_LATENCY = 4;
  localparam int CORE_LATENCY = 16;
  localparam int DROP_LATENCY = 16;
  localparam int FENCE_BOUND = 9;
  localparam int CMPL_BOUND = 11;

  localparam int PHASE_RUN = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_WAKE = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_BURSTS = 4;

  localparam int PORT_NONE = 0;
  localparam int PORT_RETIRE = 1;
  localparam int PORT_CMPL = 2;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_SPREAD = 1;
  localparam int TRAFFIC_LOCKSTEP = 2;
  localparam int TRAFFIC_GROUPED = 3;
  localparam int TRAFFIC_RANDOM = 4;

  // run settings
  string test_name;
  int seed;
  real clk_period;
  real reset_min_ns;

  virtual rob_bus bus;

  rob_ref model;

  // core side state
  longint cycle;
  int core_phase;
  bit judge_core;
  bit reset_acted;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  realtime rst_fall_time;
  realtime core_run_time;
  event stepped;
  bit stir;

  // random numbers
  longint unsigned rng_state;

  function int unsigned rng();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function int urange(int low, int high);
    return low + int'(rng() % unsigned'(high - low + 1));
  endfunction

  function bit chance(int per_mille);
    return urange(0, 999) < per_mille;
  endfunction

  // failure and counts
  bit failed;
  int checks_stable;
  int checks_reset;
  int checks_register;
  int checks_forward;
  int checks_latency;
  int checks_rate;
  int checks_fairness;
  int issue_transfers;
  int cmpl_transfers;
  int notices_seen;
  int log_port;
  int turn_log[$];
  int dones_sent;
  int range_records;
  int range_dones;
  int offers_held;

  function void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
      $error("%s", message);
      $finish;
    end
  endfunction

  function void model_fail();
    fail($sformatf("model: %s", model.error));
  endfunction

  // clocks
  function real read_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    return period;
  endfunction

  // connections served, from CONFIG
  int conns_total;
  int conns;

  function int conn_of(int slice, int local_conn);
    return SLICES * local_conn + slice;
  endfunction

  function int any_local();
    return urange(0, conns - 1);
  endfunction

  function int any_conn();
    return urange(0, conns_total - 1);
  endfunction

  // a connection number of the slice at or above conns_total
  function int out_of_range(int slice);
    return conn_of(slice, urange(conns, SLICE_CONNS_MAX - 1));
  endfunction

  // issue side
  typedef struct {
    int id;
    int conn;
    bit fence;
    bit signaled;
    bit [2:0] kind;
    bit [11:0] wqe;
    bit [15:0] length;
    bit [22:0] reserved;
    bit seq_given;
    bit [15:0] seq;
    int done_delay;
    int early_delay;
    bit force_send;
    bit behind_fence;
    bit done_same_cycle;
    bit group_last;
    int expect_result;
  } issue_req_t;

  issue_req_t issue_q[$];
  issue_req_t offer;
  bit offer_valid;
  bit [79:0] offer_data;
  int next_req_id;
  int issue_result[int];
  longint issue_cycle_of[int];
  bit [15:0] issue_seq_of[int];
  int traffic_mode;
  bit traffic_pause;
  longint last_input_cycle;

  // done side
  typedef struct {
    int conn;
    bit [15:0] seq;
    int port;
    bit counted;
    bit early;
    bit backup;
  } done_event_t;

  done_event_t wheel[WHEEL][$];
  done_event_t due_q[$];
  int wheel_count;
  int next_port;
  bit wake_done_valid;
  done_event_t wake_done;

  // east side
  int ready_mode;
  int ready_per_mille;
  int ready_run;
  bit ready_level;
  bit cmpl_held;
  bit [63:0] cmpl_held_data;
  longint cmpl_seen_cycle[CONN_SPACE];
  bit [15:0] cmpl_seen_seq[CONN_SPACE];
  longint release_seen_cycle[CONN_SPACE];

  // traffic generator settings
  int gen_rr;
  int gen_slice;
  int gen_next_slice;
  int gen_next_mode;
  bit group_open[CONN_SPACE];
  int tr_conns[$];
  int tr_p_issue;
  int tr_p_fence;
  int tr_p_signaled;
  int tr_p_behind_fence;
  int tr_p_badseq;
  int tr_delay_min;
  int tr_delay_spread;
  int tr_p_dup;
  int tr_p_dup_same;
  int tr_p_stale;
  int tr_p_early;
  int tr_p_early_done;
  int tr_p_range;

  function issue_req_t make_req(int conn, bit fence = 0, bit signaled = 1, int done_delay = -1);
    issue_req_t r;
    r.id = next_req_id++;
    r.conn = conn;
    r.fence = fence;
    r.signaled = signaled;
    r.kind = 3'(rng());
    r.wqe = 12'(rng());
    r.length = 16'(rng());
    r.reserved = 23'(rng());
    r.seq_given = 0;
    r.seq = 0;
    r.done_delay = done_delay;
    r.early_delay = -1;
    r.force_send = 0;
    r.behind_fence = 0;
    r.done_same_cycle = 0;
    r.group_last = 0;
    r.expect_result = -1;
    return r;
  endfunction

  function bit [79:0] pack_issue(issue_req_t r, bit [15:0] seq);
    bit [79:0] d;
    d[7:0] = 8'(r.conn);
    d[23:8] = seq;
    d[24] = r.fence;
    d[25] = r.signaled;
    d[28:26] = r.kind;
    d[40:29] = r.wqe;
    d[56:41] = r.length;
    d[79:57] = r.reserved;
    return d;
  endfunction

  // a record may leave only within the credits received and never after a pending fence
  function bit may_send(issue_req_t r);
    if (r.force_send)
      return 1;
    if (model.outstanding(r.conn) >= WINDOW)
      return 0;
    if (model.fence_pending[r.conn] && (r.fence || !r.behind_fence))
      return 0;
    return 1;
  endfunction

  function void schedule_done(int conn, bit [15:0] seq, longint at, int port = -1, bit counted = 0,
                             bit early = 0, bit backup = 0);
    done_event_t e;
    if (at <= cycle)
      at = cycle + 1;
    if (at - cycle >= WHEEL) begin
      fail("bench: done event scheduled too far ahead");
      return;
    end
    e.conn = conn;
    e.seq = seq;
    e.port = port;
    e.counted = counted;
    e.early = early;
    e.backup = backup;
    wheel[at % WHEEL].push_back(e);
    wheel_count++;
  endfunction

  // done for an entry at the earliest legal cycle
  function void done_settled(int conn, bit [15:0] seq, int port = -1);
    schedule_done(conn, seq, model.entry_issued_at(conn, seq) + DONE_SETTLE, port);
  endfunction

  function void clear_done_events();
    for (int i = 0; i < WHEEL; i++)
      wheel[i].delete();
    due_q.delete();
    wheel_count = 0;
  endfunction

  // traffic generators

  // a new mode waits until the round of connections is complete
  function bit gen_switch();
    if (gen_rr != 0 || (gen_next_mode == traffic_mode && gen_next_slice == gen_slice))
      return 0;
    traffic_mode = gen_next_mode;
    gen_slice = gen_next_slice;
    return 1;
  endfunction

  function bit gen_spread(output issue_req_t r);
    if (gen_switch())
      return 0;
    r = make_req(gen_rr, 0, 1, DONE_SETTLE);
    gen_rr = (gen_rr + 1) % conns_total;
    return 1;
  endfunction

  function bit gen_lockstep(output issue_req_t r, input bit grouped);
    int conn;
    bit [15:0] seq;
    if (gen_switch())
      return 0;
    conn = conn_of(gen_slice, gen_rr);
    seq = model.tail[conn];
    if (!grouped) begin
      r = make_req(conn, 0, 1, DONE_SETTLE);
    end else begin
      // one signaled entry in eight, and the first done of each group arrives last
      r = make_req(conn, 0, seq[2:0] == 3'd7, seq[2:0] == 3'd0 ? -1 : DONE_SETTLE);
      r.group_last = seq[2:0] == 3'd7 && group_open[conn];
      if (seq[2:0] == 3'd0)
        group_open[conn] = 1;
    end
    gen_rr = (gen_rr + 1) % conns;
    return 1;
  endfunction

  function bit gen_random(output issue_req_t r);
    int conn;
    bit fence;
    if (tr_conns.size() == 0 || !chance(tr_p_issue))
      return 0;
    conn = tr_conns[urange(0, tr_conns.size() - 1)];
    // a number above the slice's last connection, with seq 0 or the tail of a
    // connection of the same slice
    if (tr_p_range > 0 && chance(tr_p_range)) begin
      r = make_req(out_of_range(conn % SLICES), chance(300), chance(500), -1);
      r.seq_given = 1;
      r.seq = chance(500) ? 16'd0 : model.tail[conn];
      r.force_send = 1;
      r.expect_result = 0;
      return 1;
    end
    if (chance(tr_p_badseq)) begin
      r = make_req(conn, chance(100), chance(500), -1);
      r.seq_given = 1;
      r.seq = chance(500) ? model.tail[conn] + 16'(urange(1, 40)) : model.tail[conn] - 16'(urange(1, 40));
      r.force_send = 1;
      r.expect_result = 0;
      return 1;
    end
    if (model.outstanding(conn) >= WINDOW)
      return 0;
    fence = chance(tr_p_fence);
    if (model.fence_pending[conn] && (fence || !chance(tr_p_behind_fence)))
      return 0;
    r = make_req(conn, fence, chance(tr_p_signaled), tr_delay_min + urange(0, tr_delay_spread));
    r.behind_fence = 1;
    if (chance(tr_p_early_done)) begin
      r.done_delay = -1;
      r.early_delay = chance(500) ? urange(1, 4) : urange(5, 40);
    end
    return 1;
  endfunction

  function bit gen_next(output issue_req_t r);
    case (traffic_mode)
      TRAFFIC_SPREAD: return gen_spread(r);
      TRAFFIC_LOCKSTEP: return gen_lockstep(r, 0);
      TRAFFIC_GROUPED: return gen_lockstep(r, 1);
      TRAFFIC_RANDOM: return gen_random(r);
      default: begin
        traffic_mode = gen_next_mode;
        return 0;
      end
    endcase
  endfunction

  // stale, early and duplicate events of the random traffic, sent at once or not at all
  function bit gen_extra_done(output done_event_t e);
    int conn;
    if (traffic_mode != TRAFFIC_RANDOM || traffic_pause || tr_conns.size() == 0)
      return 0;
    conn = tr_conns[urange(0, tr_conns.size() - 1)];
    e.conn = conn;
    e.port = -1;
    e.counted = 0;
    e.early = 0;
    e.backup = 0;
    if (tr_p_range > 0 && chance(tr_p_range)) begin
      e.conn = out_of_range(conn % SLICES);
      e.seq = chance(300) ? 16'(urange(0, 3)) : model.head[conn] + 16'(urange(0, 3));
      return 1;
    end
    if (chance(tr_p_stale)) begin
      e.seq = model.head[conn] - 16'(urange(1, 60));
      return 1;
    end
    if (chance(tr_p_early)) begin
      e.seq = model.tail[conn] + 16'(urange(0, 6));
      return 1;
    end
    if (chance(tr_p_dup) && model.outstanding(conn) > 0) begin
      e.seq = model.head[conn] + 16'(urange(0, model.outstanding(conn) - 1));
      return model.entry_finished(conn, e.seq);
    end
    return 0;
  endfunction

  function bit ready_policy();
    case (ready_mode)
      READY_LOW: return 0;
      READY_TOGGLE: return !ready_level;
      READY_RANDOM: return chance(ready_per_mille);
      READY_BURSTS: begin
        if (ready_run <= 0) begin
          ready_run = chance(300) ? urange(20, 300) : urange(1, 12);
          return !ready_level;
        end
        ready_run--;
        return ready_level;
      end
      default: return 1;
    endcase
  endfunction

  // one step per clk cycle at the falling edge samples the outputs of the
  // cycle and then drives the inputs for the next rising edge
  task core_step();
    logic ir;
    logic cv;
    logic rv;
    logic [63:0] cd;
    logic [31:0] rd;
    bit judge;
    bit ready_now;
    bit transfer;
    bit [1:0] port_used;
    done_event_t port_event[2];
    done_event_t e;
    issue_req_t r;

    cycle++;
    if (stir) begin
      bus.issue_valid = rng() % 2;
      bus.issue_data = {rng(), rng(), 16'(rng())};
      bus.done0_valid = rng() % 2;
      bus.done1_valid = rng() % 2;
      bus.done0_data = 24'(rng());
      bus.done1_data = 24'(rng());
      bus.cmpl_ready = rng() % 2;
      -> stepped;
      return;
    end
    ir = bus.issue_ready;
    cv = bus.cmpl_valid;
    cd = bus.cmpl_data;
    rv = bus.retire_valid;
    rd = bus.retire_data;

    // reset sequencing
    if (core_phase == PHASE_RESET && !reset_acted && cycle - reset_fall_cycle >= RESET_ACT) begin
      reset_acted = 1;
      model.core_reset();
      cmpl_held = 0;
    end
    if (core_phase != PHASE_RUN && reset_acted) begin
      if ((core_phase == PHASE_RESET && ir) || cv || rv)
        fail($sformatf("outputs not quiet during core reset: issue_ready %b cmpl_valid %b retire_valid %b",
                       ir, cv, rv));
      checks_reset++;
    end
    if (core_phase == PHASE_WAKE) begin
      if (ir) begin
        if (cycle - reset_rise_cycle > WAKE_LIMIT)
          fail($sformatf("issue_ready rose %0d cycles after rst_n", cycle - reset_rise_cycle));
        core_phase = PHASE_RUN;
        judge_core = 1;
        model.core_running();
        core_run_time = $realtime;
        checks_reset++;
      end else if (cycle - reset_rise_cycle > WAKE_LIMIT) begin
        fail("issue_ready did not rise after the core reset");
      end
    end

    judge = judge_core && (core_phase == PHASE_RUN || (core_phase == PHASE_RESET && !reset_acted));

    if (judge) begin
      if ($isunknown({ir, cv, rv}) || (cv && $isunknown(cd)) || (rv && $isunknown(rd)))
        fail("unknown value on a traffic output");

      // retire port
      if (rv) begin
        notices_seen++;
        if (log_port == PORT_RETIRE)
          turn_log.push_back(int'(rd[3:1]));
        if (!model.notice(rd))
          model_fail();
        for (int i = 0; i < 2; i++)
          if (rd[13 * i] && rd[13 * i + 12])
            release_seen_cycle[rd[13 * i + 1 +: 8]] = cycle;
      end

      // completion port
      if (cmpl_held) begin
        if (!cv || cd != cmpl_held_data)
          fail($sformatf("completion changed while held: %h -> valid %b %h", cmpl_held_data, cv, cd));
        checks_stable++;
      end else if (cv) begin
        cmpl_seen_cycle[cd[7:0]] = cycle;
        cmpl_seen_seq[cd[7:0]] = cd[23:8];
      end
    end

    ready_now = judge ? ready_policy() : 1;
    ready_level = ready_now;
    bus.cmpl_ready = ready_now;
    if (judge && cv && ready_now) begin
      cmpl_transfers++;
      if (log_port == PORT_CMPL)
        turn_log.push_back(int'(cd[2:0]));
      if (!model.completion(cd))
        model_fail();
    end
    cmpl_held = judge && cv && !ready_now;
    cmpl_held_data = cd;

    // issue offer
    if (core_phase == PHASE_RESET) begin
      offer_valid = 0;
    end else if (!offer_valid) begin
      if (issue_q.size() > 0) begin
        if (may_send(issue_q[0])) begin
          r = issue_q.pop_front();
          offer = r;
          offer_data = pack_issue(r, r.seq_given ? r.seq : model.tail[r.conn]);
          offer_valid = 1;
        end
      end else if (!traffic_pause && core_phase == PHASE_RUN && gen_next(r) && may_send(r)) begin
        offer = r;
        offer_data = pack_issue(r, r.seq_given ? r.seq : model.tail[r.conn]);
        offer_valid = 1;
      end
    end
    bus.issue_valid = offer_valid;
    bus.issue_data = offer_valid ? offer_data : {rng(), rng(), 16'(rng())};
    transfer = offer_valid && ir && core_phase == PHASE_RUN;
    if (offer_valid && !ir && judge)
      offers_held++;

    // done events
    port_used = 0;
    while (wheel[cycle % WHEEL].size() > 0) begin
      e = wheel[cycle % WHEEL].pop_front();
      wheel_count--;
      // the settled copy behind an early event goes out only while its entry is open
      if (e.backup && (!model.in_window(e.conn, e.seq) || model.entry_finished(e.conn, e.seq)))
        continue;
      if (e.port >= 0) begin
        if (port_used[e.port])
          fail("bench: two done events for one port in one cycle");
        port_used[e.port] = 1;
        port_event[e.port] = e;
      end else begin
        due_q.push_back(e);
      end
    end
    if (wake_done_valid && core_phase == PHASE_RUN) begin
      wake_done_valid = 0;
      for (int p = 0; p < 2; p++)
        if (!port_used[p]) begin
          port_used[p] = 1;
          port_event[p] = wake_done;
          break;
        end
    end
    if (transfer && offer.done_same_cycle) begin
      e.conn = offer.conn;
      e.seq = offer_data[23:8];
      e.port = -1;
      e.counted = 0;
      e.early = 0;
      e.backup = 0;
      for (int p = 0; p < 2; p++)
        if (!port_used[p]) begin
          port_used[p] = 1;
          port_event[p] = e;
          break;
        end
    end
    if (port_used != 2'b11 && gen_extra_done(e)) begin
      int p = port_used == 2'b00 ? urange(0, 1) : int'(port_used[0]);
      port_used[p] = 1;
      port_event[p] = e;
    end
    while (port_used != 2'b11 && due_q.size() > 0) begin
      int p;
      e = due_q.pop_front();
      if (traffic_mode == TRAFFIC_RANDOM)
        next_port = urange(0, 1);
      p = !port_used[next_port] ? next_port : 1 - next_port;
      port_used[p] = 1;
      port_event[p] = e;
      next_port = 1 - next_port;
      // same event on the other port in the same cycle
      if (!port_used[1 - p] && traffic_mode == TRAFFIC_RANDOM && chance(tr_p_dup_same)) begin
        port_used[1 - p] = 1;
        port_event[1 - p] = e;
      end
    end
    bus.done0_valid = port_used[0];
    bus.done0_data = port_used[0] ? {port_event[0].seq, 8'(port_event[0].conn)} : 24'(rng());
    bus.done1_valid = port_used[1];
    bus.done1_data = port_used[1] ? {port_event[1].seq, 8'(port_event[1].conn)} : 24'(rng());
    for (int p = 0; p < 2; p++)
      if (port_used[p]) begin
        dones_sent++;
        if (port_event[p].conn >= conns_total)
          range_dones++;
        last_input_cycle = cycle;
        if (model.done({port_event[p].seq, 8'(port_event[p].conn)}, cycle, port_event[p].counted,
                       port_event[p].early) == DONE_UNDECIDED)
          model_fail();
      end

    // issue transfer, after the done events of the same cycle
    if (transfer) begin
      issue_result_e result;
      bit [15:0] seq = offer_data[23:8];
      result = model.issue(offer_data, cycle);
      if (result == ISSUE_UNDECIDED)
        model_fail();
      if (offer.expect_result >= 0 && int'(result) != offer.expect_result)
        fail($sformatf("bench: record conn %0d seq %0d expected %s", offer.conn, seq,
                       offer.expect_result ? "accepted" : "dropped"));
      issue_result[offer.id] = int'(result);
      issue_cycle_of[offer.id] = cycle;
      issue_seq_of[offer.id] = seq;
      if (result == ISSUE_ACCEPTED && offer.done_delay >= 0)
        schedule_done(offer.conn, seq, cycle + offer.done_delay);
      if (result == ISSUE_ACCEPTED && offer.early_delay >= 0) begin
        schedule_done(offer.conn, seq, cycle + offer.early_delay, -1, 0, 1);
        schedule_done(offer.conn, seq, cycle + DONE_SETTLE, -1, 0, 0, 1);
      end
      if (result == ISSUE_ACCEPTED && offer.group_last) begin
        schedule_done(offer.conn, seq - 16'd7, cycle + offer.done_delay + 1);
        group_open[offer.conn] = 0;
      end
      issue_transfers++;
      if (offer.conn >= conns_total)
        range_records++;
      last_input_cycle = cycle;
      offer_valid = 0;
    end

    -> stepped;
  endtask

  // core helpers
  task wait_cycles(int n);
    repeat (n) @(stepped);
  endtask

  task wait_until_cycle(longint c);
    while (cycle < c)
      @(stepped);
  endtask

  task issue_wait(issue_req_t r, output int result, output bit [15:0] seq, output longint at);
    longint limit = cycle + 2000;
    issue_q.push_back(r);
    while (!issue_result.exists(r.id)) begin
      if (cycle > limit)
        fail($sformatf("record for conn %0d never taken", r.conn));
      @(stepped);
    end
    result = issue_result[r.id];
    seq = issue_seq_of[r.id];
    at = issue_cycle_of[r.id];
  endtask

  task issue_one(int conn, bit fence = 0, bit signaled = 1, int done_delay = -1, int expect_result = 1);
    int result;
    bit [15:0] seq;
    longint at;
    issue_req_t r = make_req(conn, fence, signaled, done_delay);
    r.expect_result = expect_result;
    issue_wait(r, result, seq, at);
  endtask

  task issue_drain_queue();
    longint limit = cycle + 20000;
    while (issue_q.size() > 0 || offer_valid) begin
      if (cycle > limit)
        fail("issue queue does not drain");
      @(stepped);
    end
  endtask

  task wait_conn_idle(int conn, int limit = 2000);
    longint stop = cycle + limit;
    while (!model.connection_idle(conn)) begin
      if (cycle > stop)
        fail($sformatf("conn %0d does not drain (head %0d tail %0d owed %0d)", conn, model.head[conn],
                       model.tail[conn], model.owed[conn].size()));
      @(stepped);
    end
  endtask

  // stop new traffic, finish every entry and wait until everything has left
  task drain(int limit = 6000);
    longint stop;
    traffic_pause = 1;
    issue_drain_queue();
    stop = cycle + limit;
    while (wheel_count > 0 || due_q.size() > 0) begin
      if (cycle > stop)
        fail("done events do not drain");
      @(stepped);
    end
    for (int c = 0; c < conns_total; c++)
      for (bit [15:0] s = model.head[c]; s != model.tail[c]; s++)
        if (!model.entry_finished(c, s))
          done_settled(c, s);
    while (!model.all_idle() || wheel_count > 0 || due_q.size() > 0) begin
      if (cycle > stop) begin
        void'(model.check_drained());
        fail($sformatf("traffic does not drain: %s", model.error));
      end
      @(stepped);
    end
    wait_cycles(60);
    if (!model.check_drained())
      model_fail();
  endtask

  task wait_quiet(int idle = 24);
    longint stop = cycle + 8000;
    while (issue_q.size() > 0 || offer_valid || wheel_count > 0 || due_q.size() > 0
           || cycle - last_input_cycle < idle) begin
      if (cycle > stop)
        fail("inputs never go quiet");
      @(stepped);
    end
  endtask

  // ring side
  int ring_phase;
  bit judge_ring;
  longint rcycle;
  longint ring_fall_cycle;
  longint ring_rise_cycle;
  event ring_stepped;
  bit [15:0] ring_tx[$];
  bit ring_tx_in_reset;
  longint ring_header_cycle;
  longint ring_last_cycle;
  int rx_state;
  bit [15:0] rx_header;
  longint rx_start;

  typedef struct {
    bit [15:0] header;
    bit [15:0] data;
    longint start;
  } frame_t;

  frame_t rx_q[$];
  int ring_latency_max[2];
  int sweep_outcome[4];

  task ring_step();
    logic os;
    logic [15:0] od;
    bit allow_cut;

    rcycle++;
    if (stir) begin
      bus.ring_in_strobe = rng() % 2;
      bus.ring_in_data = 16'(rng());
      -> ring_stepped;
      return;
    end
    os = bus.ring_out_strobe;
    od = bus.ring_out_data;

    if (ring_phase == PHASE_RESET && rcycle - ring_fall_cycle >= RING_RESET_ACT) begin
      if (os || od != 0)
        fail($sformatf("ring_out not idle during ring reset: %b %h", os, od));
      checks_reset++;
    end

    allow_cut = ring_phase == PHASE_RESET || rcycle - ring_rise_cycle <= 2;
    if (judge_ring && !(ring_phase == PHASE_RESET && rcycle - ring_fall_cycle >= RING_RESET_ACT)) begin
      if ($isunknown({os, od}))
        fail("unknown value on ring_out");
      if (os) begin
        if (rx_state == 0) begin
          rx_header = od;
          rx_start = rcycle;
          rx_state = 1;
        end else begin
          frame_t f;
          f.header = rx_header;
          f.data = od;
          f.start = rx_start;
          rx_q.push_back(f);
          rx_state = 0;
        end
      end else begin
        if (od != 0)
          fail($sformatf("ring_out_data %h between frames", od));
        if (rx_state == 1 && !allow_cut)
          fail($sformatf("ring frame cut after header %h", rx_header));
        rx_state = 0;
      end
    end else begin
      rx_state = 0;
    end

    if (ring_tx.size() > 0 && (ring_phase == PHASE_RUN || ring_tx_in_reset)) begin
      if (ring_tx.size() == 2)
        ring_header_cycle = rcycle;
      bus.ring_in_strobe = 1;
      bus.ring_in_data = ring_tx.pop_front();
      if (ring_tx.size() == 0)
        ring_last_cycle = rcycle;
    end else begin
      ring_tx.delete();
      bus.ring_in_strobe = 0;
      bus.ring_in_data = 16'(rng());
    end

    -> ring_stepped;
  endtask

  task ring_cycles(int n);
    repeat (n) @(ring_stepped);
  endtask

  function bit [15:0] request_header(bit write, bit [7:0] address, bit [3:0] node = 0);
    return {1'b0, write, 2'b00, node, address};
  endfunction

  // start a frame at the next ring step
  task ring_send(bit [15:0] header, bit [15:0] data);
    while (ring_tx.size() > 0)
      @(ring_stepped);
    ring_tx.push_back(header);
    ring_tx.push_back(data);
    @(ring_stepped);
    @(ring_stepped);
  endtask

  task ring_expect_none();
    if (rx_q.size() > 0)
      fail($sformatf("unexpected ring frame %h %h", rx_q[0].header, rx_q[0].data));
  endtask

  // wait for the response to a request, answered is 0 after the timeout
  task ring_response(output frame_t f, output bit answered, input int timeout = RING_TIMEOUT);
    longint stop = rcycle + timeout;
    answered = 0;
    while (rx_q.size() == 0 && rcycle < stop)
      @(ring_stepped);
    if (rx_q.size() > 0) begin
      f = rx_q.pop_front();
      answered = 1;
    end
  endtask

  // core reset state that a register request meets (0 running, 1 in reset, 2 either)
  function int core_state_at(realtime request_time);
    if (!bus.rst_n && rst_fall_time <= request_time - 4 * RING_PERIOD - 1.0)
      return 1;
    if (bus.rst_n && core_phase == PHASE_RUN && core_run_time <= request_time - 4 * RING_PERIOD
        && rst_fall_time < core_run_time)
      return 0;
    return 2;
  endfunction

  // one register access at node 0, checked against the register map
  task reg_access(input bit write, input bit [7:0] address, input bit [15:0] wdata,
                  output int status, output bit [15:0] rdata, input bit check_value = 1);
    frame_t f;
    bit answered;
    realtime request_time;
    int state;
    int expected;
    int latency;
    bit [15:0] low;
    bit [15:0] high;

    ring_expect_none();
    ring_send(request_header(write, address), wdata);
    request_time = $realtime;
    ring_response(f, answered);
    if (!answered)
      fail($sformatf("no response to %s of register %h", write ? "write" : "read", address));
    status = f.header[13:12];
    rdata = f.data;
    checks_register++;
    if (f.header[15] != 1 || f.header[14] != write || f.header[11:8] != 0 || f.header[7:0] != address)
      fail($sformatf("response header %h to request %h", f.header, request_header(write, address)));
    latency = int'(f.start - ring_last_cycle);
    state = model.core_register(address) ? core_state_at(request_time) : 0;
    if (latency > (model.core_register(address) ? CORE_LATENCY : RING_LATENCY))
      fail($sformatf("response to register %h after %0d ring cycles", address, latency));
    if (state == 0) begin
      if (model.core_register(address) && latency > ring_latency_max[1])
        ring_latency_max[1] = latency;
      if (!model.core_register(address) && latency > ring_latency_max[0])
        ring_latency_max[0] = latency;
    end

    if (state == 1 && model.mapped(address))
      expected = STATUS_IN_RESET;
    else if (write)
      expected = model.write_status(address);
    else
      expected = model.read_status(address, low, high);
    if (state == 2 && model.core_register(address)) begin
      if (status != STATUS_DONE && status != STATUS_IN_RESET)
        fail($sformatf("status %0d for register %h around a core reset", status, address));
    end else if (status != expected) begin
      fail($sformatf("status %0d for %s of register %h, expected %0d", status, write ? "write" : "read",
                     address, expected));
    end

    if (status != STATUS_DONE || write) begin
      if (rdata != 0)
        fail($sformatf("data %h in a response with status %0d to register %h", rdata, status, address));
    end else if (state != 2 && check_value) begin
      if (rdata < low || rdata > high)
        fail($sformatf("register %h read %h, expected %h..%h", address, rdata, low, high));
    end
    if (write && status == STATUS_DONE && state != 2)
      model.write_done(address, wdata);
  endtask

  task reg_read_check(bit [7:0] address, output bit [15:0] value);
    int status;
    reg_access(0, address, 0, status, value);
  endtask

  task reg_write_check(bit [7:0] address, bit [15:0] value);
    int status;
    bit [15:0] rdata;
    reg_access(1, address, value, status, rdata);
  endtask

  // counters at a quiet point
  task check_counters(bit exact = 0);
    bit [15:0] value;
    wait_quiet();
    if (exact && model.done_drops_lo != model.done_drops_hi)
      fail("bench: done drop count is not exact here");
    reg_read_check(REG_DONE_DROPS, value);
    model.done_drops_seen(value);
    reg_read_check(REG_ISSUE_DROPS, value);
    $display("counters: DONE_DROPS %0d ISSUE_DROPS %0d", model.done_drops_lo, model.issue_drops);
  endtask

  // connections served, as CONFIG reports them
  task learn_connections();
    bit [15:0] value;
    reg_read_check(REG_CONFIG, value);
    if (!model.set_connections(value))
      model_fail();
    conns_total = model.conns_total;
    conns = conns_total / SLICES;
    $display("connections: %0d, %0d per slice", conns_total, conns);
  endtask

  task check_all_registers();
    bit [15:0] value;
    reg_read_check(REG_ID, value);
    reg_read_check(REG_CONFIG, value);
    reg_read_check(REG_CLOCK_FORCE, value);
    reg_read_check(REG_DONE_DROPS, value);
    reg_read_check(REG_ISSUE_DROPS, value);
  endtask

  // resets
  task core_reset_fall();
    bus.rst_n = 0;
    core_phase = PHASE_RESET;
    reset_fall_cycle = cycle;
    reset_acted = 0;
    rst_fall_time = $realtime;
    model.in_reset = 1;
    clear_done_events();
    issue_q.delete();
    wake_done_valid = 0;
  endtask

  task core_reset_rise();
    if (!reset_acted)
      fail("bench: core reset released before it was judged");
    bus.rst_n = 1;
    core_phase = PHASE_WAKE;
    reset_rise_cycle = cycle;
  endtask

  task wait_core_running();
    longint stop = cycle + 100;
    while (core_phase != PHASE_RUN) begin
      if (cycle > stop)
        fail("core does not leave reset");
      @(stepped);
    end
  endtask

  task ring_reset_fall();
    bus.ring_rst_n = 0;
    ring_phase = PHASE_RESET;
    ring_fall_cycle = rcycle;
  endtask

  task ring_reset_rise();
    bus.ring_rst_n = 1;
    ring_phase = PHASE_RUN;
    ring_rise_cycle = rcycle;
    judge_ring = 1;
  endtask

  // core reset of exactly the minimum length, starting now
  task core_reset_pulse();
    core_reset_fall();
    #(reset_min_ns);
    core_reset_rise();
  endtask

  task ring_reset_pulse();
    ring_reset_fall();
    #(reset_min_ns);
    ring_reset_rise();
  endtask

  task start_up();
    bus.rst_n = 0;
    bus.ring_rst_n = 0;
    core_phase = PHASE_RESET;
    ring_phase = PHASE_RESET;
    reset_fall_cycle = 0;
    ring_fall_cycle = 0;
    rst_fall_time = 0;
    #(reset_min_ns + 5.0);
    @(stepped);
    core_reset_rise();
    @(ring_stepped);
    ring_reset_rise();
    wait_core_running();
    ring_cycles(4);
  endtask

  // latency
  int fence_latency_max;
  int cmpl_latency_max;

  task expect_completion(int conn, bit [15:0] seq, longint from, string what);
    longint stop = cycle + 200;
    int latency;
    cmpl_seen_cycle[conn] = -1;
    while (!(cmpl_seen_cycle[conn] >= from && cmpl_seen_seq[conn] == seq)) begin
      if (cycle > stop)
        fail($sformatf("no completion for conn %0d seq %0d (%s)", conn, seq, what));
      @(stepped);
    end
    latency = int'(cmpl_seen_cycle[conn] - from);
    checks_latency++;
    $display("latency: completion %0d cycles, %s, conn %0d", latency, what, conn);
    if (latency > cmpl_latency_max)
      cmpl_latency_max = latency;
    if (latency > CMPL_BOUND)
      fail($sformatf("completion latency %0d above %0d (%s)", latency, CMPL_BOUND, what));
  endtask

  task expect_release(int conn, longint from, string what);
    longint stop = cycle + 200;
    int latency;
    while (!(release_seen_cycle[conn] >= from)) begin
      if (cycle > stop)
        fail($sformatf("no release for conn %0d (%s)", conn, what));
      @(stepped);
    end
    latency = int'(release_seen_cycle[conn] - from);
    checks_latency++;
    $display("latency: release %0d cycles, %s, conn %0d", latency, what, conn);
    if (latency > fence_latency_max)
      fence_latency_max = latency;
    if (latency > FENCE_BOUND)
      fail($sformatf("release latency %0d above %0d (%s)", latency, FENCE_BOUND, what));
  endtask

  task random_traffic_setup(int conn_count, bit with_errors, bit one_slice = 0);
    tr_conns.delete();
    if (one_slice) begin
      int slice = urange(0, SLICES - 1);
      for (int k = 0; k < conns; k++)
        tr_conns.push_back(conn_of(slice, k));
    end else if (conn_count >= conns_total) begin
      for (int c = 0; c < conns_total; c++)
        tr_conns.push_back(c);
    end else begin
      for (int k = 0; k < conn_count; k++)
        tr_conns.push_back(any_conn());
    end
    tr_p_issue = urange(300, 1000);
    tr_p_fence = urange(5, 60);
    tr_p_signaled = urange(300, 1000);
    tr_p_behind_fence = urange(0, 500);
    tr_delay_min = DONE_SETTLE;
    tr_delay_spread = urange(0, 400);
    tr_p_badseq = with_errors ? urange(0, 20) : 0;
    tr_p_dup = with_errors ? urange(0, 40) : 0;
    tr_p_dup_same = with_errors ? urange(0, 60) : 0;
    tr_p_stale = with_errors ? urange(0, 20) : 0;
    tr_p_early = with_errors ? urange(0, 20) : 0;
    tr_p_early_done = with_errors ? urange(50, 300) : 0;
    tr_p_range = 0;
  endtask

  // tests

  task test_workload();
    int issue_min[3];
    int cmpl_min[3];
    int count_issue;
    int count_cmpl;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    int windows = 3;

    ready_mode = READY_HIGH;
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 0) begin
        gen_rr = 0;
        gen_slice = 0;
        gen_next_slice = 0;
        traffic_mode = TRAFFIC_SPREAD;
        gen_next_mode = TRAFFIC_SPREAD;
      end else begin
        gen_next_slice = phase == 1 ? 5 : 2;
        gen_next_mode = phase == 1 ? TRAFFIC_LOCKSTEP : TRAFFIC_GROUPED;
        while (traffic_mode != gen_next_mode)
          @(stepped);
      end
      wait_cycles(phase == 2 ? 600 : 300);
      if (phase == 0)
        busy_start = $realtime;
      issue_min[phase] = 1000;
      cmpl_min[phase] = 1000;
      for (int w = 0; w < windows; w++) begin
        count_issue = issue_transfers;
        count_cmpl = cmpl_transfers;
        wait_cycles(1000);
        count_issue = issue_transfers - count_issue;
        count_cmpl = cmpl_transfers - count_cmpl;
        checks_rate++;
        $display("rate: phase %0d window %0d issue %0d completion %0d", phase, w, count_issue, count_cmpl);
        if (count_issue < issue_min[phase])
          issue_min[phase] = count_issue;
        if (count_cmpl < cmpl_min[phase])
          cmpl_min[phase] = count_cmpl;
      end
      if (phase == 1)
        busy_end = $realtime;
    end
    gen_next_mode = TRAFFIC_NONE;
    drain();
    check_counters(1);
    if (model.done_drops_lo != 0 || model.issue_drops != 0)
      fail("drops in the workload");

    wait_cycles(20);
    idle_start = $realtime;
    count_issue = notices_seen + cmpl_transfers + issue_transfers + dones_sent;
    wait_cycles(2050);
    idle_end = $realtime;
    if (notices_seen + cmpl_transfers + issue_transfers + dones_sent != count_issue)
      fail("activity at the ports during the idle stretch");

    $display("FIGURE issue_per_kcycle %0d", issue_min[0] < issue_min[1] ? issue_min[0] : issue_min[1]);
    $display("FIGURE completion_per_kcycle %0d", cmpl_min[0] < cmpl_min[1] ? cmpl_min[0] : cmpl_min[1]);
    $display("FIGURE issue_per_kcycle_grouped %0d", issue_min[2]);
    $display("FIGURE workload_start_ns %0d", longint'(busy_start));
    $display("FIGURE workload_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // a fence taken while its drained connection retires entry 0, one case on every slice
  task fence_at_repick(int offset);
    int conn[SLICES];
    bit [15:0] first[SLICES];
    issue_req_t entries[SLICES];
    issue_req_t fences[SLICES];
    longint settled = 0;

    foreach (conn[s]) begin
      conn[s] = conn_of(s, any_local());
      wait_conn_idle(conn[s]);
      entries[s] = make_req(conn[s], 0, 1, -1);
      entries[s].expect_result = 1;
      issue_q.push_back(entries[s]);
    end
    issue_drain_queue();
    foreach (entries[s]) begin
      first[s] = issue_seq_of[entries[s].id];
      if (issue_cycle_of[entries[s].id] + DONE_SETTLE > settled)
        settled = issue_cycle_of[entries[s].id] + DONE_SETTLE;
    end
    wait_until_cycle(settled);

    // With the done event at the west port in cycle t0, entry 0 retires at edge
    // t0 + 6 and the connection is picked again from its old head at that edge.
    // The empty second scan advances at t0 + 7, so a transfer in cycle t0 + 3
    // writes the fence at exactly that edge.
    foreach (conn[s]) begin
      longint t0 = cycle + 8;
      longint planned = t0 + 2 + offset;
      int result;
      bit [15:0] seq;
      longint at;

      schedule_done(conn[s], first[s], t0, (s + offset) & 1);
      wait_until_cycle(planned - 1);
      fences[s] = make_req(conn[s], 1, (s + offset) & 1, -1);
      fences[s].expect_result = 1;
      issue_wait(fences[s], result, seq, at);
      if (at != planned)
        fail($sformatf("bench: fence for conn %0d taken in cycle %0d, planned for %0d", conn[s], at, planned));

      expect_completion(conn[s], first[s], t0, "entry ahead of a fence at the repick");
      expect_release(conn[s], at > t0 ? at : t0, $sformatf("fence at the repick, transfer at done %0d",
                     int'(at - t0)));
      if (model.head[conn[s]] != first[s] + 16'd1 || model.fence_pending[conn[s]])
        fail($sformatf("conn %0d: head %0d and fence pending %b after the release, expected head %0d",
                       conn[s], model.head[conn[s]], model.fence_pending[conn[s]], first[s] + 16'd1));
      wait_cycles(4);
    end

    // fence entries finish only now
    foreach (fences[s])
      schedule_done(conn[s], issue_seq_of[fences[s].id], issue_cycle_of[fences[s].id] + DONE_SETTLE);
    foreach (conn[s])
      wait_conn_idle(conn[s]);
  endtask

  task test_latency();
    int result;
    bit [15:0] seq;
    longint at;
    longint t0;
    bit [15:0] first;
    issue_req_t r;
    int aheads[3] = '{1, 3, 7};

    ready_mode = READY_HIGH;
    fence_latency_max = 0;
    cmpl_latency_max = 0;

    // isolated signaled record and fence on a drained connection, every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      int conn = conn_of(slice, any_local());
      r = make_req(conn, 0, 1, -1);
      issue_wait(r, result, seq, at);
      wait_until_cycle(at + DONE_SETTLE + urange(0, 5));
      t0 = cycle + 1;
      schedule_done(conn, seq, t0, slice % 2);
      expect_completion(conn, seq, t0, "isolated record");
      wait_conn_idle(conn);
      wait_cycles(20);

      r = make_req(conn, 1, slice % 2, -1);
      issue_wait(r, result, seq, at);
      expect_release(conn, at, "fence on a drained connection");
      wait_until_cycle(at + DONE_SETTLE);
      schedule_done(conn, seq, cycle + 1);
      wait_conn_idle(conn);
      wait_cycles(20);
    end

    // a fence on a drained connection for every local connection, spread over the slices
    begin
      issue_req_t fences[$];
      for (int k = 0; k < conns; k++) begin
        fences.push_back(make_req(conn_of(k % SLICES, k), 1, k % 2, -1));
        issue_q.push_back(fences[k]);
      end
      issue_drain_queue();
      wait_cycles(FENCE_BOUND + 2);
      foreach (fences[k]) begin
        int conn = fences[k].conn;
        int latency = int'(release_seen_cycle[conn] - issue_cycle_of[fences[k].id]);
        if (release_seen_cycle[conn] < issue_cycle_of[fences[k].id])
          fail($sformatf("no release for the fence on drained conn %0d", conn));
        checks_latency++;
        if (latency > fence_latency_max)
          fence_latency_max = latency;
        if (latency > FENCE_BOUND)
          fail($sformatf("release latency %0d above %0d (fence on drained conn %0d)", latency, FENCE_BOUND, conn));
        schedule_done(conn, issue_seq_of[fences[k].id], issue_cycle_of[fences[k].id] + DONE_SETTLE);
      end
      foreach (fences[k])
        wait_conn_idle(fences[k].conn);
    end

    // unsignaled entries ahead of a signaled one, the head finished last
    foreach (aheads[i]) begin
      int ahead = aheads[i];
      int conn = any_conn();
      wait_conn_idle(conn);
      first = model.tail[conn];
      for (int k = 0; k <= ahead; k++)
        issue_one(conn, 0, k == ahead, k == 0 ? -1 : DONE_SETTLE + 2 * (ahead - k));
      wait_quiet(30);
      t0 = cycle + 1;
      schedule_done(conn, first, t0);
      expect_completion(conn, first + 16'(ahead), t0, $sformatf("%0d unsignaled ahead", ahead));
      wait_conn_idle(conn);
      wait_cycles(20);
    end

    // fence behind 31 finished entries, the head finished last
    for (int variant = 0; variant < 2; variant++) begin
      int conn = any_conn();
      wait_conn_idle(conn);
      first = model.tail[conn];
      for (int k = 0; k < 31; k++)
        issue_one(conn, 0, k % 5 == 0, (variant == 1 || k == 0) ? -1 : DONE_SETTLE);
      if (variant == 0) begin
        r = make_req(conn, 1, 1, -1);
        issue_wait(r, result, seq, at);
        wait_quiet(30);
        t0 = cycle + 1;
        schedule_done(conn, first, t0);
        expect_release(conn, t0, "fence behind 31 finished entries");
      end else begin
        // the head finishes in the cycle in which the fence is taken
        wait_until_cycle(model.entry_issued_at(conn, first + 16'd30) + DONE_SETTLE);
        for (int k = 1; k < 31; k++)
          schedule_done(conn, first + 16'(k), cycle + 1 + (k - 1) / 2, k % 2);
        wait_cycles(15);
        t0 = cycle + 1;
        schedule_done(conn, first, t0, 0);
        r = make_req(conn, 1, 1, -1);
        issue_wait(r, result, seq, at);
        expect_release(conn, at > t0 ? at : t0, "fence taken as the head of 31 entries finishes");
      end
      wait_until_cycle(at + DONE_SETTLE);
      schedule_done(conn, seq, cycle + 1);
      wait_conn_idle(conn);
      wait_cycles(20);
    end

    // a fence 31 entries ahead of a late head on every slice, with head bit 1
    // set so that the fence lies below the head in the done word
    begin
      int late[SLICES];
      bit [15:0] heads[SLICES];
      issue_req_t fences[SLICES];
      for (int s = 0; s < SLICES; s++) begin
        late[s] = conn_of(s, (s * 7 + 5) % conns);
        wait_conn_idle(late[s]);
        for (int k = 0; k < (6 + s % 2 - int'(model.tail[late[s]][1:0])) % 4; k++)
          issue_q.push_back(make_req(late[s], 0, 0, DONE_SETTLE));
      end
      issue_drain_queue();
      foreach (late[s])
        wait_conn_idle(late[s]);
      foreach (late[s])
        heads[s] = model.tail[late[s]];
      for (int k = 0; k < 31; k++)
        foreach (late[s])
          issue_q.push_back(make_req(late[s], 0, k % 7 == 0, k == 0 ? -1 : DONE_SETTLE));
      foreach (late[s]) begin
        fences[s] = make_req(late[s], 1, 0, -1);
        issue_q.push_back(fences[s]);
      end
      issue_drain_queue();
      wait_quiet(30);
      foreach (late[s])
        if (!model.fence_pending[late[s]] || model.head[late[s]] != heads[s])
          fail($sformatf("conn %0d released or retired before its head finished", late[s]));
      // slices far enough apart to meet no contention at the retire port
      t0 = cycle + 1;
      foreach (late[s])
        schedule_done(late[s], heads[s], t0 + 12 * s, s % 2);
      foreach (late[s])
        expect_release(late[s], t0 + 12 * s, $sformatf("fence 31 entries ahead, slice %0d", s));
      foreach (fences[s])
        schedule_done(late[s], issue_seq_of[fences[s].id], issue_cycle_of[fences[s].id] + DONE_SETTLE);
      foreach (late[s])
        wait_conn_idle(late[s]);
    end

    // fence written as its connection is picked again, transfer swept around the coincidence
    for (int offset = -4; offset <= 4; offset++)
      fence_at_repick(offset);

    // fences while cmpl_ready is low and records are held
    begin
      int slice = urange(0, SLICES - 1);
      int local_conn = any_local();
      int conn = conn_of(slice, local_conn);
      int other = conn_of(slice, (local_conn + 1) % conns);
      int third = conn_of(slice, (local_conn + 2) % conns);
      ready_mode = READY_LOW;
      wait_cycles(2);
      first = model.tail[conn];
      for (int k = 0; k < 4; k++)
        issue_one(conn, 0, 1, DONE_SETTLE);
      wait_quiet(30);
      r = make_req(conn, 1, 0, -1);
      issue_wait(r, result, seq, at);
      expect_release(conn, at, "fence behind held records");
      schedule_done(conn, seq, at + DONE_SETTLE);
      r = make_req(other, 1, 0, -1);
      issue_wait(r, result, seq, at);
      expect_release(other, at, "fence on a drained connection, records held");
      schedule_done(other, seq, at + DONE_SETTLE);

      first = model.tail[third];
      for (int k = 0; k < 4; k++)
        issue_one(third, 0, 1, k == 0 ? -1 : DONE_SETTLE);
      r = make_req(third, 1, 0, -1);
      issue_wait(r, result, seq, at);
      wait_quiet(30);
      t0 = cycle + 1;
      schedule_done(third, first, t0);
      expect_release(third, t0, "fence behind entries finished last, records held");
      schedule_done(third, seq, at + DONE_SETTLE);
      wait_cycles(40);
      ready_mode = READY_HIGH;
    end

    drain();
    $display("FIGURE fence_release_latency_max %0d", fence_latency_max);
    $display("FIGURE completion_latency_max %0d", cmpl_latency_max);
  endtask

  // isolated entry whose duplicate done meets its retirement
  task duplicate_at_retire(int conn, int first_port, int second_port);
    int result;
    bit [15:0] seq;
    longint at;
    longint t;
    issue_req_t r;

    wait_conn_idle(conn);
    r = make_req(conn, 0, 1, -1);
    issue_wait(r, result, seq, at);
    wait_until_cycle(at + DONE_SETTLE);
    t = cycle + 1;
    schedule_done(conn, seq, t, first_port);
    schedule_done(conn, seq, t + 2, second_port, 1);
    wait_conn_idle(conn);

    // entry seq + 32 shares the flop and must start unfinished
    for (int k = 1; k <= 32; k++)
      issue_one(conn, 0, k == 32 || k % 7 == 0, k == 32 ? -1 : DONE_SETTLE);
    while (model.head[conn] != 16'(seq + 32))
      @(stepped);
    wait_cycles(80);
    done_settled(conn, seq + 16'd32);
    wait_conn_idle(conn);
  endtask

  task test_errors();
    int result;
    bit [15:0] seq;
    bit [15:0] fence_seq;
    longint at;
    issue_req_t r;
    int conn;
    int other;
    bit [15:0] first;
    bit [15:0] wrong_seq[3] = '{16'd1, 16'hFFFF, 16'd7};
    bit [15:0] far_seq[3] = '{16'd5, 16'hFFFF, 16'd32};

    ready_mode = READY_HIGH;

    // duplicate meeting the retirement
    duplicate_at_retire(conn_of(0, 3), 0, 1);
    duplicate_at_retire(conn_of(5, 17), 1, 0);
    duplicate_at_retire(conn_of(7, conns - 1), 0, 0);
    check_counters(1);

    // the same on every slice and on both ports, slices four cycles apart
    for (int round = 0; round < 2; round++) begin
      issue_req_t records[SLICES];
      longint t;
      for (int s = 0; s < SLICES; s++) begin
        records[s] = make_req(conn_of(s, (s * 11 + round * 3 + 1) % conns), 0, 1, -1);
        wait_conn_idle(records[s].conn);
        issue_q.push_back(records[s]);
      end
      issue_drain_queue();
      wait_until_cycle(issue_cycle_of[records[7].id] + DONE_SETTLE);
      t = cycle + 1;
      foreach (records[s]) begin
        bit [15:0] entry = issue_seq_of[records[s].id];
        schedule_done(records[s].conn, entry, t + 4 * s, round);
        schedule_done(records[s].conn, entry, t + 4 * s + 2, 1 - round, 1);
      end
      foreach (records[s])
        wait_conn_idle(records[s].conn);
    end
    check_counters(1);

    // stale and early events on both ports in one cycle
    conn = conn_of(0, 3);
    other = conn_of(4, 9);
    schedule_done(conn, model.head[conn] - 16'd1, cycle + 1, 0);
    schedule_done(other, model.tail[other] + 16'd2, cycle + 1, 1);
    schedule_done(other, model.tail[other], cycle + 2, 0);
    schedule_done(conn, model.head[conn] - 16'd40, cycle + 2, 1);
    wait_cycles(4);
    r = make_req(other, 0, 1, DONE_SETTLE);
    r.done_same_cycle = 1;
    issue_wait(r, result, seq, at);

    // two events for one entry in one cycle, and a duplicate of a finished entry
    conn = conn_of(6, 12);
    first = model.tail[conn];
    issue_one(conn, 0, 1, -1);
    issue_one(conn, 0, 1, -1);
    wait_until_cycle(model.entry_issued_at(conn, first + 16'd1) + DONE_SETTLE);
    schedule_done(conn, first + 16'd1, cycle + 1, 0);
    schedule_done(conn, first + 16'd1, cycle + 1, 1);
    schedule_done(conn, first + 16'd1, cycle + 5, 1);
    wait_cycles(30);
    schedule_done(conn, first, cycle + 1, 0);
    schedule_done(conn, first, cycle + 1, 1);
    wait_conn_idle(conn);
    check_counters(1);

    // a 33rd record
    conn = conn_of(2, 21);
    first = model.tail[conn];
    for (int k = 0; k < 32; k++)
      issue_one(conn, 0, k % 3 == 0, -1);
    r = make_req(conn, 0, 1, -1);
    r.force_send = 1;
    r.expect_result = 0;
    issue_wait(r, result, seq, at);
    wait_cycles(DONE_SETTLE);
    for (int k = 31; k >= 0; k--)
      schedule_done(conn, first + 16'(k), cycle + 1 + (31 - k) / 2, k % 2);
    wait_conn_idle(conn);
    r = make_req(conn, 0, 1, DONE_SETTLE);
    r.seq_given = 1;
    r.seq = seq;
    r.expect_result = 1;
    issue_wait(r, result, seq, at);
    wait_conn_idle(conn);
    check_counters(1);

    // a second fence while one is pending, and the records after it
    conn = conn_of(1, 7);
    first = model.tail[conn];
    issue_one(conn, 0, 1, -1);
    r = make_req(conn, 1, 1, -1);
    issue_wait(r, result, fence_seq, at);
    r = make_req(conn, 1, 0, -1);
    r.force_send = 1;
    r.expect_result = 0;
    issue_wait(r, result, seq, at);
    r = make_req(conn, 0, 1, -1);
    r.behind_fence = 1;
    r.seq_given = 1;
    r.seq = seq;
    r.expect_result = 1;
    issue_wait(r, result, seq, at);
    foreach (wrong_seq[i]) begin
      r = make_req(conn, 0, 1, -1);
      r.behind_fence = 1;
      r.force_send = 1;
      r.seq_given = 1;
      r.seq = model.tail[conn] + wrong_seq[i];
      r.expect_result = 0;
      issue_wait(r, result, seq, at);
    end
    // the record behind the fence finishes first and its duplicate has no effect
    wait_until_cycle(model.entry_issued_at(conn, fence_seq + 16'd1) + DONE_SETTLE);
    schedule_done(conn, fence_seq + 16'd1, cycle + 1, 0);
    schedule_done(conn, fence_seq + 16'd1, cycle + 4, 1);
    schedule_done(conn, fence_seq, cycle + 6, 0);
    wait_cycles(40);
    if (model.fence_pending[conn] != 1 || model.head[conn] != first)
      fail("entries retired or fence released before the head finished");
    schedule_done(conn, first, cycle + 1, 1);
    expect_release(conn, cycle + 1, "release after a dropped second fence");
    wait_conn_idle(conn);

    // records whose seq is not the tail on an idle connection
    conn = conn_of(3, conns - 3);
    foreach (far_seq[i]) begin
      r = make_req(conn, i == 2, 1, -1);
      r.force_send = 1;
      r.seq_given = 1;
      r.seq = model.tail[conn] + far_seq[i];
      r.expect_result = 0;
      issue_wait(r, result, seq, at);
    end
    issue_one(conn, 0, 1, DONE_SETTLE);
    drain();
    check_counters(1);

    range_errors();
  endtask

  // Records and done events for numbers from conns_total to 255 must be dropped
  // and counted, and must leave every connection as it was.
  task range_errors();
    int records_before = range_records;
    int dones_before = range_dones;
    longint t;

    if (conns == SLICE_CONNS_MAX) begin
      $display("out of range: none at %0d connections", conns_total);
      return;
    end

    // Every number on the issue port, each followed by a record for the
    // connection that it equals modulo conns (its image) and one for the last
    // connection of its slice. Half of them carry the image's tail, half seq 0.
    // Then the number on both done ports in one cycle, while the image's new
    // entry is unfinished: seq 0 on one port and that entry on the other.
    for (int c = conns_total; c < CONN_SPACE; c++) begin
      int slice = c % SLICES;
      int image = conn_of(slice, (c / SLICES) % conns);
      int port = c % 2;
      issue_req_t r = make_req(c, c % 4 == 1, c % 3 != 0, -1);
      r.seq_given = 1;
      r.seq = c % 2 == 0 ? 16'd0 : model.tail[image];
      r.force_send = 1;
      r.expect_result = 0;
      issue_q.push_back(r);
      r = make_req(image, 0, 1, DONE_SETTLE + 8);
      r.expect_result = 1;
      issue_q.push_back(r);
      r = make_req(conn_of(slice, conns - 1), 0, c % 2, DONE_SETTLE + 8);
      r.expect_result = 1;
      issue_q.push_back(r);
      issue_drain_queue();
      schedule_done(c, 16'd0, cycle + 1, port);
      schedule_done(c, model.tail[image] - 16'd1, cycle + 1, 1 - port);
    end

    // an early event of a served connection beside an out of range one
    t = cycle + 2;
    for (int s = 0; s < SLICES; s++) begin
      int last = conn_of(s, conns - 1);
      schedule_done(out_of_range(s), model.tail[last] - 16'd1, t + s, s % 2);
      schedule_done(last, model.tail[last], t + s, 1 - s % 2);
    end
    drain();
    check_counters(1);

    // random traffic on every connection with numbers out of range between
    random_traffic_setup(conns_total, 0);
    tr_p_issue = 900;
    tr_delay_spread = 300;
    tr_p_range = 60;
    traffic_mode = TRAFFIC_RANDOM;
    gen_next_mode = TRAFFIC_RANDOM;
    traffic_pause = 0;
    wait_cycles(1500);
    drain();
    tr_p_range = 0;
    check_counters(1);

    $display("out of range: %0d records, %0d done events", range_records - records_before,
             range_dones - dones_before);
    if (range_records - records_before < 60 || range_dones - dones_before < 100)
      fail("bench: too few records or events out of range");
  endtask

  task test_ready();
    ready_mode = READY_TOGGLE;
    random_traffic_setup(48, 0);
    tr_p_issue = 900;
    tr_p_signaled = 900;
    tr_delay_spread = 120;
    traffic_mode = TRAFFIC_RANDOM;
    gen_next_mode = TRAFFIC_RANDOM;
    traffic_pause = 0;
    wait_cycles(1500);
    ready_mode = READY_RANDOM;
    ready_per_mille = 500;
    wait_cycles(1000);
    ready_per_mille = 150;
    wait_cycles(1000);
    random_traffic_setup(0, 0, 1);
    tr_p_issue = 1000;
    tr_p_signaled = 1000;
    tr_p_fence = 20;
    ready_mode = READY_BURSTS;
    wait_cycles(2000);
    ready_mode = READY_TOGGLE;
    drain();
    ready_mode = READY_HIGH;
    check_counters(1);

    for (int slice = 0; slice < SLICES; slice++)
      bank_rounds(slice, 400);
    check_counters(1);
  endtask

  // Lock step on one slice with each tail skewed by its local connection
  // number, so that every round of records falls into one ring bank.
  task bank_rounds(int slice, int length);
    int held = offers_held;
    for (int k = 0; k < conns; k++) begin
      int conn = conn_of(slice, k);
      for (int j = 0; j < (8 - int'(model.tail[conn][1:0]) - k % 4) % 4; j++)
        issue_q.push_back(make_req(conn, 0, 0, DONE_SETTLE));
    end
    drain();
    for (int k = 0; k < conns; k++)
      if ((int'(model.tail[conn_of(slice, k)][1:0]) + k) % 4 != 0)
        fail("bench: tails not skewed");
    gen_rr = 0;
    gen_slice = slice;
    gen_next_slice = slice;
    traffic_mode = TRAFFIC_LOCKSTEP;
    gen_next_mode = TRAFFIC_LOCKSTEP;
    traffic_pause = 0;
    wait_cycles(length);
    gen_next_mode = TRAFFIC_NONE;
    drain();
    $display("bank rounds: slice %0d, %0d issue offers held", slice, offers_held - held);
  endtask

  // entries of a slice that are finished from the head on, counted only for
  // heads finished at least 20 cycles ago
  function int slice_backlog(int slice);
    int total = 0;
    for (int k = 0; k < conns; k++) begin
      int conn = conn_of(slice, k);
      bit [15:0] s = model.head[conn];
      if (model.outstanding(conn) == 0 || !model.entry_finished(conn, s)
          || cycle - model.finished_at[conn][s[5:0]] < 20)
        continue;
      while (s != model.tail[conn] && model.possibly_finished(conn, s)) begin
        total++;
        s++;
      end
    end
    return total;
  endfunction

  // signaled entries of a slice that have been credited and whose records
  // have not left the completion port
  function int slice_records(int slice);
    int total = 0;
    for (int k = 0; k < conns; k++) begin
      int conn = conn_of(slice, k);
      foreach (model.owed[conn][i]) begin
        if (model.in_window(conn, model.owed[conn][i].seq))
          break;
        total++;
      end
    end
    return total;
  endfunction

  task test_gaps();
    int slice_conn[SLICES];

    ready_mode = READY_HIGH;
    for (int round = 0; round < 41; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_conn[slice] = conn_of(slice, any_local());
        issue_one(slice_conn[slice], round % 6 == 5, round % 4 != 3, DONE_SETTLE + urange(0, 8));
      end
      issue_drain_queue();
      for (int slice = 0; slice < SLICES; slice++)
        wait_conn_idle(slice_conn[slice]);
      wait_cycles(round % 3 == 0 ? urange(1, 6) : urange(20, 90));
      // short bursts now and then
      if (round % 8 == 7) begin
        for (int k = 0; k < 8; k++) begin
          issue_one(conn_of((round / 8) % SLICES, any_local()), 0, 1, DONE_SETTLE);
          wait_cycles(urange(1, 6));
        end
        drain();
        traffic_pause = 0;
      end
    end
    check_counters(1);

    // Every connection with 31 finished entries behind a late head, all heads
    // finished within 128 cycles, so every slice makes slots far faster than
    // the retire port takes them.
    late_heads(WINDOW, 0);
    watch_turns(PORT_RETIRE);
    check_counters(1);

    // The same with four signaled entries on every connection, so every slice
    // holds more records than the completion port takes.
    late_heads(4, 1);
    watch_turns(PORT_CMPL);
    check_counters(1);
  endtask

  // entries on every connection behind a head that finishes last, heads
  // finished two per cycle
  task late_heads(int entries, bit all_signaled);
    bit [15:0] heads[CONN_SPACE];
    for (int c = 0; c < conns_total; c++)
      heads[c] = model.tail[c];
    for (int j = 0; j < entries; j++)
      for (int c = 0; c < conns_total; c++)
        issue_q.push_back(make_req(c, 0, all_signaled || (j == 0 && c % 2 == 0), j == 0 ? -1 : DONE_SETTLE));
    issue_drain_queue();
    wait_quiet(40);
    turn_log.delete();
    for (int c = 0; c < conns_total; c++)
      schedule_done(c, heads[c], cycle + 1 + c / 2, c % 2);
  endtask

  // Round robin at an east port: no slice takes three turns while another
  // slice with work for that port takes none. At the retire port the work is
  // 16 retirable entries. At the completion port it is four credited records
  // not yet seen, because the port stage holds at most three.
  task watch_turns(int port);
    int since[SLICES][SLICES];
    longint stop = cycle + 6000;
    string noun = port == PORT_RETIRE ? "notices" : "completions";
    string work = port == PORT_RETIRE ? "retirable entries" : "records waiting";
    int needed = port == PORT_RETIRE ? 16 : 4;

    foreach (since[a, b])
      since[a][b] = 0;
    log_port = port;
    while (!model.all_idle()) begin
      while (turn_log.size() > 0) begin
        int slice = turn_log.pop_front();
        for (int other = 0; other < SLICES; other++) begin
          int waiting = port == PORT_RETIRE ? slice_backlog(other) : slice_records(other);
          if (other != slice && waiting >= needed) begin
            since[slice][other]++;
            if (since[slice][other] > 2)
              fail($sformatf("slice %0d took %0d %s while slice %0d with %0d %s took none", slice,
                             since[slice][other], noun, other, waiting, work));
          end
        end
        for (int other = 0; other < SLICES; other++)
          since[other][slice] = 0;
        checks_fairness++;
      end
      if (cycle > stop)
        fail("late heads do not drain");
      @(stepped);
    end
    log_port = PORT_NONE;
    drain();
  endtask

  task test_random();
    int phases = 3;
    for (int phase = 0; phase < phases; phase++) begin
      random_traffic_setup(phase == 0 ? conns_total : urange(2, 24), 1, phase == 2);
      ready_mode = urange(0, 4);
      if (ready_mode == READY_LOW)
        ready_mode = READY_BURSTS;
      ready_per_mille = urange(200, 950);
      traffic_mode = TRAFFIC_RANDOM;
      gen_next_mode = TRAFFIC_RANDOM;
      traffic_pause = 0;
      wait_cycles(urange(1800, 2600));
      traffic_pause = 1;
      ready_mode = READY_RANDOM;
      ready_per_mille = 700;
      check_counters();
      traffic_pause = 0;
    end
    drain();
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  task test_reset_core();
    int result;
    bit [15:0] seq;
    longint at;
    int status;
    bit [15:0] value;
    int held[$];
    int late[$];
    bit [15:0] late_seq[$];
    issue_req_t r;

    ready_mode = READY_HIGH;
    reg_write_check(REG_CLOCK_FORCE, 1);
    reg_write_check(REG_ISSUE_DROPS, 16'h0123);

    // connections with done flops set behind an unfinished head
    for (int k = 0; k < 6; k++)
      held.push_back(conn_of(k % SLICES, 4 + k));
    foreach (held[i])
      for (int j = 0; j < 10; j++)
        issue_q.push_back(make_req(held[i], 0, 1, j == 0 ? -1 : DONE_SETTLE));
    // connections whose done events will come after the reset
    for (int k = 0; k < 4; k++)
      late.push_back(conn_of((k + 3) % SLICES, 20 + k));
    foreach (late[i])
      issue_q.push_back(make_req(late[i], 0, 1, -1));
    issue_drain_queue();
    foreach (late[i])
      late_seq.push_back(model.tail[late[i]] - 16'd1);

    // mid-traffic
    random_traffic_setup(64, 0);
    foreach (tr_conns[j])
      if (tr_conns[j] inside {held, late})
        tr_conns[j] = conns_total - 1;
    tr_p_issue = 800;
    traffic_mode = TRAFFIC_RANDOM;
    gen_next_mode = TRAFFIC_RANDOM;
    traffic_pause = 0;
    wait_cycles(DONE_SETTLE + 200);

    // long reset with register accesses
    core_reset_fall();
    traffic_pause = 1;
    ring_cycles(6);
    reg_access(0, REG_CLOCK_FORCE, 0, status, value);
    if (status != STATUS_IN_RESET)
      fail("CLOCK_FORCE answered during the core reset");
    reg_access(1, REG_DONE_DROPS, 16'h7777, status, value);
    reg_access(0, REG_ISSUE_DROPS, 0, status, value);
    reg_read_check(REG_ID, value);
    reg_read_check(REG_CONFIG, value);
    // events while in reset are dropped uncounted
    schedule_done(late[0], late_seq[0], cycle + 1, 0);
    schedule_done(held[0], 0, cycle + 1, 1);
    ring_cycles(4);

    // a record and a done offered for the first cycle out of reset
    core_reset_rise();
    r = make_req(held[0], 0, 1, -1);
    issue_q.push_back(r);
    wake_done.conn = held[1];
    wake_done.seq = 0;
    wake_done.port = -1;
    wake_done.counted = 0;
    wake_done.early = 0;
    wake_done.backup = 0;
    wake_done_valid = 1;
    wait_core_running();
    wait_cycles(2);
    if (!issue_result.exists(r.id) || issue_cycle_of[r.id] != cycle - 2)
      fail("record offered during reset not taken in the first ready cycle");
    check_all_registers();

    // reuse from seq 0, where nothing retires without a new event
    foreach (held[i])
      for (int j = (i == 0 ? 1 : 0); j < 10; j++)
        issue_q.push_back(make_req(held[i], 0, 1, -1));
    issue_drain_queue();
    wait_cycles(DONE_SETTLE);
    foreach (held[i])
      done_settled(held[i], 0);
    wait_cycles(100);
    foreach (held[i])
      if (model.head[held[i]] != 1)
        fail($sformatf("conn %0d after reset retired %0d entries on one done", held[i], model.head[held[i]]));
    foreach (held[i])
      for (int j = 1; j < 10; j++)
        done_settled(held[i], 16'(j));

    // late events from before the reset are stale
    foreach (late[i])
      schedule_done(late[i], late_seq[i], cycle + 1 + i, i % 2);
    traffic_pause = 0;
    wait_cycles(600);
    drain();
    check_counters(1);

    // A core register read held in flight by a stopped core clock, then
    // abandoned by a core reset. The node must answer it with status 1.
    for (int k = 0; k < 2; k++) begin
      frame_t f;
      bit answered;
      bit [7:0] address = k == 0 ? REG_DONE_DROPS : REG_CLOCK_FORCE;
      if (k == 1)
        reg_write_check(REG_CLOCK_FORCE, 1);
      wait_cycles(4);
      bus.clk_stop = 1;
      ring_cycles(2);
      ring_expect_none();
      ring_send(request_header(k, address), 16'h00A5);
      ring_cycles(CORE_LATENCY + 4);
      if (rx_q.size() > 0)
        fail($sformatf("response %h to a request for register %h with the core clock stopped", rx_q[0].header,
                       address));
      core_reset_fall();
      ring_response(f, answered, CORE_LATENCY);
      if (!answered)
        fail($sformatf("no response to the request for register %h abandoned by the core reset", address));
      if (f.header != {1'b1, k[0], 2'(STATUS_IN_RESET), 4'h0, address} || f.data != 0)
        fail($sformatf("abandoned request for register %h answered %h %h", address, f.header, f.data));
      checks_register++;
      bus.clk_stop = 0;
      #(reset_min_ns);
      wait_cycles(RESET_ACT);
      core_reset_rise();
      wait_core_running();
      ring_cycles(4);
      check_all_registers();
    end

    // minimum length reset in mid-traffic
    traffic_pause = 0;
    random_traffic_setup(conns_total, 0);
    wait_cycles(700);
    fork
      core_reset_pulse();
    join
    wait_core_running();
    check_all_registers();
    traffic_pause = 0;
    wait_cycles(800);
    drain();
    check_counters(1);
  endtask

  // ring cycles from queuing a request to the end of its response
  function int sweep_span(bit core);
    int latency = ring_latency_max[core];
    if (latency == 0)
      latency = core ? CORE_LATENCY : RING_LATENCY;
    return latency + 6;
  endfunction

  // one access met by a reset that starts offset ring cycles after the request is queued
  task ring_sweep_one(bit write, bit [7:0] address, bit [15:0] wdata, int offset, bit core, bit ring,
                      real phase_ns);
    frame_t f;
    bit [15:0] value;
    bit [15:0] low;
    bit [15:0] high;
    bit [15:0] prior[3];
    bit [7:0] core_registers[3] = '{REG_CLOCK_FORCE, REG_DONE_DROPS, REG_ISSUE_DROPS};
    int status;

    ring_expect_none();
    foreach (core_registers[i])
      void'(model.read_status(core_registers[i], prior[i], high));
    ring_tx.push_back(request_header(write, address));
    ring_tx.push_back(wdata);
    ring_cycles(offset);
    #(phase_ns);
    if (ring)
      ring_reset_fall();
    if (core)
      core_reset_fall();
    #(reset_min_ns);
    if (ring)
      ring_reset_rise();
    if (core)
      core_reset_rise();
    ring_cycles(CORE_LATENCY);
    if (core) begin
      wait_core_running();
      ring_cycles(6);
    end

    // at most one response, which a ring reset may cut or suppress
    status = -1;
    if (rx_q.size() > 1)
      fail("more than one response to one request");
    if (rx_q.size() == 1) begin
      f = rx_q.pop_front();
      if (f.header != {1'b1, write, f.header[13:12], 4'h0, address})
        fail($sformatf("response header %h to an interrupted request for register %h", f.header, address));
      status = f.header[13:12];
      checks_register++;
      if (!core && status != STATUS_DONE)
        fail($sformatf("status %0d for register %h with the core running", status, address));
      if (core && status != STATUS_DONE && status != STATUS_IN_RESET)
        fail($sformatf("status %0d for register %h around a core reset", status, address));
      if (!write && status == STATUS_DONE) begin
        void'(model.read_status(address, low, high));
        if (core && model.core_register(address)) begin
          foreach (core_registers[i])
            if (core_registers[i] == address)
              low = prior[i];
          if (f.data != low && f.data != 0)
            fail($sformatf("read of register %h met by a core reset returned %h (expected %h or 0)", address,
                           f.data, low));
        end else if (f.data < low || f.data > high) begin
          fail($sformatf("interrupted read of register %h returned %h", address, f.data));
        end
      end
    end else if (!ring) begin
      fail($sformatf("no response to a request met by a core reset at offset %0d", offset));
    end

    sweep_outcome[status < 0 ? 3 : status]++;

    // read back: a write is performed once or not at all, and a core reset clears it
    reg_read_check(REG_ID, value);
    foreach (core_registers[i]) begin
      bit [7:0] a = core_registers[i];
      bit [15:0] written = a == REG_CLOCK_FORCE ? {15'd0, wdata[0]} : wdata;
      bit [15:0] old_value = core ? 16'd0 : prior[i];
      bit targeted = write && a == address;
      int st;
      // the targeted register and one other in turn, with a full read back after each sweep
      if (!targeted && i != offset % 3)
        continue;
      reg_access(0, a, 0, st, value, 0);
      if (st != STATUS_DONE)
        fail($sformatf("register %h answered %0d after the resets", a, st));
      if (targeted && !core && status == STATUS_DONE) begin
        if (value != written)
          fail($sformatf("register %h reads %h after a confirmed write of %h", a, value, written));
      end else if (!(value == old_value || (targeted && status != STATUS_IN_RESET && value == written))) begin
        fail($sformatf("register %h reads %h after an interrupted access (expected %h%s)", a, value, old_value,
                       targeted ? $sformatf(" or %h", written) : ""));
      end
      model.write_done(a, value);
    end
  endtask

  task test_reset_ring();
    bit [15:0] value;
    int status;

    random_traffic_setup(96, 0);
    tr_p_issue = 700;
    traffic_mode = TRAFFIC_RANDOM;
    gen_next_mode = TRAFFIC_RANDOM;
    traffic_pause = 0;
    ready_mode = READY_RANDOM;
    ready_per_mille = 800;
    check_all_registers();

    for (int kind = 0; kind < 3; kind++) begin
      // from before the header to past the end of the response
      int span = sweep_span(kind != 2);
      for (int offset = 0; offset < span; offset++) begin
        bit write = kind == 0;
        bit [7:0] address = kind == 0 ? REG_DONE_DROPS : (kind == 1 ? REG_ISSUE_DROPS : REG_ID);
        ring_sweep_one(write, address, 16'h5A00 + 16'(offset), offset, 0, 1, 0.0);
      end
      check_all_registers();
    end

    // a request sent during the reset is lost, and a header exactly four
    // ring cycles after the reset rises is taken
    @(ring_stepped);
    ring_reset_fall();
    ring_cycles(1);
    ring_tx_in_reset = 1;
    ring_tx.push_back(request_header(1, REG_CLOCK_FORCE));
    ring_tx.push_back(16'h0001);
    ring_cycles(2);
    ring_tx_in_reset = 0;
    ring_cycles(2);
    ring_reset_rise();
    ring_cycles(3);
    reg_read_check(REG_CLOCK_FORCE, value);
    ring_expect_none();
    reg_write_check(REG_CLOCK_FORCE, 1);
    reg_read_check(REG_CLOCK_FORCE, value);
    reg_write_check(REG_CLOCK_FORCE, 0);

    drain();
    ready_mode = READY_HIGH;
    check_counters(1);
    check_all_registers();
  endtask

  task test_reset_both();
    bit [15:0] value;

    // both resets together at their minimum length from the random state
    fork
      core_reset_pulse();
      ring_reset_pulse();
    join
    wait_core_running();
    ring_cycles(4);
    learn_connections();
    check_all_registers();

    // each reset started in every ring cycle of an access that crosses the clocks
    for (int which = 0; which < 2; which++)
      for (int offset = 0; offset < sweep_span(1); offset++) begin
        bit both = which == 1;
        int conn = conn_of(offset % SLICES, any_local());
        ring_sweep_one(offset % 2 == 0, offset % 4 < 2 ? REG_DONE_DROPS : REG_CLOCK_FORCE,
                       16'h3C00 + 16'(offset), offset, 1, both, real'(offset % 4) * 1.25);
        issue_one(conn, offset % 3 == 0, 1, DONE_SETTLE);
        wait_conn_idle(conn);
      end

    // full function afterwards
    random_traffic_setup(conns_total, 1);
    traffic_mode = TRAFFIC_RANDOM;
    gen_next_mode = TRAFFIC_RANDOM;
    traffic_pause = 0;
    ready_mode = READY_RANDOM;
    ready_per_mille = 700;
    wait_cycles(2500);
    drain();
    ready_mode = READY_HIGH;
    check_counters();
    check_all_registers();
  endtask

  // one record a cycle on one connection, each finished early, until its tail reaches stop_at
  task wrap_advance(int conn, bit [15:0] stop_at);
    longint stall = cycle;
    while (model.tail[conn] != stop_at) begin
      int pending = offer_valid && offer.conn == conn;
      if (issue_q.size() == 0 && 16'(model.tail[conn] + 16'(pending)) != stop_at
          && model.outstanding(conn) + pending < WINDOW) begin
        issue_req_t r = make_req(conn, 0, chance(300), -1);
        if (!model.fence_pending[conn] && !(offer_valid && offer.fence) && chance(15))
          r.fence = 1;
        r.behind_fence = 1;
        r.early_delay = urange(2, 14);
        issue_q.push_back(r);
        stall = cycle;
      end
      if (cycle - stall > 400)
        fail($sformatf("conn %0d makes no progress towards seq %h (tail %h)", conn, stop_at, model.tail[conn]));
      @(stepped);
    end
  endtask

  task test_wrap();
    int result;
    bit [15:0] seq;
    longint at;
    longint t0;
    issue_req_t r;
    int conn = conn_of(0, 13);
    bit [15:0] far_seq[3] = '{16'h0010, 16'hFFF0, 16'h0011};
    bit [15:0] stray_seq[7] = '{16'h0010, 16'h0025, 16'h0045, 16'hFFB8, 16'h7FF3, 16'hFFEF, 16'hFFC0};

    ready_mode = READY_HIGH;
    wrap_advance(conn, 16'hFFF0);
    wait_conn_idle(conn);
    check_counters();

    // a full window from FFF0 to 000F with the fence at FFFF
    for (int k = 0; k < 32; k++) begin
      r = make_req(conn, k == 15, k % 3 == 0 || k == 15, -1);
      r.behind_fence = 1;
      r.expect_result = 1;
      issue_q.push_back(r);
    end
    issue_drain_queue();
    wait_until_cycle(model.entry_issued_at(conn, 16'h000F) + DONE_SETTLE);

    // records past the window, behind the head and behind the tail
    foreach (far_seq[i]) begin
      r = make_req(conn, i == 2, 1, -1);
      r.force_send = 1;
      r.seq_given = 1;
      r.seq = far_seq[i];
      r.expect_result = 0;
      issue_wait(r, result, seq, at);
    end

    // early, aliased and stale events around the wrap
    foreach (stray_seq[i])
      schedule_done(conn, stray_seq[i], cycle + 1 + i / 2, i % 2);
    wait_cycles(10);

    // entries behind the fence first, then ahead of it, the head last
    for (int k = 0; k < 16; k++)
      schedule_done(conn, 16'h000F - 16'(k), cycle + 1 + k / 2, k % 2);
    for (int k = 1; k < 15; k++)
      schedule_done(conn, 16'hFFF0 + 16'(k), cycle + 10 + k / 2, k % 2);
    wait_cycles(40);
    if (model.head[conn] != 16'hFFF0 || !model.fence_pending[conn])
      fail("entries retired or fence released before the head finished");
    t0 = cycle + 1;
    schedule_done(conn, 16'hFFF0, t0, 0);
    expect_release(conn, t0, "fence at FFFF");
    wait_quiet(30);
    if (model.head[conn] != 16'hFFFF)
      fail($sformatf("head at %h after the release, expected FFFF", model.head[conn]));

    // the fence entry retires with the entries behind it across the wrap
    schedule_done(conn, 16'hFFF5, cycle + 1, 1);
    t0 = cycle + 2;
    schedule_done(conn, 16'hFFFF, t0, 0);
    expect_completion(conn, 16'hFFFF, t0, "fence entry at FFFF");
    wait_conn_idle(conn);
    check_counters(1);

    // the slice with errors and early events after the wrap
    tr_conns.delete();
    for (int k = 0; k < conns; k++)
      tr_conns.push_back(conn_of(0, k));
    tr_conns.push_back(conn);
    tr_p_issue = 900;
    tr_p_fence = 30;
    tr_p_signaled = 600;
    tr_p_behind_fence = 300;
    tr_delay_min = DONE_SETTLE;
    tr_delay_spread = 60;
    tr_p_badseq = 10;
    tr_p_dup = 30;
    tr_p_dup_same = 30;
    tr_p_stale = 15;
    tr_p_early = 15;
    tr_p_early_done = 300;
    tr_p_range = 0;
    traffic_mode = TRAFFIC_RANDOM;
    gen_next_mode = TRAFFIC_RANDOM;
    traffic_pause = 0;
    wait_cycles(1500);
    drain();
    check_counters();
  endtask

  // A counter write in the middle of a drop in every cycle. The drops that
  // reach the counter after the write edge add to the written value, and the
  // ones before it are lost. A drop counts within 16 cycles, so only the drops
  // from 16 cycles before the request to its response can fall either way.
  task write_during_drops(bit [7:0] address, bit [15:0] value);
    int length = 160;
    longint first = cycle + 2;
    longint drop_cycle[$];
    longint requested;
    longint answered;
    int certain;
    int either;
    int status;
    bit [15:0] rdata;

    if (address == REG_DONE_DROPS) begin
      for (int k = 0; k < length; k++)
        for (int p = 0; p < 2; p++) begin
          int conn = any_conn();
          schedule_done(conn, model.head[conn] - 16'(urange(1, 200)), first + k, p);
          drop_cycle.push_back(first + k);
        end
    end else begin
      for (int k = 0; k < length; k++) begin
        issue_req_t r = make_req(conn_of(k % SLICES, any_local()), 0, 1, -1);
        r.seq_given = 1;
        r.seq = model.tail[r.conn] + 16'(urange(1, 100));
        r.force_send = 1;
        r.expect_result = 0;
        issue_q.push_back(r);
      end
    end
    wait_cycles(50);
    requested = cycle;
    reg_access(1, address, value, status, rdata);
    answered = cycle;
    issue_drain_queue();
    wait_quiet();
    if (address == REG_ISSUE_DROPS)
      foreach (issue_cycle_of[id])
        if (issue_result[id] == ISSUE_DROPPED && issue_cycle_of[id] >= first)
          drop_cycle.push_back(issue_cycle_of[id]);

    certain = 0;
    either = 0;
    foreach (drop_cycle[i])
      if (drop_cycle[i] > answered)
        certain++;
      else if (drop_cycle[i] >= requested - DROP_LATENCY)
        either++;
    if (certain == 0 || either == 0 || certain + either == drop_cycle.size())
      fail($sformatf("bench: register %h written outside its drop stream", address));

    reg_access(0, address, 0, status, rdata, 0);
    if (rdata < value + 16'(certain) || rdata > value + 16'(certain + either))
      fail($sformatf("register %h reads %h after a write of %h met %0d drops (expected %h..%h)", address, rdata, value,
                     drop_cycle.size(), value + 16'(certain), value + 16'(certain + either)));
    $display("write met drops: register %h wrote %h read %h, %0d drops after the response, %0d around the write",
             address, value, rdata, certain, either);
    model.write_done(address, rdata);
  endtask

  task test_registers();
    bit [15:0] value;
    int status;
    frame_t f;
    bit answered;
    bit [7:0] unmapped[6] = '{8'h02, 8'h0F, 8'h13, 8'h20, 8'h80, 8'hFF};

    ready_mode = READY_HIGH;
    check_all_registers();

    // clock force
    reg_write_check(REG_CLOCK_FORCE, 1);
    reg_read_check(REG_CLOCK_FORCE, value);
    reg_write_check(REG_CLOCK_FORCE, 16'hFFFF);
    reg_read_check(REG_CLOCK_FORCE, value);
    for (int k = 0; k < SLICES; k++)
      issue_one(conn_of(k, any_local()), 0, 1, DONE_SETTLE);
    drain();
    reg_write_check(REG_CLOCK_FORCE, 16'hFFFE);
    reg_read_check(REG_CLOCK_FORCE, value);

    // counters load, count and saturate
    reg_write_check(REG_DONE_DROPS, 16'h1234);
    reg_read_check(REG_DONE_DROPS, value);
    reg_write_check(REG_ISSUE_DROPS, 16'h00A5);
    reg_read_check(REG_ISSUE_DROPS, value);
    for (int k = 0; k < 3; k++)
      schedule_done(k, model.head[k] - 16'd1, cycle + 1 + k / 2, k % 2);
    check_counters(1);
    reg_write_check(REG_DONE_DROPS, 16'hFFFD);
    reg_write_check(REG_ISSUE_DROPS, 16'hFFFE);
    for (int k = 0; k < 6; k++)
      schedule_done(conn_of(1, k), model.tail[conn_of(1, k)] + 16'(k), cycle + 1 + k / 2, k % 2);
    for (int k = 0; k < 3; k++) begin
      issue_req_t r = make_req(conn_of(2, k), 0, 1, -1);
      int result;
      bit [15:0] seq;
      longint at;
      r.seq_given = 1;
      r.seq = model.tail[conn_of(2, k)] + 16'd3;
      r.force_send = 1;
      r.expect_result = 0;
      issue_wait(r, result, seq, at);
    end
    check_counters(1);
    if (model.done_drops_lo != 'hFFFF || model.issue_drops != 'hFFFF)
      fail("bench: counters did not reach saturation");
    reg_write_check(REG_DONE_DROPS, 0);
    reg_write_check(REG_ISSUE_DROPS, 0);
    check_all_registers();

    // a counter write meeting increments
    write_during_drops(REG_DONE_DROPS, 16'h5A00);
    write_during_drops(REG_ISSUE_DROPS, 16'h0C30);
    check_counters(1);

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      bit [7:0] a = unmapped[i];
      reg_access(0, a, 0, status, value);
      reg_access(1, a, 16'(rng()), status, value);
    end
    reg_access(1, REG_ID, 16'h1111, status, value);
    reg_access(1, REG_CONFIG, 16'h2222, status, value);
    check_all_registers();

    // frames for other nodes, and responses, pass one cycle later
    for (int k = 0; k < 40; k++) begin
      bit [15:0] header = 16'(rng());
      bit [15:0] data = 16'(rng());
      if (k < 30 && header[15] == 0 && header[11:8] == 0)
        header[11:8] = 4'(urange(1, 15));
      if (k >= 30) begin
        header[15] = 1;
        header[11:8] = 0;
      end
      ring_expect_none();
      ring_send(header, data);
      ring_response(f, answered, 8);
      if (!answered || f.header != header || f.data != data || f.start != ring_header_cycle + 1)
        fail($sformatf("frame %h %h forwarded as %h %h after %0d cycles (answered %b)", header, data,
                       f.header, f.data, f.start - ring_header_cycle, answered));
      checks_forward++;
      ring_cycles(urange(0, 3));
    end
    check_all_registers();
  endtask

  // summary and verdict
  task finish_run(int needed);
    int total;
    ring_cycles(4);
    ring_expect_none();
    $display("checked: issue transfers %0d (accepted %0d, dropped %0d), done events %0d", issue_transfers,
             model.issues_accepted, model.issues_dropped, dones_sent);
    $display("checked: done finished %0d, no effect %0d, dropped %0d, maybe dropped %0d, ignored in reset %0d, early %0d",
             model.dones_finished, model.dones_no_effect, model.dones_dropped, model.dones_maybe_dropped,
             model.dones_ignored, model.dones_early);
    $display("checked: completions %0d, notices %0d, slots %0d, credits %0d, releases %0d, fences accepted %0d",
             model.completions_checked, notices_seen, model.slots_checked, model.credits_checked,
             model.releases_checked, model.fences_accepted);
    $display("checked: held completions %0d, held issue offers %0d, reset cycles %0d", checks_stable,
             offers_held, checks_reset);
    $display("checked: register responses %0d, forwarded frames %0d", checks_register, checks_forward);
    $display("checked: latency cases %0d, rate windows %0d, round-robin turns %0d", checks_latency, checks_rate,
             checks_fairness);
    $display("ring response latency max: ring registers %0d, core registers %0d", ring_latency_max[0],
             ring_latency_max[1]);
    if (sweep_outcome.sum() > 0)
      $display("interrupted accesses: status 0 %0d, status 1 %0d, no response %0d", sweep_outcome[0],
               sweep_outcome[1], sweep_outcome[3]);
    $display("FIGURE cycles %0d", cycle);
    total = model.completions_checked + model.slots_checked + checks_register;
    if (total < needed)
      fail($sformatf("run checked too little (%0d items)", total));
    if (failed)
      fail("failure");
    $display("BENCH PASS");
    $finish;
  endtask

  function new(virtual rob_bus bus);
    this.bus = bus;
  endfunction

  task run();
    realtime limit_ns;
    failed = 0;
    stir = 0;
    cycle = 0;
    rcycle = 0;
    judge_core = 0;
    judge_ring = 0;
    reset_acted = 0;
    core_phase = PHASE_RESET;
    ring_phase = PHASE_RESET;
    offer_valid = 0;
    next_req_id = 0;
    traffic_mode = TRAFFIC_NONE;
    gen_next_mode = TRAFFIC_NONE;
    traffic_pause = 0;
    wheel_count = 0;
    next_port = 0;
    wake_done_valid = 0;
    ready_mode = READY_HIGH;
    ready_per_mille = 1000;
    ready_run = 0;
    ready_level = 1;
    cmpl_held = 0;
    last_input_cycle = 0;
    checks_stable = 0;
    checks_reset = 0;
    checks_register = 0;
    checks_forward = 0;
    checks_latency = 0;
    checks_rate = 0;
    checks_fairness = 0;
    issue_transfers = 0;
    cmpl_transfers = 0;
    notices_seen = 0;
    dones_sent = 0;
    range_records = 0;
    range_dones = 0;
    offers_held = 0;
    ring_tx_in_reset = 0;
    bus.clk_stop = 0;
    log_port = PORT_NONE;
    ring_latency_max[0] = 0;
    ring_latency_max[1] = 0;
    foreach (sweep_outcome[i])
      sweep_outcome[i] = 0;
    rx_state = 0;
    ring_header_cycle = 0;
    ring_last_cycle = 0;
    ring_rise_cycle = 0;
    reset_rise_cycle = 0;
    core_run_time = 0;
    fence_latency_max = 0;
    cmpl_latency_max = 0;
    conns_total = 0;
    conns = 0;
    tr_p_range = 0;
    for (int c = 0; c < CONN_SPACE; c++) begin
      cmpl_seen_cycle[c] = -1;
      cmpl_seen_seq[c] = 0;
      release_seen_cycle[c] = -1;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clk_period = read_period();
    reset_min_ns = 16.0 * clk_period > 5.0 * RING_PERIOD ? 16.0 * clk_period : 5.0 * RING_PERIOD;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++)
      rng_state = (rng_state ^ 64'(test_name[i])) * 64'h100000001B3;
    model = new();
    clear_done_events();

    bus.rst_n = 0;
    bus.ring_rst_n = 0;
    bus.scan_en = 0;
    bus.scan_in = 0;
    bus.issue_valid = 0;
    bus.issue_data = 0;
    bus.done0_valid = 0;
    bus.done1_valid = 0;
    bus.done0_data = 0;
    bus.done1_data = 0;
    bus.cmpl_ready = 1;
    bus.ring_in_strobe = 0;
    bus.ring_in_data = 0;

    case (test_name)
      "workload": limit_ns = 40000;
      "random": limit_ns = 30000;
      "wrap": limit_ns = 90000;
      "gaps": limit_ns = 40000;
      default: limit_ns = 25000;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog at %0t", $realtime));
      end
    join_none

    $display("run: test %s seed %0d clk %0.3f ns ring_clk %0.1f ns", test_name, seed, clk_period, RING_PERIOD);
    if (test_name == "reset_both") begin
      // a pulse below the minimum leaves an arbitrary state, stirred by random inputs
      stir = 1;
      bus.rst_n = 0;
      bus.ring_rst_n = 0;
      #3.0;
      bus.rst_n = 1;
      bus.ring_rst_n = 1;
      repeat (300) @(stepped);
      core_phase = PHASE_RUN;
      ring_phase = PHASE_RUN;
      stir = 0;
      @(stepped);
      test_reset_both();
      finish_run(200);
    end else begin
      start_up();
      learn_connections();
      case (test_name)
        "workload": begin
          test_workload();
          finish_run(10000);
        end
        "latency": begin
          test_latency();
          finish_run(30);
        end
        "errors": begin
          test_errors();
          finish_run(100);
        end
        "ready": begin
          test_ready();
          finish_run(2000);
        end
        "gaps": begin
          test_gaps();
          finish_run(500);
        end
        "random": begin
          test_random();
          finish_run(2000);
        end
        "reset_core": begin
          test_reset_core();
          finish_run(500);
        end
        "reset_ring": begin
          test_reset_ring();
          finish_run(200);
        end
        "wrap": begin
          test_wrap();
          finish_run(1000);
        end
        "registers": begin
          test_registers();
          finish_run(40);
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
  endtask

endclass
