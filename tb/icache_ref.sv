`timescale 1ns/1ps

module icache_ref
  import icache_tb_pkg::*;
(
  input logic         clk,
  input logic         ctrl_clk,
  input logic         rst_n,
  input logic         ctrl_rst_n,

  input logic         fetch_req_valid,
  input logic         fetch_req_ready,
  input logic [47:0]  fetch_req_va,
  input logic         itlb_hit,
  input logic [27:0]  itlb_ptag,
  input logic         fetch_rsp_valid,
  input logic [255:0] fetch_rsp_data,
  input logic [7:0]   fetch_rsp_mask,
  input logic         fetch_rsp_replay,

  input logic         miss_req_valid,
  input logic [1:0]   miss_req_id,
  input logic [33:0]  miss_req_addr,
  input logic         miss_credit,

  input logic         fill_valid,
  input logic [1:0]   fill_id,
  input logic         fill_half,
  input logic [255:0] fill_data,
  input logic         fill_credit,

  input logic         snoop_valid,
  input logic [33:0]  snoop_addr,
  input logic         snoop_ready,
  input logic         snoop_rsp_valid,
  input logic         snoop_rsp_hit,

  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp
);

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     RING  = 64;

  // TYPES
  typedef struct {
    logic [47:0] va;
    longint      handshake;
    bit          tlb_hit;
    logic [27:0] ptag;
    int          serial;
    int          previous;            // serial of the bank's fetch before it
  } fetch_t;

  typedef struct {
    logic [33:0] line;
    longint      handshake;
    int unsigned version_after;
  } snoop_t;

  typedef struct {
    logic [33:0] line;
    int          bank;
    int          id;
    longint      request;
    bit [1:0]    halves;
    longint      done;          // cycle of the second beat
    bit          version_known;
    int unsigned version;
    longint      kill_snoop;    // handshake of the first snoop that kills it
    longint      kill_flush;    // fetches accepted after this cycle never see it
    longint      kill_reset;    // first cycle of the core reset that drops it
    longint      reset_end;
  } fill_t;

  typedef struct {
    longint low;
    longint high;               // first cycle with the reset released
  } episode_t;

  typedef struct {
    longint written;            // both write channels held
    longint response;           // first cycle of the write response
    longint done;               // read of FLUSH_BUSY as 0
    bit     dropped;
  } flush_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    longint      edge_cycle;
  } read_check_t;

  // STATE
  longint      cycle             = -1;
  bit          in_reset          = 0;
  bit          judge             = 0;
  episode_t    episodes[$];
  fetch_t      fetches[$];
  snoop_t      snoops[$];
  fill_t       fills[int];
  int          fill_serial       = 0;
  int          fills_by_line[logic [33:0]][$];
  int          entry_fill[4]     = '{-1, -1, -1, -1};
  longint      alloc_times[int][$];
  longint      snoop_times[logic [33:0]][$];
  longint      last_window[logic [36:0]];
  int unsigned version[logic [33:0]];
  int unsigned min_version[logic [33:0]];
  flush_t      flushes[$];
  longint      credit_ready[$];
  int          miss_credits      = 0;
  int          link_fill_credits = 0;

  // Event counts since the last core reset, and their history by cycle
  longint      count[COUNTERS]             = '{default: 0};
  longint      races_possible              = 0;
  longint      history[COUNTERS + 1][RING] = '{default: '{default: 0}};
  read_check_t deferred[$];

  // Figures and totals read by the testbench
  int     fetch_latency_max   = 0;
  int     snoop_latency_max   = 0;
  longint fetches_accepted    = 0;
  longint snoops_accepted     = 0;
  longint windows_total       = 0;
  longint replays_total       = 0;
  longint tlb_misses_total    = 0;
  longint miss_requests_total = 0;
  longint snoop_hits_total    = 0;
  longint races_total         = 0;
  longint snoops_certain      = 0;
  longint beats_total         = 0;
  bit     strict_hits         = 0;   // every translated fetch must return a window
  int     last_rsp_kind       = 0;
  int     errors              = 0;

  // AXI monitor
  bit          aw_held       = 0;
  logic [11:0] aw_address    = '0;
  bit          w_held        = 0;
  logic [31:0] w_data        = '0;
  logic [3:0]  w_strobe      = '0;
  bit          b_pending     = 0;
  longint      b_due         = 0;
  logic [1:0]  b_expected    = '0;
  bit          r_pending     = 0;
  logic [11:0] r_address     = '0;
  longint      r_edge        = 0;
  bit          ctrl_in_reset = 0;
  longint      ctrl_low      = 0;
  longint      ctrl_high     = NEVER;

  bit keep_going = 0;
  initial keep_going = $test$plusargs("keep_going");

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (!keep_going) begin
      $error("%s", text);
    end
  endfunction

  function automatic int unsigned line_version(logic [33:0] line);
    return version.exists(line) ? version[line] : 0;
  endfunction

  function automatic int unsigned line_min_version(logic [33:0] line);
    return min_version.exists(line) ? min_version[line] : 0;
  endfunction

  function automatic longint max_cycle(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // CORE RESET WINDOWS
  // Responses in the first two cycles of a reset were produced before the
  // reset reached the pins, so they are judged as in normal operation.
  function automatic bit reset_replay_cycle(longint t);
    if (episodes.size() == 0) begin
      return 0;
    end
    return t >= episodes[$].low + 2 && (episodes[$].high == NEVER || t < episodes[$].high);
  endfunction

  function automatic bit ready_expected(longint t);
    episode_t e;
    e = episodes[$];
    if (e.high == NEVER) begin
      return t < e.low + 2;
    end
    return t >= e.high + 8;
  endfunction

  // CERTAINLY VALID LINE
  // A line returned as a window stays valid in its bank until a snoop of it,
  // an allocation in its bank and set, a flush or a core reset, each taken
  // with a few cycles of margin on both sides.
  function automatic bit certain_valid(int bank, logic [33:0] line, longint check, longint self_snoop);
    logic [36:0] key;
    longint      t0;
    int          bank_set;
    longint      times[$];
    key = {3'(bank), line};
    if (!last_window.exists(key)) begin
      return 0;
    end
    t0 = last_window[key];
    if (t0 > check + 1) begin
      return 0;
    end
    if (snoop_times.exists(line)) begin
      times = snoop_times[line];
      foreach (times[i]) begin
        if (times[i] != self_snoop && times[i] >= t0 - 8 && times[i] + 3 <= check) begin
          return 0;
        end
      end
    end
    bank_set = bank * 64 + int'(line[5:0]);
    if (alloc_times.exists(bank_set)) begin
      times = alloc_times[bank_set];
      foreach (times[i]) begin
        if (times[i] >= t0 - 4 && times[i] <= check + 3) begin
          return 0;
        end
      end
    end
    foreach (flushes[i]) begin
      if (flushes[i].written <= check + 2 && (flushes[i].done == NEVER || flushes[i].done >= t0 - 8)) begin
        return 0;
      end
    end
    foreach (episodes[i]) begin
      if (episodes[i].low <= check + 2 && (episodes[i].high == NEVER || episodes[i].high + 8 >= t0 - 8)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // POSSIBLY VALID LINE
  function automatic bit possible_valid(logic [33:0] line, longint handshake);
    fill_t f;
    int    keys[$];
    if (!fills_by_line.exists(line)) begin
      return 0;
    end
    keys = fills_by_line[line];
    foreach (keys[i]) begin
      f = fills[keys[i]];
      if (f.halves != 2'b11 || f.done > handshake + 2) continue;
      if (f.kill_snoop < handshake) continue;
      if (f.kill_flush < handshake) continue;
      if (f.reset_end <= handshake) continue;
      return 1;
    end
    return 0;
  endfunction

  // LIVE FILL FOR A WINDOW
  function automatic bit live_fill(int bank, logic [33:0] line, int unsigned data_version,
                                   longint handshake, longint t);
    fill_t f;
    int    keys[$];
    if (!fills_by_line.exists(line)) begin
      return 0;
    end
    keys = fills_by_line[line];
    foreach (keys[i]) begin
      f = fills[keys[i]];
      if (f.bank != bank || f.halves != 2'b11 || f.done > t - 3) continue;
      if (f.version != data_version) continue;
      if (f.kill_snoop != NEVER && t > f.kill_snoop + 5) continue;
      if (handshake > f.kill_flush) continue;
      if (handshake >= f.kill_reset) continue;
      return 1;
    end
    return 0;
  endfunction

  // REPLACEMENT MODEL
  // Each way of each bank and set holds a line and a valid state that applies
  // to F3 compares from cycle since on, with the state and line before it.
  // A state that the ports do not fix (a fill not yet seen as a window, a
  // flush in progress) is MAYBE, and a set whose victim could not be
  // predicted is lost until the next core reset or flush.
  localparam int WAY_INVALID = 0;
  localparam int WAY_VALID   = 1;
  localparam int WAY_MAYBE   = 2;

  localparam int TOUCH_USE      = 0;
  localparam int TOUCH_ALLOCATE = 1;
  localparam int TOUCH_REUSE    = 2;   // a window that may have come from the held line

  typedef struct {
    logic [33:0] line;
    logic [33:0] old_line;
    int          state;
    int          earlier;
    longint      since;
    int          fill_key;
    longint      alloc;
  } way_t;

  typedef struct {
    longint land;                      // cycle at whose end the tree bits change
    int     kind;
    int     way;
  } touch_t;

  way_t     ways[8][64][4];
  bit       set_lost[8][64];
  bit [2:0] tree_bits[8][64];
  bit [2:0] tree_known[8][64];
  touch_t   touches[8][64][$];
  longint   bank_beats[8][$];
  int       last_fetch_serial[8]  = '{default: -1};
  int       fetch_serial          = 0;
  int       fetch_kind[int];
  logic [41:0] fetch_line_va[int];
  longint   fetch_cycle[int];

  // Victim of the last allocation in each bank, for the tests
  logic [33:0] victim_line[8];
  bit          victim_held[8];
  longint      victim_cycle[8]     = '{default: -1};
  longint      victims_predicted   = 0;
  longint      victims_unknown     = 0;
  longint      replacement_checks  = 0;

  bit replacement_trace = 0;
  initial replacement_trace = $test$plusargs("trace");

  function automatic int way_state_at(int b, int s, int w, longint t);
    return t >= ways[b][s][w].since ? ways[b][s][w].state : ways[b][s][w].earlier;
  endfunction

  // Way that holds a line for compares in cycle t, or -1
  function automatic int way_of(int b, int s, logic [33:0] line, longint t);
    for (int w = 0; w < 4; w++) begin
      if (t >= ways[b][s][w].since ? ways[b][s][w].line == line : ways[b][s][w].old_line == line) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void set_way_state(int b, int s, int w, int state, longint t);
    if (replacement_trace) begin
      $display("%0d   bank %0d set %0d way %0d line %h: state %0d from %0d", cycle, b, s, w, ways[b][s][w].line, state, t);
    end
    if (t > ways[b][s][w].since) begin
      ways[b][s][w].earlier   = ways[b][s][w].state;
      ways[b][s][w].old_line = ways[b][s][w].line;
    end
    ways[b][s][w].state = state;
    ways[b][s][w].since = t;
  endfunction

  function automatic void clear_set_model(int b, int s, int state, longint t, bit lose_tree);
    for (int w = 0; w < 4; w++) begin
      ways[b][s][w].line     = '1;
      ways[b][s][w].old_line = '1;
      ways[b][s][w].state    = state;
      ways[b][s][w].earlier   = state;
      ways[b][s][w].since    = t;
      ways[b][s][w].fill_key = -1;
      ways[b][s][w].alloc    = -1;
    end
    set_lost[b][s] = 0;
    touches[b][s].delete();
    if (lose_tree) begin
      tree_known[b][s] = 3'b000;
    end
  endfunction

  function automatic void lose_set(int b, int s);
    clear_set_model(b, s, WAY_MAYBE, cycle, 1);
    set_lost[b][s] = 1;
  endfunction

  // A use of way w points bit 0 at the other pair and the pair's bit at the other way
  function automatic void apply_touch(ref bit [2:0] bits, ref bit [2:0] known, input int w, input int kind);
    bit [2:0] next;
    bit [2:0] mask;
    next    = bits;
    next[0] = w < 2;
    mask    = 3'b001;
    if (w < 2) begin
      next[1] = w == 0;
      mask[1] = 1;
    end else begin
      next[2] = w == 2;
      mask[2] = 1;
    end
    if (kind == TOUCH_REUSE) begin
      if ((known & mask) != mask || (next & mask) != (bits & mask)) begin
        known = known & ~mask;
      end
      return;
    end
    bits  = next;
    known = known | mask;
  endfunction

  // Tree bits as seen by a victim choice in cycle t. Where a window's use
  // and an allocation land in one cycle the window's is lost.
  function automatic void tree_at(int b, int s, longint t, output bit [2:0] bits, output bit [2:0] known);
    touch_t list[$];
    bits  = tree_bits[b][s];
    known = tree_known[b][s];
    list  = touches[b][s];
    foreach (list[i]) begin
      bit lost_use;
      if (list[i].land >= t) break;
      lost_use = 0;
      if (list[i].kind != TOUCH_ALLOCATE) begin
        foreach (list[j]) begin
          if (list[j].land == list[i].land && list[j].kind == TOUCH_ALLOCATE) lost_use = 1;
        end
      end
      if (!lost_use) apply_touch(bits, known, list[i].way, list[i].kind);
    end
  endfunction

  function automatic void add_touch(int b, int s, longint land, int kind, int w);
    int      at;
    longint  cutoff;
    bit [2:0] bits;
    bit [2:0] known;
    at = touches[b][s].size();
    while (at > 0 && touches[b][s][at - 1].land > land) at--;
    touches[b][s].insert(at, '{land: land, kind: kind, way: w});

    // Fold old touches into the stored bits
    cutoff = cycle - 40;
    if (touches[b][s].size() > 8 && touches[b][s][0].land < cutoff) begin
      tree_at(b, s, cutoff, bits, known);
      tree_bits[b][s]  = bits;
      tree_known[b][s] = known;
      while (touches[b][s].size() > 0 && touches[b][s][0].land < cutoff) begin
        void'(touches[b][s].pop_front());
      end
    end
  endfunction

  // No beat into the bank near the fetch, so no fill write or commit can collide with it
  function automatic bit bank_quiet(int b, longint f);
    foreach (bank_beats[b][i]) begin
      if (bank_beats[b][i] >= f - 16 && bank_beats[b][i] <= f + 3) return 0;
    end
    return 1;
  endfunction

  // A fill that completed unmarked has made its line valid by the time the
  // next allocation in its set is taken.
  function automatic bit fill_settled(int key, logic [33:0] line, longint t);
    fill_t   f;
    longint  times[$];
    if (key < 0 || !fills.exists(key)) return 0;
    f = fills[key];
    if (f.halves != 2'b11 || f.done >= t || f.kill_snoop != NEVER || f.kill_flush != NEVER || f.kill_reset != NEVER) begin
      return 0;
    end
    if (snoop_times.exists(line)) begin
      times = snoop_times[line];
      foreach (times[i]) begin
        if (times[i] >= f.request - 8) return 0;
      end
    end
    foreach (flushes[i]) begin
      if (flushes[i].written >= f.request - 8) return 0;
    end
    return 1;
  endfunction

  // Whether a fetch read the arrays: it did unless it may have been a reuse
  // of the held line, which needs the bank's previous fetch to have the
  // same line address and not to have answered without a window before it,
  // and no line of the bank to hold the retry reservation in its cycle 1.
  function automatic bit maybe_reuse(int b, int serial, int previous, longint handshake);
    if (rt_bank_held.exists(handshake + 1) && rt_bank_held[handshake + 1][b]) return 0;
    if (previous < 0 || !fetch_line_va.exists(previous)) return 0;
    if (fetch_line_va[previous] != fetch_line_va[serial]) return 0;
    if (fetch_kind.exists(previous) && fetch_kind[previous] != RSP_WINDOW &&
        handshake >= fetch_cycle[previous] + 4) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic bit flush_open();
    foreach (flushes[i]) begin
      if (flushes[i].done == NEVER) return 1;
    end
    return 0;
  endfunction

  function automatic void replacement_window(int b, logic [33:0] line, longint handshake, bit reuse);
    int s;
    int w;
    s = int'(line[5:0]);
    if (set_lost[b][s]) return;
    w = way_of(b, s, line, handshake + 3);
    if (w < 0) begin
      fail($sformatf("window of line %h in bank %0d, which the replacement model does not hold in set %0d",
                     line, b, s));
      return;
    end
    if (way_state_at(b, s, w, handshake + 3) == WAY_INVALID) begin
      fail($sformatf("window of line %h from bank %0d set %0d way %0d, invalid there since cycle %0d",
                     line, b, s, w, ways[b][s][w].since));
      return;
    end
    replacement_checks++;
    if (way_state_at(b, s, w, handshake + 3) == WAY_MAYBE && handshake + 3 >= ways[b][s][w].since && !flush_open()) begin
      set_way_state(b, s, w, WAY_VALID, handshake + 3);
    end
    add_touch(b, s, handshake + 4, reuse ? TOUCH_REUSE : TOUCH_USE, w);
  endfunction

  function automatic void replacement_replay(int b, logic [33:0] line, longint handshake, bit reuse);
    int s;
    int w;
    s = int'(line[5:0]);
    if (set_lost[b][s] || reuse || !bank_quiet(b, handshake) || reset_replay_cycle(cycle)) return;
    w = way_of(b, s, line, handshake + 3);
    if (w >= 0 && way_state_at(b, s, w, handshake + 3) == WAY_VALID && ways[b][s][w].since <= handshake) begin
      fail($sformatf("replay of line %h, valid in bank %0d set %0d way %0d with no fill in the bank",
                     line, b, s, w));
    end
  endfunction

  function automatic void replacement_allocate(int b, logic [33:0] line, longint handshake, int key);
    int       s;
    int       w;
    int       victim;
    bit       certain;
    longint   t;
    s = int'(line[5:0]);
    t = handshake + 3;
    if (set_lost[b][s]) begin
      victims_unknown++;
      return;
    end

    // The line itself was not valid in the fetch's cycle 3
    w = way_of(b, s, line, t);
    if (w >= 0) begin
      if (way_state_at(b, s, w, t) == WAY_VALID) begin
        fail($sformatf("miss of line %h in bank %0d, valid there in way %0d", line, b, w));
      end
      if (t >= ways[b][s][w].since) begin
        set_way_state(b, s, w, WAY_INVALID, t);
      end
    end

    certain = choose_victim(b, s, t, victim);
    if (!certain) begin
      victims_unknown++;
      victim_cycle[b] = -1;
      lose_set(b, s);
      return;
    end

    // The old line is invalid from cycle 6 of the fetch, the new one waits for its fill
    victims_predicted++;
    if (replacement_trace) $display("%0d   bank %0d set %0d victim way %0d for %h", cycle, b, s, victim, line);
    victim_held[b]  = way_state_at(b, s, victim, t) == WAY_VALID;
    victim_line[b]  = ways[b][s][victim].line;
    victim_cycle[b] = cycle;
    set_way_state(b, s, victim, WAY_MAYBE, handshake + 6);
    ways[b][s][victim].line     = line;
    ways[b][s][victim].fill_key = key;
    ways[b][s][victim].alloc    = cycle;
    add_touch(b, s, handshake + 6, TOUCH_ALLOCATE, victim);
  endfunction

  // Lowest invalid way, else the tree
  function automatic bit choose_victim(int b, int s, longint t, output int victim);
    bit       certain;
    bit [2:0] bits;
    bit [2:0] known;
    victim  = -1;
    certain = 1;
    for (int i = 0; i < 4; i++) begin
      int state;
      state = way_state_at(b, s, i, t);
      if (state == WAY_MAYBE && t >= ways[b][s][i].since && fill_settled(ways[b][s][i].fill_key, ways[b][s][i].line, t)) begin
        set_way_state(b, s, i, WAY_VALID, ways[b][s][i].since);
        state = WAY_VALID;
      end
      if (state == WAY_INVALID) begin
        victim = i;
        break;
      end
      if (state == WAY_MAYBE) begin
        certain = 0;
        break;
      end
    end
    if (certain && victim < 0) begin
      tree_at(b, s, t, bits, known);
      if (!known[0] || !known[bits[0] ? 2 : 1]) begin
        certain = 0;
      end else begin
        victim = bits[0] ? 2 + int'(bits[2]) : int'(bits[1]);
      end
    end
    return certain;
  endfunction

  // Line that a miss in the set would evict next, for the tests
  function automatic bit next_victim(int b, int s, output logic [33:0] line);
    int victim;
    line = '1;
    if (set_lost[b][s] || !choose_victim(b, s, cycle + 100, victim)) return 0;
    line = ways[b][s][victim].line;
    return 1;
  endfunction

  // Snoop check in cycle 3 and clear from cycle 4, both applied at the
  // response so that every earlier snoop of the line has been applied
  function automatic void replacement_snoop_check(logic [33:0] line, longint handshake);
    int  s;
    int  w;
    bit  held;
    bit  open;
    s    = int'(line[5:0]);
    held = 0;
    open = 0;
    for (int b = 0; b < 8; b++) begin
      if (set_lost[b][s]) begin
        open = 1;
        continue;
      end
      w = way_of(b, s, line, handshake + 3);
      if (w < 0) continue;
      case (way_state_at(b, s, w, handshake + 3))
        WAY_VALID: held = 1;
        WAY_MAYBE: open = 1;
        default: ;
      endcase
    end
    if (held && !snoop_rsp_hit) begin
      fail($sformatf("snoop of %h missed, the replacement model holds it valid", line));
    end
    if (!held && !open && snoop_rsp_hit && !reset_replay_cycle(cycle)) begin
      fail($sformatf("snoop of %h hit, the replacement model holds it invalid in every bank", line));
    end
  endfunction

  function automatic void replacement_snoop(logic [33:0] line, longint handshake);
    int s;
    int w;
    s = int'(line[5:0]);
    for (int b = 0; b < 8; b++) begin
      if (set_lost[b][s]) continue;
      w = way_of(b, s, line, handshake + 4);
      if (w < 0) continue;
      if (handshake + 4 < ways[b][s][w].since) begin
        set_way_state(b, s, w, WAY_MAYBE, ways[b][s][w].since);
        continue;
      end
      if (ways[b][s][w].state == WAY_MAYBE && ways[b][s][w].alloc > handshake) continue;
      set_way_state(b, s, w, WAY_INVALID, handshake + 4);
    end
  endfunction

  function automatic void replacement_flush_written(longint t);
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 4; w++) begin
          set_way_state(b, s, w, WAY_MAYBE, t);
        end
      end
    end
  endfunction

  function automatic bit fill_after(int b, int s, longint t);
    foreach (fills[key]) begin
      if (fills[key].bank == b && int'(fills[key].line[5:0]) == s && fills[key].request >= t - 2) return 1;
    end
    return 0;
  endfunction

  function automatic void replacement_flush_done(longint written, longint t);
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 64; s++) begin
        if (set_lost[b][s] && !fill_after(b, s, written)) begin
          clear_set_model(b, s, WAY_INVALID, t, 1);
        end
        for (int w = 0; w < 4; w++) begin
          if (ways[b][s][w].alloc < written) begin
            set_way_state(b, s, w, WAY_INVALID, t);
          end
        end
      end
    end
  endfunction

  function automatic void replacement_reset(bit released);
    for (int b = 0; b < 8; b++) begin
      bank_beats[b].delete();
      for (int s = 0; s < 64; s++) begin
        if (released) begin
          clear_set_model(b, s, WAY_INVALID, cycle, 0);
          tree_bits[b][s]  = 3'b000;
          tree_known[b][s] = 3'b111;
        end else begin
          lose_set(b, s);
        end
      end
    end
  endfunction

  initial begin
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 64; s++) begin
        lose_set(b, s);
      end
    end
  end

  // RETRY TABLE AND RETRY RESERVATION
  // The interface's Retry reservation rules. The table follows from what the
  // ports show (counted fetches, their responses and miss requests), except
  // where a fetch's refusal depends on whether a fill of its line was still
  // outstanding (its end, cycle s+3 of the commit, is known only to lie
  // between cycles 5 and 14 after the fill's last beat). The reservation and
  // its pointer also depend on the cycle in which a flush starts, and the
  // pointer is not known after a core reset. So the model keeps every state
  // that the rules allow (hypotheses), drops each one that a miss request or
  // a refusal contradicts, and fails when none is left:
  // * a miss request of a fetch whose cycle 4 falls while another line held
  //   the reservation (other banks only while a fill of that line was
  //   outstanding in its bank);
  // * a fetch that certainly missed, in whose cycle 4 a miss credit, a fill
  //   entry and its bank and set were certainly free and the reservation let
  //   it allocate, but that sent no miss request. A fetch is certainly a miss
  //   when the replacement model holds its line invalid in cycle 3, it is no
  //   reuse, and no commit in its bank can have held a fetch tag macro in its
  //   cycle 2 (such a fetch is unknown, not a miss, in the plan's hit rule).
  // A credit is taken as free from the third cycle after its return, which
  // the interface does not fix.
  localparam int RT_PLACES       = 16;
  localparam int RT_FREE         = 16;
  localparam int RT_KEEP_CYCLES  = 16;   // a place is freed no sooner than this after its line's last fetch
  localparam int RT_KEEP_REPLAYS = 5;    // and only once this many replays of other lines have come since
  localparam int RT_HYP_LIMIT    = 256;
  localparam int RT_CREDIT_LAG   = 3;    // a credit returned in cycle x is surely free from x+3
  localparam int RT_LIVE_MIN     = 5;    // a fill is outstanding at least to its last beat + 5 (s >= beat + 2)
  localparam int RT_LIVE_MAX     = 14;   // and at most to its last beat + 14
  localparam int RT_FLUSH_SPAN   = 8;    // a flush starts within 8 cycles of its write

  typedef struct packed {
    logic        used;
    logic [2:0]  bank;
    logic [33:0] line;
    logic [63:0] last;         // cycle 5 of its line's last counted fetch
    logic [2:0]  count;        // replays of other lines since, up to RT_KEEP_REPLAYS
    logic        retried;
    logic        allocated;
  } rt_place_t;

  typedef struct packed {
    rt_place_t [RT_PLACES-1:0] places;
    logic [4:0]   holder;       // place holding the reservation in this cycle, RT_FREE if free
    logic [3:0]   pointer;
    logic         held_prev;    // reservation in the previous cycle
    logic [2:0]   prev_bank;
    logic [33:0]  prev_line;
    logic         flush_wait;   // a flush written and not yet started
  } rt_state_t;

  rt_state_t rt_hyps[$];
  bit [7:0]  rt_bank_held[longint];    // banks with a line certainly holding the reservation, by cycle
  bit        rt_trace = 0;
  initial rt_trace = $test$plusargs("rt_trace");
  bit        rt_lost          = 1;     // states unknown until the first core reset ends
  longint    rt_flush_last    = -1;    // last cycle in which a written flush may start
  bit        rt_flush_drop    = 0;     // a written flush may be dropped
  int        rt_live_keys[$];          // fills that may still be outstanding
  longint    rt_credits[$];            // miss credits since the core reset
  longint    rt_requests[$];           // miss requests since the core reset
  longint    rt_credit_base   = 2;

  // Fetch answered in this cycle
  bit          rt_ev_valid   = 0;
  bit          rt_ev_counted = 0;
  bit          rt_ev_window  = 0;
  bit          rt_ev_alloc   = 0;
  bit          rt_ev_free    = 0;      // allocation was certainly possible but for the reservation
  int          rt_ev_bank    = 0;
  logic [33:0] rt_ev_line    = '0;

  // Figures
  longint rt_updates      = 0;
  longint rt_exact        = 0;   // updates with one state left
  longint rt_checks       = 0;   // fetches whose allocation the reservation rules decided
  longint rt_hyp_max      = 0;
  longint rt_lost_cycles  = 0;
  longint rt_taken        = 0;   // reservations taken, in states that are certain

  function automatic void rt_reset_states();
    rt_state_t h;
    rt_hyps.delete();
    h = '0;
    h.holder = 5'(RT_FREE);
    for (int p = 0; p < RT_PLACES; p++) begin
      h.pointer = 4'(p);
      rt_hyps.push_back(h);
    end
    rt_lost       = 0;
    rt_flush_last = -1;
    rt_flush_drop = 0;
  endfunction

  // 0: not outstanding in cycle x, 1: certainly outstanding, 2: perhaps
  function automatic int rt_fill_outstanding(int b, logic [33:0] line, longint x);
    int result;
    fill_t f;
    result = 0;
    foreach (rt_live_keys[i]) begin
      f = fills[rt_live_keys[i]];
      if (f.bank != b || f.line != line || f.request > x || f.kill_reset <= x) continue;
      if (f.halves != 2'b11 || x <= f.done + RT_LIVE_MIN) return 1;
      if (x <= f.done + RT_LIVE_MAX) result = 2;
    end
    return result;
  endfunction

  // An allocation in cycle x was certainly not refused for a credit, an entry or the set
  function automatic bit rt_resources_free(int b, logic [33:0] line, longint x);
    longint credits;
    int     live;
    fill_t  f;
    credits = rt_credit_base;
    foreach (rt_credits[i]) if (rt_credits[i] <= x - RT_CREDIT_LAG) credits++;
    foreach (rt_requests[i]) if (rt_requests[i] <= x) credits--;
    if (credits < 1) return 0;
    live = 0;
    foreach (rt_live_keys[i]) begin
      f = fills[rt_live_keys[i]];
      if (f.request > x || f.kill_reset <= x) continue;
      if (f.halves == 2'b11 && x > f.done + RT_LIVE_MAX) continue;
      live++;
      if (f.bank == b && f.line[5:0] == line[5:0]) return 0;
    end
    return live < 4;
  endfunction

  // The fetch certainly missed: its line is not valid in its bank in cycle 3
  function automatic bit rt_certain_miss(int b, logic [33:0] line, longint handshake, bit reuse);
    int s;
    int w;
    s = int'(line[5:0]);
    if (reuse || set_lost[b][s]) return 0;
    // A way whose fetch tag macro a commit (T1 or T2, s+1 and s+2) holds in
    // the fetch's cycle 2 leaves the fetch unknown rather than a miss
    foreach (rt_live_keys[i]) begin
      fill_t f;
      f = fills[rt_live_keys[i]];
      if (f.bank == b && f.halves == 2'b11 && f.kill_reset > handshake + 2 &&
          handshake + 2 >= f.done + 3 && handshake + 2 <= f.done + RT_LIVE_MAX - 1) return 0;
    end
    w = way_of(b, s, line, handshake + 3);
    return w < 0 || way_state_at(b, s, w, handshake + 3) == WAY_INVALID;
  endfunction

  // Called from the fetch response, before the miss request is recorded
  function automatic void rt_fetch_event(fetch_t f, int bank, logic [33:0] line, bit reuse);
    rt_ev_valid   = 1;
    rt_ev_counted = f.tlb_hit && fetch_req_ready === 1'b1 && rst_n === 1'b1 && !in_reset;
    rt_ev_window  = !fetch_rsp_replay && fetch_rsp_mask != 0;
    rt_ev_alloc   = miss_req_valid === 1'b1;
    rt_ev_bank    = bank;
    rt_ev_line    = line;
    rt_ev_free    = 0;
    if (rt_ev_counted && fetch_rsp_replay && !rt_ev_alloc && episodes.size() > 0 && episodes[$].high != NEVER &&
        f.handshake >= episodes[$].high + 8) begin
      rt_ev_free = rt_certain_miss(bank, line, f.handshake, reuse) && rt_resources_free(bank, line, f.handshake + 4);
    end
  endfunction

  function automatic bit rt_holds(rt_state_t h, int b, logic [33:0] line);
    return h.holder != 5'(RT_FREE) && int'(h.places[h.holder].bank) == b && h.places[h.holder].line == line;
  endfunction

  function automatic string rt_place_text(rt_place_t p);
    return $sformatf("line %h of bank %0d (fetched in cycle %0d, count %0d, retried %0d, allocated %0d)", p.line,
                     p.bank, p.last, p.count, p.retried, p.allocated);
  endfunction

  // The next state of h at the end of this cycle, with the fetch's refusal
  // and the flush start given
  function automatic rt_state_t rt_next(rt_state_t h, bit refused, bit flush_start, bit snoop_end, bit take,
                                        output bit ok);
    rt_state_t n;
    bit [RT_PLACES-1:0] freed;
    int own;
    int slot;
    n  = h;
    ok = 1;
    freed = '0;
    n.held_prev = h.holder != 5'(RT_FREE);
    n.prev_bank = n.held_prev ? h.places[h.holder].bank : 3'd0;
    n.prev_line = n.held_prev ? h.places[h.holder].line : 34'd0;
    if (flush_start) n.flush_wait = 0;

    // Table
    if (rt_ev_valid && rt_ev_counted) begin
      own = -1;
      for (int p = 0; p < RT_PLACES; p++) begin
        if (h.places[p].used && int'(h.places[p].bank) == rt_ev_bank && h.places[p].line == rt_ev_line) own = p;
      end
      if (rt_ev_window) begin
        if (own >= 0) begin
          freed[own] = 1;
          n.places[own] = '0;
        end
      end else begin
        for (int p = 0; p < RT_PLACES; p++) begin
          if (p == own || !h.places[p].used) continue;
          if (cycle - longint'(h.places[p].last) >= RT_KEEP_CYCLES && h.places[p].count == 3'(RT_KEEP_REPLAYS)) begin
            freed[p] = 1;
            n.places[p] = '0;
          end else if (h.places[p].count != 3'(RT_KEEP_REPLAYS)) begin
            n.places[p].count = h.places[p].count + 3'd1;
          end
        end
        if (own >= 0) begin
          n.places[own].last  = 64'(cycle);
          n.places[own].count = '0;
          if (refused || (rt_ev_alloc && h.places[own].allocated)) n.places[own].retried = 1;
          if (rt_ev_alloc) n.places[own].allocated = 1;
        end else begin
          slot = -1;
          for (int p = RT_PLACES - 1; p >= 0; p--) if (!n.places[p].used) slot = p;
          if (slot < 0) begin
            ok = 0;   // sixteen places are always enough
            return n;
          end
          n.places[slot].used      = 1;
          n.places[slot].bank      = 3'(rt_ev_bank);
          n.places[slot].line      = rt_ev_line;
          n.places[slot].last      = 64'(cycle);
          n.places[slot].count     = '0;
          n.places[slot].retried   = 0;
          n.places[slot].allocated = rt_ev_alloc;
        end
      end
    end

    // Reservation
    if (h.holder == 5'(RT_FREE)) begin
      if (take) begin
        for (int i = 0; i < RT_PLACES; i++) begin
          int p;
          p = (int'(h.pointer) + i) % RT_PLACES;
          // The first retried place takes it, unless that place is freed in this cycle
          if (h.places[p].used && h.places[p].retried) begin
            if (!freed[p]) begin
              n.holder  = 5'(p);
              n.pointer = 4'((p + 1) % RT_PLACES);
            end
            break;
          end
        end
      end
    end else if (freed[h.holder] || flush_start || snoop_end) begin
      n.holder = 5'(RT_FREE);
    end
    return n;
  endfunction

  function automatic bit rt_snoop_ends(rt_state_t h);
    if (h.holder == 5'(RT_FREE)) return 0;
    foreach (snoops[i]) begin
      if (snoops[i].handshake == cycle - 1 && snoops[i].line == h.places[h.holder].line) return 1;
    end
    return 0;
  endfunction

  function automatic void rt_flush_written(bit dropped);
    if (rt_lost) return;
    foreach (rt_hyps[i]) rt_hyps[i].flush_wait = 1;
    rt_flush_last = cycle + RT_FLUSH_SPAN;
    rt_flush_drop = rt_flush_drop || dropped;
  endfunction

  // End of each cycle
  function automatic void rt_step();
    rt_state_t kept[$];
    rt_state_t next[$];
    rt_state_t n;
    int        outstanding;
    int        holder_fill;
    bit        forbid;
    bit        allow;
    bit        ok;
    bit        refusals[$];
    bit        starts[$];
    bit        ends[$];
    bit        takes[$];
    string     holders;
    bit [7:0]  held;

    // Banks certainly held in this cycle
    held = '1;
    if (in_reset || rst_n !== 1'b1 || rt_lost || rt_hyps.size() == 0) held = '0;
    foreach (rt_hyps[i]) begin
      if (rt_hyps[i].holder == 5'(RT_FREE)) held = '0;
      else held &= 8'(1) << rt_hyps[i].places[rt_hyps[i].holder].bank;
    end
    rt_bank_held[cycle] = held;
    if (rt_bank_held.exists(cycle - 64)) rt_bank_held.delete(cycle - 64);

    // Fills that may still be outstanding, credits and requests
    for (int i = rt_live_keys.size() - 1; i >= 0; i--) begin
      fill_t f;
      f = fills[rt_live_keys[i]];
      if (f.kill_reset < cycle - 2 || (f.halves == 2'b11 && f.done + RT_LIVE_MAX < cycle - 2)) rt_live_keys.delete(i);
    end
    while (rt_credits.size() > 0 && rt_credits[0] < cycle - 40) begin
      rt_credit_base++;
      void'(rt_credits.pop_front());
    end
    while (rt_requests.size() > 0 && rt_requests[0] < cycle - 40) begin
      rt_credit_base--;
      void'(rt_requests.pop_front());
    end

    if (in_reset || rst_n !== 1'b1) begin
      rt_reset_states();
      rt_ev_valid = 0;
      return;
    end
    if (rt_lost) begin
      rt_lost_cycles++;
      rt_ev_valid = 0;
      return;
    end

    // Allocation of the fetch answered now, decided in its cycle 4 (the previous cycle)
    if (rt_ev_valid && rt_ev_counted && (rt_ev_alloc || rt_ev_free)) begin
      kept.delete();
      holders = "";
      foreach (rt_hyps[i]) begin
        forbid = 0;
        allow  = 0;
        if (!rt_hyps[i].held_prev || (int'(rt_hyps[i].prev_bank) == rt_ev_bank && rt_hyps[i].prev_line == rt_ev_line)) begin
          allow = 1;
        end else begin
          holders = $sformatf("%s line %h of bank %0d,", holders, rt_hyps[i].prev_line, rt_hyps[i].prev_bank);
          holder_fill = int'(rt_hyps[i].prev_bank) == rt_ev_bank ? 0 :
                        rt_fill_outstanding(int'(rt_hyps[i].prev_bank), rt_hyps[i].prev_line, cycle - 1);
          forbid = holder_fill == 0;
          allow  = holder_fill == 1;
        end
        if (rt_ev_alloc ? !forbid : !allow) kept.push_back(rt_hyps[i]);
      end
      rt_checks++;
      if (kept.size() == 0) begin
        if (rt_ev_alloc) begin
          fail($sformatf("miss request for line %h of bank %0d in the cycle after its fetch's cycle 4, in which the retry reservation was held by%s and no fill of that line was outstanding in another bank",
                         rt_ev_line, rt_ev_bank, holders));
        end else begin
          fail($sformatf("fetch of line %h in bank %0d missed and was refused allocation with a miss credit, a fill entry and its set free and the retry reservation letting it (free, its own, or held by a line of another bank with a fill outstanding)",
                         rt_ev_line, rt_ev_bank));
        end
        kept = rt_hyps;
      end
      rt_hyps = kept;
    end

    // Refusal of the fetch answered now
    refusals.delete();
    if (rt_ev_valid && rt_ev_counted && !rt_ev_window && !rt_ev_alloc) begin
      outstanding = rt_fill_outstanding(rt_ev_bank, rt_ev_line, cycle - 1);
      if (outstanding != 1) refusals.push_back(1);
      if (outstanding != 0) refusals.push_back(0);
    end else begin
      refusals.push_back(0);
    end

    // Next states
    next.delete();
    foreach (rt_hyps[i]) begin
      starts.delete();
      starts.push_back(0);
      if (rt_hyps[i].flush_wait) starts.push_back(1);
      foreach (refusals[r]) begin
        foreach (starts[s]) begin
          // A flush or a snoop in the cycle in which a free reservation is taken may or may not end it
          takes.delete();
          takes.push_back(1);
          if (rt_hyps[i].holder == 5'(RT_FREE) && starts[s]) takes.push_back(0);
          ends.delete();
          ends.push_back(rt_snoop_ends(rt_hyps[i]));
          foreach (takes[k]) begin
            n = rt_next(rt_hyps[i], refusals[r], starts[s], ends[0], takes[k], ok);
            if (!ok) begin
              fail($sformatf("retry table model: no free place for line %h of bank %0d", rt_ev_line, rt_ev_bank));
              continue;
            end
            if (cycle >= rt_flush_last && n.flush_wait) begin
              if (!rt_flush_drop) continue;
              n.flush_wait = 0;
            end
            next.push_back(n);
          end
        end
      end
    end
    if (cycle >= rt_flush_last) rt_flush_drop = 0;

    // Distinct states
    rt_hyps.delete();
    foreach (next[i]) begin
      bit seen;
      seen = 0;
      foreach (rt_hyps[j]) begin
        if (rt_hyps[j] == next[i]) begin
          seen = 1;
          break;
        end
      end
      if (!seen) rt_hyps.push_back(next[i]);
    end
    if (rt_trace && (rt_ev_valid || rt_hyps.size() != 1 || rt_hyps[0].holder != 5'(RT_FREE))) begin
      if (rt_ev_valid) $display("%0d   retry: fetch of line %h bank %0d counted %0d window %0d alloc %0d free %0d",
                                cycle, rt_ev_line, rt_ev_bank, rt_ev_counted, rt_ev_window, rt_ev_alloc, rt_ev_free);
      foreach (rt_hyps[i]) begin
        $display("%0d   retry state %0d: holder %0d pointer %0d flush %0d", cycle, i, rt_hyps[i].holder,
                 rt_hyps[i].pointer, rt_hyps[i].flush_wait);
        for (int p = 0; p < RT_PLACES; p++) begin
          if (rt_hyps[i].places[p].used) $display("%0d     place %0d: %s", cycle, p, rt_place_text(rt_hyps[i].places[p]));
        end
      end
    end
    if (rt_hyps.size() > rt_hyp_max) rt_hyp_max = rt_hyps.size();
    if (rt_ev_valid && rt_ev_counted) begin
      rt_updates++;
      if (rt_hyps.size() == 1) rt_exact++;
    end
    if (rt_hyps.size() == 1 && !rt_hyps[0].held_prev && rt_hyps[0].holder != 5'(RT_FREE)) rt_taken++;
    if (rt_hyps.size() > RT_HYP_LIMIT || rt_hyps.size() == 0) begin
      rt_lost = 1;
      rt_hyps.delete();
    end
    rt_ev_valid = 0;
  endfunction

  function automatic void rt_credit_returned();
    rt_credits.push_back(cycle);
  endfunction

  function automatic void rt_request_sent(int key);
    rt_requests.push_back(cycle);
    rt_live_keys.push_back(key);
  endfunction

  function automatic void rt_core_reset_end();
    rt_credits.delete();
    rt_requests.delete();
    rt_credit_base = 2;
    rt_reset_states();
  endfunction


  // RESET EVENTS
  function automatic void core_reset_start();
    replacement_reset(0);
    foreach (fills[key]) begin
      if (fills[key].kill_reset == NEVER) begin
        fills[key].kill_reset = cycle;
      end
    end
    for (int i = 0; i < 4; i++) begin
      entry_fill[i] = -1;
    end
    credit_ready.delete();
    link_fill_credits = 0;
    foreach (flushes[i]) begin
      if (flushes[i].done == NEVER) begin
        flushes[i].dropped = 1;
      end
    end
  endfunction

  function automatic void core_reset_end();
    replacement_reset(1);
    foreach (fills[key]) begin
      if (fills[key].kill_reset != NEVER && fills[key].reset_end == NEVER) begin
        fills[key].reset_end = cycle;
      end
    end
    miss_credits = 2;
    for (int i = 0; i < 8; i++) begin
      credit_ready.push_back(cycle + 10);
    end
    rt_core_reset_end();
    for (int i = 0; i < COUNTERS; i++) begin
      count[i] = 0;
    end
    races_possible = 0;
  endfunction

  // FETCH RESPONSE
  function automatic void fetch_response();
    fetch_t      f;
    logic [33:0] line;
    int          bank;
    int unsigned word;
    int unsigned current;
    int          found;
    bit          reuse;
    f    = fetches.pop_front();
    bank = int'(va_bank(f.va));
    word = va_word(f.va);
    line = make_line(f.ptag, va_set(f.va));
    if (cycle - f.handshake > fetch_latency_max) begin
      fetch_latency_max = int'(cycle - f.handshake);
    end
    if (cycle - f.handshake != 5) begin
      fail($sformatf("fetch of va %h answered %0d cycles after its handshake", f.va, cycle - f.handshake));
    end

    reuse = maybe_reuse(bank, f.serial, f.previous, f.handshake);
    rt_fetch_event(f, bank, make_line(f.ptag, va_set(f.va)), reuse);
    fetch_kind[f.serial] = fetch_rsp_replay ? RSP_REPLAY : (fetch_rsp_mask != 0 ? RSP_WINDOW : RSP_TLBMISS);

    if (!f.tlb_hit) begin
      last_rsp_kind = RSP_TLBMISS;
      if (fetch_rsp_replay && reset_replay_cycle(cycle) && fetch_rsp_mask == 0 && fetch_rsp_data == 0) begin
        last_rsp_kind = RSP_REPLAY;
        replays_total++;
        return;
      end
      tlb_misses_total++;
      if (fetch_rsp_replay || fetch_rsp_mask != 0 || fetch_rsp_data != 0) begin
        fail($sformatf("translation miss of va %h answered replay=%b mask=%h", f.va, fetch_rsp_replay, fetch_rsp_mask));
      end
      return;
    end

    if (fetch_rsp_replay) begin
      last_rsp_kind = RSP_REPLAY;
      replays_total++;
      if (!reset_replay_cycle(cycle)) begin
        count[CNT_REPLAYS]++;
      end
      if (fetch_rsp_mask != 0 || fetch_rsp_data != 0) begin
        fail($sformatf("replay of va %h with mask %h or data not zero", f.va, fetch_rsp_mask));
      end
      if (strict_hits) begin
        fail($sformatf("replay of va %h (line %h) where only hits are expected", f.va, line));
      end
      if (!miss_req_valid) begin
        replacement_replay(bank, line, f.handshake, reuse);
      end
      return;
    end

    last_rsp_kind = RSP_WINDOW;
    windows_total++;
    count[CNT_WINDOWS]++;
    if (reset_replay_cycle(cycle)) begin
      fail($sformatf("window for va %h during core reset", f.va));
    end
    if (fetch_rsp_mask != window_mask(word)) begin
      fail($sformatf("window of va %h has mask %h, expected %h", f.va, fetch_rsp_mask, window_mask(word)));
      return;
    end

    current = line_version(line);
    found   = -1;
    for (int v = int'(current); v >= 0; v--) begin
      if (fetch_rsp_data == window_data(line, v, word)) begin
        found = v;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("window of va %h does not hold line %h (words %h %h)", f.va, line,
                     fetch_rsp_data[31:0], window_data(line, current, word) & 32'hFFFF_FFFF));
      return;
    end
    if (found < int'(line_min_version(line))) begin
      fail($sformatf("window of line %h carries version %0d after a snoop response made %0d current",
                     line, found, line_min_version(line)));
      return;
    end
    if (!live_fill(bank, line, found, f.handshake, cycle)) begin
      fail($sformatf("window of line %h in bank %0d with no live fill of version %0d behind it",
                     line, bank, found));
      return;
    end
    last_window[{3'(bank), line}] = cycle;
    replacement_window(bank, line, f.handshake, reuse);
  endfunction

  // MISS REQUEST
  function automatic void miss_request(bit response_now, fetch_t f);
    logic [33:0] line;
    int          bank;
    int          bank_set;
    fill_t       record;
    if (reset_replay_cycle(cycle)) begin
      fail("miss request during core reset");
    end
    if (!response_now || last_rsp_kind != RSP_REPLAY) begin
      fail($sformatf("miss request for %h not in the cycle of a replay", miss_req_addr));
      return;
    end
    line = make_line(f.ptag, va_set(f.va));
    bank = int'(va_bank(f.va));
    if (miss_req_addr != line) begin
      fail($sformatf("miss request for %h, the replayed fetch needs %h", miss_req_addr, line));
    end
    if (miss_credits <= 0) begin
      fail("miss request sent with no miss credit");
    end
    miss_credits--;
    if (entry_fill[miss_req_id] != -1) begin
      fail($sformatf("miss request names fill entry %0d, which is still outstanding", miss_req_id));
    end
    for (int i = 0; i < 4; i++) begin
      if (entry_fill[i] != -1 && fills[entry_fill[i]].bank == bank &&
          fills[entry_fill[i]].line[5:0] == line[5:0]) begin
        fail($sformatf("second outstanding fill in bank %0d set %0d", bank, line[5:0]));
      end
    end
    if (certain_valid(bank, line, cycle - 2, -1)) begin
      fail($sformatf("line %h allocated in bank %0d while it is valid there", line, bank));
    end

    record.line          = line;
    record.bank          = bank;
    record.id            = int'(miss_req_id);
    record.request       = cycle;
    record.halves        = 2'b00;
    record.done          = NEVER;
    record.version_known = 0;
    record.version       = 0;
    record.kill_snoop    = NEVER;
    record.kill_flush    = NEVER;
    record.kill_reset    = NEVER;
    record.reset_end     = NEVER;
    fills[fill_serial] = record;
    fills_by_line[line].push_back(fill_serial);
    entry_fill[miss_req_id] = fill_serial;
    fill_serial++;
    bank_set = bank * 64 + int'(line[5:0]);
    alloc_times[bank_set].push_back(cycle);
    replacement_allocate(bank, line, f.handshake, fill_serial - 1);
    rt_request_sent(fill_serial - 1);
    count[CNT_FILLS]++;
    miss_requests_total++;
  endfunction

  // FILL BEAT
  function automatic void fill_beat();
    int key;
    int found;
    key = entry_fill[fill_id];
    if (key == -1) begin
      fail($sformatf("testbench sent a beat for idle fill entry %0d", fill_id));
      return;
    end
    if (link_fill_credits <= 0) begin
      fail("testbench sent a beat without a fill credit");
    end
    link_fill_credits--;
    if (fills[key].halves[fill_half]) begin
      fail($sformatf("testbench sent half %0d of entry %0d twice", fill_half, fill_id));
    end
    if (cycle <= fills[key].request) begin
      fail("testbench sent a beat in the cycle of its request");
    end
    found = -1;
    for (int v = int'(line_version(fills[key].line)); v >= 0; v--) begin
      if (fill_data == half_data(fills[key].line, v, fill_half)) begin
        found = v;
        break;
      end
    end
    if (found < 0 || (fills[key].version_known && fills[key].version != found)) begin
      fail("testbench beat data does not match its line");
    end
    fills[key].version       = found;
    fills[key].version_known = 1;
    fills[key].halves[fill_half] = 1'b1;
    if (fills[key].halves == 2'b11) begin
      fills[key].done = cycle;
      entry_fill[fill_id] = -1;
    end
    credit_ready.push_back(cycle + 2);
    bank_beats[fills[key].bank].push_back(cycle);
    if (bank_beats[fills[key].bank].size() > 8) void'(bank_beats[fills[key].bank].pop_front());
    beats_total++;
  endfunction

  // SNOOP RESPONSE
  function automatic void snoop_response();
    snoop_t s;
    fill_t  f;
    int     keys[$];
    bit     sure;
    bit     possible;
    s = snoops.pop_front();
    if (cycle - s.handshake > snoop_latency_max) begin
      snoop_latency_max = int'(cycle - s.handshake);
    end
    if (cycle - s.handshake != 5) begin
      fail($sformatf("snoop of %h answered %0d cycles after its handshake", s.line, cycle - s.handshake));
    end
    replacement_snoop_check(s.line, s.handshake);
    replacement_snoop(s.line, s.handshake);
    for (int b = 0; b < 8; b++) begin
      if (certain_valid(b, s.line, s.handshake + 3, s.handshake)) begin
        snoops_certain++;
        if (!snoop_rsp_hit) begin
          fail($sformatf("snoop of %h missed, but the line is valid in bank %0d", s.line, b));
        end
        break;
      end
    end
    if (snoop_rsp_hit) begin
      snoop_hits_total++;
      if (!reset_replay_cycle(cycle)) begin
        count[CNT_SNOOP_HITS]++;
      end
      if (!possible_valid(s.line, s.handshake)) begin
        fail($sformatf("snoop of %h hit, but no fill could have left the line valid", s.line));
      end
    end

    sure     = 0;
    possible = 0;
    if (fills_by_line.exists(s.line)) begin
      keys = fills_by_line[s.line];
      foreach (keys[i]) begin
        f = fills[keys[i]];
        if (f.request <= s.handshake && (f.halves != 2'b11 || f.done >= s.handshake + 1) &&
            f.kill_reset > s.handshake + 1) begin
          sure = 1;
        end
        if (f.request <= s.handshake + 3 && (f.halves != 2'b11 || f.done >= s.handshake - 16) &&
            f.kill_reset >= s.handshake - 8) begin
          possible = 1;
        end
        if (f.request <= s.handshake && f.kill_snoop == NEVER) begin
          fills[keys[i]].kill_snoop = s.handshake;
        end
      end
    end
    if (sure) begin
      races_total++;
    end
    if (sure && !reset_replay_cycle(cycle)) begin
      count[CNT_RACES]++;
    end
    if (sure || possible) begin
      races_possible++;
    end
    if (s.version_after > line_min_version(s.line)) begin
      min_version[s.line] = s.version_after;
    end
  endfunction

  // REGISTER READS
  function automatic void check_status(logic [31:0] value, longint edge_cycle);
    bit outstanding;
    if (value[31:7] != 0 || value[3:1] != 0) begin
      fail($sformatf("STATUS reads %h, reserved bits set", value));
    end
    outstanding = 0;
    foreach (flushes[i]) begin
      if (flushes[i].done == NEVER && flushes[i].written <= edge_cycle) begin
        outstanding = 1;
      end
    end
    if (value[0]) begin
      if (!outstanding) begin
        fail("FLUSH_BUSY set with no flush written");
      end
      return;
    end
    foreach (flushes[i]) begin
      if (flushes[i].done != NEVER || flushes[i].response > edge_cycle) continue;
      if (flushes[i].response == edge_cycle && !flushes[i].dropped) begin
        fail("FLUSH_BUSY clear in the cycle of the flush write response");
      end
      flushes[i].done = cycle;
      if (!flushes[i].dropped) begin
        replacement_flush_done(flushes[i].written, cycle);
        foreach (fills[key]) begin
          if (fills[key].request < flushes[i].written && fills[key].kill_flush == NEVER) begin
            fills[key].kill_flush = cycle;
          end
        end
      end
    end
  endfunction

  function automatic void check_entries(logic [2:0] value, longint a);
    int sure;
    int possible;
    sure     = 0;
    possible = 0;
    foreach (fills[key]) begin
      if (fills[key].request <= a - 2 && (fills[key].halves != 2'b11 || fills[key].done >= a) &&
          fills[key].kill_reset > a) begin
        sure++;
      end
      if (fills[key].request <= a + 3 && (fills[key].halves != 2'b11 || fills[key].done >= a - 24) &&
          fills[key].kill_reset >= a - 8) begin
        possible++;
      end
    end
    if (possible > 4) begin
      possible = 4;
    end
    if (int'(value) < sure || int'(value) > possible) begin
      fail($sformatf("STATUS ENTRIES reads %0d, expected %0d to %0d", value, sure, possible));
    end
  endfunction

  function automatic void check_counter(int index, logic [31:0] value, longint a);
    longint low;
    longint high;
    longint sample;
    low  = NEVER;
    high = 0;
    for (longint t = a - 12; t <= a + 10; t++) begin
      sample = t < 0 ? 0 : history[index][int'(t % RING)];
      if (sample < low) low = sample;
      if (index == CNT_RACES && t >= 0) begin
        sample = history[COUNTERS][int'(t % RING)];
      end
      if (sample > high) high = sample;
    end
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("counter at %h reads %0d, expected %0d to %0d", 12'h10 + 4 * index, value, low, high));
    end
  endfunction

  function automatic void register_read();
    logic [11:0] address;
    read_check_t later;
    address = {r_address[11:2], 2'b00};
    case (address)
      REG_ID, REG_CTRL, REG_STATUS, REG_WINDOWS, REG_REPLAYS, REG_FILLS, REG_SNOOP_HITS, REG_RACES: begin
        if (s_axi_rresp != RESP_OKAY) begin
          fail($sformatf("read of %h answered %b", address, s_axi_rresp));
        end
      end
      default: begin
        if (s_axi_rresp != RESP_SLVERR || s_axi_rdata != 0) begin
          fail($sformatf("read of unmapped %h answered %b with %h", address, s_axi_rresp, s_axi_rdata));
        end
        return;
      end
    endcase
    case (address)
      REG_ID: begin
        if (s_axi_rdata != ID_VALUE) fail($sformatf("ID reads %h", s_axi_rdata));
      end
      REG_CTRL: begin
        if (s_axi_rdata != 0) fail($sformatf("CTRL reads %h", s_axi_rdata));
      end
      REG_STATUS: begin
        check_status(s_axi_rdata, r_edge);
      end
      default: ;
    endcase
    if (address != REG_ID && address != REG_CTRL) begin
      later.address    = address;
      later.value      = s_axi_rdata;
      later.edge_cycle = r_edge;
      deferred.push_back(later);
    end
  endfunction

  function automatic void deferred_checks();
    while (deferred.size() > 0 && deferred[0].edge_cycle + 11 <= cycle) begin
      read_check_t later;
      later = deferred.pop_front();
      if (later.address == REG_STATUS) begin
        check_entries(later.value[6:4], later.edge_cycle);
      end else begin
        check_counter(int'((later.address - REG_WINDOWS) >> 2), later.value, later.edge_cycle);
      end
    end
  endfunction

  // AXI MONITOR
  function automatic void axi_edge();
    bit is_flush;
    flush_t record;
    if (!ctrl_rst_n) begin
      if (!ctrl_in_reset) begin
        ctrl_in_reset = 1;
        ctrl_low      = cycle;
        foreach (flushes[i]) begin
          if (flushes[i].done == NEVER) begin
            flushes[i].dropped = 1;
            rt_flush_drop      = 1;
          end
        end
      end
    end else if (ctrl_in_reset) begin
      ctrl_in_reset = 0;
      ctrl_high     = cycle;
    end

    if (ctrl_in_reset || cycle == ctrl_high) begin
      aw_held   = 0;
      w_held    = 0;
      b_pending = 0;
      r_pending = 0;
      if (cycle >= ctrl_low + 4 &&
          (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI ready or valid high in control reset");
      end
      return;
    end

    // First cycle after the control reset
    if (cycle == ctrl_high + 2) begin
      if ((s_axi_arvalid && !s_axi_arready) || (s_axi_awvalid && !s_axi_awready) ||
          (s_axi_wvalid && !s_axi_wready)) begin
        fail("AXI transfer refused in the first cycle after the control reset");
      end
    end

    // Write response
    if (s_axi_bvalid) begin
      if (!b_pending) begin
        fail("write response with no write held");
      end else if (s_axi_bresp != b_expected) begin
        fail($sformatf("write response %b, expected %b", s_axi_bresp, b_expected));
      end
    end else if (b_pending && cycle >= b_due) begin
      fail("write response not in the second cycle after both channels were accepted");
    end
    if (s_axi_bvalid && s_axi_bready) begin
      b_pending = 0;
    end

    // Write channels
    if (s_axi_awvalid && s_axi_awready) begin
      if (aw_held || b_pending) begin
        fail("write address accepted before the previous write response");
      end
      aw_held    = 1;
      aw_address = s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      if (w_held || b_pending) begin
        fail("write data accepted before the previous write response");
      end
      w_held   = 1;
      w_data   = s_axi_wdata;
      w_strobe = s_axi_wstrb;
    end
    if (aw_held && w_held) begin
      aw_held    = 0;
      w_held     = 0;
      b_pending  = 1;
      b_due      = cycle + 4;
      is_flush   = aw_address[11:2] == REG_CTRL[11:2];
      b_expected = is_flush ? RESP_OKAY : RESP_SLVERR;
      if (is_flush && w_strobe[0] && w_data[0]) begin
        record.written  = cycle;
        record.response = cycle + 4;
        record.done     = NEVER;
        record.dropped  = in_reset || (episodes.size() > 0 && cycle < episodes[$].high + 12);
        flushes.push_back(record);
        replacement_flush_written(cycle);
        rt_flush_written(record.dropped);
      end
    end

    // Read channels
    if (s_axi_rvalid) begin
      if (!r_pending) begin
        fail("read data with no read address taken");
      end else if (s_axi_rready) begin
        register_read();
        r_pending = 0;
      end
    end
    if (s_axi_arvalid && s_axi_arready) begin
      if (r_pending) begin
        fail("read address accepted while a read response is pending");
      end
      r_pending = 1;
      r_address = s_axi_araddr;
      r_edge    = cycle;
    end
  endfunction

  bit trace = 0;
  initial trace = $test$plusargs("trace");

  // CYCLE
  always @(posedge clk) begin
    bit     response_now;
    fetch_t answered;
    bit     ctrl_edge;
    cycle++;
    ctrl_edge = ctrl_clk;
    if (trace) begin
      if (rst_n !== 1'b1) $display("%0d rst_n low", cycle);
      if (fetch_req_valid && fetch_req_ready) $display("%0d fetch va %h", cycle, fetch_req_va);
      if (fetch_rsp_valid) $display("%0d   rsp replay %b mask %h word0 %h", cycle, fetch_rsp_replay, fetch_rsp_mask, fetch_rsp_data[31:0]);
      if (miss_req_valid) $display("%0d   miss id %0d addr %h", cycle, miss_req_id, miss_req_addr);
      if (miss_credit) $display("%0d   miss credit", cycle);
      if (fill_valid) $display("%0d   beat id %0d half %0d", cycle, fill_id, fill_half);
      if (fill_credit) $display("%0d   fill credit", cycle);
      if (snoop_valid && snoop_ready) $display("%0d snoop %h", cycle, snoop_addr);
      if (snoop_rsp_valid) $display("%0d   snoop rsp hit %b", cycle, snoop_rsp_hit);
      if (s_axi_arvalid || s_axi_rvalid || s_axi_awvalid || s_axi_wvalid || s_axi_bvalid)
        $display("%0d axi ctrl=%b ar %b%b r %b%b aw %b%b w %b%b b %b%b", cycle, ctrl_clk, s_axi_arvalid, s_axi_arready,
                 s_axi_rvalid, s_axi_rready, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready);
      if (s_axi_arvalid && s_axi_arready) $display("%0d axi ar %h", cycle, s_axi_araddr);
      if (s_axi_rvalid && s_axi_rready) $display("%0d axi r %h %b", cycle, s_axi_rdata, s_axi_rresp);
      if (s_axi_awvalid && s_axi_awready) $display("%0d axi aw %h", cycle, s_axi_awaddr);
      if (s_axi_wvalid && s_axi_wready) $display("%0d axi w %h %h", cycle, s_axi_wdata, s_axi_wstrb);
      if (s_axi_bvalid && s_axi_bready) $display("%0d axi b %b", cycle, s_axi_bresp);
    end

    // Core reset
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        episodes.push_back('{low: cycle, high: NEVER});
        core_reset_start();
      end
    end else if (in_reset) begin
      in_reset = 0;
      episodes[$].high = cycle;
      core_reset_end();
    end
    if (episodes.size() > 0 && cycle == episodes[0].low + 12) begin
      judge = 1;
    end
    if (episodes.size() > 0 && episodes[$].high == NEVER && cycle == episodes[$].low + 4) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] = 0;
      end
      races_possible = 0;
    end

    if (judge) begin

      // Unknown control outputs
      if ($isunknown({fetch_req_ready, snoop_ready, fetch_rsp_valid, snoop_rsp_valid, miss_req_valid,
                      fill_credit})) begin
        fail("control output unknown after reset");
      end

      // Readies
      if (fetch_req_ready !== ready_expected(cycle)) begin
        fail($sformatf("fetch_req_ready is %b, expected %b", fetch_req_ready, ready_expected(cycle)));
      end
      if (snoop_ready !== ready_expected(cycle)) begin
        fail($sformatf("snoop_ready is %b, expected %b", snoop_ready, ready_expected(cycle)));
      end

      // ITLB answer for the fetch of the last cycle
      if (fetches.size() > 0 && fetches[$].handshake == cycle - 1) begin
        fetches[$].tlb_hit = itlb_hit;
        fetches[$].ptag    = itlb_ptag;
      end

      // Fetch response
      response_now = 0;
      if (fetch_rsp_valid) begin
        if (fetches.size() == 0) begin
          fail("fetch response with no fetch outstanding");
        end else begin
          answered     = fetches[0];
          response_now = 1;
          fetch_response();
        end
      end else if (fetches.size() > 0 && fetches[0].handshake <= cycle - 5) begin
        fail($sformatf("no response in cycle 5 of the fetch of va %h", fetches[0].va));
        void'(fetches.pop_front());
      end

      // Miss request, then beats, then credits
      if (miss_req_valid) begin
        miss_request(response_now, answered);
      end
      if (rst_n) begin
        if (fill_credit) begin
          link_fill_credits++;
        end
        if (fill_valid) begin
          fill_beat();
        end
        if (miss_credit) begin
          miss_credits++;
          rt_credit_returned();
        end
      end
      if (!(episodes[$].high == NEVER && cycle < episodes[$].low + 2)) begin
        if (fill_credit !== (credit_ready.size() > 0 && credit_ready[0] <= cycle)) begin
          if (fill_credit === 1'b1) begin
            fail("fill credit granted with none owed in this cycle");
          end else begin
            fail($sformatf("no fill credit, one is owed from cycle %0d (cycle 2 of a beat, or r+10)", credit_ready[0]));
          end
        end
        if (credit_ready.size() > 0 && credit_ready[0] <= cycle) begin
          void'(credit_ready.pop_front());
        end
      end

      // Snoop response
      if (snoop_rsp_valid) begin
        if (snoops.size() == 0) begin
          fail("snoop response with no snoop outstanding");
        end else begin
          snoop_response();
        end
      end else if (snoops.size() > 0 && snoops[0].handshake <= cycle - 5) begin
        fail($sformatf("no response in cycle 5 of the snoop of %h", snoops[0].line));
        void'(snoops.pop_front());
      end

      // Handshakes of this cycle
      if (snoop_valid && snoop_ready) begin
        version[snoop_addr] = line_version(snoop_addr) + 1;
        snoops.push_back('{line: snoop_addr, handshake: cycle, version_after: version[snoop_addr]});
        snoop_times[snoop_addr].push_back(cycle);
        snoops_accepted++;
      end
      if (fetch_req_valid && fetch_req_ready) begin
        fetches.push_back('{va: fetch_req_va, handshake: cycle, tlb_hit: 0, ptag: '0, serial: fetch_serial,
                            previous: last_fetch_serial[va_bank(fetch_req_va)]});
        last_fetch_serial[va_bank(fetch_req_va)] = fetch_serial;
        fetch_line_va[fetch_serial] = fetch_req_va[47:6];
        fetch_cycle[fetch_serial]   = cycle;
        if (fetch_line_va.exists(fetch_serial - 256)) begin
          fetch_line_va.delete(fetch_serial - 256);
          fetch_cycle.delete(fetch_serial - 256);
          fetch_kind.delete(fetch_serial - 256);
        end
        fetch_serial++;
        fetches_accepted++;
      end

      if (ctrl_edge) begin
        axi_edge();
      end
      rt_step();
    end

    for (int i = 0; i < COUNTERS; i++) begin
      history[i][int'(cycle % RING)] = count[i];
    end
    history[COUNTERS][int'(cycle % RING)] = races_possible;
    deferred_checks();
  end

endmodule
