// Control registers behind an AXI4-Lite slave, event counters and the flush request.
module icache_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        window_event,
  input  logic        replay_event,
  input  logic        fill_event,
  input  logic        hit_event,
  input  logic        race_event,
  input  logic [2:0]  entries,
  output logic        flush_start,
  output logic        flush_bank
);

  localparam logic [31:0] ID = 32'h4943_0100;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // EVENT COUNTERS (clk)
  logic [31:0] windows_q;
  logic [31:0] replays_q;
  logic [31:0] fills_q;
  logic [31:0] snoop_hits_q;
  logic [31:0] races_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      windows_q <= '0;
      replays_q <= '0;
      fills_q <= '0;
      snoop_hits_q <= '0;
      races_q <= '0;
    end else begin
      windows_q <= windows_q + 32'(window_event);
      replays_q <= replays_q + 32'(replay_event);
      fills_q <= fills_q + 32'(fill_event);
      snoop_hits_q <= snoop_hits_q + 32'(hit_event);
      races_q <= races_q + 32'(race_event);
    end
  end

  // CONTROL RESET (ctrl_clk)
  logic ctrl_reset_q;

  always_ff @(posedge ctrl_clk) begin
    ctrl_reset_q <= !ctrl_rst_n;
  end

  // FLUSH REQUEST
  logic       request_q;
  logic       seen_q;
  logic [1:0] flush_q;
  logic       flush_busy;

  // The copy follows the request without a flush while either domain is in reset
  always_ff @(posedge clk) begin
    seen_q <= request_q;
    if (reset) begin
      flush_q <= '0;
    end else begin
      flush_q <= {flush_q[0], flush_start};
    end
  end

  assign flush_start = request_q != seen_q && !reset && !ctrl_reset_q;
  assign flush_bank = flush_q[0];
  assign flush_busy = request_q != seen_q || |flush_q;

  // WRITE CHANNELS (ctrl_clk)
  logic        aw_held_q;
  logic [9:0]  aw_addr_q;
  logic        w_held_q;
  logic        w_data_q;
  logic        w_strb_q;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        perform;
  logic        write_ctrl;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign b_fire = s_axi_bvalid && s_axi_bready;
  assign perform = aw_held_q && w_held_q && !s_axi_bvalid;
  assign write_ctrl = aw_addr_q == 10'h001;

  assign aw_held_next = (aw_held_q && !perform) || aw_fire;
  assign w_held_next = (w_held_q && !perform) || w_fire;
  assign bvalid_next = perform || (s_axi_bvalid && !b_fire);

  always_ff @(posedge ctrl_clk) begin
    s_axi_awready <= ctrl_rst_n && !aw_held_next && !bvalid_next;
    s_axi_wready <= ctrl_rst_n && !w_held_next && !bvalid_next;
    s_axi_bvalid <= ctrl_rst_n && bvalid_next;
    if (ctrl_reset_q) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
    end
    if (aw_fire) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_q <= s_axi_wdata[0];
      w_strb_q <= s_axi_wstrb[0];
    end
    if (perform) begin
      s_axi_bresp <= write_ctrl ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset_q) begin
      request_q <= 1'b0;
    end else if (perform && write_ctrl && w_strb_q && w_data_q) begin
      request_q <= !request_q;
    end
  end

  // READ CHANNELS (ctrl_clk)
  logic        ar_fire;
  logic        r_fire;
  logic        rvalid_next;
  logic [31:0] read_data;
  logic        read_error;

  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign r_fire = s_axi_rvalid && s_axi_rready;
  assign rvalid_next = ar_fire || (s_axi_rvalid && !r_fire);

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (s_axi_araddr[11:2])
      10'h000: read_data = ID;
      10'h001: read_data = '0;
      10'h002: read_data = {25'b0, entries, 3'b0, flush_busy};
      10'h004: read_data = windows_q;
      10'h005: read_data = replays_q;
      10'h006: read_data = fills_q;
      10'h007: read_data = snoop_hits_q;
      10'h008: read_data = races_q;
      default: read_error = 1'b1;
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    s_axi_arready <= ctrl_rst_n && !rvalid_next;
    s_axi_rvalid <= ctrl_rst_n && rvalid_next;
    if (ar_fire) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end
  end

endmodule
