// Shift testbench: measures the length and inversion of every scan chain of one level's netlist.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 4;
`endif
  // The flow keeps chains to 600 flops. A length is taken only with 200 cycles or more
  // compared, so chains of up to 800 are measured.
  localparam int CYCLES = 1000;
  localparam int MIN_COMPARED = 200;

  // TESTER CLOCK
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_LEVEL_TOP
  icache dut (
    .clk             (clk),
    .ctrl_clk        (clk),
    .rst_n           (1'b1),
    .ctrl_rst_n      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fetch_req_valid (1'b0),
    .fetch_req_va    (48'b0),
    .fetch_req_ready (),
    .itlb_hit        (1'b0),
    .itlb_ptag       (28'b0),
    .fetch_rsp_valid (),
    .fetch_rsp_data  (),
    .fetch_rsp_mask  (),
    .fetch_rsp_replay(),
    .miss_req_valid  (),
    .miss_req_id     (),
    .miss_req_addr   (),
    .miss_credit     (1'b0),
    .fill_valid      (1'b0),
    .fill_id         (2'b0),
    .fill_half       (1'b0),
    .fill_data       (256'b0),
    .fill_credit     (),
    .snoop_valid     (1'b0),
    .snoop_addr      (34'b0),
    .snoop_ready     (),
    .snoop_rsp_valid (),
    .snoop_rsp_hit   (),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (),
    .s_axi_awaddr    (12'b0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (),
    .s_axi_wdata     (32'b0),
    .s_axi_wstrb     (4'b0),
    .s_axi_bvalid    (),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (),
    .s_axi_araddr    (12'b0),
    .s_axi_rvalid    (),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (),
    .s_axi_rresp     ()
  );
`else
  icache_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (1'b0),
    .req_set      (6'b0),
    .req_word     (4'b0),
    .req_reuse    (1'b0),
    .tag_hit      (1'b0),
    .tag_ptag     (28'b0),
    .snp_valid    (1'b0),
    .snp_set      (6'b0),
    .snp_tag      (28'b0),
    .fill_valid   (1'b0),
    .fill_way     (2'b0),
    .fill_half    (1'b0),
    .fill_set     (6'b0),
    .fill_data    (256'b0),
    .commit_valid (1'b0),
    .commit_way   (2'b0),
    .commit_set   (6'b0),
    .commit_tag   (28'b0),
    .commit_keep  (1'b0),
    .alloc_valid  (1'b0),
    .alloc_way    (2'b0),
    .alloc_set    (6'b0),
    .flush        (1'b0),
    .win_data     (),
    .win_mask     (),
    .ret_hit      (),
    .ret_miss     (),
    .ret_way      (),
    .snp_hit      ()
  );
`endif

  // SHIFT
  // Each chain gets its own pseudo-random stream. The input of cycle t is applied at the
  // falling edge and taken at the next rising one, so a chain of n flops shows it at the
  // falling edge of cycle t + n.
  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end
    judge();
    $finish;
  end

  // LENGTH AND INVERSION
  // The length is the first delay at which every later output equals the input that many
  // cycles before, either always or always inverted. An unknown output never matches.
  function automatic bit follows(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = 0;
      bit inverted;
      int first_known = -1;
      for (int cycle = 0; cycle < CYCLES && first_known < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) first_known = cycle;
      end
      for (int delay = 1; delay <= CYCLES - MIN_COMPARED && length == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length == 0; polarity++) begin
          if (follows(chain, delay, polarity[0])) begin
            length = delay;
            inverted = polarity[0];
          end
        end
      end
      if (length > 0) begin
        $display("scan chain %0d length %0d inverted %0d", chain, length, inverted);
      end else begin
        $display("scan chain %0d broken first_known %0d", chain, first_known);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d scan chains carry no pattern", failed, CHAINS);
    end
  endtask

endmodule
