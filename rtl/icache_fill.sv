// Fill unit: race table, miss requests and credits, fill beats and tag commits.
module icache_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         live_next,
  input  logic         scan_en,

  input  logic         miss_valid,
  input  logic [2:0]   miss_bank,
  input  logic [33:0]  miss_line,
  input  logic [1:0]   miss_way,
  input  logic         result_valid,
  input  logic         result_window,
  input  logic         snp_valid,
  input  logic [33:0]  snp_line,
  input  logic         flush_start,

  output logic         miss_req_valid,
  output logic [1:0]   miss_req_id,
  output logic [33:0]  miss_req_addr,
  input  logic         miss_credit,
  input  logic         fill_valid,
  input  logic [1:0]   fill_id,
  input  logic         fill_half,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  output logic [7:0]   bank_fill_valid,
  output logic [1:0]   bank_fill_way,
  output logic         bank_fill_half,
  output logic [5:0]   bank_fill_set,
  output logic [255:0] bank_fill_data,
  output logic [7:0]   commit_valid,
  output logic [1:0]   commit_way,
  output logic [5:0]   commit_set,
  output logic [27:0]  commit_tag,
  output logic         commit_keep,
  output logic [7:0]   alloc_valid,
  output logic [1:0]   alloc_way,
  output logic [5:0]   alloc_set,

  output logic         reserve_held,
  output logic [2:0]   reserve_bank,
  output logic [2:0]   entries,
  output logic         race_event,
  output logic         fill_event
);

  localparam int ENTRIES = 4;
  localparam int MISS_CREDITS = 2;
  localparam int FILL_CREDITS = 8;

  // RACE TABLE
  logic        live_q [ENTRIES];
  logic [33:0] line_q [ENTRIES];
  logic [2:0]  bank_q [ENTRIES];
  logic [1:0]  way_q [ENTRIES];
  logic        marked_q [ENTRIES];
  logic [1:0]  halves_q [ENTRIES];
  logic [1:0]  stage_q [ENTRIES];

  // ALLOCATION
  logic [1:0] credits_q;
  logic       miss_credit_q;
  logic       have_free;
  logic [1:0] free_entry;
  logic       set_busy;
  logic       own_fill;
  logic       allocate;

  // RETRY RESERVATION
  logic        held;
  logic [2:0]  held_bank;
  logic [33:0] held_line;
  logic        held_fill;
  logic        reserve_ok;

  always_comb begin
    have_free = 1'b0;
    free_entry = '0;
    set_busy = 1'b0;
    own_fill = 1'b0;
    held_fill = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!live_q[entry]) begin
        have_free = 1'b1;
        free_entry = 2'(entry);
      end
      if (live_q[entry] && bank_q[entry] == miss_bank && line_q[entry][5:0] == miss_line[5:0]) begin
        set_busy = 1'b1;
      end
      if (live_q[entry] && bank_q[entry] == miss_bank && line_q[entry] == miss_line) begin
        own_fill = 1'b1;
      end
      if (live_q[entry] && bank_q[entry] == held_bank && line_q[entry] == held_line) begin
        held_fill = 1'b1;
      end
    end
  end

  // While a line holds the reservation no other line is allocated, and while its own fill is
  // outstanding no other line of its bank
  assign reserve_ok = !held
                      || (miss_bank == held_bank && miss_line == held_line)
                      || (held_fill && miss_bank != held_bank);

  assign allocate = miss_valid && have_free && !set_busy && credits_q != 2'd0 && !reset && reserve_ok;

  assign reserve_held = held;
  assign reserve_bank = held_bank;

  always_ff @(posedge clk) begin
    miss_credit_q <= miss_credit;
    if (reset) begin
      credits_q <= 2'(MISS_CREDITS);
    end else begin
      credits_q <= credits_q - 2'(allocate) + 2'(miss_credit_q);
    end
  end

  // Nothing leaves on the link from the first cycle of a core reset
  always_ff @(posedge clk) begin
    miss_req_valid <= allocate && rst_n;
    miss_req_id <= free_entry;
    miss_req_addr <= miss_line;
    fill_event <= allocate && rst_n;
    for (int bank = 0; bank < 8; bank++) begin
      alloc_valid[bank] <= allocate && miss_bank == 3'(bank);
    end
    alloc_way <= miss_way;
    alloc_set <= miss_line[5:0];
  end

  icache_retry u_retry (
    .clk              (clk),
    .reset            (reset),
    .result_valid     (result_valid),
    .result_window    (result_window),
    .result_allocated (allocate),
    .result_own_fill  (own_fill),
    .result_bank      (miss_bank),
    .result_line      (miss_req_addr),
    .snp_valid        (snp_valid),
    .snp_line         (snp_line),
    .flush_start      (flush_start),
    .held             (held),
    .held_bank        (held_bank),
    .held_line        (held_line)
  );

  // B0 FILL PINS
  logic         beat_valid_q;
  logic [1:0]   beat_id_q;
  logic         beat_half_q;
  logic [255:0] beat_data_q;
  logic         beat_clock;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge clk) begin
    beat_valid_q <= fill_valid && rst_n;
    beat_id_q <= fill_id;
    beat_half_q <= fill_half;
  end

  always_ff @(posedge beat_clock) begin
    beat_data_q <= fill_data;
  end

  // B1 BEAT TO ITS BANK
  logic beat_taken;
  logic beat_write;

  assign beat_taken = beat_valid_q && !reset;
  assign beat_write = beat_taken && live_q[beat_id_q] && stage_q[beat_id_q] == 2'd0;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_fill_valid[bank] = beat_write && bank_q[beat_id_q] == 3'(bank);
    end
  end

  assign bank_fill_way = way_q[beat_id_q];
  assign bank_fill_half = beat_half_q;
  assign bank_fill_set = line_q[beat_id_q][5:0];
  assign bank_fill_data = beat_data_q;

  // FILL CREDITS
  logic [3:0] owed_q;
  logic       live_q1;
  logic       live_q2;
  logic       grant;

  // A beat's own credit leaves in its cycle 2 unless earlier ones are still waiting
  assign grant = (owed_q != 4'd0 || beat_taken) && live_q2;

  always_ff @(posedge clk) begin
    live_q1 <= live_next;
    live_q2 <= live_q1;
    fill_credit <= grant && rst_n;
    if (reset) begin
      owed_q <= 4'(FILL_CREDITS);
    end else begin
      owed_q <= owed_q + 4'(beat_taken) - 4'(grant);
    end
  end

  // COMMITS, AT MOST EVERY OTHER CYCLE
  logic       started_q;
  logic       start;
  logic [1:0] start_entry;
  logic       keep;

  always_comb begin
    start = 1'b0;
    start_entry = '0;
    keep = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (live_q[entry] && halves_q[entry] == 2'b11 && stage_q[entry] == 2'd0 && !started_q) begin
        start = 1'b1;
        start_entry = 2'(entry);
      end
      if (live_q[entry] && stage_q[entry] == 2'd1 && !marked_q[entry]) begin
        keep = 1'b1;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      commit_valid[bank] = start && bank_q[start_entry] == 3'(bank);
    end
  end

  assign commit_way = way_q[start_entry];
  assign commit_set = line_q[start_entry][5:0];
  assign commit_tag = line_q[start_entry][33:6];
  assign commit_keep = keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      started_q <= 1'b0;
    end else begin
      started_q <= start;
    end
  end

  // ENTRY STATE
  logic [ENTRIES-1:0] snoop_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      snoop_match[entry] = snp_valid && live_q[entry] && line_q[entry] == snp_line;
    end
  end

  always_ff @(posedge clk) begin
    race_event <= |snoop_match;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset) begin
        live_q[entry] <= 1'b0;
      end else if (allocate && free_entry == 2'(entry)) begin
        live_q[entry] <= 1'b1;
        line_q[entry] <= miss_line;
        bank_q[entry] <= miss_bank;
        way_q[entry] <= miss_way;
        marked_q[entry] <= 1'b0;
        halves_q[entry] <= 2'b00;
        stage_q[entry] <= 2'd0;
      end else if (live_q[entry]) begin
        if (snoop_match[entry] || flush_start) begin
          marked_q[entry] <= 1'b1;
        end
        if (beat_write && beat_id_q == 2'(entry)) begin
          halves_q[entry][beat_half_q] <= 1'b1;
        end
        if (start && start_entry == 2'(entry)) begin
          stage_q[entry] <= 2'd1;
        end else if (stage_q[entry] != 2'd0) begin
          stage_q[entry] <= stage_q[entry] + 2'd1;
        end
        if (stage_q[entry] == 2'd3) begin
          live_q[entry] <= 1'b0;
        end
      end
    end
  end

  // STATUS
  always_comb begin
    entries = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entries = entries + 3'(live_q[entry]);
    end
  end

endmodule
