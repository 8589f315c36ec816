// Fetch pipeline of the top: request and ITLB pins, bank select, reuse marking and the response.
module icache_fetch (
  input  logic         clk,
  input  logic         reset,
  input  logic         live_next,
  input  logic         scan_en,

  input  logic         fetch_req_valid,
  input  logic [47:0]  fetch_req_va,
  output logic         fetch_req_ready,
  input  logic         itlb_hit,
  input  logic [27:0]  itlb_ptag,
  output logic         fetch_rsp_valid,
  output logic [255:0] fetch_rsp_data,
  output logic [7:0]   fetch_rsp_mask,
  output logic         fetch_rsp_replay,

  output logic [7:0]   req_valid,
  output logic [5:0]   req_set,
  output logic [3:0]   req_word,
  output logic         req_reuse,
  output logic         tag_hit,
  output logic [27:0]  tag_ptag,

  input  logic [255:0] win_data [8],
  input  logic [7:0]   win_mask [8],
  input  logic [7:0]   ret_hit,
  input  logic [7:0]   ret_miss,
  input  logic [1:0]   ret_way [8],

  output logic         miss_valid,
  output logic [2:0]   miss_bank,
  output logic [33:0]  miss_line,
  output logic [1:0]   miss_way,
  output logic         result_valid,
  output logic         result_window,
  input  logic         reserve_held,
  input  logic [2:0]   reserve_bank,

  output logic         window_event
);

  // F0 PINS
  logic        f1_valid;
  logic [47:0] f1_va;

  always_ff @(posedge clk) begin
    fetch_req_ready <= live_next;
    f1_valid <= fetch_req_valid && fetch_req_ready;
    f1_va <= fetch_req_va;
  end

  // F1 BANK SELECT AND REUSE
  logic [2:0]  f1_bank;
  logic [41:0] last_va [8];
  logic [7:0]  last_valid;
  logic [7:0]  last_clear;
  logic [7:0]  last_clock;
  logic        itlb_hit_q;
  logic [27:0] itlb_ptag_q;

  assign f1_bank = f1_va[14:12];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      req_valid[bank] = f1_valid && f1_bank == 3'(bank);
    end
  end

  assign req_set = f1_va[11:6];
  assign req_word = f1_va[5:2];
  // The bank of the line holding the retry reservation reads its arrays on every request, so
  // a reuse against another line of the same VA can't keep that line from them
  assign req_reuse = last_valid[f1_bank] && last_va[f1_bank] == f1_va[47:6]
                     && !(reserve_held && reserve_bank == f1_bank);

  for (genvar bank = 0; bank < 8; bank++) begin : g_last
    clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (last_clock[bank])
    );

    logic [41:0] va_q;

    always_ff @(posedge last_clock[bank]) begin
      va_q <= f1_va[47:6];
    end

    assign last_va[bank] = va_q;
  end

  // A request that returned no window clears its bank's entry, so a retry reads the arrays
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (reset || last_clear[bank]) begin
        last_valid[bank] <= 1'b0;
      end else if (req_valid[bank]) begin
        last_valid[bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    itlb_hit_q <= itlb_hit;
    itlb_ptag_q <= itlb_ptag;
  end

  // F2 TO F4 PIPELINE
  logic        f2_valid;
  logic [2:0]  f2_bank;
  logic [5:0]  f2_set;
  logic        f3_valid;
  logic [2:0]  f3_bank;
  logic [5:0]  f3_set;
  logic        f3_itlb_hit;
  logic [27:0] f3_ptag;
  logic        f4_valid;
  logic [2:0]  f4_bank;
  logic [5:0]  f4_set;
  logic        f4_itlb_hit;
  logic [27:0] f4_ptag;

  assign tag_hit = itlb_hit_q;
  assign tag_ptag = itlb_ptag_q;

  always_ff @(posedge clk) begin
    f2_valid <= f1_valid;
    f2_bank <= f1_bank;
    f2_set <= f1_va[11:6];
    f3_valid <= f2_valid;
    f3_bank <= f2_bank;
    f3_set <= f2_set;
    f3_itlb_hit <= itlb_hit_q;
    f3_ptag <= itlb_ptag_q;
    f4_valid <= f3_valid;
    f4_bank <= f3_bank;
    f4_set <= f3_set;
    f4_itlb_hit <= f3_itlb_hit;
    f4_ptag <= f3_ptag;
  end

  // F4 RETURNS OF THE EIGHT BANKS
  logic [255:0] window_data;
  logic [7:0]   window_mask;
  logic         window;
  logic         force_replay;

  always_comb begin
    window_data = '0;
    window_mask = '0;
    miss_way = '0;
    for (int bank = 0; bank < 8; bank++) begin
      window_data = window_data | win_data[bank];
      window_mask = window_mask | win_mask[bank];
      miss_way = miss_way | (ret_way[bank] & {2{ret_miss[bank]}});
    end
  end

  assign window = |ret_hit;

  // Every response in a cycle with the readies low is a replay
  assign force_replay = !live_next;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      last_clear[bank] = f4_valid && f4_bank == 3'(bank) && !window;
    end
  end

  assign miss_valid = f4_valid && |ret_miss && !force_replay;
  assign result_valid = f4_valid && f4_itlb_hit && !force_replay;
  assign result_window = window;
  assign miss_bank = f4_bank;
  assign miss_line = {f4_ptag, f4_set};

  // F5 RESPONSE REGISTER
  always_ff @(posedge clk) begin
    fetch_rsp_valid <= f4_valid;
    fetch_rsp_data <= force_replay ? 256'b0 : window_data;
    fetch_rsp_mask <= force_replay ? 8'b0 : window_mask;
    fetch_rsp_replay <= f4_valid && (force_replay || (f4_itlb_hit && !window));
    window_event <= f4_valid && window && !force_replay;
  end

endmodule
