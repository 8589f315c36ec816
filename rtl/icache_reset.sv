// Core reset pipeline: pin register, shift register and the live flag for the readies.
module icache_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic bank_rst_n,
  output logic live_next
);

  logic       pin_q;
  logic [5:0] stage_q;

  // Flops without reset: rst_n low for 16 cycles defines them
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
    stage_q <= {stage_q[4:0], pin_q};
  end

  assign reset = !stage_q[0];
  assign bank_rst_n = stage_q[0];

  // High from cycle r+7 when rst_n first rises in cycle r
  assign live_next = pin_q && &stage_q;

endmodule
