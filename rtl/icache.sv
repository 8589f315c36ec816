// Instruction cache top: fetch, snoop and fill units, control registers and eight color banks.
module icache (
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,

  input  logic         fetch_req_valid,
  input  logic [47:0]  fetch_req_va,
  output logic         fetch_req_ready,
  input  logic         itlb_hit,
  input  logic [27:0]  itlb_ptag,
  output logic         fetch_rsp_valid,
  output logic [255:0] fetch_rsp_data,
  output logic [7:0]   fetch_rsp_mask,
  output logic         fetch_rsp_replay,

  output logic         miss_req_valid,
  output logic [1:0]   miss_req_id,
  output logic [33:0]  miss_req_addr,
  input  logic         miss_credit,
  input  logic         fill_valid,
  input  logic [1:0]   fill_id,
  input  logic         fill_half,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  input  logic         snoop_valid,
  input  logic [33:0]  snoop_addr,
  output logic         snoop_ready,
  output logic         snoop_rsp_valid,
  output logic         snoop_rsp_hit,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // RESET
  logic reset;
  logic bank_rst_n;
  logic live_next;

  icache_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .bank_rst_n (bank_rst_n),
    .live_next  (live_next)
  );

  // BANK BUSES
  logic [7:0]   req_valid;
  logic [5:0]   req_set;
  logic [3:0]   req_word;
  logic         req_reuse;
  logic         tag_hit;
  logic [27:0]  tag_ptag;
  logic         snp_valid;
  logic [5:0]   snp_set;
  logic [27:0]  snp_tag;
  logic [33:0]  snp_line;
  logic [7:0]   bank_fill_valid;
  logic [1:0]   bank_fill_way;
  logic         bank_fill_half;
  logic [5:0]   bank_fill_set;
  logic [255:0] bank_fill_data;
  logic [7:0]   commit_valid;
  logic [1:0]   commit_way;
  logic [5:0]   commit_set;
  logic [27:0]  commit_tag;
  logic         commit_keep;
  logic [7:0]   alloc_valid;
  logic [1:0]   alloc_way;
  logic [5:0]   alloc_set;
  logic         flush_bank;
  logic [255:0] win_data [8];
  logic [7:0]   win_mask [8];
  logic [7:0]   ret_hit;
  logic [7:0]   ret_miss;
  logic [1:0]   ret_way [8];
  logic [7:0]   snp_hit;

  // FETCH
  logic        miss_valid;
  logic [2:0]  miss_bank;
  logic [33:0] miss_line;
  logic [1:0]  miss_way;
  logic        result_valid;
  logic        result_window;
  logic        reserve_held;
  logic [2:0]  reserve_bank;
  logic        window_event;

  icache_fetch u_fetch (
    .clk              (clk),
    .reset            (reset),
    .live_next        (live_next),
    .scan_en          (scan_en),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_va     (fetch_req_va),
    .fetch_req_ready  (fetch_req_ready),
    .itlb_hit         (itlb_hit),
    .itlb_ptag        (itlb_ptag),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data),
    .fetch_rsp_mask   (fetch_rsp_mask),
    .fetch_rsp_replay (fetch_rsp_replay),
    .req_valid        (req_valid),
    .req_set          (req_set),
    .req_word         (req_word),
    .req_reuse        (req_reuse),
    .tag_hit          (tag_hit),
    .tag_ptag         (tag_ptag),
    .win_data         (win_data),
    .win_mask         (win_mask),
    .ret_hit          (ret_hit),
    .ret_miss         (ret_miss),
    .ret_way          (ret_way),
    .miss_valid       (miss_valid),
    .miss_bank        (miss_bank),
    .miss_line        (miss_line),
    .miss_way         (miss_way),
    .result_valid     (result_valid),
    .result_window    (result_window),
    .reserve_held     (reserve_held),
    .reserve_bank     (reserve_bank),
    .window_event     (window_event)
  );

  // SNOOP
  icache_snoop u_snoop (
    .clk             (clk),
    .live_next       (live_next),
    .snoop_valid     (snoop_valid),
    .snoop_addr      (snoop_addr),
    .snoop_ready     (snoop_ready),
    .snoop_rsp_valid (snoop_rsp_valid),
    .snoop_rsp_hit   (snoop_rsp_hit),
    .snp_valid       (snp_valid),
    .snp_set         (snp_set),
    .snp_tag         (snp_tag),
    .snp_line        (snp_line),
    .snp_hit         (snp_hit)
  );

  // FILL
  logic       flush_start;
  logic [2:0] entries;
  logic       race_event;
  logic       fill_event;

  icache_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .live_next       (live_next),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss_bank       (miss_bank),
    .miss_line       (miss_line),
    .miss_way        (miss_way),
    .result_valid    (result_valid),
    .result_window   (result_window),
    .snp_valid       (snp_valid),
    .snp_line        (snp_line),
    .flush_start     (flush_start),
    .reserve_held    (reserve_held),
    .reserve_bank    (reserve_bank),
    .miss_req_valid  (miss_req_valid),
    .miss_req_id     (miss_req_id),
    .miss_req_addr   (miss_req_addr),
    .miss_credit     (miss_credit),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_half       (fill_half),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_way   (bank_fill_way),
    .bank_fill_half  (bank_fill_half),
    .bank_fill_set   (bank_fill_set),
    .bank_fill_data  (bank_fill_data),
    .commit_valid    (commit_valid),
    .commit_way      (commit_way),
    .commit_set      (commit_set),
    .commit_tag      (commit_tag),
    .commit_keep     (commit_keep),
    .alloc_valid     (alloc_valid),
    .alloc_way       (alloc_way),
    .alloc_set       (alloc_set),
    .entries         (entries),
    .race_event      (race_event),
    .fill_event      (fill_event)
  );

  // CONTROL
  icache_ctrl u_ctrl (
    .clk           (clk),
    .reset         (reset),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .window_event  (window_event),
    .replay_event  (fetch_rsp_replay),
    .fill_event    (fill_event),
    .hit_event     (snoop_rsp_hit),
    .race_event    (race_event),
    .entries       (entries),
    .flush_start   (flush_start),
    .flush_bank    (flush_bank)
  );

  // BANKS
  // The top's own chains are stitched after placement
  assign scan_out[36:32] = 5'b0;

  icache_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .req_valid    (req_valid[0]),
    .req_set      (req_set),
    .req_word     (req_word),
    .req_reuse    (req_reuse),
    .tag_hit      (tag_hit),
    .tag_ptag     (tag_ptag),
    .snp_valid    (snp_valid),
    .snp_set      (snp_set),
    .snp_tag      (snp_tag),
    .fill_valid   (bank_fill_valid[0]),
    .fill_way     (bank_fill_way),
    .fill_half    (bank_fill_half),
    .fill_set     (bank_fill_set),
    .fill_data    (bank_fill_data),
    .commit_valid (commit_valid[0]),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_tag   (commit_tag),
    .commit_keep  (commit_keep),
    .alloc_valid  (alloc_valid[0]),
    .alloc_way    (alloc_way),
    .alloc_set    (alloc_set),
    .flush        (flush_bank),
    .win_data     (win_data[0]),
    .win_mask     (win_mask[0]),
    .ret_hit      (ret_hit[0]),
    .ret_miss     (ret_miss[0]),
    .ret_way      (ret_way[0]),
    .snp_hit      (snp_hit[0])
  );

  icache_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .req_valid    (req_valid[1]),
    .req_set      (req_set),
    .req_word     (req_word),
    .req_reuse    (req_reuse),
    .tag_hit      (tag_hit),
    .tag_ptag     (tag_ptag),
    .snp_valid    (snp_valid),
    .snp_set      (snp_set),
    .snp_tag      (snp_tag),
    .fill_valid   (bank_fill_valid[1]),
    .fill_way     (bank_fill_way),
    .fill_half    (bank_fill_half),
    .fill_set     (bank_fill_set),
    .fill_data    (bank_fill_data),
    .commit_valid (commit_valid[1]),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_tag   (commit_tag),
    .commit_keep  (commit_keep),
    .alloc_valid  (alloc_valid[1]),
    .alloc_way    (alloc_way),
    .alloc_set    (alloc_set),
    .flush        (flush_bank),
    .win_data     (win_data[1]),
    .win_mask     (win_mask[1]),
    .ret_hit      (ret_hit[1]),
    .ret_miss     (ret_miss[1]),
    .ret_way      (ret_way[1]),
    .snp_hit      (snp_hit[1])
  );

  icache_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .req_valid    (req_valid[2]),
    .req_set      (req_set),
    .req_word     (req_word),
    .req_reuse    (req_reuse),
    .tag_hit      (tag_hit),
    .tag_ptag     (tag_ptag),
    .snp_valid    (snp_valid),
    .snp_set      (snp_set),
    .snp_tag      (snp_tag),
    .fill_valid   (bank_fill_valid[2]),
    .fill_way     (bank_fill_way),
    .fill_half    (bank_fill_half),
    .fill_set     (bank_fill_set),
    .fill_data    (bank_fill_data),
    .commit_valid (commit_valid[2]),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_tag   (commit_tag),
    .commit_keep  (commit_keep),
    .alloc_valid  (alloc_valid[2]),
    .alloc_way    (alloc_way),
    .alloc_set    (alloc_set),
    .flush        (flush_bank),
    .win_data     (win_data[2]),
    .win_mask     (win_mask[2]),
    .ret_hit      (ret_hit[2]),
    .ret_miss     (ret_miss[2]),
    .ret_way      (ret_way[2]),
    .snp_hit      (snp_hit[2])
  );

  icache_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .req_valid    (req_valid[3]),
    .req_set      (req_set),
    .req_word     (req_word),
    .req_reuse    (req_reuse),
    .tag_hit      (tag_hit),
    .tag_ptag     (tag_ptag),
    .snp_valid    (snp_valid),
    .snp_set      (snp_set),
    .snp_tag      (snp_tag),
    .fill_valid   (bank_fill_valid[3]),
    .fill_way     (bank_fill_way),
    .fill_half    (bank_fill_half),
    .fill_set     (bank_fill_set),
    .fill_data    (bank_fill_data),
    .commit_valid (commit_valid[3]),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_tag   (commit_tag),
    .commit_keep  (commit_keep),
    .alloc_valid  (alloc_valid[3]),
    .alloc_way    (alloc_way),
    .alloc_set    (alloc_set),
    .flush        (flush_bank),
    .win_data     (win_data[3]),
    .win_mask     (win_mask[3]),
    .ret_hit      (ret_hit[3]),
    .ret_miss     (ret_miss[3]),
    .ret_way      (ret_way[3]),
    .snp_hit      (snp_hit[3])
  );

  icache_bank u_bank4 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .req_valid    (req_valid[4]),
    .req_set      (req_set),
    .req_word     (req_word),
    .req_reuse    (req_reuse),
    .tag_hit      (tag_hit),
    .tag_ptag     (tag_ptag),
    .snp_valid    (snp_valid),
    .snp_set      (snp_set),
    .snp_tag      (snp_tag),
    .fill_valid   (bank_fill_valid[4]),
    .fill_way     (bank_fill_way),
    .fill_half    (bank_fill_half),
    .fill_set     (bank_fill_set),
    .fill_data    (bank_fill_data),
    .commit_valid (commit_valid[4]),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_tag   (commit_tag),
    .commit_keep  (commit_keep),
    .alloc_valid  (alloc_valid[4]),
    .alloc_way    (alloc_way),
    .alloc_set    (alloc_set),
    .flush        (flush_bank),
    .win_data     (win_data[4]),
    .win_mask     (win_mask[4]),
    .ret_hit      (ret_hit[4]),
    .ret_miss     (ret_miss[4]),
    .ret_way      (ret_way[4]),
    .snp_hit      (snp_hit[4])
  );

  icache_bank u_bank5 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .req_valid    (req_valid[5]),
    .req_set      (req_set),
    .req_word     (req_word),
    .req_reuse    (req_reuse),
    .tag_hit      (tag_hit),
    .tag_ptag     (tag_ptag),
    .snp_valid    (snp_valid),
    .snp_set      (snp_set),
    .snp_tag      (snp_tag),
    .fill_valid   (bank_fill_valid[5]),
    .fill_way     (bank_fill_way),
    .fill_half    (bank_fill_half),
    .fill_set     (bank_fill_set),
    .fill_data    (bank_fill_data),
    .commit_valid (commit_valid[5]),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_tag   (commit_tag),
    .commit_keep  (commit_keep),
    .alloc_valid  (alloc_valid[5]),
    .alloc_way    (alloc_way),
    .alloc_set    (alloc_set),
    .flush        (flush_bank),
    .win_data     (win_data[5]),
    .win_mask     (win_mask[5]),
    .ret_hit      (ret_hit[5]),
    .ret_miss     (ret_miss[5]),
    .ret_way      (ret_way[5]),
    .snp_hit      (snp_hit[5])
  );

  icache_bank u_bank6 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .req_valid    (req_valid[6]),
    .req_set      (req_set),
    .req_word     (req_word),
    .req_reuse    (req_reuse),
    .tag_hit      (tag_hit),
    .tag_ptag     (tag_ptag),
    .snp_valid    (snp_valid),
    .snp_set      (snp_set),
    .snp_tag      (snp_tag),
    .fill_valid   (bank_fill_valid[6]),
    .fill_way     (bank_fill_way),
    .fill_half    (bank_fill_half),
    .fill_set     (bank_fill_set),
    .fill_data    (bank_fill_data),
    .commit_valid (commit_valid[6]),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_tag   (commit_tag),
    .commit_keep  (commit_keep),
    .alloc_valid  (alloc_valid[6]),
    .alloc_way    (alloc_way),
    .alloc_set    (alloc_set),
    .flush        (flush_bank),
    .win_data     (win_data[6]),
    .win_mask     (win_mask[6]),
    .ret_hit      (ret_hit[6]),
    .ret_miss     (ret_miss[6]),
    .ret_way      (ret_way[6]),
    .snp_hit      (snp_hit[6])
  );

  icache_bank u_bank7 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .req_valid    (req_valid[7]),
    .req_set      (req_set),
    .req_word     (req_word),
    .req_reuse    (req_reuse),
    .tag_hit      (tag_hit),
    .tag_ptag     (tag_ptag),
    .snp_valid    (snp_valid),
    .snp_set      (snp_set),
    .snp_tag      (snp_tag),
    .fill_valid   (bank_fill_valid[7]),
    .fill_way     (bank_fill_way),
    .fill_half    (bank_fill_half),
    .fill_set     (bank_fill_set),
    .fill_data    (bank_fill_data),
    .commit_valid (commit_valid[7]),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_tag   (commit_tag),
    .commit_keep  (commit_keep),
    .alloc_valid  (alloc_valid[7]),
    .alloc_way    (alloc_way),
    .alloc_set    (alloc_set),
    .flush        (flush_bank),
    .win_data     (win_data[7]),
    .win_mask     (win_mask[7]),
    .ret_hit      (ret_hit[7]),
    .ret_miss     (ret_miss[7]),
    .ret_way      (ret_way[7]),
    .snp_hit      (snp_hit[7])
  );

endmodule
