`timescale 1ns/1ps

module icache_tb;
  import icache_tb_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns  = 1.176;
  logic   clk        = 1'b0;
  logic   ctrl_clk   = 1'b0;
  logic   rst_n      = 1'b0;
  logic   ctrl_rst_n = 1'b0;
  longint cycle      = -1;     // equals the number of the rising edge it is read at

  // The control clock is toggled before the core clock rises, so both
  // rising edges fall in one time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      cycle++;
      #(period_ns / 2.0);
      ctrl_clk = !ctrl_clk;
      clk = 1'b1;
    end
  end

  // DESIGN PORTS
  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [47:0]  fetch_req_va;
  logic         itlb_hit;
  logic [27:0]  itlb_ptag;
  logic         fetch_rsp_valid;
  logic [255:0] fetch_rsp_data;
  logic [7:0]   fetch_rsp_mask;
  logic         fetch_rsp_replay;
  logic         miss_req_valid;
  logic [1:0]   miss_req_id;
  logic [33:0]  miss_req_addr;
  logic         miss_credit;
  logic         fill_valid;
  logic [1:0]   fill_id;
  logic         fill_half;
  logic [255:0] fill_data;
  logic         fill_credit;
  logic         snoop_valid;
  logic [33:0]  snoop_addr;
  logic         snoop_ready;
  logic         snoop_rsp_valid;
  logic         snoop_rsp_hit;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  icache dut (
    .clk              (clk),
    .ctrl_clk         (ctrl_clk),
    .rst_n            (rst_n),
    .ctrl_rst_n       (ctrl_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_va     (fetch_req_va),
    .itlb_hit         (itlb_hit),
    .itlb_ptag        (itlb_ptag),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data),
    .fetch_rsp_mask   (fetch_rsp_mask),
    .fetch_rsp_replay (fetch_rsp_replay),
    .miss_req_valid   (miss_req_valid),
    .miss_req_id      (miss_req_id),
    .miss_req_addr    (miss_req_addr),
    .miss_credit      (miss_credit),
    .fill_valid       (fill_valid),
    .fill_id          (fill_id),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .snoop_valid      (snoop_valid),
    .snoop_addr       (snoop_addr),
    .snoop_ready      (snoop_ready),
    .snoop_rsp_valid  (snoop_rsp_valid),
    .snoop_rsp_hit    (snoop_rsp_hit),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp)
  );

  // L2, CONTROL MASTER AND REFERENCE
  icache_l2 l2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .miss_req_valid  (miss_req_valid),
    .miss_req_id     (miss_req_id),
    .miss_req_addr   (miss_req_addr),
    .miss_credit     (miss_credit),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_half       (fill_half),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .snoop_valid     (snoop_valid),
    .snoop_ready     (snoop_ready),
    .snoop_addr      (snoop_addr),
    .snoop_rsp_valid (snoop_rsp_valid)
  );

  axi_lite_master axi (
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  icache_ref scoreboard (.*);

  // TEST STATE
  string test_name = "workload";
  int    seed      = 1;
  int    errors    = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (!scoreboard.keep_going) begin
      $error("%s", text);
    end
  endtask

  // PAGE TABLE
  // Pages not named here translate by a hash that keeps ptag bit 27 low, so
  // lines with bit 27 set are never cached and serve as cold snoop targets.
  logic [27:0] page_tag[logic [35:0]];
  bit          page_missing[logic [35:0]];

  function automatic logic [27:0] translate(logic [35:0] page);
    logic [63:0] mix;
    if (page_tag.exists(page)) begin
      return page_tag[page];
    end
    mix = {28'd0, page} * 64'hD6E8_FEB8_6659_FD93;
    mix = mix ^ (mix >> 31);
    return {1'b0, mix[40:14]};
  endfunction

  function automatic logic [33:0] line_of(logic [47:0] va);
    return make_line(translate(va[47:12]), va_set(va));
  endfunction

  function automatic logic [33:0] cold_line();
    return {1'b1, 27'($urandom), 6'($urandom)};
  endfunction

  function automatic logic [35:0] page_of(int region, int index, int color);
    return 36'((region << 20) | (index << 3) | (color & 7));
  endfunction

  // FETCH PORT
  typedef struct {
    logic [47:0] va;
    int          ticket;
  } fetch_item_t;

  fetch_item_t fetch_queue[$];
  int          fetch_inflight[$];
  int          fetch_result[int];
  int          fetch_tickets = 0;
  bit          tlb_answer    = 0;
  logic [47:0] tlb_va        = '0;
  int          tlb_ticket    = 0;
  logic [27:0] ticket_ptag[int];   // translation for one request only

  function automatic int fetch(logic [47:0] va);
    fetch_queue.push_back('{va: va, ticket: fetch_tickets});
    fetch_tickets++;
    return fetch_tickets - 1;
  endfunction

  // SNOOP PORT
  typedef struct {
    logic [33:0] line;
    int          ticket;
  } snoop_item_t;

  snoop_item_t snoop_queue[$];
  int          snoop_inflight[$];
  int          snoop_result[int];
  int          snoop_tickets = 0;

  function automatic int snoop(logic [33:0] line);
    snoop_queue.push_back('{line: line, ticket: snoop_tickets});
    snoop_tickets++;
    return snoop_tickets - 1;
  endfunction

  // Snoop rate window
  longint snoop_window_first = 0;
  longint snoop_window_last  = 0;
  longint snoop_window_count = 0;

  function automatic real snoop_window_rate();
    if (snoop_window_count == 0) return 0.0;
    return real'(snoop_window_count) / real'(snoop_window_last - snoop_window_first + 1);
  endfunction

  // MISS REQUESTS SEEN
  longint miss_seen_cycle[logic [33:0]];
  int     miss_seen_count[logic [33:0]];
  int     miss_seen_id[logic [33:0]];
  int     beat_ids[$];
  longint beat_cycles[$];

  // SAMPLING
  always @(posedge clk) begin
    if (fetch_rsp_valid && fetch_inflight.size() > 0) begin
      fetch_result[fetch_inflight.pop_front()] =
          fetch_rsp_replay ? RSP_REPLAY : (fetch_rsp_mask != 0 ? RSP_WINDOW : RSP_TLBMISS);
    end
    tlb_answer = 0;
    if (fetch_req_valid && fetch_req_ready) begin
      fetch_item_t item;
      item = fetch_queue.pop_front();
      fetch_inflight.push_back(item.ticket);
      tlb_answer = 1;
      tlb_va     = item.va;
      tlb_ticket = item.ticket;
    end
    if (snoop_rsp_valid && snoop_inflight.size() > 0) begin
      snoop_result[snoop_inflight.pop_front()] = snoop_rsp_hit;
    end
    if (snoop_valid && snoop_ready) begin
      snoop_item_t item;
      item = snoop_queue.pop_front();
      snoop_inflight.push_back(item.ticket);
      if (snoop_window_count == 0) snoop_window_first = cycle;
      snoop_window_last = cycle;
      snoop_window_count++;
    end
    if (miss_req_valid) begin
      miss_seen_cycle[miss_req_addr] = cycle;
      miss_seen_count[miss_req_addr] = miss_seen_count.exists(miss_req_addr) ? miss_seen_count[miss_req_addr] + 1 : 1;
      miss_seen_id[miss_req_addr] = int'(miss_req_id);
    end
    if (fill_valid && rst_n) begin
      beat_ids.push_back(int'(fill_id));
      beat_cycles.push_back(cycle);
    end
  end

  // DRIVING
  // Inputs change on the falling edge, so a request queued at a rising edge
  // is presented at the next one.
  always @(negedge clk) begin
    if (fetch_queue.size() > 0) begin
      fetch_req_valid = 1'b1;
      fetch_req_va    = fetch_queue[0].va;
    end else begin
      fetch_req_valid = 1'b0;
      fetch_req_va    = {$urandom, $urandom};
    end
    if (tlb_answer && !page_missing.exists(tlb_va[47:12])) begin
      itlb_hit  = 1'b1;
      itlb_ptag = ticket_ptag.exists(tlb_ticket) ? ticket_ptag[tlb_ticket] : translate(tlb_va[47:12]);
    end else begin
      itlb_hit  = tlb_answer ? 1'b0 : 1'($urandom);
      itlb_ptag = 28'($urandom);
    end
    if (snoop_queue.size() > 0) begin
      snoop_valid = 1'b1;
      snoop_addr  = snoop_queue[0].line;
    end else begin
      snoop_valid = 1'b0;
      snoop_addr  = 34'({$urandom, $urandom});
    end
  end

  // WAITING
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic at_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_fetch(int ticket, output int kind);
    while (!fetch_result.exists(ticket)) @(posedge clk);
    kind = fetch_result[ticket];
  endtask

  task automatic wait_snoop(int ticket, output bit hit);
    while (!snoop_result.exists(ticket)) @(posedge clk);
    hit = snoop_result[ticket] != 0;
  endtask

  task automatic drain();
    int guard;
    int limit;
    guard = 0;
    limit = 1000 + 2 * (fetch_queue.size() + snoop_queue.size());
    while (fetch_queue.size() > 0 || fetch_inflight.size() > 0 || snoop_queue.size() > 0 ||
           snoop_inflight.size() > 0) begin
      @(posedge clk);
      guard++;
      if (guard > limit) begin
        fail("traffic does not drain");
        break;
      end
    end
    step(2);
  endtask

  task automatic drain_fills();
    int guard;
    guard = 0;
    while (l2.reads.size() > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 3000) begin
        fail("fills do not complete");
        break;
      end
    end
    step(12);
  endtask

  // FETCH TASKS
  task automatic fetch_once(logic [47:0] va, output int kind);
    int ticket;
    ticket = fetch(va);
    wait_fetch(ticket, kind);
  endtask

  // Fetch one address every gap cycles until a window comes back.
  task automatic retry_until_window(logic [47:0] va, int gap, int limit, output int tries);
    int     tickets[$];
    bit     done;
    longint start;
    start = cycle;
    tries = 0;
    done  = 0;
    while (!done) begin
      tickets.push_back(fetch(va));
      tries++;
      step(gap);
      foreach (tickets[i]) begin
        if (fetch_result.exists(tickets[i]) && fetch_result[tickets[i]] == RSP_WINDOW) begin
          done = 1;
        end
      end
      if (gap > 1 || tickets.size() > 8) begin
        while (tickets.size() > 0 && fetch_result.exists(tickets[0]) && fetch_result[tickets[0]] != RSP_WINDOW) begin
          void'(tickets.pop_front());
        end
      end
      if (!done && cycle - start > limit) begin
        fail($sformatf("va %h gets no window in %0d cycles of retries", va, limit));
        break;
      end
    end
    drain();
  endtask

  task automatic warm_lines(logic [47:0] vas[$]);
    logic [47:0] pending[$];
    int          tickets[$];
    int          kind;
    int          rounds;
    pending = vas;
    rounds  = 0;
    while (pending.size() > 0) begin
      logic [47:0] missed[$];
      missed.delete();
      tickets.delete();
      foreach (pending[i]) begin
        tickets.push_back(fetch(pending[i]));
      end
      foreach (pending[i]) begin
        wait_fetch(tickets[i], kind);
        if (kind != RSP_WINDOW) begin
          missed.push_back(pending[i]);
        end
      end
      pending = missed;
      rounds++;
      if (rounds > 200) begin
        fail("lines do not warm up");
        break;
      end
      if (pending.size() > 0) begin
        step(8);
      end
    end
    drain();
  endtask

  // Warm lines until all of them return windows in one pass, so each is
  // known to be valid after the last allocation among them.
  task automatic warm_together(logic [47:0] vas[$]);
    int tickets[$];
    int kind;
    int windows;
    for (int pass = 0; pass < 20; pass++) begin
      warm_lines(vas);
      tickets.delete();
      foreach (vas[i]) tickets.push_back(fetch(vas[i]));
      windows = 0;
      foreach (tickets[i]) begin
        wait_fetch(tickets[i], kind);
        if (kind == RSP_WINDOW) windows++;
      end
      if (windows == vas.size()) return;
    end
    fail("lines do not stay valid together");
  endtask

  // REGISTER ACCESS
  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit         ok;
    axi.read(address, 0, data, resp, ok);
    if (!ok) begin
      fail($sformatf("read of %h did not complete", address));
    end else if (resp != RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, resp));
    end
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] resp);
    bit ok;
    axi.write(address, data, strobe, 0, 0, 0, resp, ok);
    if (!ok) begin
      fail($sformatf("write of %h did not complete", address));
    end
  endtask

  task automatic wait_flush_done();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("FLUSH_BUSY never clears");
        break;
      end
    end while (status[0]);
  endtask

  // Write a flush and read STATUS in the cycle of the write response.
  task automatic flush_cache(logic [11:0] address = REG_CTRL, bit check_busy = 1);
    logic [1:0]  resp;
    logic [31:0] status;
    bit          ok;
    bit          read_ok;
    logic [1:0]  read_resp;
    flush_running = 1;
    fork
      axi.write(address, 32'h1, 4'b0001, 0, 0, 0, resp, ok);
      begin
        @(posedge ctrl_clk iff (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
        @(posedge ctrl_clk);
        axi.read(REG_STATUS, 0, status, read_resp, read_ok);
        if (check_busy && (!read_ok || !status[0])) begin
          fail($sformatf("FLUSH_BUSY not set in the cycle of the write response (STATUS %h)", status));
        end
      end
    join
    if (!ok || resp != RESP_OKAY) begin
      fail("flush write not answered OKAY");
    end
    wait_flush_done();
    flush_running = 0;
  endtask

  task automatic check_counter(logic [11:0] address, longint expected, string name);
    logic [31:0] value;
    read_reg(address, value);
    if (longint'(value) != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic check_counters_quiet();
    step(24);
    check_counter(REG_WINDOWS, scoreboard.count[CNT_WINDOWS], "WINDOWS");
    check_counter(REG_REPLAYS, scoreboard.count[CNT_REPLAYS], "REPLAYS");
    check_counter(REG_FILLS, scoreboard.count[CNT_FILLS], "FILLS");
    check_counter(REG_SNOOP_HITS, scoreboard.count[CNT_SNOOP_HITS], "SNOOP_HITS");
  endtask

  // RESET
  task automatic reset_all();
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    step(20);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    step(10);
  endtask

  // Each release happens on a falling edge, so the first rising edge that
  // samples it is the next one.
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    step(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // L2 SETTINGS
  task automatic l2_defaults();
    l2.latency_min      = 1;
    l2.latency_max      = 12;
    l2.beat_gap_max     = 3;
    l2.credit_delay_min = 1;
    l2.credit_delay_max = 6;
    l2.half_order       = 0;
    l2.hold_beats       = 0;
    l2.hold_credits     = 0;
    l2.interleave       = 0;
    l2.hold_ids         = '0;
  endtask

  task automatic l2_fixed(int latency);
    l2.latency_min  = latency;
    l2.latency_max  = latency;
    l2.beat_gap_max = 0;
  endtask

  // WORKLOAD
  logic [47:0] working_set[$];

  task automatic build_working_set(int region);
    working_set.delete();
    for (int set = 0; set < 8; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        working_set.push_back(make_va(page_of(region, 0, bank), set, 0));
      end
    end
  endtask

  function automatic logic [47:0] with_word(logic [47:0] va, int word);
    return {va[47:6], 4'(word), 2'b00};
  endfunction

  bit reads_stop    = 0;
  bit traffic_stop  = 0;
  bit flush_running = 0;

  task automatic background_reads();
    logic [31:0] value;
    logic [11:0] address;
    reads_stop = 0;
    while (!reads_stop) begin
      case ($urandom_range(5, 0))
        0: address = REG_STATUS;
        1: address = REG_WINDOWS;
        2: address = REG_REPLAYS;
        3: address = REG_FILLS;
        4: address = REG_SNOOP_HITS;
        default: address = REG_RACES;
      endcase
      read_reg(address, value);
      step($urandom_range(40, 10));
    end
  endtask

  task automatic test_workload();
    int          steady;
    int          mixed;
    int          hit_tickets[$];
    int          kind;
    int          windows;
    int          fresh_index;
    logic [33:0] recent[$];
    longint      windows_before;
    real         hit_rate;
    real         snoop_rate;
    real         mixed_rate;
    real         steady_start_ns;
    real         steady_end_ns;

    build_working_set(1);
    warm_lines(working_set);

    // Hit loop, one snoop a cycle
    steady = 1000;
    scoreboard.strict_hits = 1;
    windows_before = scoreboard.windows_total;
    snoop_window_count = 0;
    steady_start_ns = $realtime;
    for (int i = 0; i < steady; i++) begin
      void'(fetch(with_word(working_set[i % 64], $urandom_range(15, 0))));
      void'(snoop(cold_line()));
      step();
    end
    drain();
    scoreboard.strict_hits = 0;
    hit_rate   = real'(scoreboard.windows_total - windows_before) / real'(steady);
    snoop_rate = snoop_window_rate();

    // Hits with fills of other sets, snoops and register reads
    mixed = 2400;
    fresh_index = 0;
    fork
      background_reads();
    join_none
    snoop_window_count = 0;
    for (int i = 0; i < mixed; i++) begin
      if (i % 8 == 7) begin
        logic [47:0] fresh;
        fresh = make_va(page_of(2, fresh_index / 56, fresh_index % 8), 8 + fresh_index % 56, $urandom_range(15, 0));
        fresh_index++;
        void'(fetch(fresh));
        recent.push_back(line_of(fresh));
        if (recent.size() > 16) void'(recent.pop_front());
      end else begin
        hit_tickets.push_back(fetch(with_word(working_set[$urandom_range(63, 0)], $urandom_range(15, 0))));
      end
      if (recent.size() > 0 && $urandom_range(1, 0) == 1) begin
        void'(snoop(recent[$urandom_range(recent.size() - 1, 0)]));
      end else begin
        void'(snoop(cold_line()));
      end
      step();
    end
    steady_end_ns = $realtime;
    drain();
    if (snoop_window_rate() < snoop_rate) snoop_rate = snoop_window_rate();
    reads_stop = 1;
    windows = 0;
    foreach (hit_tickets[i]) begin
      wait_fetch(hit_tickets[i], kind);
      if (kind == RSP_WINDOW) windows++;
    end
    mixed_rate = real'(windows) / real'(hit_tickets.size());
    drain_fills();
    step(60);

    // Counters against the responses seen
    check_counters_quiet();
    $display("FIGURE hit_windows_per_cycle %0.3f", hit_rate);
    $display("FIGURE mixed_hit_windows_per_cycle %0.3f", mixed_rate);
    $display("FIGURE snoops_per_cycle %0.3f", snoop_rate);
    $display("FIGURE windows_counted %0d", scoreboard.count[CNT_WINDOWS]);
    $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
    if (hit_rate < 1.0) begin
      fail($sformatf("hit loop returned %0.3f windows per cycle", hit_rate));
    end
    if (snoop_rate < 1.0) begin
      fail($sformatf("snoops accepted at %0.3f per cycle", snoop_rate));
    end
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    logic [35:0] pages[$];
    logic [27:0] tags[$];
    int          cycles;
    int          fetch_percent;
    int          snoop_percent;
    int          repeat_percent;
    int          sets;
    logic [47:0] va;
    logic [47:0] finals[$];
    int          tries;
    longint      beats_held_until;
    longint      credits_held_until;
    longint      page_missing_until;

    l2.latency_min      = $urandom_range(2, 0);
    l2.latency_max      = $urandom_range(24, 3);
    l2.beat_gap_max     = $urandom_range(4, 0);
    l2.credit_delay_max = $urandom_range(12, 1);
    l2.half_order       = $urandom_range(2, 0);
    fetch_percent       = $urandom_range(100, 60);
    snoop_percent       = $urandom_range(40, 5);
    repeat_percent      = $urandom_range(70, 20);
    sets                = $urandom_range(4, 2);
    cycles              = 9000;
    beats_held_until    = 0;
    credits_held_until  = 0;
    page_missing_until  = 0;

    // Five physical pages behind ten virtual ones, so synonyms and common sets are frequent
    for (int i = 0; i < 5; i++) begin
      tags.push_back({1'b0, 27'($urandom)});
    end
    for (int i = 0; i < 10; i++) begin
      logic [35:0] page;
      page = page_of(3, i, $urandom_range(7, 0));
      page_tag[page] = tags[$urandom_range(tags.size() - 1, 0)];
      pages.push_back(page);
    end

    fork
      background_reads();
    join_none

    va = make_va(pages[0], 0, 0);
    for (int i = 0; i < cycles; i++) begin
      if ($urandom_range(99, 0) < fetch_percent) begin
        if ($urandom_range(99, 0) >= repeat_percent) begin
          va = make_va(pages[$urandom_range(pages.size() - 1, 0)], $urandom_range(sets - 1, 0), $urandom_range(15, 0));
        end
        void'(fetch(va));
      end
      if ($urandom_range(99, 0) < snoop_percent) begin
        if ($urandom_range(1, 0) == 0) begin
          void'(snoop(cold_line()));
        end else begin
          void'(snoop(make_line(tags[$urandom_range(tags.size() - 1, 0)], $urandom_range(sets - 1, 0))));
        end
      end

      // Rare events, each lasting a bounded time
      case ($urandom_range(999, 0))
        0: begin
          if (!flush_running) begin
            fork
              flush_cache(REG_CTRL, 0);
            join_none
          end
        end
        1, 2: page_tag[pages[$urandom_range(pages.size() - 1, 0)]] = tags[$urandom_range(tags.size() - 1, 0)];
        3: begin
          page_missing[pages[$urandom_range(pages.size() - 1, 0)]] = 1;
          page_missing_until = cycle + $urandom_range(60, 5);
        end
        4: begin
          l2.hold_credits    = 1;
          credits_held_until = cycle + $urandom_range(80, 10);
        end
        5: begin
          l2.hold_beats    = 1;
          beats_held_until = cycle + $urandom_range(80, 10);
        end
        default: ;
      endcase
      if (cycle > page_missing_until) page_missing.delete();
      if (cycle > credits_held_until) l2.hold_credits = 0;
      if (cycle > beats_held_until) l2.hold_beats = 0;
      step();
    end
    reads_stop = 1;
    l2.hold_credits = 0;
    l2.hold_beats   = 0;
    page_missing.delete();
    while (flush_running) step();
    drain();
    drain_fills();

    // Progress with no snoops or flushes
    for (int i = 0; i < 12; i++) begin
      finals.push_back(make_va(pages[$urandom_range(pages.size() - 1, 0)], $urandom_range(sets - 1, 0), $urandom_range(15, 0)));
    end
    foreach (finals[i]) begin
      retry_until_window(finals[i], 1 + i % 3, 400, tries);
    end
    drain_fills();
    step(40);
    check_counters_quiet();
  endtask

  // MISSES AND FILLS
  function automatic bit requested_since(logic [47:0] va, longint start);
    return miss_seen_cycle.exists(line_of(va)) && miss_seen_cycle[line_of(va)] >= start;
  endfunction

  task automatic fetch_until_request(logic [47:0] va, int limit);
    longint      start;
    int          kind;
    start = cycle;
    while (!requested_since(va, start)) begin
      fetch_once(va, kind);
      if (cycle - start > limit) begin
        fail($sformatf("no miss request for va %h", va));
        break;
      end
    end
  endtask

  // One fetch that must get a replay, with or without its miss request
  task automatic expect_replay(logic [47:0] va, bit request, string reason);
    int     kind;
    longint start;
    start = cycle;
    fetch_once(va, kind);
    if (kind != RSP_REPLAY) begin
      fail($sformatf("%s: fetch of va %h answered kind %0d, expected a replay", reason, va, kind));
    end
    if (request && !requested_since(va, start)) begin
      fail($sformatf("%s: no miss request for va %h", reason, va));
    end
    if (!request && requested_since(va, start)) begin
      fail($sformatf("%s: miss request sent for va %h", reason, va));
    end
  endtask

  task automatic expect_replay_without_request(logic [47:0] va, string reason);
    expect_replay(va, 0, reason);
  endtask

  function automatic bit beats_interleaved(int first, int count);
    int open[4];
    for (int i = 0; i < 4; i++) open[i] = 0;
    for (int i = first; i < first + count && i < beat_ids.size(); i++) begin
      open[beat_ids[i]]++;
      for (int j = 0; j < 4; j++) begin
        if (j != beat_ids[i] && open[j] == 1) begin
          return 1;
        end
      end
      if (open[beat_ids[i]] == 2) open[beat_ids[i]] = 0;
    end
    return 0;
  endfunction

  task automatic test_fills();
    logic [47:0] lines[$];
    logic [47:0] extra;
    logic [31:0] status;
    logic [47:0] x;
    logic [47:0] y;
    logic [47:0] alias_a;
    logic [47:0] alias_b;
    logic [35:0] page_a;
    logic [35:0] page_b;
    int          tries;
    int          kind;
    int          first_beat;
    int          ticket;
    bit          hit;
    longint      start;

    // Four entries, interleaved beats, both half orders
    for (int round = 0; round < 2; round++) begin
      lines.delete();
      l2.hold_beats       = 1;
      l2.credit_delay_min = 1;
      l2.credit_delay_max = 2;
      l2.half_order       = round + 1;
      l2.latency_min      = 0;
      l2.latency_max      = 6;
      l2.beat_gap_max     = 3;
      l2.interleave       = 1;
      for (int bank = 0; bank < 4; bank++) begin
        lines.push_back(make_va(page_of(4, round, bank), 5 + round, $urandom_range(15, 0)));
        fetch_until_request(lines[bank], 100);
      end
      step(6);
      read_reg(REG_STATUS, status);
      if (status[6:4] != 4) begin
        fail($sformatf("ENTRIES reads %0d with four fills outstanding", status[6:4]));
      end
      extra = make_va(page_of(4, round, 4), 5 + round, 0);
      expect_replay_without_request(extra, "no free entry");
      first_beat   = beat_ids.size();
      l2.hold_beats = 0;
      drain_fills();
      if (!beats_interleaved(first_beat, 8)) begin
        fail("beats of the four fills were not interleaved");
      end
      foreach (lines[i]) begin
        fetch_once(lines[i], kind);
        if (kind != RSP_WINDOW) begin
          fail($sformatf("filled va %h answered kind %0d", lines[i], kind));
        end
      end
      retry_until_window(extra, 2, 200, tries);
    end
    l2_defaults();

    // Miss credits withheld
    l2.hold_credits = 1;
    lines.delete();
    for (int i = 0; i < 3; i++) begin
      lines.push_back(make_va(page_of(5, i, i), 3, 0));
    end
    fetch_until_request(lines[0], 100);
    fetch_until_request(lines[1], 100);
    drain_fills();
    for (int i = 0; i < 4; i++) begin
      expect_replay_without_request(lines[2], "no miss credit");
    end
    for (int i = 0; i < 2; i++) begin
      fetch_once(lines[i], kind);
      if (kind != RSP_WINDOW) begin
        fail($sformatf("va %h filled while credits were held answered kind %0d", lines[i], kind));
      end
    end
    l2.hold_credits = 0;
    retry_until_window(lines[2], 1, 200, tries);

    // Two misses to one set of one bank
    x = make_va(page_of(6, 0, 2), 9, 0);
    y = make_va(page_of(6, 1, 2), 9, 4);
    l2.hold_beats = 1;
    fetch_until_request(x, 100);
    for (int i = 0; i < 3; i++) begin
      expect_replay_without_request(y, "second miss to one set");
    end
    l2.hold_beats = 0;
    retry_until_window(y, 1, 300, tries);
    retry_until_window(x, 1, 300, tries);

    // Synonyms, filled together, then snooped
    page_a = page_of(7, 0, 1);
    page_b = page_of(7, 1, 5);
    page_tag[page_a] = 28'h0AB_CDE1;
    page_tag[page_b] = 28'h0AB_CDE1;
    alias_a = make_va(page_a, 12, 0);
    alias_b = make_va(page_b, 12, 8);
    l2.hold_beats = 1;
    fetch_until_request(alias_a, 100);
    fetch_until_request(alias_b, 100);
    if (miss_seen_count[line_of(alias_a)] != 2) begin
      fail("synonyms did not give two miss requests");
    end
    l2.hold_beats = 0;
    retry_until_window(alias_a, 1, 300, tries);
    retry_until_window(alias_b, 1, 300, tries);
    ticket = snoop(line_of(alias_a));
    wait_snoop(ticket, hit);
    if (!hit) begin
      fail("snoop of a line held in two banks missed");
    end
    start = cycle;
    retry_until_window(alias_a, 1, 300, tries);
    retry_until_window(alias_b, 1, 300, tries);
    if (!(miss_seen_count[line_of(alias_a)] >= 4 && miss_seen_cycle[line_of(alias_a)] > start)) begin
      fail("synonyms were not refilled after the snoop");
    end

    // Synonym fills both marked by one snoop
    l2.hold_beats = 1;
    alias_a = make_va(page_a, 13, 0);
    alias_b = make_va(page_b, 13, 0);
    fetch_until_request(alias_a, 100);
    fetch_until_request(alias_b, 100);
    ticket = snoop(line_of(alias_a));
    wait_snoop(ticket, hit);
    if (hit) begin
      fail("snoop of a line that is only being filled answered hit");
    end
    l2.hold_beats = 0;
    drain_fills();
    start = cycle;
    retry_until_window(alias_a, 1, 300, tries);
    retry_until_window(alias_b, 1, 300, tries);
    if (miss_seen_count[line_of(alias_a)] != 4) begin
      fail($sformatf("marked synonym fills gave %0d miss requests, expected 4", miss_seen_count[line_of(alias_a)]));
    end

    // Marked and unmarked fills in all four entries
    for (int round = 0; round < 6; round++) begin
      logic [47:0] group[$];
      bit          marked;
      for (int i = 0; i < 4; i++) begin
        group.push_back(make_va(page_of(17, round * 4 + i, i + 2 * (round % 2)), 20 + round, 0));
      end
      l2.hold_beats = 1;
      foreach (group[i]) begin
        fetch_until_request(group[i], 100);
      end
      foreach (group[i]) begin
        if ((round + i) % 2 == 0) void'(snoop(line_of(group[i])));
      end
      step(8);
      l2.hold_beats = 0;
      drain_fills();
      foreach (group[i]) begin
        marked = (round + i) % 2 == 0;
        fetch_once(group[i], kind);
        if (marked && kind == RSP_WINDOW) begin
          fail($sformatf("fill of va %h marked by a snoop made its line valid", group[i]));
        end
        if (!marked && kind != RSP_WINDOW) begin
          fail($sformatf("unmarked fill of va %h did not make its line valid", group[i]));
        end
      end
      drain_fills();
    end

    // Translation misses
    page_missing[page_of(8, 0, 3)] = 1;
    for (int i = 0; i < 6; i++) begin
      start = cycle;
      fetch_once(make_va(page_of(8, 0, 3), i, i), kind);
      if (kind != RSP_TLBMISS) begin
        fail($sformatf("fetch of a missing page answered kind %0d", kind));
      end
    end
    page_missing.delete();
    retry_until_window(make_va(page_of(8, 0, 3), 2, 3), 1, 300, tries);
    drain_fills();
    check_counters_quiet();
  endtask

  // FLUSH AND REGISTERS
  task automatic test_flush();
    logic [47:0] warm[$];
    logic [47:0] pending[$];
    logic [31:0] value;
    logic [1:0]  resp;
    bit          ok;
    int          kind;
    int          tries;
    longint      flushed;

    // Flush with fills outstanding
    for (int bank = 0; bank < 8; bank++) begin
      warm.push_back(make_va(page_of(9, 0, bank), 16 + bank, 0));
    end
    warm_lines(warm);
    l2.hold_beats = 1;
    for (int i = 0; i < 3; i++) begin
      pending.push_back(make_va(page_of(9, 1, i), 30, 0));
      fetch_until_request(pending[i], 100);
    end
    flushed = cycle;
    fork
      flush_cache();
      begin
        step(3);
        l2.hold_beats = 0;
      end
    join
    foreach (warm[i]) begin
      fetch_once(warm[i], kind);
      if (kind == RSP_WINDOW) begin
        fail($sformatf("va %h returned a window after the flush", warm[i]));
      end
    end
    drain_fills();
    foreach (pending[i]) begin
      retry_until_window(pending[i], 1, 300, tries);
      if (!(miss_seen_cycle[line_of(pending[i])] > flushed)) begin
        fail($sformatf("fill of va %h that was in flight at the flush made its line valid", pending[i]));
      end
    end

    // Flush under a hit loop
    warm_lines(warm);
    traffic_stop = 0;
    fork
      begin
        while (!traffic_stop) begin
          void'(fetch(with_word(warm[$urandom_range(7, 0)], $urandom_range(15, 0))));
          void'(snoop(cold_line()));
          step();
        end
      end
    join_none
    step(20);
    flush_cache();
    step(30);
    traffic_stop = 1;
    drain();
    drain_fills();

    // Registers
    read_reg(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
    read_reg(REG_ID | 12'h003, value);
    if (value != ID_VALUE) fail($sformatf("ID at offset 3 reads %h", value));
    read_reg(REG_CTRL, value);
    begin
      logic [11:0] unmapped[6];
      logic [11:0] read_only[7];
      unmapped  = '{12'h00C, 12'h024, 12'h028, 12'h100, 12'h7FC, 12'hFFC};
      read_only = '{REG_ID, REG_STATUS, REG_WINDOWS, REG_REPLAYS, REG_FILLS, REG_SNOOP_HITS, REG_RACES};
      foreach (unmapped[i]) begin
        axi.read(unmapped[i], i % 2, value, resp, ok);
        if (!ok || resp != RESP_SLVERR || value != 0) begin
          fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], resp, value));
        end
        axi.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, (i + 1) % 3, i % 2, resp, ok);
        if (!ok || resp != RESP_SLVERR) begin
          fail($sformatf("write of unmapped %h answered %b", unmapped[i], resp));
        end
      end
      foreach (read_only[i]) begin
        axi.write(read_only[i], 32'hFFFF_FFFF, 4'hF, 0, i % 3, 0, resp, ok);
        if (!ok || resp != RESP_SLVERR) begin
          fail($sformatf("write of read-only %h answered %b", read_only[i], resp));
        end
      end
    end
    read_reg(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h after writes", value));
    check_counters_quiet();

    // Byte strobes and flush bit
    warm_lines(warm);
    scoreboard.strict_hits = 1;
    write_reg(REG_CTRL, 32'hFFFF_FFFF, 4'b1110, resp);
    if (resp != RESP_OKAY) fail("CTRL write without lane 0 not answered OKAY");
    write_reg(REG_CTRL, 32'h0000_0000, 4'b1111, resp);
    if (resp != RESP_OKAY) fail("CTRL write of zero not answered OKAY");
    read_reg(REG_STATUS, value);
    if (value[0]) fail("FLUSH_BUSY set by a write that starts no flush");
    foreach (warm[i]) begin
      fetch_once(warm[i], kind);
    end
    drain();
    scoreboard.strict_hits = 0;
    flush_cache(REG_CTRL | 12'h001);
    foreach (warm[i]) begin
      fetch_once(warm[i], kind);
      if (kind == RSP_WINDOW) begin
        fail($sformatf("va %h returned a window after a flush written at offset 5", warm[i]));
      end
    end

    // Write and read channel ordering
    fork
      axi.write(REG_STATUS, 32'h1, 4'hF, 3, 0, 0, resp, ok);
      begin
        step(1);
        axi.read(REG_ID, 5, value, resp, ok);
      end
    join
    begin
      logic [1:0]  first_resp;
      logic [1:0]  second_resp;
      logic [31:0] first_data;
      logic [31:0] second_data;
      bit          write_ok;
      bit          read_ok;
      fork
        axi.write_pair(REG_CTRL, 12'h0FC, 4, first_resp, second_resp, write_ok);
        axi.read_pair(REG_ID, REG_CTRL, 4, first_data, second_data, read_ok);
      join
      if (!write_ok || first_resp != RESP_OKAY || second_resp != RESP_SLVERR) begin
        fail("back-to-back writes misanswered or taken early");
      end
      if (!read_ok || first_data != ID_VALUE || second_data != 0) begin
        fail("back-to-back reads misanswered or taken early");
      end
    end
    drain_fills();
    check_counters_quiet();
  endtask

  // RESETS
  task automatic keep_traffic(logic [47:0] vas[$], bit snoops);
    traffic_stop = 0;
    while (!traffic_stop) begin
      if (fetch_queue.size() < 2) begin
        void'(fetch(with_word(vas[$urandom_range(vas.size() - 1, 0)], $urandom_range(15, 0))));
      end
      if (snoops && snoop_queue.size() < 2) begin
        void'(snoop($urandom_range(1, 0) ? cold_line() : line_of(vas[$urandom_range(vas.size() - 1, 0)])));
      end
      step();
    end
  endtask

  task automatic test_resets();
    logic [47:0] warm[$];
    logic [47:0] misses[$];
    logic [47:0] traffic[$];
    logic [47:0] first_miss;
    logic [31:0] value;
    logic [1:0]  resp;
    logic [1:0]  write_resp;
    bit          ok;
    bit          write_ok;
    int          kind;
    int          tries;
    int          ticket;
    longint      released;

    // Core reset with four misses outstanding
    for (int bank = 0; bank < 8; bank++) begin
      warm.push_back(make_va(page_of(10, 0, bank), 40, 0));
    end
    warm_lines(warm);
    l2.hold_beats = 1;
    for (int bank = 0; bank < 4; bank++) begin
      misses.push_back(make_va(page_of(10, 1, bank), 41, 0));
      fetch_until_request(misses[bank], 100);
    end
    read_reg(REG_STATUS, value);
    if (value[6:4] != 4) fail($sformatf("ENTRIES reads %0d before the core reset", value[6:4]));

    traffic = warm;
    foreach (misses[i]) traffic.push_back(misses[i]);
    fork
      keep_traffic(traffic, 1);
    join_none
    step(13);
    @(negedge clk);
    rst_n = 1'b0;
    step(3);
    traffic_stop = 1;

    // Readies are low from here, so the queues can be replaced
    step(14);
    read_reg(REG_WINDOWS, value);
    if (value != 0) fail($sformatf("WINDOWS reads %0d during the core reset", value));
    read_reg(REG_FILLS, value);
    if (value != 0) fail($sformatf("FILLS reads %0d during the core reset", value));
    write_reg(REG_CTRL, 32'h1, 4'h1, resp);
    fetch_queue.delete();
    snoop_queue.delete();
    first_miss = make_va(page_of(10, 2, 6), 42, 3);
    ticket = fetch(first_miss);
    void'(snoop(line_of(warm[0])));
    l2.hold_beats = 0;
    step(2);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    released = cycle;

    // Accesses in the first cycles after the core reset
    read_reg(REG_WINDOWS, value);
    if (value != 0) fail($sformatf("WINDOWS reads %0d right after the core reset", value));
    wait_fetch(ticket, kind);
    at_cycle(released + 14);
    if (!(miss_seen_cycle.exists(line_of(first_miss)) && miss_seen_cycle[line_of(first_miss)] == released + 13)) begin
      fail("no miss request in cycle 5 of the first fetch after the core reset");
    end
    wait_flush_done();
    retry_until_window(first_miss, 1, 300, tries);
    foreach (misses[i]) begin
      retry_until_window(misses[i], 1, 300, tries);
    end
    foreach (warm[i]) begin
      fetch_once(warm[i], kind);
      if (kind == RSP_WINDOW) fail($sformatf("va %h valid across the core reset", warm[i]));
    end
    drain_fills();
    check_counters_quiet();

    // Control reset under traffic, with transfers in progress
    warm_lines(warm);
    fork
      keep_traffic(warm, 1);
    join_none
    step(20);
    fork
      axi.read(REG_WINDOWS, 50, value, resp, ok);
      axi.write(REG_CTRL, 32'h0, 4'hF, 0, 50, 0, write_resp, write_ok);
      begin
        step(16);
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b0;
        step(12);
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b1;
      end
    join
    if (ok || write_ok) fail("AXI transfer survived the control reset");
    @(posedge ctrl_clk);
    read_reg(REG_WINDOWS, value);

    // Flush pending at a control reset, then a write in the first cycle
    fork
      axi.write(REG_CTRL, 32'h1, 4'h1, 0, 0, 0, write_resp, write_ok);
      begin
        @(posedge ctrl_clk iff (s_axi_awvalid && s_axi_awready));
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b0;
        step(10);
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b1;
      end
    join
    @(posedge ctrl_clk);
    write_reg(12'h0F0, 32'h0, 4'hF, resp);
    if (resp != RESP_SLVERR) fail("write in the first cycle after the control reset misanswered");
    wait_flush_done();
    step(40);
    traffic_stop = 1;
    drain();
    drain_fills();
    check_counters_quiet();
    reset_after_request();
    reset_in_commit();
  endtask

  // Core reset from the cycle after a miss request. The old read is
  // dropped, two new misses may go out from r+13, the eight fill credits
  // come at r+10 to r+17, and eight beats back to back each return a credit
  // in their cycle 2.
  task automatic reset_after_request();
    logic [47:0] old_miss;
    logic [47:0] first;
    logic [47:0] lines[$];
    longint      released;
    int          kind;
    int          tries;
    int          first_beat;

    l2_defaults();
    old_miss = make_va(page_of(10, 4, 2), 43, 0);
    step(12);
    void'(fetch(old_miss));
    step();
    at_cycle(cycle + 5);
    core_reset(16);
    @(posedge clk);
    released = cycle;
    first = make_va(page_of(10, 5, 3), 44, 0);
    at_cycle(released + 7);
    void'(fetch(first));
    drain();
    if (!(miss_seen_cycle.exists(line_of(first)) && miss_seen_cycle[line_of(first)] == released + 13)) begin
      fail("first miss after a core reset in the cycle after a request not sent at r+13");
    end
    drain_fills();

    // The L2 takes a read's latency when the request arrives, so it is set
    // before the requests, or a late first beat leaves a gap
    l2.latency_min  = 0;
    l2.latency_max  = 0;
    l2.beat_gap_max = 0;
    l2.hold_beats   = 1;
    for (int bank = 4; bank < 8; bank++) begin
      lines.push_back(make_va(page_of(10, 6, bank), 45, 0));
      fetch_until_request(lines[$], 100);
    end
    step(4);
    first_beat = beat_cycles.size();
    l2.hold_beats = 0;
    drain_fills();
    if (beat_cycles.size() - first_beat != 8 || beat_cycles[$] - beat_cycles[first_beat] != 7) begin
      fail($sformatf("eight held beats did not come back to back (%0d beats)", beat_cycles.size() - first_beat));
    end
    foreach (lines[i]) begin
      fetch_once(lines[i], kind);
      if (kind != RSP_WINDOW) fail($sformatf("va %h filled by back-to-back beats answered kind %0d", lines[i], kind));
    end
    retry_until_window(old_miss, 1, 300, tries);
    l2_defaults();
    beat_in_first_reset_cycle();
  endtask

  // A beat in the first cycle with rst_n low is ignored, so it earns no
  // fill credit.
  task automatic beat_in_first_reset_cycle();
    logic [47:0] va;
    va = make_va(page_of(10, 7, 1), 46, 0);
    l2_fixed(1);
    step(12);
    void'(fetch(va));
    step();
    at_cycle(cycle + 6);
    core_reset(16);
    step(30);
    drain_fills();
    l2_defaults();
  endtask

  // Core reset in the cycles of the tag commit of one fill, while the
  // entries allocated before it still wait for their beats. The same
  // entries are then taken again by fills that a snoop marks, and none of
  // those may make its line valid.
  task automatic reset_in_commit();
    logic [47:0] older[$];
    logic [47:0] marked[$];
    logic [47:0] last;
    int          target;
    int          beats;
    int          kind;
    int          tries;
    int          tickets[$];
    bit          hit;

    for (int waiting = 1; waiting < 4; waiting++) begin
      for (int offset = 0; offset < 4; offset++) begin
        l2_defaults();
        l2_fixed(1);
        drain_fills();

        // Older entries held, the last one filled
        older.delete();
        l2.hold_ids = 4'hF;
        for (int i = 0; i < waiting; i++) begin
          older.push_back(make_va(page_of(19, 16 * waiting + 4 * offset + i, i), 8 + i, 0));
          fetch_until_request(older[i], 100);
        end
        last = make_va(page_of(19, 16 * waiting + 4 * offset + 3, 7), 12, 0);
        fetch_until_request(last, 100);
        target = miss_seen_id[line_of(last)];
        l2.hold_ids = ~(4'b0001 << target);
        beats = 0;
        while (beats < 2) begin
          @(posedge clk);
          if (rst_n && fill_valid && int'(fill_id) == target) beats++;
        end
        step(offset);
        core_reset(16);
        l2.hold_ids = 4'hF;
        step(12);

        // Marked fills in the entries below it
        marked.delete();
        for (int i = 0; i < waiting; i++) begin
          marked.push_back(make_va(page_of(19, 100 + 16 * waiting + 4 * offset + i, i + 2), 20 + i, 0));
          fetch_until_request(marked[i], 100);
        end
        tickets.delete();
        foreach (marked[i]) tickets.push_back(snoop(line_of(marked[i])));
        foreach (tickets[i]) begin
          wait_snoop(tickets[i], hit);
          if (hit) fail($sformatf("snoop of va %h, only being filled, answered hit", marked[i]));
        end
        l2.hold_ids = '0;
        drain_fills();
        foreach (marked[i]) begin
          fetch_once(marked[i], kind);
          if (kind == RSP_WINDOW) begin
            fail($sformatf("fill of va %h marked by a snoop after a core reset in a commit made its line valid",
                           marked[i]));
          end
        end
        foreach (marked[i]) retry_until_window(marked[i], 1, 300, tries);
      end
    end
    l2_defaults();
  endtask

  // REVIEW CASES: TWO-LINE LOOP
  task automatic test_review_loop();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] order[$];
    int          tries;
    int          pattern;

    // Two-line loop of one page at full rate
    a = make_va(page_of(11, 0, 3), 0, 0);
    b = make_va(page_of(11, 0, 3), 1, 0);
    order = {a, b};
    warm_lines(order);
    scoreboard.strict_hits = 1;
    for (int i = 0; i < 800; i++) begin
      pattern = i / 200;
      case (pattern)
        0:       void'(fetch(with_word(i % 2 ? b : a, $urandom_range(15, 0))));
        1:       void'(fetch(with_word((i / 2) % 2 ? b : a, $urandom_range(15, 0))));
        2:       void'(fetch(with_word(i % 3 == 2 ? b : a, $urandom_range(15, 0))));
        default: void'(fetch(with_word($urandom_range(1, 0) ? b : a, $urandom_range(15, 0))));
      endcase
      step();
    end
    drain();
    scoreboard.strict_hits = 0;

    // Same loop with a snoop of A around each reuse
    for (int offset = -4; offset <= 5; offset++) begin
      retry_until_window(a, 1, 300, tries);
      retry_until_window(b, 1, 300, tries);
      order = {a, a, b, a, a, b, a, b};
      for (int i = 0; i < 8; i++) begin
        void'(fetch(with_word(order[i], $urandom_range(15, 0))));
        if (i == 4 + offset || (offset < 0 && i == 0)) begin
          void'(snoop(line_of(a)));
        end
        step();
      end
      for (int i = 8; i < 12; i++) begin
        if (i == 4 + offset) void'(snoop(line_of(a)));
        void'(fetch(with_word(i % 2 ? a : b, $urandom_range(15, 0))));
        step();
      end
      drain();
      drain_fills();
    end

    // Snoop of A every cycle through the loop
    for (int i = 0; i < 300; i++) begin
      void'(fetch(with_word((i % 3) == 2 ? b : a, $urandom_range(15, 0))));
      void'(snoop(line_of(a)));
      step();
    end
    drain();
    drain_fills();
    retry_until_window(a, 1, 300, tries);
    check_counters_quiet();
  endtask

  // REVIEW CASES: FILLS AGAINST FETCHES AND SNOOPS
  task automatic poll_through_fill(logic [47:0] va, int latency, int order);
    logic [31:0] fills_start;
    logic [31:0] fills_end;
    logic [33:0] line;
    int          tries;
    l2_fixed(latency);
    l2.half_order = order;
    line = line_of(va);
    step(20);
    read_reg(REG_FILLS, fills_start);
    retry_until_window(va, 1, 200, tries);
    drain_fills();
    read_reg(REG_FILLS, fills_end);
    if (fills_end != fills_start + 1) begin
      fail($sformatf("polling va %h through its fill sent %0d miss requests", va, fills_end - fills_start));
    end
    if (miss_seen_count[line] != 1) begin
      fail($sformatf("polling va %h saw %0d miss requests for its line", va, miss_seen_count[line]));
    end
  endtask

  // The four ways of one set are filled, so one of the snooped lines shares
  // the way that the fill of the next set writes.
  task automatic snoop_at_fill_end(int offset, bit same_line);
    logic [47:0] held[$];
    logic [47:0] filling;
    longint      request;
    longint      last_beat;
    int          tickets[$];
    int          tries;
    int          latency;
    bit          hit;

    flush_cache();
    for (int way = 0; way < 4; way++) begin
      held.push_back(make_va(page_of(12, 4 * (offset + 8) + way, 6), 20, 0));
    end
    filling = make_va(page_of(12, 100 + offset + (same_line ? 16 : 0), 6), 21, 0);
    warm_together(held);
    latency = 8;
    l2_fixed(latency);
    fetch_until_request(filling, 100);
    request   = miss_seen_cycle[line_of(filling)];
    last_beat = request + latency + 2;
    at_cycle(last_beat + offset - 1);
    if (same_line) begin
      tickets.push_back(snoop(line_of(filling)));
    end else begin
      foreach (held[way]) begin
        tickets.push_back(snoop(line_of(held[way])));
      end
    end
    foreach (tickets[i]) begin
      wait_snoop(tickets[i], hit);
      if (!same_line && !hit) begin
        fail($sformatf("snoop of valid va %h missed, %0d cycles from the last beat of a fill in its bank",
                       held[i], offset + i));
      end
    end
    drain();
    drain_fills();
    retry_until_window(filling, 1, 300, tries);
    foreach (held[way]) begin
      retry_until_window(held[way], 1, 300, tries);
    end
  endtask

  // Snoop with its handshake in cycle 3 to 12 after the miss request of a
  // fill whose beats come in cycles 6 and 7. Up to cycle 8 its cycle 1 falls
  // before cycle 2 of the last beat, so it marks the fill and answers miss.
  // Later it may mark or hit, and either way the line is invalid after it.
  task automatic fill_snoop_table();
    logic [47:0] va;
    logic [33:0] line;
    longint      request;
    int          ticket;
    int          kind;
    int          tries;
    bit          hit;
    for (int h = 3; h <= 12; h++) begin
      va   = make_va(page_of(18, h, h % 8), 30 + h, 0);
      line = line_of(va);
      l2_fixed(5);
      step(12);
      fetch_until_request(va, 100);
      request = miss_seen_cycle[line];
      at_cycle(request + h - 1);
      ticket = snoop(line);
      wait_snoop(ticket, hit);
      if (h <= 8 && hit) begin
        fail($sformatf("snoop in cycle %0d of a fill hit its line", h));
      end
      if (beat_cycles.size() < 2 || beat_cycles[$] != request + 7 || beat_cycles[$ - 1] != request + 6) begin
        fail($sformatf("beats of the fill not in cycles 6 and 7 of its request (snoop in cycle %0d)", h));
      end
      fetch_once(va, kind);
      if (kind == RSP_WINDOW) begin
        fail($sformatf("window of a line after the response of its snoop in cycle %0d of the fill", h));
      end
      drain_fills();
      retry_until_window(va, 1, 300, tries);
      if (h <= 8 && miss_seen_count[line] < 2) begin
        fail($sformatf("fill marked by a snoop in cycle %0d made its line valid", h));
      end
    end
    l2_defaults();
  endtask

  // Fetch miss at cycle t and a snoop of the line at t+1 to t+4, while the
  // L2 writes new data. The read waits behind the snoop and brings the new
  // data. Snoops before t+4 come before the fill is outstanding and do not
  // mark it, so the line becomes valid from the one request.
  task automatic miss_then_snoop();
    logic [47:0] va;
    logic [33:0] line;
    longint      start;
    int          fetch_ticket;
    int          snoop_ticket;
    int          kind;
    int          tries;
    bit          hit;
    for (int k = 1; k <= 4; k++) begin
      va   = make_va(page_of(18, 20 + k, k + 2), 44 + k, 0);
      line = line_of(va);
      l2_fixed(3);
      step(12);
      fetch_ticket = fetch(va);
      step();
      start = cycle;
      step(k - 1);
      snoop_ticket = snoop(line);
      wait_fetch(fetch_ticket, kind);
      wait_snoop(snoop_ticket, hit);
      if (kind != RSP_REPLAY || !miss_seen_cycle.exists(line) || miss_seen_cycle[line] != start + 5) begin
        fail($sformatf("fetch of a cold line was not a miss with its request in cycle 5 (snoop at t+%0d)", k));
      end
      if (hit) fail($sformatf("snoop at t+%0d of a line being filled hit", k));
      drain_fills();
      retry_until_window(va, 1, 300, tries);
      if (k <= 3 && miss_seen_count[line] != 1) begin
        fail($sformatf("snoop at t+%0d marked the fill requested at t+5 (%0d requests)", k, miss_seen_count[line]));
      end
    end
    l2_defaults();
  endtask

  task automatic test_review_fill();
    logic [47:0] hits[$];
    logic [47:0] others[$];
    int          hit_tickets[$];
    int          kind;
    int          windows;
    int          replays;
    longint      fills_before;
    int          other_index;
    real         rate;

    // Poll a missing line every cycle through its fill
    poll_through_fill(make_va(page_of(13, 0, 0), 7, 0), 10, 1);
    poll_through_fill(make_va(page_of(13, 1, 1), 8, 5), 0, 2);
    poll_through_fill(make_va(page_of(13, 2, 2), 9, 15), 3, 0);
    l2_defaults();

    fill_snoop_table();
    miss_then_snoop();

    // Snoop in flight when a fill completes
    for (int offset = -7; offset <= 6; offset++) begin
      snoop_at_fill_end(offset, 0);
      if (offset >= -4) snoop_at_fill_end(offset, 1);
    end
    l2_defaults();

    // Interleaved fills under one snoop a cycle
    for (int bank = 0; bank < 8; bank++) begin
      hits.push_back(make_va(page_of(14, 0, bank), 50, 0));
    end
    warm_lines(hits);
    snoop_window_count = 0;
    l2.beat_gap_max = 4;
    for (int i = 0; i < 400; i++) begin
      if (i % 4 == 0) begin
        void'(fetch(make_va(page_of(14, 1 + i / 32, (i / 4) % 8), 51 + (i / 4) % 8, 0)));
      end
      case (i % 5)
        0:       void'(snoop(line_of(hits[$urandom_range(7, 0)])));
        1:       void'(snoop(line_of(make_va(page_of(14, 1 + i / 32, (i / 4) % 8), 51 + (i / 4) % 8, 0))));
        default: void'(snoop(cold_line()));
      endcase
      step();
    end
    drain();
    $display("FIGURE fill_snoops_per_cycle %0.3f", snoop_window_rate());
    if (snoop_window_rate() < 1.0) fail("snoops back-pressured while fills complete");
    drain_fills();
    l2_defaults();

    // Hit loop with fills of other lines of the same bank
    hits.delete();
    for (int set = 0; set < 8; set++) begin
      hits.push_back(make_va(page_of(15, 0, 2), set, 0));
    end
    warm_lines(hits);
    fills_before = scoreboard.miss_requests_total;
    other_index  = 0;
    for (int i = 0; i < 1600; i++) begin
      if (i % 8 == 3) begin
        void'(fetch(make_va(page_of(15, 1 + other_index / 48, 2), 16 + other_index % 48, 0)));
        other_index++;
      end else begin
        hit_tickets.push_back(fetch(with_word(hits[i % 8], $urandom_range(15, 0))));
      end
      step();
    end
    drain();
    drain_fills();
    windows = 0;
    replays = 0;
    foreach (hit_tickets[i]) begin
      wait_fetch(hit_tickets[i], kind);
      if (kind == RSP_WINDOW) windows++;
      else replays++;
    end
    rate = real'(windows) / real'(hit_tickets.size());
    $display("FIGURE same_bank_hit_windows_per_cycle %0.3f", rate);
    if (replays > 4 * (scoreboard.miss_requests_total - fills_before) + 4) begin
      fail($sformatf("hit loop lost %0d windows to %0d fills in its bank", replays,
                     scoreboard.miss_requests_total - fills_before));
    end
    check_counters_quiet();
  endtask

  // RETRIED FETCH OF ONE ADDRESS
  task automatic test_retry();
    logic [47:0] va;
    logic [47:0] other;
    logic [35:0] page;
    logic [35:0] other_page;
    int          tries;
    int          kind;
    int          ticket;
    bit          hit;
    longint      start;
    logic [47:0] both[$];

    for (int gap = 1; gap <= 3; gap += 2) begin

      // After a miss and fill
      va = make_va(page_of(16, gap, 0), 3, 5);
      retry_until_window(va, gap, 300, tries);

      // After a translation miss
      page = page_of(16, gap, 1);
      va   = make_va(page, 4, 9);
      page_missing[page] = 1;
      fetch_once(va, kind);
      if (kind != RSP_TLBMISS) fail("fetch of a missing page was not a translation miss");
      page_missing.delete();
      retry_until_window(va, gap, 300, tries);

      // After a snoop of the held line
      va = make_va(page_of(16, gap, 2), 5, 0);
      retry_until_window(va, 1, 300, tries);
      fetch_once(va, kind);
      ticket = snoop(line_of(va));
      retry_until_window(va, gap, 300, tries);
      wait_snoop(ticket, hit);
      if (!hit) fail("snoop of the held line missed");

      // After a flush
      va = make_va(page_of(16, gap, 3), 6, 2);
      retry_until_window(va, 1, 300, tries);
      flush_cache();
      retry_until_window(va, gap, 300, tries);

      // After a remap to an uncached tag
      page = page_of(16, gap, 4);
      va   = make_va(page, 7, 1);
      retry_until_window(va, 1, 300, tries);
      page_tag[page] = {1'b0, 27'($urandom)};
      retry_until_window(va, gap, 300, tries);

      // After a remap to a tag held in another way of the set
      page       = page_of(16, gap, 5);
      other_page = page_of(16, gap + 8, 5);
      va         = make_va(page, 8, 0);
      other      = make_va(other_page, 8, 0);
      both = {va, other};
      warm_lines(both);
      retry_until_window(va, 1, 300, tries);
      page_tag[page] = translate(other_page);
      start = cycle;
      retry_until_window(va, gap, 300, tries);
      if (miss_seen_cycle[line_of(other)] > start) begin
        fail("remapped fetch allocated a line already held in its set");
      end
    end
    drain_fills();
    remap_while_polling();
    check_counters_quiet();
  endtask

  // One fetch of VA X translated to B, then X translated to A every cycle.
  // B's fill holds the set, so A is replayed until it completes, then
  // misses, fills and returns a window. The limit is in cycles, not tries.
  task automatic remap_while_polling();
    logic [47:0] va;
    logic [27:0] tag_a;
    logic [27:0] tag_b;
    logic [33:0] line_a;
    logic [33:0] line_b;
    longint      requests;
    int          tickets[$];
    int          ticket;
    bit          done;
    longint      start;

    va     = make_va(page_of(16, 9, 6), 11, 4);
    tag_a  = {1'b0, 27'($urandom)};
    tag_b  = {1'b0, 27'($urandom)};
    line_a = make_line(tag_a, 11);
    line_b = make_line(tag_b, 11);
    requests = scoreboard.miss_requests_total;
    l2_defaults();
    ticket = fetch(va);
    ticket_ptag[ticket] = tag_b;
    done  = 0;
    start = cycle;
    while (!done) begin
      ticket = fetch(va);
      ticket_ptag[ticket] = tag_a;
      tickets.push_back(ticket);
      step();
      foreach (tickets[i]) begin
        if (fetch_result.exists(tickets[i]) && fetch_result[tickets[i]] == RSP_WINDOW) done = 1;
      end
      if (cycle - start < 20) continue;
      if (cycle - start > 400) begin
        fail("VA polled with a new translation gets no window");
        break;
      end
    end
    drain();
    if (scoreboard.miss_requests_total - requests != 2 || miss_seen_count[line_a] != 1 || miss_seen_count[line_b] != 1) begin
      fail($sformatf("remap while polling sent %0d miss requests (A %0d, B %0d), expected one for each line",
                     scoreboard.miss_requests_total - requests, miss_seen_count[line_a], miss_seen_count[line_b]));
    end
    drain_fills();
  endtask

  // SWEEP OF EVERY SET AND WAY
  function automatic bit set_parity(int set);
    return ^6'(set);
  endfunction

  // Fetch every line once and count the windows.
  task automatic fetch_pass(logic [47:0] vas[$], output int windows);
    int tickets[$];
    int kind;
    foreach (vas[i]) begin
      tickets.push_back(fetch(with_word(vas[i], $urandom_range(15, 0))));
    end
    windows = 0;
    foreach (tickets[i]) begin
      wait_fetch(tickets[i], kind);
      if (kind == RSP_WINDOW) windows++;
    end
  endtask

  task automatic test_sweep();
    logic [47:0] lines[$];
    logic [47:0] probe[$];
    logic [47:0] added[$];
    logic [47:0] restore[$];
    int          windows;

    l2.latency_min      = 0;
    l2.latency_max      = 2;
    l2.beat_gap_max     = 1;
    l2.credit_delay_max = 2;

    // Four lines in every set of every bank, at index way * 512 + set * 8 + bank
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 64; set++) begin
        for (int bank = 0; bank < 8; bank++) begin
          lines.push_back(make_va(page_of(20, way, bank), set, $urandom_range(15, 0)));
        end
      end
    end
    warm_together(lines);

    // A snoop of each line, set by set with the four ways in turn, and a
    // fetch of the last line of each set one or two cycles after its snoop.
    // The order of ways and the offset follow the set, so every bank sees
    // every way at both offsets.
    for (int index = 0; index <= 512; index++) begin
      int start;
      int previous;
      int offset;
      start    = (index / 8 + index % 8) % 4;
      previous = index - 1;
      offset   = 1 + (previous / 32) % 2;
      for (int turn = 0; turn < 4; turn++) begin
        if (index < 512) begin
          void'(snoop(line_of(lines[((start + turn) % 4) * 512 + index])));
        end
        if (previous >= 0 && turn == offset - 1) begin
          void'(fetch(lines[((previous / 8 + previous % 8 + 3) % 4) * 512 + previous]));
        end
        step();
      end
    end
    drain();
    drain_fills();

    // No line survives a core reset
    core_reset(20);
    step(12);
    fetch_pass(lines, windows);
    if (windows != 0) begin
      fail($sformatf("%0d lines returned windows after the core reset", windows));
    end
    drain_fills();
    warm_together(lines);

    // Allocations in the sets of one parity must leave every line of the
    // other parity valid. The old lines of the set that took the previous
    // allocation are fetched while its fill completes.
    for (int parity = 0; parity < 2; parity++) begin
      int previous;
      added.delete();
      probe.delete();
      for (int extra = 0; extra < 2; extra++) begin
        previous = -1;
        for (int index = 0; index < 512; index++) begin
          if (set_parity(index / 8) != parity) continue;
          added.push_back(make_va(page_of(20, 4 + 2 * parity + extra, index % 8), index / 8, $urandom_range(15, 0)));
          void'(fetch(added[$]));
          if (previous >= 0) begin
            for (int way = 0; way < 4; way++) begin
              void'(fetch(with_word(lines[way * 512 + previous], $urandom_range(15, 0))));
            end
          end
          previous = index;
          step(5);
        end
      end
      drain();
      warm_lines(added);
      drain_fills();
      foreach (lines[i]) begin
        if (set_parity((i % 512) / 8) != parity) probe.push_back(lines[i]);
      end
      scoreboard.strict_hits = 1;
      fetch_pass(probe, windows);
      drain();
      scoreboard.strict_hits = 0;

      // Put the sets of this parity back to four old lines
      foreach (added[i]) begin
        void'(snoop(line_of(added[i])));
      end
      drain();
      restore.delete();
      foreach (lines[i]) begin
        if (set_parity((i % 512) / 8) == parity) restore.push_back(lines[i]);
      end
      warm_together(restore);
    end

    // After a flush no line returns a window
    flush_cache();
    fetch_pass(lines, windows);
    if (windows != 0) begin
      fail($sformatf("%0d lines returned windows after the flush", windows));
    end
    drain_fills();
    check_counters_quiet();
  endtask

  // REPLACEMENT ORDER
  // Every bank holds four lines in set 9 and four in set 13, which differs
  // from it in bit 2. Each round uses the lines of both sets in an order of
  // its own, then one miss in one set evicts the line that the reference
  // model predicts. The old lines are fetched and the victim is snooped
  // around cycle 6 of the miss while the L2 holds the fill's beats.
  localparam int REPLACE_ROUNDS = 6;

  function automatic int order_of(int seed, int position);
    int orders[6][4];
    orders = '{'{0, 1, 2, 3}, '{3, 1, 0, 2}, '{2, 0, 3, 1}, '{1, 3, 2, 0}, '{0, 2, 1, 3}, '{3, 2, 0, 1}};
    return orders[seed % 6][position];
  endfunction

  task automatic replace_round(logic [47:0] held[2][4], int bank, int round, output logic [47:0] updated[2][4]);
    logic [47:0] fresh;
    logic [33:0] victim;
    int          side;
    int          hole;
    int          delay;
    int          ticket;
    int          tries;
    bit          hit;
    bit          known;
    longint      start;
    longint      request;

    updated = held;
    side    = round % 2;
    hole    = round % 3 == 2 ? (round + bank) % 4 : -1;
    delay   = (round + bank) % 4;

    // An invalid way is taken before the tree's choice
    if (hole >= 0) begin
      ticket = snoop(line_of(held[side][hole]));
      wait_snoop(ticket, hit);
      if (!hit) fail($sformatf("snoop of held va %h missed", held[side][hole]));
    end

    // Uses in both sets, with one reuse of the held line
    for (int i = 0; i < 4; i++) begin
      int way;
      way = order_of(round + bank, i);
      if (!(hole >= 0 && way == hole)) void'(fetch(held[side][way]));
      step();
      way = order_of(round + bank + 3, i);
      void'(fetch(held[1 - side][way]));
      if (i == 2) void'(fetch(held[1 - side][way]));
      step();
    end
    drain();

    // Miss with the beats held, then the old lines and a snoop of the victim
    known = scoreboard.next_victim(bank, va_set(held[side][0]), victim);
    if (!known) fail($sformatf("replacement model cannot name the victim in bank %0d", bank));
    fresh = make_va(page_of(21, 64 + round * 8 + bank, bank), va_set(held[side][0]), 0);
    l2.hold_beats = 1;
    start = cycle;
    void'(fetch(fresh));
    step(3);
    for (int i = 0; i < 4; i++) begin
      void'(fetch(held[side][order_of(round + bank + 1, i)]));
      if (i == delay) void'(snoop(victim));
      step();
    end
    drain();
    request = miss_seen_cycle.exists(line_of(fresh)) ? miss_seen_cycle[line_of(fresh)] : -1;
    if (request != start + 6) begin
      fail($sformatf("miss of va %h sent its request in cycle %0d, expected %0d", fresh, request, start + 6));
    end
    if (scoreboard.victim_cycle[bank] != request || scoreboard.victim_line[bank] != victim) begin
      fail($sformatf("allocation in bank %0d did not take the predicted victim %h", bank, victim));
    end
    l2.hold_beats = 0;
    drain_fills();
    retry_until_window(fresh, 1, 300, tries);
    foreach (held[side][i]) begin
      if (line_of(held[side][i]) == victim) updated[side][i] = fresh;
    end
  endtask

  task automatic test_replace();
    logic [47:0] held[8][2][4];
    logic [47:0] all[$];
    logic [47:0] updated[2][4];
    longint      unknown_before;

    l2_fixed(2);
    l2.credit_delay_max = 2;
    for (int bank = 0; bank < 8; bank++) begin
      for (int side = 0; side < 2; side++) begin
        for (int way = 0; way < 4; way++) begin
          held[bank][side][way] = make_va(page_of(21, side * 4 + way, bank), side ? 13 : 9, 0);
          all.push_back(held[bank][side][way]);
        end
      end
    end
    warm_together(all);

    unknown_before = scoreboard.victims_unknown;
    for (int round = 0; round < REPLACE_ROUNDS; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        replace_round(held[bank], bank, round, updated);
        held[bank] = updated;
      end
    end
    if (scoreboard.victims_unknown != unknown_before) begin
      fail($sformatf("%0d victims the replacement model could not predict", scoreboard.victims_unknown - unknown_before));
    end

    // Every line left in the two sets is still valid
    all.delete();
    foreach (held[bank, side, way]) all.push_back(held[bank][side][way]);
    scoreboard.strict_hits = 1;
    foreach (all[i]) void'(fetch(all[i]));
    drain();
    scoreboard.strict_hits = 0;
    drain_fills();
    check_counters_quiet();
    l2_defaults();
  endtask

  // REPLACEMENT IN EVERY SET
  // Each round uses the four lines of every set of every bank from a chosen
  // way on, so that the tree names that way, then misses once in the set.
  // The old line of each victim is snooped while its fill is outstanding
  // and must answer miss. The chosen way moves on by one every round.
  logic [47:0] victim_va[logic [33:0]];
  bit          victim_probes = 0;

  task automatic probe_victims();
    longint seen[8];
    foreach (seen[b]) seen[b] = scoreboard.victim_cycle[b];
    while (victim_probes) begin
      @(negedge clk);
      foreach (seen[b]) begin
        if (scoreboard.victim_cycle[b] != seen[b]) begin
          seen[b] = scoreboard.victim_cycle[b];
          if (seen[b] >= 0 && scoreboard.victim_held[b]) void'(snoop(scoreboard.victim_line[b]));
        end
      end
    end
  endtask

  function automatic logic [47:0] way_va(int bank, int set, int way);
    logic [33:0] line;
    line = scoreboard.ways[bank][set][way].line;
    if (!victim_va.exists(line)) begin
      errors++;
      $display("BENCH FAIL cycle %0d: bank %0d set %0d way %0d holds no line of the test", cycle, bank, set, way);
      if (!scoreboard.keep_going) $error("way holds no line of the test");
      return make_va(page_of(22, 15, bank), set, 0);
    end
    return victim_va[line];
  endfunction

  // Uses from the chosen way on, repeated in a bank until none of them is replayed
  task automatic use_set(int set, int round);
    int tickets[8][4];
    bit used[8];
    int left;
    int kind;
    int windows;
    foreach (used[b]) used[b] = 0;
    for (int pass = 0; pass < 20; pass++) begin
      left = 0;
      foreach (used[b]) if (!used[b]) left++;
      if (left == 0) return;
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 8; b++) begin
          if (!used[b]) tickets[b][k] = fetch(with_word(way_va(b, set, ((round + set + b) % 4) ^ k), 4 * k + b % 4));
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (used[b]) continue;
        windows = 0;
        for (int k = 0; k < 4; k++) begin
          wait_fetch(tickets[b][k], kind);
          if (kind == RSP_WINDOW) windows++;
        end
        used[b] = windows == 4;
      end
    end
    fail($sformatf("lines of set %0d are not all returned as windows", set));
  endtask

  // One miss in the set of every bank, retried until it is allocated
  task automatic miss_set(int set, int round);
    logic [47:0] fresh[8];
    int          tickets[8];
    bit          allocated[8];
    int          left;
    int          kind;
    longint      start;
    foreach (fresh[b]) begin
      fresh[b] = make_va(page_of(22, 4 + round, b), set, 0);
      victim_va[line_of(fresh[b])] = fresh[b];
      allocated[b] = 0;
    end
    for (int pass = 0; pass < 60; pass++) begin
      left = 0;
      foreach (allocated[b]) if (!allocated[b]) left++;
      if (left == 0) return;
      start = cycle;
      foreach (fresh[b]) begin
        if (!allocated[b]) tickets[b] = fetch(fresh[b]);
      end
      foreach (fresh[b]) begin
        if (allocated[b]) continue;
        wait_fetch(tickets[b], kind);
        allocated[b] = requested_since(fresh[b], start);
      end
      step(2);
    end
    fail($sformatf("misses in set %0d are not allocated", set));
  endtask

  task automatic test_victims();
    logic [47:0] lines[$];
    int          tickets[$];
    int          hits;
    bit          hit;
    longint      unknown_before;

    l2_fixed(2);
    l2.credit_delay_max = 2;
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 64; set++) begin
        for (int bank = 0; bank < 8; bank++) begin
          lines.push_back(make_va(page_of(22, way, bank), set, 0));
          victim_va[line_of(lines[$])] = lines[$];
        end
      end
    end
    warm_together(lines);

    unknown_before = scoreboard.victims_unknown;
    victim_probes = 1;
    fork
      probe_victims();
    join_none
    for (int round = 0; round < 4; round++) begin
      for (int set = 0; set < 64; set++) begin
        use_set(set, round);
        miss_set(set, round);
      end
    end
    drain();
    drain_fills();
    victim_probes = 0;
    if (scoreboard.victims_unknown != unknown_before) begin
      fail($sformatf("%0d victims the replacement model could not predict", scoreboard.victims_unknown - unknown_before));
    end

    // Every line held answers one snoop with a hit, and the next with a miss
    lines.delete();
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 64; set++) begin
        for (int bank = 0; bank < 8; bank++) begin
          lines.push_back(way_va(bank, set, way));
        end
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      tickets.delete();
      foreach (lines[i]) tickets.push_back(snoop(line_of(lines[i])));
      hits = 0;
      foreach (tickets[i]) begin
        wait_snoop(tickets[i], hit);
        if (hit) hits++;
      end
      if (hits != (pass == 0 ? tickets.size() : 0)) begin
        fail($sformatf("snoop pass %0d over every way hit %0d of %0d lines", pass, hits, tickets.size()));
      end
    end
    drain_fills();
    check_counters_quiet();
    l2_defaults();
  endtask

  // FORWARD PROGRESS OF RETRIED FETCHES
  // Each run fetches lines on a fixed schedule against an L2 of fixed
  // latencies, and checks that every line of the schedule returns a window
  // within retry_bound cycles of the start and of its previous window, and
  // in the last retry_bound cycles (Ordering and collisions: a line that is
  // fetched again and again is returned as a window in the end).
  int          sched_ticket[$];
  int          sched_line[$];
  longint      sched_cycle[$];

  function automatic void sched_fetch(logic [47:0] va, int line_index);
    sched_ticket.push_back(fetch(va));
    sched_line.push_back(line_index);
    sched_cycle.push_back(cycle + 1);
  endfunction

  task automatic check_progress(string name, string labels[$], int bound, longint start, longint stop);
    longint last[$];
    longint widest[$];
    int     windows[$];
    int     replays[$];
    int     kind;
    foreach (labels[i]) begin
      last.push_back(start);
      widest.push_back(0);
      windows.push_back(0);
      replays.push_back(0);
    end
    foreach (sched_ticket[i]) begin
      wait_fetch(sched_ticket[i], kind);
      if (sched_line[i] < 0) continue;
      if (kind == RSP_WINDOW) begin
        if (sched_cycle[i] - last[sched_line[i]] > bound) begin
          fail($sformatf("%s: line %s returns no window from cycle %0d to %0d (bound %0d)", name,
                         labels[sched_line[i]], last[sched_line[i]], sched_cycle[i], bound));
        end
        if (sched_cycle[i] - last[sched_line[i]] > widest[sched_line[i]]) begin
          widest[sched_line[i]] = sched_cycle[i] - last[sched_line[i]];
        end
        last[sched_line[i]] = sched_cycle[i];
        windows[sched_line[i]]++;
      end else begin
        replays[sched_line[i]]++;
      end
    end
    foreach (labels[i]) begin
      $display("%s: line %s %0d windows, %0d replays, longest wait for a window %0d cycles, last window fetched in cycle %0d",
               name, labels[i], windows[i], replays[i], widest[i], last[i]);
      if (stop - last[i] > bound) begin
        fail($sformatf("%s: line %s returns no window from cycle %0d to the end in %0d (bound %0d), %0d windows, %0d replays",
                       name, labels[i], last[i], stop, bound, windows[i], replays[i]));
      end
    end
    sched_ticket.delete();
    sched_line.delete();
    sched_cycle.delete();
  endtask

  // One cold snoop, so that every run has one
  task automatic cold_snoop();
    bit hit;
    wait_snoop(snoop(cold_line()), hit);
    if (hit) fail("snoop of a line never cached answered hit");
  endtask

  task automatic l2_latencies(int first_beat, int credit);
    // The L2 sends a read's first beat latency + 1 cycles after its request
    // and the second in the cycle after; credit_delay d returns the credit
    // d + 1 cycles after the request.
    l2_defaults();
    l2_fixed(first_beat - 1);
    l2.half_order       = 1;
    l2.credit_delay_min = credit - 1;
    l2.credit_delay_max = credit - 1;
  endtask

  localparam int RETRY_BOUND = 200;

  // Replacement: count lines of one bank and set fetched in turn, one fetch
  // every gap cycles. A line just filled for a fetch that still retries must
  // not be the victim of another line before it has returned its window.
  task automatic retry_rotation(string name, int count, int gap, int first_beat, int credit, int bound, int cycles);
    logic [47:0] lines[$];
    string       labels[$];
    longint      start;
    for (int i = 0; i < count; i++) begin
      logic [35:0] page;
      page = page_of(30, i, 5);
      page_tag[page] = {1'b0, 27'h0A5_0000 + 27'(i)};
      lines.push_back(make_va(page, 17, 0));
      labels.push_back($sformatf("%c", 8'd65 + 8'(i)));
    end
    l2_latencies(first_beat, credit);
    step(4);
    start = cycle + 1;
    for (int t = 0; t < cycles; t++) begin
      if (t % gap == 0) sched_fetch(with_word(lines[(t / gap) % count], (t / (gap * count)) % 16), (t / gap) % count);
      step();
    end
    drain();
    check_progress(name, labels, bound, start, cycle - 8);
    drain_fills();
    cold_snoop();
    check_counters_quiet();
    l2_defaults();
  endtask

  // Five lines, one fetch every other cycle; beats in cycles 4 and 5 after
  // the miss request, the credit in cycle 6
  task automatic test_retry_replace();
    retry_rotation("retry_replace", 5, 2, 4, 6, RETRY_BOUND, 1500);
  endtask

  // Ten lines, one fetch every cycle; beats in cycles 5 and 6, the credit in
  // cycle 1. Each line has nine replays of other lines between its fetches.
  // The lines take the reservation in turn and each holds it for 20 to 45
  // cycles, so a line can wait about 300 cycles for its window, and the
  // bound is twice that of the five-line run.
  task automatic test_retry_rotation();
    retry_rotation("retry_rotation", 10, 1, 5, 1, 2 * RETRY_BOUND, 2000);
  endtask

  // Credits and set: line L of bank a fetched every period cycles (even), and
  // in every odd cycle a fetch of a new line (a new physical tag each time)
  // that misses: in bank b at the next set each time (credits), or in L's
  // own bank and set (the set). The stream runs alone for warmup cycles before
  // L's first fetch, so that L meets it in its steady state.
  task automatic retry_stream(string name, int bank_l, int set_l, int bank_s, bit same_set, int first_beat,
                              int credit, int period, int warmup, int cycles);
    logic [47:0] l;
    logic [35:0] page;
    string       labels[$];
    longint      start;
    int          fresh;
    page = page_of(31 + bank_s, 0, bank_l);
    page_tag[page] = {1'b0, 27'h0B0_0000 + 27'(bank_l)};
    l = make_va(page, set_l, 0);
    labels.push_back("L");
    l2_latencies(first_beat, credit);
    step(4);
    fresh = 0;
    // cycle + 1 even, so that the fetches of L fall in even cycles
    if ((cycle + 1) % 2 != 0) step();
    start = cycle + 1 + warmup;
    for (int t = 0; t < cycles + warmup; t++) begin
      if (t % period == 0 && t >= warmup) begin
        sched_fetch(with_word(l, (t / period) % 16), 0);
      end else if (t % 2 == 1) begin
        page = page_of(40 + bank_s, 1 + fresh, bank_s);
        page_tag[page] = {1'b0, 27'h0C0_0000 + 27'(fresh)};
        sched_fetch(make_va(page, same_set ? set_l : (set_l + 1 + fresh) % 64, 0), -1);
        fresh++;
      end
      step();
    end
    drain();
    check_progress(name, labels, RETRY_BOUND, start, cycle - 8);
    drain_fills();
    cold_snoop();
    check_counters_quiet();
    l2_defaults();
  endtask

  task automatic test_retry_credit();
    retry_stream("retry_credit", 2, 9, 6, 0, 4, 5, 6, 60, 1500);
  endtask

  task automatic test_retry_set();
    retry_stream("retry_set", 4, 33, 4, 1, 1, 1, 6, 60, 1500);
  endtask

  // L fetched every 12 or 14 cycles, with six or seven replays of other
  // lines between its fetches, must keep its place through them
  task automatic test_retry_set_slow();
    retry_stream("retry_set period 12", 1, 45, 1, 1, 1, 1, 12, 48, 1200);
    reset_all();
    retry_stream("retry_set period 14", 1, 45, 1, 1, 1, 1, 14, 56, 840);
  endtask

  task automatic test_retry_credit_slow();
    retry_stream("retry_credit period 12", 7, 60, 0, 0, 4, 5, 12, 48, 1200);
  endtask

  // Core reset around a reuse: line L is valid and returns windows, fetched
  // in most cycles so that most of its fetches are reuses of the held line,
  // with fetches of another bank and cold snoops between. rst_n is first low
  // in cycle c + offset, where c is the cycle in which a fetch of L that
  // follows one of L is accepted. Each offset from -6 to +8 is run once; the
  // core is reset for 16 cycles and L is filled again after it. The ports
  // are checked by the reference; the bank's own bound checks (the
  // survivors bench) see whether a window is reported in the bank's reset.
  task automatic test_reset_reuse();
    logic [47:0] l;
    logic [47:0] m;
    logic [47:0] other;
    logic [47:0] warm[$];
    int          tries;
    int          kind;
    longint      c;
    l     = make_va(page_of(33, 0, 1), 20, 0);
    m     = make_va(page_of(33, 1, 1), 21, 0);
    other = make_va(page_of(33, 2, 6), 22, 0);
    warm  = {l, m, other};
    for (int offset = -6; offset <= 8; offset++) begin
      l2_defaults();
      warm_together(warm);
      fetch_once(l, kind);
      if (kind != RSP_WINDOW) fail($sformatf("reset_reuse: L gives no window before the reset at offset %0d", offset));
      // Traffic: L, L, other, L, L, M, ... from cycle c - 8; the fetch of L
      // at c (index 8) follows the one at c - 1.
      c = cycle + 1 + 8;
      for (int i = 0; i < 24; i++) begin
        if (fetch_queue.size() == 0) begin
          case (i % 6)
            2:       void'(fetch(other));
            5:       void'(fetch(m));
            default: void'(fetch(with_word(l, i % 16)));
          endcase
        end
        if (i % 4 == 1) void'(snoop(cold_line()));
        // rst_n is set low at the falling edge of cycle cycle + 1
        if (cycle + 1 == c + offset) begin
          fork
            core_reset(16);
          join_none
        end
        step();
      end
      at_cycle(c + offset + 16 + 12);
      drain();
      drain_fills();
      retry_until_window(l, 1, 300, tries);
    end
    check_counters_quiet();
  endtask

  // Two threads fetch one VA X of one bank, translated to line M (valid) for
  // thread A and to line L (not cached) for thread B. A is accepted in
  // cycles 6n and B lag cycles later (1 to 5), so that each fetch follows
  // one of the other thread with the same VA[47:6]. A fetch must not be
  // taken as a reuse of the other line while its own line holds the retry
  // reservation, or L is never allocated (and once L is valid, M can starve
  // the same way). Each lag uses its own set and lines.
  task automatic retry_reuse_round(int lag, int cycles);
    logic [35:0] page;
    logic [47:0] x;
    logic [27:0] tag_l;
    string       labels[$];
    string       name;
    longint      start;
    int          tries;
    page = page_of(34, lag, 3);
    page_tag[page] = {1'b0, 27'h0D0_0000 + 27'(lag)};
    tag_l = {1'b0, 27'h0E0_0000 + 27'(lag)};
    x = make_va(page, 40 + lag, 0);
    labels = {"M", "L"};
    name = $sformatf("retry_reuse lag %0d", lag);

    // M valid, L not
    l2_defaults();
    retry_until_window(x, 1, 300, tries);
    drain_fills();

    l2_latencies(4, 5);
    step(4);
    start = cycle + 1;
    for (int t = 0; t < cycles; t++) begin
      if (t % 6 == 0) begin
        sched_fetch(with_word(x, (t / 6) % 16), 0);
      end else if (t % 6 == lag) begin
        sched_fetch(with_word(x, (t / 6) % 16), 1);
        ticket_ptag[sched_ticket[$]] = tag_l;
      end
      step();
    end
    drain();
    check_progress(name, labels, RETRY_BOUND, start, cycle - 8);
    if (!miss_seen_count.exists(make_line(tag_l, va_set(x)))) begin
      fail($sformatf("%s: no miss request for line L", name));
    end
    drain_fills();
  endtask

  task automatic test_retry_reuse();
    for (int lag = 1; lag <= 5; lag++) begin
      retry_reuse_round(lag, 500);
    end
    cold_snoop();
    check_counters_quiet();
    l2_defaults();
  endtask
  // ALLOCATED MARKS OF THE RETRY TABLE
  // Each half starts from a reset table and fills its first places in a
  // known order, with the miss credits held by the L2 so that a third line is
  // refused. Whether a later allocation marks its line retried depends only
  // on its own place's allocated mark, and is seen as the refusal or the
  // allocation of a line of another bank once every fill has completed.
  task automatic expect_request(logic [47:0] va, string reason);
    expect_replay(va, 1, reason);
  endtask

  task automatic invalidate(logic [47:0] va, string reason);
    bit hit;
    wait_snoop(snoop(line_of(va)), hit);
    if (!hit) fail($sformatf("%s: snoop of va %h answered miss", reason, va));
  endtask

  task automatic test_retry_marks();
    logic [47:0] x1;
    logic [47:0] x2;
    logic [47:0] y;
    logic [47:0] z1;
    logic [47:0] z2;
    logic [47:0] l;
    logic [47:0] x;
    logic [47:0] w;
    logic [47:0] z;
    logic [47:0] others[5];
    logic [47:0] burst[7];
    int          burst_tickets[7];
    int          kind;
    int          tries;
    longint      start;

    l2_defaults();
    l2_fixed(4);
    l2.credit_delay_min = 2;
    l2.credit_delay_max = 2;

    // Places 0 and 1 allocated, place 2 refused
    x1 = make_va(page_of(35, 0, 5), 3, 0);
    x2 = make_va(page_of(35, 1, 6), 3, 0);
    y  = make_va(page_of(35, 2, 7), 3, 0);
    z1 = make_va(page_of(35, 3, 0), 3, 0);
    z2 = make_va(page_of(35, 4, 1), 3, 0);
    l2.hold_credits = 1;
    expect_request(x1, "retry_marks X1");
    expect_request(x2, "retry_marks X2");
    expect_replay_without_request(y, "retry_marks Y without a credit");

    // Y allocates for the first time in its place: not retried
    l2.hold_credits = 0;
    step(10);
    expect_request(y, "retry_marks Y first allocation");
    drain_fills();
    step(20);
    expect_request(z1, "retry_marks Z1 after a first allocation");

    // Y allocates again in the same place: retried, so it holds the reservation
    invalidate(y, "retry_marks Y");
    step(10);
    expect_request(y, "retry_marks Y second allocation");
    drain_fills();
    step(20);
    expect_replay_without_request(z2, "retry_marks Z2 while Y holds the reservation");
    retry_until_window(y, 1, 300, tries);
    retry_until_window(z2, 1, 300, tries);

    // Place 0 allocated, place 1 allocated, place 2 refused, after a core reset
    drain_fills();
    core_reset(16);
    step(12);
    l  = make_va(page_of(35, 8, 1), 5, 0);
    x  = make_va(page_of(35, 9, 2), 5, 0);
    w  = make_va(page_of(35, 10, 3), 5, 0);
    z  = make_va(page_of(35, 11, 4), 5, 0);
    l2.hold_credits = 1;
    l2.hold_beats   = 1;
    expect_request(l, "retry_marks L");
    expect_request(x, "retry_marks X");
    expect_replay_without_request(w, "retry_marks W without a credit");

    // A replay of L behind its own fill keeps the mark of its place
    fetch_once(l, kind);
    if (kind != RSP_REPLAY) fail($sformatf("retry_marks: L answered kind %0d behind its own fill", kind));
    l2.hold_beats   = 0;
    l2.hold_credits = 0;
    drain_fills();
    step(20);

    // L allocates again in place 0: retried, so Z is refused after L's fill
    invalidate(l, "retry_marks L");
    expect_request(l, "retry_marks L second allocation");
    drain_fills();
    step(20);
    expect_replay_without_request(z, "retry_marks Z while L holds the reservation");
    retry_until_window(l, 1, 300, tries);
    retry_until_window(z, 1, 300, tries);

    // Places 0 to 4 allocated by other banks, L allocated in place 5
    drain_fills();
    core_reset(16);
    step(12);
    for (int i = 0; i < 5; i++) begin
      others[i] = make_va(page_of(35, 12 + i, i), 7, 0);
      expect_request(others[i], $sformatf("retry_marks line %0d of place %0d", i, i));
    end
    drain_fills();
    l  = make_va(page_of(35, 17, 6), 7, 0);
    z  = make_va(page_of(35, 18, 7), 7, 0);
    l2.hold_beats = 1;
    expect_request(l, "retry_marks L in place 5");

    // A replay of L behind its own fill keeps the mark of place 5
    fetch_once(l, kind);
    if (kind != RSP_REPLAY) fail($sformatf("retry_marks: L of place 5 answered kind %0d behind its own fill", kind));
    l2.hold_beats = 0;
    drain_fills();
    step(20);

    // L allocates again in place 5: retried, so Z is refused after L's fill
    invalidate(l, "retry_marks L of place 5");
    expect_request(l, "retry_marks L second allocation in place 5");
    drain_fills();
    step(20);
    expect_replay_without_request(z, "retry_marks Z while L of place 5 holds the reservation");
    retry_until_window(l, 1, 300, tries);
    retry_until_window(z, 1, 300, tries);

    // Places 0 to 6 taken by other banks, L allocated in place 7
    // The seven fetches go back to back and L comes within a few cycles. Places 0 and 1 have
    // seen five other replays by then, so L would take one of them once sixteen cycles had
    // passed since its line's replay.
    drain_fills();
    core_reset(16);
    step(12);
    l = make_va(page_of(35, 26, 7), 9, 0);
    w = make_va(page_of(35, 27, 7), 9, 0);
    z = make_va(page_of(35, 28, 0), 9, 0);
    l2.hold_credits = 1;
    l2.hold_beats   = 1;
    start = cycle;
    for (int i = 0; i < 7; i++) begin
      burst[i] = make_va(page_of(35, 19 + i, i), 9, 0);
      burst_tickets[i] = fetch(burst[i]);
    end

    // Credits return once line 6 is past its cycle 4, in time for L
    wait_fetch(burst_tickets[5], kind);
    l2.hold_credits = 0;
    expect_request(l, "retry_marks L in place 7");
    for (int i = 0; i < 7; i++) begin
      wait_fetch(burst_tickets[i], kind);
      if (kind != RSP_REPLAY) fail($sformatf("retry_marks: line %0d of place %0d answered kind %0d", i, i, kind));
      if (requested_since(burst[i], start) != (i < 2)) begin
        fail($sformatf("retry_marks: line %0d of place %0d %s a miss request", i, i, i < 2 ? "sent no" : "sent"));
      end
    end

    // W is refused in the set of L's held fill while place 15 is free, which must leave the
    // allocated mark of place 7 as it is
    expect_replay_without_request(w, "retry_marks W in the set of L's fill");
    l2.hold_beats = 0;
    drain_fills();
    step(20);

    // L allocates again in place 7: retried, so Z is refused after L's fill
    invalidate(l, "retry_marks L of place 7");
    expect_request(l, "retry_marks L second allocation in place 7");
    drain_fills();
    step(20);
    expect_replay_without_request(z, "retry_marks Z while L of place 7 holds the reservation");
    retry_until_window(l, 1, 300, tries);
    retry_until_window(z, 1, 300, tries);

    drain_fills();
    check_counters_quiet();
    l2_defaults();
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = 60000;
    while (cycle < limit) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    l2_defaults();
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    fetch_req_valid = 1'b0;
    snoop_valid     = 1'b0;
    reset_all();

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "fills": begin
        test_replace();
        test_fills();
      end
      "flush":       test_flush();
      "resets": begin
        test_resets();
        reset_all();
        test_reset_reuse();
      end
      "review_loop": test_review_loop();
      "review_fill": test_review_fill();
      // The sign-off command takes at most twelve runs, so the retry table's runs follow the
      // retry run, each from a reset
      "retry": begin
        test_retry();
        reset_all();
        test_retry_replace();
        reset_all();
        test_retry_credit();
        reset_all();
        test_retry_set();
        reset_all();
        test_retry_reuse();
        reset_all();
        test_retry_marks();
        reset_all();
        test_retry_set_slow();
        reset_all();
        test_retry_credit_slow();
        reset_all();
        test_retry_rotation();
      end
      "sweep":       test_sweep();
      "victims":     test_victims();
      "retry_replace":     test_retry_replace();
      "retry_credit":      test_retry_credit();
      "retry_set":         test_retry_set();
      "reset_reuse":       test_reset_reuse();
      "retry_reuse":       test_retry_reuse();
      "retry_marks":       test_retry_marks();
      "retry_set_slow":    test_retry_set_slow();
      "retry_credit_slow": test_retry_credit_slow();
      "retry_rotation":    test_retry_rotation();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    step(20);
    $display("traffic: %0d fetches, %0d windows, %0d replays, %0d translation misses, %0d miss requests, %0d beats, %0d snoops, %0d snoop hits (%0d certain), %0d races, %0d flushes",
             scoreboard.fetches_accepted, scoreboard.windows_total, scoreboard.replays_total,
             scoreboard.tlb_misses_total, scoreboard.miss_requests_total, scoreboard.beats_total,
             scoreboard.snoops_accepted, scoreboard.snoop_hits_total, scoreboard.snoops_certain, scoreboard.races_total,
             scoreboard.flushes.size());
    $display("replacement: %0d victims predicted, %0d unknown, %0d windows checked",
             scoreboard.victims_predicted, scoreboard.victims_unknown, scoreboard.replacement_checks);
    $display("retry reservation: %0d table updates (%0d with one state), %0d allocations judged, %0d reservations taken, at most %0d states, %0d cycles unknown",
             scoreboard.rt_updates, scoreboard.rt_exact, scoreboard.rt_checks, scoreboard.rt_taken,
             scoreboard.rt_hyp_max, scoreboard.rt_lost_cycles);
    $display("FIGURE fetch_latency_cycles %0d", scoreboard.fetch_latency_max);
    $display("FIGURE snoop_latency_cycles %0d", scoreboard.snoop_latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (scoreboard.fetches_accepted == 0 || scoreboard.snoops_accepted == 0) begin
      fail("test accepted no fetch or no snoop");
    end
    if (errors == 0 && scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + scoreboard.errors);
    end
    $finish;
  end

endmodule
