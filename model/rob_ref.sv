package rob_ref_pkg;

  localparam int SLICES = 8;
  localparam int SLICE_CONNS_MIN = 24;
  localparam int SLICE_CONNS_MAX = 32;
  // Arrays span the whole 8-bit conn field. Verilator 5.046 copies an element of
  // an array of queues whose size is not a power of two, so a push_back on
  // owed[conn] would be lost with 224 entries.
  localparam int CONN_SPACE = 256;
  localparam int WINDOW = 32;
  localparam int DONE_SETTLE = 64;
  localparam int COUNT_MAX = 'hFFFF;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONFIG = 8'h01;
  localparam bit [7:0] REG_CLOCK_FORCE = 8'h10;
  localparam bit [7:0] REG_DONE_DROPS = 8'h11;
  localparam bit [7:0] REG_ISSUE_DROPS = 8'h12;
  localparam bit [15:0] ID_VALUE = 16'h0B50;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_NO_REGISTER = 2;

  typedef struct packed {
    bit [15:0] seq;
    bit [31:0] word;
  } owed_t;

  // result of an issue record
  typedef enum int {
    ISSUE_DROPPED = 0,
    ISSUE_ACCEPTED = 1,
    ISSUE_UNDECIDED = 2
  } issue_result_e;

  // result of a done event
  typedef enum int {
    DONE_FINISHED = 0,
    DONE_NO_EFFECT = 1,
    DONE_DROPPED = 2,
    DONE_MAYBE_DROPPED = 3,
    DONE_IGNORED = 4,
    DONE_UNDECIDED = 5,
    DONE_MAYBE_FINISHED = 6
  } done_result_e;

  class rob_ref;

    // connection state seen at the ports, with the head moved by the credits received
    bit [15:0] tail [CONN_SPACE];
    bit [15:0] head [CONN_SPACE];
    bit        fence_pending [CONN_SPACE];
    bit [15:0] fence_seq [CONN_SPACE];

    // outstanding entries, indexed by seq[5:0]
    bit        finished [CONN_SPACE][64];
    // finished by an event that came early and may have been dropped
    bit        maybe [CONN_SPACE][64];
    longint    issued_at [CONN_SPACE][64];
    longint    finished_at [CONN_SPACE][64];

    // signaled entries whose completion record has not been seen
    owed_t owed [CONN_SPACE][$];

    // registers, with the done counter as a range because a duplicate can meet its retirement
    int done_drops_lo;
    int done_drops_hi;
    int issue_drops;
    bit clock_force;
    bit in_reset;

    // counts of what was checked
    int issues_accepted;
    int issues_dropped;
    int dones_finished;
    int dones_no_effect;
    int dones_dropped;
    int dones_maybe_dropped;
    int dones_ignored;
    int dones_early;
    int fences_accepted;
    int slots_checked;
    int credits_checked;
    int releases_checked;
    int completions_checked;

    // connections served, 8 * CONNS, taken from the CONFIG register at the
    // start of a run, and 0 until then
    int conns_total;

    string error;

    function new();
      conns_total = 0;
      clear_state();
      issues_accepted = 0;
      issues_dropped = 0;
      dones_finished = 0;
      dones_no_effect = 0;
      dones_dropped = 0;
      dones_maybe_dropped = 0;
      dones_ignored = 0;
      dones_early = 0;
      fences_accepted = 0;
      slots_checked = 0;
      credits_checked = 0;
      releases_checked = 0;
      completions_checked = 0;
      error = "";
    endfunction

    function void clear_state();
      for (int c = 0; c < CONN_SPACE; c++) begin
        tail[c] = 0;
        head[c] = 0;
        fence_pending[c] = 0;
        fence_seq[c] = 0;
        owed[c].delete();
        for (int i = 0; i < 64; i++) begin
          finished[c][i] = 0;
          maybe[c][i] = 0;
          issued_at[c][i] = 0;
          finished_at[c][i] = 0;
        end
      end
      done_drops_lo = 0;
      done_drops_hi = 0;
      issue_drops = 0;
      clock_force = 0;
    endfunction

    // CONFIG as read at the start of a run
    function bit set_connections(bit [15:0] value);
      if (value % SLICES != 0 || value < SLICES * SLICE_CONNS_MIN || value > SLICES * SLICE_CONNS_MAX) begin
        error = $sformatf("CONFIG reads %0d connections, not 8 times 24 to 32", value);
        return 0;
      end
      conns_total = value;
      return 1;
    endfunction

    // core reset, applied once the reset has taken effect
    function void core_reset();
      clear_state();
      in_reset = 1;
    endfunction

    function void core_running();
      in_reset = 0;
    endfunction

    function int outstanding(int conn);
      return int'(16'(tail[conn] - head[conn]));
    endfunction

    function bit in_window(int conn, bit [15:0] seq);
      return int'(16'(seq - head[conn])) < outstanding(conn);
    endfunction

    function bit entry_finished(int conn, bit [15:0] seq);
      return finished[conn][seq[5:0]];
    endfunction

    function bit possibly_finished(int conn, bit [15:0] seq);
      return finished[conn][seq[5:0]] || maybe[conn][seq[5:0]];
    endfunction

    function longint entry_issued_at(int conn, bit [15:0] seq);
      return issued_at[conn][seq[5:0]];
    endfunction

    // every entry from the head up to and including seq is finished
    function bit finished_through(int conn, bit [15:0] seq);
      bit [15:0] s = head[conn];
      while (s != 16'(seq + 1)) begin
        if (!possibly_finished(conn, s))
          return 0;
        s++;
      end
      return 1;
    endfunction

    // every entry before the pending fence is finished
    function bit fence_releasable(int conn);
      bit [15:0] s = head[conn];
      while (s != fence_seq[conn]) begin
        if (!possibly_finished(conn, s))
          return 0;
        s++;
      end
      return 1;
    endfunction

    function bit connection_idle(int conn);
      return tail[conn] == head[conn] && owed[conn].size() == 0 && !fence_pending[conn];
    endfunction

    function bit all_idle();
      for (int c = 0; c < CONN_SPACE; c++)
        if (!connection_idle(c))
          return 0;
      return 1;
    endfunction

    local function void count_done_drop(bit certain);
      if (certain && done_drops_lo < COUNT_MAX)
        done_drops_lo++;
      if (done_drops_hi < COUNT_MAX)
        done_drops_hi++;
    endfunction

    local function void count_issue_drop();
      if (issue_drops < COUNT_MAX)
        issue_drops++;
    endfunction

    // issue record transferred at the west port in the given cycle
    function issue_result_e issue(bit [79:0] data, longint cycle);
      int conn = data[7:0];
      bit [15:0] seq = data[23:8];
      bit fence = data[24];
      bit signaled = data[25];
      bit [31:0] word = data[56:25];
      bit [5:0] index = seq[5:0];

      if (in_reset) begin
        error = $sformatf("issue record taken during core reset (conn %0d seq %0d)", conn, seq);
        return ISSUE_UNDECIDED;
      end
      if (conns_total == 0) begin
        error = "issue record before the connection count is known";
        return ISSUE_UNDECIDED;
      end

      if (conn >= conns_total || seq != tail[conn]) begin
        count_issue_drop();
        issues_dropped++;
        return ISSUE_DROPPED;
      end

      // the block's head can be ahead of the credits, so a full window is
      // certain only while the head entry is unfinished
      if (outstanding(conn) >= WINDOW) begin
        if (possibly_finished(conn, head[conn])) begin
          error = $sformatf("record for conn %0d seq %0d sent against a full window whose head may retire", conn, seq);
          return ISSUE_UNDECIDED;
        end
        count_issue_drop();
        issues_dropped++;
        return ISSUE_DROPPED;
      end

      if (fence && fence_pending[conn]) begin
        if (fence_releasable(conn)) begin
          error = $sformatf("second fence for conn %0d seq %0d sent while the first may be released", conn, seq);
          return ISSUE_UNDECIDED;
        end
        count_issue_drop();
        issues_dropped++;
        return ISSUE_DROPPED;
      end

      finished[conn][index] = 0;
      maybe[conn][index] = 0;
      issued_at[conn][index] = cycle;
      finished_at[conn][index] = 0;
      tail[conn] = tail[conn] + 1;
      if (fence) begin
        fence_pending[conn] = 1;
        fence_seq[conn] = seq;
        fences_accepted++;
      end
      if (signaled)
        owed[conn].push_back('{seq: seq, word: word});
      issues_accepted++;
      return ISSUE_ACCEPTED;
    endfunction

    // done event at a west port in the given cycle; counted forces a
    // duplicate that meets its entry's retirement to be counted, and early
    // marks an event sent less than DONE_SETTLE cycles after its issue
    function done_result_e done(bit [23:0] data, longint cycle, bit counted = 0, bit early = 0);
      int conn = data[7:0];
      bit [15:0] seq = data[23:8];
      bit [5:0] index = seq[5:0];

      if (in_reset) begin
        dones_ignored++;
        return DONE_IGNORED;
      end
      if (conns_total == 0) begin
        error = "done event before the connection count is known";
        return DONE_UNDECIDED;
      end

      // stale, early or out of range
      if (conn >= conns_total || !in_window(conn, seq)) begin
        count_done_drop(1);
        dones_dropped++;
        return DONE_DROPPED;
      end

      // An early event is accepted or dropped depending on the traffic ahead.
      // Either outcome is allowed until a settled event decides it, and each
      // early event adds at most one to the counter.
      if (early && !finished[conn][index] && cycle - issued_at[conn][index] < DONE_SETTLE) begin
        count_done_drop(0);
        maybe[conn][index] = 1;
        dones_early++;
        return DONE_MAYBE_FINISHED;
      end

      if (!finished[conn][index]) begin
        if (cycle - issued_at[conn][index] < DONE_SETTLE) begin
          error = $sformatf("done for conn %0d seq %0d only %0d cycles after its issue", conn, seq,
                            cycle - issued_at[conn][index]);
          return DONE_UNDECIDED;
        end
        finished[conn][index] = 1;
        maybe[conn][index] = 0;
        finished_at[conn][index] = cycle;
        dones_finished++;
        return DONE_FINISHED;
      end

      // duplicate of a finished entry
      if (finished_at[conn][index] == cycle) begin
        dones_no_effect++;
        return DONE_NO_EFFECT;
      end
      if (counted) begin
        count_done_drop(1);
        dones_dropped++;
        return DONE_DROPPED;
      end
      if (finished_through(conn, seq)) begin
        count_done_drop(0);
        dones_maybe_dropped++;
        return DONE_MAYBE_DROPPED;
      end
      dones_no_effect++;
      return DONE_NO_EFFECT;
    endfunction

    // one valid slot of a retire notice
    function bit notice_slot(int conn, int credit, bit freed);
      slots_checked++;
      if (conn >= conns_total) begin
        error = $sformatf("notice for conn %0d", conn);
        return 0;
      end
      if (credit > 4) begin
        error = $sformatf("notice for conn %0d with credit %0d", conn, credit);
        return 0;
      end
      if (freed) begin
        if (!fence_pending[conn]) begin
          error = $sformatf("release for conn %0d with no pending fence", conn);
          return 0;
        end
        if (!fence_releasable(conn)) begin
          error = $sformatf("release for conn %0d fence seq %0d before the entries ahead of it finished",
                            conn, fence_seq[conn]);
          return 0;
        end
        if (int'(16'(fence_seq[conn] - head[conn])) < credit) begin
          error = $sformatf("release slot for conn %0d credits %0d entries from seq %0d past the fence at %0d",
                            conn, credit, head[conn], fence_seq[conn]);
          return 0;
        end
      end
      for (int k = 0; k < credit; k++) begin
        bit [15:0] s = head[conn];
        if (outstanding(conn) == 0) begin
          error = $sformatf("credit for conn %0d beyond the issued entries (tail %0d)", conn, tail[conn]);
          return 0;
        end
        if (!possibly_finished(conn, s)) begin
          error = $sformatf("credit for conn %0d seq %0d, which is not finished", conn, s);
          return 0;
        end
        if (fence_pending[conn] && !freed && s == fence_seq[conn]) begin
          error = $sformatf("credit for conn %0d seq %0d at a fence that was not released", conn, s);
          return 0;
        end
        finished[conn][s[5:0]] = 0;
        maybe[conn][s[5:0]] = 0;
        head[conn] = s + 1;
        credits_checked++;
      end
      if (freed) begin
        fence_pending[conn] = 0;
        releases_checked++;
      end
      return 1;
    endfunction

    // retire notice, both slots, slot 0 first
    function bit notice(bit [31:0] data);
      bit [12:0] slot [2];
      slot[0] = data[12:0];
      slot[1] = data[25:13];
      if (data[31:26] != 0) begin
        error = $sformatf("retire notice %h has reserved bits set", data);
        return 0;
      end
      if (!slot[0][0]) begin
        error = $sformatf("retire notice %h with slot 0 not valid", data);
        return 0;
      end
      for (int i = 0; i < 2; i++) begin
        bit valid = slot[i][0];
        int conn = slot[i][8:1];
        int credit = slot[i][11:9];
        bit freed = slot[i][12];
        if (valid != (credit != 0 || freed)) begin
          error = $sformatf("retire notice %h slot %0d valid %0d with credit %0d release %0d",
                            data, i, valid, credit, freed);
          return 0;
        end
        if (valid && !notice_slot(conn, credit, freed))
          return 0;
      end
      return 1;
    endfunction

    // completion record taken at the east port
    function bit completion(bit [63:0] data);
      int conn = data[7:0];
      bit [15:0] seq = data[23:8];
      bit [31:0] word = data[55:24];
      owed_t expected;
      completions_checked++;
      if (conn >= conns_total) begin
        error = $sformatf("completion for conn %0d seq %0d", conn, seq);
        return 0;
      end
      if (data[63:56] != 0) begin
        error = $sformatf("completion %h with status %0d", data, data[63:56]);
        return 0;
      end
      if (owed[conn].size() == 0) begin
        error = $sformatf("completion for conn %0d seq %0d, none owed", conn, seq);
        return 0;
      end
      expected = owed[conn][0];
      if (seq != expected.seq) begin
        error = $sformatf("completion for conn %0d seq %0d, expected seq %0d", conn, seq, expected.seq);
        return 0;
      end
      if (word != expected.word) begin
        error = $sformatf("completion for conn %0d seq %0d ring word %h, expected %h", conn, seq, word,
                          expected.word);
        return 0;
      end
      if (in_window(conn, seq) && !finished_through(conn, seq)) begin
        error = $sformatf("completion for conn %0d seq %0d before every entry up to it finished", conn, seq);
        return 0;
      end
      void'(owed[conn].pop_front());
      return 1;
    endfunction

    // end of traffic, when every entry has retired, every record has left and every fence is released
    function bit check_drained();
      for (int c = 0; c < CONN_SPACE; c++) begin
        if (tail[c] != head[c]) begin
          error = $sformatf("conn %0d has %0d entries without credit (head %0d tail %0d)", c,
                            outstanding(c), head[c], tail[c]);
          return 0;
        end
        if (owed[c].size() != 0) begin
          error = $sformatf("conn %0d still owes %0d completion records, first seq %0d", c,
                            owed[c].size(), owed[c][0].seq);
          return 0;
        end
        if (fence_pending[c]) begin
          error = $sformatf("conn %0d fence seq %0d never released", c, fence_seq[c]);
          return 0;
        end
      end
      return 1;
    endfunction

    // register map
    function bit core_register(bit [7:0] address);
      return address == REG_CLOCK_FORCE || address == REG_DONE_DROPS || address == REG_ISSUE_DROPS;
    endfunction

    function bit mapped(bit [7:0] address);
      return address == REG_ID || address == REG_CONFIG || core_register(address);
    endfunction

    // expected read value as a range (the done counter can be uncertain)
    function int read_status(bit [7:0] address, output bit [15:0] low, output bit [15:0] high);
      low = 0;
      high = 0;
      case (address)
        REG_ID: begin
          low = ID_VALUE;
          high = ID_VALUE;
        end
        REG_CONFIG: begin
          low = 16'(conns_total == 0 ? SLICES * SLICE_CONNS_MIN : conns_total);
          high = 16'(conns_total == 0 ? SLICES * SLICE_CONNS_MAX : conns_total);
        end
        REG_CLOCK_FORCE: begin
          low = {15'd0, clock_force};
          high = low;
        end
        REG_DONE_DROPS: begin
          low = 16'(done_drops_lo);
          high = 16'(done_drops_hi);
        end
        REG_ISSUE_DROPS: begin
          low = 16'(issue_drops);
          high = low;
        end
        default: return STATUS_NO_REGISTER;
      endcase
      return STATUS_DONE;
    endfunction

    function int write_status(bit [7:0] address);
      if (address == REG_CLOCK_FORCE || address == REG_DONE_DROPS || address == REG_ISSUE_DROPS)
        return STATUS_DONE;
      return STATUS_NO_REGISTER;
    endfunction

    // a write that the block answered with status 0
    function void write_done(bit [7:0] address, bit [15:0] value);
      case (address)
        REG_CLOCK_FORCE: clock_force = value[0];
        REG_DONE_DROPS: begin
          done_drops_lo = value;
          done_drops_hi = value;
        end
        REG_ISSUE_DROPS: issue_drops = value;
        default: ;
      endcase
    endfunction

    // a counter read at a quiet point removes the uncertainty
    function void done_drops_seen(bit [15:0] value);
      done_drops_lo = value;
      done_drops_hi = value;
    endfunction

  endclass

endpackage
