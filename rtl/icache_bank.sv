// One color bank of the instruction cache: arrays, tag compare, held line and window.
module icache_bank #(
  parameter int WAYS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  input  logic                    req_valid,
  input  logic [5:0]              req_set,
  input  logic [3:0]              req_word,
  input  logic                    req_reuse,
  input  logic                    tag_hit,
  input  logic [27:0]             tag_ptag,

  input  logic                    snp_valid,
  input  logic [5:0]              snp_set,
  input  logic [27:0]             snp_tag,

  input  logic                    fill_valid,
  input  logic [1:0]              fill_way,
  input  logic                    fill_half,
  input  logic [5:0]              fill_set,
  input  logic [255:0]            fill_data,

  input  logic                    commit_valid,
  input  logic [1:0]              commit_way,
  input  logic [5:0]              commit_set,
  input  logic [27:0]             commit_tag,
  input  logic                    commit_keep,

  input  logic                    alloc_valid,
  input  logic [1:0]              alloc_way,
  input  logic [5:0]              alloc_set,
  input  logic                    flush,

  output logic [255:0]            win_data,
  output logic [7:0]              win_mask,
  output logic                    ret_hit,
  output logic                    ret_miss,
  output logic [1:0]              ret_way,
  output logic                    snp_hit
);

  localparam int WAY_BITS = $clog2(WAYS);

  // Chains are stitched after placement
  assign scan_out = 4'b0;

  // INPUT REGISTERS
  logic         reset_q;
  logic         req_valid_q;
  logic [5:0]   req_set_q;
  logic [3:0]   req_word_q;
  logic         req_reuse_q;
  logic         tag_hit_q;
  logic [27:0]  tag_ptag_q;
  logic         snp_valid_q;
  logic [5:0]   snp_set_q;
  logic [27:0]  snp_tag_q;
  logic         fill_valid_q;
  logic [1:0]   fill_way_q;
  logic         fill_half_q;
  logic [5:0]   fill_set_q;
  logic [255:0] fill_data_q;
  logic         commit_valid_q;
  logic [1:0]   commit_way_q;
  logic [5:0]   commit_set_q;
  logic [27:0]  commit_tag_q;
  logic         commit_keep_q;
  logic         alloc_valid_q;
  logic [1:0]   alloc_way_q;
  logic [5:0]   alloc_set_q;
  logic         flush_q;
  logic         fill_clock;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    req_valid_q <= req_valid;
    req_set_q <= req_set;
    req_word_q <= req_word;
    req_reuse_q <= req_reuse;
    tag_hit_q <= tag_hit;
    tag_ptag_q <= tag_ptag;
    snp_valid_q <= snp_valid;
    snp_set_q <= snp_set;
    snp_tag_q <= snp_tag;
    fill_valid_q <= fill_valid;
    fill_way_q <= fill_way;
    fill_half_q <= fill_half;
    fill_set_q <= fill_set;
    commit_valid_q <= commit_valid;
    commit_way_q <= commit_way;
    commit_set_q <= commit_set;
    commit_tag_q <= commit_tag;
    commit_keep_q <= commit_keep;
    alloc_valid_q <= alloc_valid;
    alloc_way_q <= alloc_way;
    alloc_set_q <= alloc_set;
    flush_q <= flush;
  end

  // Fill data register loads only with a beat
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid || reset_q),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data_q <= fill_data;
  end

  // COMMIT SECOND CYCLE
  logic         write_valid_q;
  logic [1:0]   write_way_q;
  logic [5:0]   write_set_q;
  logic [27:0]  write_tag_q;

  always_ff @(posedge clk) begin
    write_valid_q <= commit_valid_q;
    write_way_q <= commit_way_q;
    write_set_q <= commit_set_q;
    write_tag_q <= commit_tag_q;
  end

  // ARRAYS
  logic [255:0] data_read [WAYS][2];
  logic [27:0]  fetch_tag_read [WAYS];
  logic [27:0]  snoop_tag_read [WAYS];
  logic [WAYS-1:0] data_busy;
  logic [WAYS-1:0] fetch_tag_busy;
  logic [WAYS-1:0] lend;
  logic            array_read;

  assign array_read = req_valid_q && !req_reuse_q;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [1:0] data_write;
    logic       fetch_tag_write;
    logic       snoop_tag_write;

    assign fetch_tag_write = commit_valid_q && commit_way_q == 2'(way);
    assign snoop_tag_write = write_valid_q && write_way_q == 2'(way);

    // The snoop reads this way's tag from the fetch tag macro while its own is written
    assign lend[way] = snoop_tag_write && snp_valid_q;
    assign fetch_tag_busy[way] = fetch_tag_write || snoop_tag_write;
    assign data_busy[way] = |data_write;

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign data_write[half] = fill_valid_q && fill_way_q == 2'(way) && fill_half_q == 1'(half);

      sram_64x256 u_data (
        .clk        (clk),
        .enable     (data_write[half] || array_read),
        .write      (data_write[half]),
        .address    (data_write[half] ? fill_set_q : req_set_q),
        .write_data (fill_data_q),
        .read_data  (data_read[way][half])
      );
    end

    sram_64x28 u_fetch_tag (
      .clk        (clk),
      .enable     (fetch_tag_write || lend[way] || array_read),
      .write      (fetch_tag_write),
      .address    (fetch_tag_write ? commit_set_q : (lend[way] ? snp_set_q : req_set_q)),
      .write_data (commit_tag_q),
      .read_data  (fetch_tag_read[way])
    );

    sram_64x28 u_snoop_tag (
      .clk        (clk),
      .enable     (snoop_tag_write || snp_valid_q),
      .write      (snoop_tag_write),
      .address    (snoop_tag_write ? write_set_q : snp_set_q),
      .write_data (write_tag_q),
      .read_data  (snoop_tag_read[way])
    );
  end

  // F3 AND S3 PIPELINE REGISTERS
  logic            f3_valid;
  logic            f3_reuse;
  logic [5:0]      f3_set;
  logic [3:0]      f3_word;
  logic [WAYS-1:0] f3_tag_busy;
  logic [WAYS-1:0] f3_data_busy;
  logic            s3_valid;
  logic [5:0]      s3_set;
  logic [27:0]     s3_tag;
  logic [WAYS-1:0] s3_lend;

  always_ff @(posedge clk) begin
    f3_valid <= req_valid_q;
    f3_reuse <= req_reuse_q;
    f3_set <= req_set_q;
    f3_word <= req_word_q;
    f3_tag_busy <= fetch_tag_busy;
    f3_data_busy <= data_busy;
    s3_valid <= snp_valid_q;
    s3_set <= snp_set_q;
    s3_tag <= snp_tag_q;
    s3_lend <= lend;
  end

  // INVALIDATIONS OF THIS CYCLE
  logic                s4_valid;
  logic [5:0]          s4_set;
  logic [WAYS-1:0]     s4_hit;
  logic [WAYS-1:0]     valid_q [64];
  logic [WAYS-1:0]     f3_clear;
  logic [WAYS-1:0]     s3_clear;
  logic [WAYS-1:0]     f3_live;
  logic [WAYS-1:0]     s3_live;

  // Flush, the snoop's S4 clear and the allocation clear all act in this cycle
  logic [WAYS-1:0] clear_set [64];

  always_comb begin
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        clear_set[set][way] = flush_q
                              || (s4_valid && s4_set == 6'(set) && s4_hit[way])
                              || (alloc_valid_q && alloc_set_q == 6'(set) && alloc_way_q == 2'(way));
      end
    end
  end

  assign f3_clear = clear_set[f3_set];
  assign s3_clear = clear_set[s3_set];
  assign f3_live = valid_q[f3_set] & ~f3_clear;
  assign s3_live = valid_q[s3_set] & ~s3_clear;

  // F3 TAG COMPARE
  logic [WAYS-1:0]     way_hit;
  logic [WAYS-1:0]     way_unknown;
  logic [WAY_BITS-1:0] hit_way;
  logic                read_hit;
  logic                read_miss;
  logic                reuse_hit;
  logic                held_ok;
  logic [27:0]         held_tag;
  logic [5:0]          held_set;
  logic [WAY_BITS-1:0] held_way;
  logic                held_clear;
  logic                f3_hit;
  logic                f3_miss;
  logic [WAY_BITS-1:0] victim;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = f3_live[way] && !f3_tag_busy[way] && fetch_tag_read[way] == tag_ptag_q;
      way_unknown[way] = f3_live[way] && f3_tag_busy[way];
    end
  end

  always_comb begin
    hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way]) begin
        hit_way = WAY_BITS'(way);
      end
    end
  end

  // A data macro written in F2 was not read
  assign read_hit = tag_hit_q && |way_hit && !(|(way_hit & f3_data_busy));
  assign read_miss = tag_hit_q && !(|way_hit) && !(|way_unknown);

  assign held_clear = clear_set[held_set][held_way];
  assign reuse_hit = tag_hit_q && held_ok && !held_clear && held_tag == tag_ptag_q;

  assign f3_hit = f3_valid && (f3_reuse ? reuse_hit : read_hit);
  assign f3_miss = f3_valid && !f3_reuse && read_miss;

  // LINE REGISTER
  logic         line_clock;
  logic [511:0] line_q;
  logic [511:0] line_select;

  always_comb begin
    line_select = '0;
    for (int way = 0; way < WAYS; way++) begin
      line_select = line_select | ({512{way_hit[way]}} & {data_read[way][1], data_read[way][0]});
    end
  end

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((f3_valid && !f3_reuse) || reset_q),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_q <= line_select;
    held_tag <= tag_ptag_q;
    held_set <= f3_set;
    held_way <= hit_way;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      held_ok <= 1'b0;
    end else if (f3_valid) begin
      held_ok <= f3_hit;
    end else if (held_clear) begin
      held_ok <= 1'b0;
    end
  end

  // REPLACEMENT
  icache_bank_lru #(
    .WAYS (WAYS)
  ) u_lru (
    .clk         (clk),
    .reset       (reset_q),
    .read_set    (f3_set),
    .read_valid  (f3_live),
    .victim      (victim),
    .hit_touch   (f3_valid && !f3_reuse && read_hit),
    .hit_set     (f3_set),
    .hit_way     (hit_way),
    .alloc_touch (alloc_valid_q),
    .alloc_set   (alloc_set_q),
    .alloc_way   (WAY_BITS'(alloc_way_q))
  );

  // F4 WINDOW AND RESULT
  logic       f4_hit;
  logic       f4_miss;
  logic [1:0] f4_way;
  logic [3:0] f4_word;

  always_ff @(posedge clk) begin
    f4_hit <= f3_hit && !reset_q;
    f4_miss <= f3_miss && !reset_q;
    f4_way <= 2'(victim);
    f4_word <= f3_word;
  end

  icache_bank_rotate u_rotate (
    .line   (line_q),
    .word   (f4_word),
    .enable (f4_hit),
    .window (win_data),
    .mask   (win_mask)
  );

  assign ret_hit = f4_hit;
  assign ret_miss = f4_miss;
  assign ret_way = f4_way;

  // S3 SNOOP COMPARE
  logic [WAYS-1:0] snoop_way_hit;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      snoop_way_hit[way] = s3_valid && s3_live[way]
                           && (s3_lend[way] ? fetch_tag_read[way] : snoop_tag_read[way]) == s3_tag;
    end
  end

  always_ff @(posedge clk) begin
    s4_valid <= s3_valid;
    s4_set <= s3_set;
    s4_hit <= snoop_way_hit;
    snp_hit <= |snoop_way_hit;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (reset_q) begin
          valid_q[set][way] <= 1'b0;
        end else if (clear_set[set][way]) begin
          valid_q[set][way] <= 1'b0;
        end else if (write_valid_q && commit_keep_q && write_set_q == 6'(set) && write_way_q == 2'(way)) begin
          valid_q[set][way] <= 1'b1;
        end
      end
    end
  end

endmodule
