// Reset testbench: from an all-X start, no control output of the top may stay unknown after reset.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 64;

  // CLOCKS
  // ctrl_clk is clk divided by two with aligned rising edges, set in the same time step
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #5;
      clk = 1'b0;
      #5;
      ctrl_clk = !ctrl_clk;
      clk = 1'b1;
    end
  end

  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  // REQUESTS AFTER RESET
  logic fetch_req_valid = 1'b0;
  logic itlb_hit = 1'b0;
  logic snoop_valid = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_arvalid = 1'b0;

  // DESIGN
  logic         fetch_req_ready;
  logic         fetch_rsp_valid;
  logic [255:0] fetch_rsp_data;
  logic [7:0]   fetch_rsp_mask;
  logic         fetch_rsp_replay;
  logic         miss_req_valid;
  logic [1:0]   miss_req_id;
  logic [33:0]  miss_req_addr;
  logic         fill_credit;
  logic         snoop_ready;
  logic         snoop_rsp_valid;
  logic         snoop_rsp_hit;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [36:0]  scan_out;

  icache dut (
    .clk             (clk),
    .ctrl_clk        (ctrl_clk),
    .rst_n           (rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_en         (1'b0),
    .scan_in         (37'b0),
    .scan_out        (scan_out),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_va    (48'b0),
    .fetch_req_ready (fetch_req_ready),
    .itlb_hit        (itlb_hit),
    .itlb_ptag       (28'b0),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_mask  (fetch_rsp_mask),
    .fetch_rsp_replay(fetch_rsp_replay),
    .miss_req_valid  (miss_req_valid),
    .miss_req_id     (miss_req_id),
    .miss_req_addr   (miss_req_addr),
    .miss_credit     (1'b0),
    .fill_valid      (1'b0),
    .fill_id         (2'b0),
    .fill_half       (1'b0),
    .fill_data       (256'b0),
    .fill_credit     (fill_credit),
    .snoop_valid     (snoop_valid),
    .snoop_addr      (34'b0),
    .snoop_ready     (snoop_ready),
    .snoop_rsp_valid (snoop_rsp_valid),
    .snoop_rsp_hit   (snoop_rsp_hit),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (12'h004),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'b0),
    .s_axi_wstrb     (4'hf),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (12'b0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  // OUTPUTS UNDER WATCH
  // Every valid, ready and credit must be known in every cycle after reset, and each field
  // while its valid is high. scan_out is left out, since it carries chain data.
  localparam int CONTROLS = 11;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "fetch_req_ready", "fetch_rsp_valid", "miss_req_valid", "fill_credit", "snoop_ready",
    "snoop_rsp_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
    "s_axi_rvalid"
  };
  wire [CONTROLS-1:0] controls = {
    s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
    snoop_rsp_valid, snoop_ready, fill_credit, miss_req_valid, fetch_rsp_valid, fetch_req_ready
  };

  localparam int FIELDS = 5;
  localparam string FIELD_NAMES [FIELDS] = '{
    "fetch_rsp_*", "miss_req_id/addr", "snoop_rsp_hit", "s_axi_bresp", "s_axi_rdata/rresp"
  };
  wire [FIELDS-1:0] field_valid = {s_axi_rvalid, s_axi_bvalid, snoop_rsp_valid, miss_req_valid,
                                   fetch_rsp_valid};
  wire [FIELDS-1:0] field_unknown = {
    $isunknown({s_axi_rdata, s_axi_rresp}), $isunknown(s_axi_bresp), $isunknown(snoop_rsp_hit),
    $isunknown({miss_req_id, miss_req_addr}),
    $isunknown({fetch_rsp_data, fetch_rsp_mask, fetch_rsp_replay})
  };

  int first_known [CONTROLS];
  int unknown_after [CONTROLS];
  int field_cycles [FIELDS];
  int field_misses [FIELDS];

  // TRAFFIC
  // One fetch (a miss, since every valid bit is clear), one snoop, one control write and
  // one read, so that each field is seen under its valid at least once. Inputs change on
  // falling edges only, to keep clear of the design's flops.
  initial begin
    wait (cycle >= RESET_CYCLES);
    do @(negedge clk); while (fetch_req_ready !== 1'b1 || snoop_ready !== 1'b1);
    fetch_req_valid = 1'b1;
    snoop_valid = 1'b1;
    @(negedge clk);
    fetch_req_valid = 1'b0;
    snoop_valid = 1'b0;
    itlb_hit = 1'b1;
    @(negedge clk);
    itlb_hit = 1'b0;
  end

  initial begin
    wait (cycle >= RESET_CYCLES);
    @(negedge ctrl_clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    fork
      begin
        do @(posedge ctrl_clk); while (s_axi_awready !== 1'b1);
        @(negedge ctrl_clk);
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge ctrl_clk); while (s_axi_wready !== 1'b1);
        @(negedge ctrl_clk);
        s_axi_wvalid = 1'b0;
      end
      begin
        do @(posedge ctrl_clk); while (s_axi_arready !== 1'b1);
        @(negedge ctrl_clk);
        s_axi_arvalid = 1'b0;
      end
    join
  end

  // RUN
  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_known[index] = -1;
    end
    repeat (RESET_CYCLES + WATCH_CYCLES) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          first_known[index] = -1;
          if (cycle >= RESET_CYCLES) unknown_after[index]++;
        end else if (first_known[index] < 0) begin
          first_known[index] = cycle;
        end
      end
      for (int index = 0; index < FIELDS; index++) begin
        if (field_valid[index] === 1'b1) begin
          field_cycles[index]++;
          if (field_unknown[index]) field_misses[index]++;
        end
      end
      cycle++;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
      end
    end
    report();
    $finish;
  end

  // REPORT
  // first_known is the cycle from which the output stayed known, -1 if it never did
  task automatic report();
    int failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset control %s first_known %0d unknown_after_reset %0d",
               CONTROL_NAMES[index], first_known[index], unknown_after[index]);
      if (unknown_after[index] > 0) failed++;
    end
    for (int index = 0; index < FIELDS; index++) begin
      $display("reset field %s valid_cycles %0d unknown_under_valid %0d", FIELD_NAMES[index],
               field_cycles[index], field_misses[index]);
      if (field_misses[index] > 0 || field_cycles[index] == 0) failed++;
    end
    if (failed > 0) begin
      $error("%0d outputs unknown after a reset of %0d cycles, or never valid", failed,
             RESET_CYCLES);
    end
  endtask

endmodule
