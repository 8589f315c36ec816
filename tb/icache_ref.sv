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

  // RESET EVENTS
  function automatic void core_reset_start();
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
    foreach (fills[key]) begin
      if (fills[key].kill_reset != NEVER && fills[key].reset_end == NEVER) begin
        fills[key].reset_end = cycle;
      end
    end
    miss_credits = 2;
    for (int i = 0; i < 8; i++) begin
      credit_ready.push_back(cycle + 10);
    end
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
        fetches.push_back('{va: fetch_req_va, handshake: cycle, tlb_hit: 0, ptag: '0});
        fetches_accepted++;
      end

      if (ctrl_edge) begin
        axi_edge();
      end
    end

    for (int i = 0; i < COUNTERS; i++) begin
      history[i][int'(cycle % RING)] = count[i];
    end
    history[COUNTERS][int'(cycle % RING)] = races_possible;
    deferred_checks();
  end

endmodule
