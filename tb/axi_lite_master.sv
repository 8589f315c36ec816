`timescale 1ns/1ps

module axi_lite_master (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Outputs change on the falling edge of ctrl_clk. A task resumed by a
  // rising edge and assigning there would be seen by other processes of the
  // same edge in some simulators.

  bit write_busy = 0;
  bit read_busy  = 0;
  int timeout    = 400;

  initial begin
    awvalid = 0;
    awaddr  = '0;
    wvalid  = 0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 0;
    arvalid = 0;
    araddr  = '0;
    rready  = 0;
  end

  // WRITE
  // Each channel waits its own number of edges before its valid rises, and
  // bready rises a number of edges after both channels are accepted. A
  // control reset abandons the transfer.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int aw_delay, input int w_delay, input int b_delay,
                       output logic [1:0] resp, output bit ok);
    bit aw_done;
    bit w_done;
    int step;
    int since_both;
    while (write_busy) @(posedge ctrl_clk);
    write_busy = 1;
    aw_done    = 0;
    w_done     = 0;
    ok         = 0;
    resp       = 2'b11;
    step       = 0;
    since_both = 0;
    @(negedge ctrl_clk);
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = aw_delay == 0;
    wvalid  = w_delay == 0;
    bready  = 0;
    forever begin
      @(posedge ctrl_clk);
      step++;
      if (!ctrl_rst_n || step > timeout) break;
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (bvalid && bready) begin
        resp = bresp;
        ok   = 1;
        break;
      end
      if (aw_done && w_done) since_both++;
      @(negedge ctrl_clk);
      awvalid = !aw_done && step >= aw_delay;
      wvalid  = !w_done && step >= w_delay;
      bready  = aw_done && w_done && since_both >= b_delay;
      awaddr  = aw_done ? 12'($urandom) : address;
      wdata   = w_done ? $urandom : data;
    end
    @(negedge ctrl_clk);
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
    write_busy = 0;
  endtask

  // READ
  task automatic read(input logic [11:0] address, input int r_delay,
                      output logic [31:0] data, output logic [1:0] resp, output bit ok);
    bit ar_done;
    int step;
    int since_address;
    while (read_busy) @(posedge ctrl_clk);
    read_busy     = 1;
    ar_done       = 0;
    ok            = 0;
    data          = '0;
    resp          = 2'b11;
    step          = 0;
    since_address = 0;
    @(negedge ctrl_clk);
    araddr  = address;
    arvalid = 1;
    rready  = r_delay == 0;
    forever begin
      @(posedge ctrl_clk);
      step++;
      if (!ctrl_rst_n || step > timeout) break;
      if (rvalid && rready && ar_done) begin
        data = rdata;
        resp = rresp;
        ok   = 1;
        break;
      end
      if (arvalid && arready) ar_done = 1;
      if (ar_done) since_address++;
      @(negedge ctrl_clk);
      arvalid = !ar_done;
      araddr  = ar_done ? 12'($urandom) : address;
      rready  = ar_done && since_address >= r_delay;
    end
    @(negedge ctrl_clk);
    arvalid = 0;
    rready  = 0;
    read_busy = 0;
  endtask

  // BACK-TO-BACK TRANSFERS
  // The second transfer is presented while the first one's response is held
  // back, so the slave must not take it before that response completes.
  task automatic write_pair(input logic [11:0] first, input logic [11:0] second, input int hold,
                            output logic [1:0] first_resp, output logic [1:0] second_resp, output bit ok);
    int step;
    int held;
    int stage;
    while (write_busy) @(posedge ctrl_clk);
    write_busy  = 1;
    ok          = 0;
    stage       = 0;
    step        = 0;
    held        = 0;
    first_resp  = 2'b11;
    second_resp = 2'b11;
    @(negedge ctrl_clk);
    awaddr  = first;
    wdata   = 32'h0;
    wstrb   = 4'hF;
    awvalid = 1;
    wvalid  = 1;
    bready  = 0;
    forever begin
      @(posedge ctrl_clk);
      step++;
      if (!ctrl_rst_n || step > timeout) break;
      if (stage == 0) begin
        if (!(awvalid && awready && wvalid && wready)) continue;
        stage = 1;
        @(negedge ctrl_clk);
        awaddr = second;
      end else if (stage == 1) begin
        if (bvalid && bready) begin
          first_resp = bresp;
          stage = 2;
        end else if (awvalid && awready) begin
          break;
        end
        held++;
        @(negedge ctrl_clk);
        bready = held >= hold && stage == 1;
      end else begin
        if (bvalid && bready) begin
          second_resp = bresp;
          ok = 1;
          break;
        end
        @(negedge ctrl_clk);
        if (awvalid && awready) awvalid = 0;
        if (wvalid && wready) wvalid = 0;
        bready = 1;
      end
    end
    @(negedge ctrl_clk);
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
    write_busy = 0;
  endtask

  task automatic read_pair(input logic [11:0] first, input logic [11:0] second, input int hold,
                           output logic [31:0] first_data, output logic [31:0] second_data, output bit ok);
    int step;
    int held;
    int stage;
    while (read_busy) @(posedge ctrl_clk);
    read_busy = 1;
    ok        = 0;
    stage     = 0;
    step      = 0;
    held      = 0;
    @(negedge ctrl_clk);
    araddr  = first;
    arvalid = 1;
    rready  = 0;
    forever begin
      @(posedge ctrl_clk);
      step++;
      if (!ctrl_rst_n || step > timeout) break;
      if (stage == 0) begin
        if (!(arvalid && arready)) continue;
        stage = 1;
        @(negedge ctrl_clk);
        araddr = second;
      end else if (stage == 1) begin
        if (rvalid && rready) begin
          first_data = rdata;
          stage = arvalid && arready ? 3 : 2;
        end else if (arvalid && arready) begin
          break;
        end
        held++;
        @(negedge ctrl_clk);
        rready = held >= hold || stage > 1;
        if (stage == 3) arvalid = 0;
      end else if (stage == 2) begin
        if (arvalid && arready) stage = 3;
        @(negedge ctrl_clk);
        if (stage == 3) arvalid = 0;
        rready = 1;
      end else begin
        if (rvalid && rready) begin
          second_data = rdata;
          ok = 1;
          break;
        end
      end
    end
    @(negedge ctrl_clk);
    arvalid = 0;
    rready  = 0;
    read_busy = 0;
  endtask

endmodule
