// Snoop unit of the top: snoop pins, probe of all banks and the response.
module icache_snoop (
  input  logic        clk,
  input  logic        live_next,

  input  logic        snoop_valid,
  input  logic [33:0] snoop_addr,
  output logic        snoop_ready,
  output logic        snoop_rsp_valid,
  output logic        snoop_rsp_hit,

  output logic        snp_valid,
  output logic [5:0]  snp_set,
  output logic [27:0] snp_tag,
  output logic [33:0] snp_line,
  input  logic [7:0]  snp_hit
);

  // S0 PINS
  logic        s1_valid;
  logic [33:0] s1_line;

  always_ff @(posedge clk) begin
    snoop_ready <= live_next;
    s1_valid <= snoop_valid && snoop_ready;
    s1_line <= snoop_addr;
  end

  // S1 PROBE OF ALL BANKS
  assign snp_valid = s1_valid;
  assign snp_set = s1_line[5:0];
  assign snp_tag = s1_line[33:6];
  assign snp_line = s1_line;

  // S2 TO S4
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s3_valid <= s2_valid;
    s4_valid <= s3_valid;
  end

  // S5 RESPONSE REGISTER
  always_ff @(posedge clk) begin
    snoop_rsp_valid <= s4_valid;
    snoop_rsp_hit <= s4_valid && |snp_hit;
  end

endmodule
