`timescale 1ns/1ps

package icache_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_WINDOWS    = 12'h010;
  localparam logic [11:0] REG_REPLAYS    = 12'h014;
  localparam logic [11:0] REG_FILLS      = 12'h018;
  localparam logic [11:0] REG_SNOOP_HITS = 12'h01C;
  localparam logic [11:0] REG_RACES      = 12'h020;
  localparam logic [31:0] ID_VALUE       = 32'h4943_0100;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // COUNTER INDICES
  localparam int CNT_WINDOWS    = 0;
  localparam int CNT_REPLAYS    = 1;
  localparam int CNT_FILLS      = 2;
  localparam int CNT_SNOOP_HITS = 3;
  localparam int CNT_RACES      = 4;
  localparam int COUNTERS       = 5;

  // Response kinds seen by the testbench
  localparam int RSP_WINDOW  = 1;
  localparam int RSP_REPLAY  = 2;
  localparam int RSP_TLBMISS = 3;

  // LINE DATA
  // Every word is a hash of line address, version and word index, so a word
  // from the wrong line, half, position or version never matches.
  function automatic logic [31:0] line_word(logic [33:0] line, int unsigned version, int unsigned word);
    logic [63:0] mix;
    mix = {30'd0, line} * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ ({32'd0, version} * 64'hC2B2_AE3D_27D4_EB4F);
    mix = mix ^ ({32'd0, word} * 64'h1656_67B1_9E37_79F9);
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return mix[31:0];
  endfunction

  function automatic logic [255:0] half_data(logic [33:0] line, int unsigned version, bit half);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = line_word(line, version, 8 * int'(half) + i);
    end
    return data;
  endfunction

  function automatic logic [7:0] window_mask(int unsigned word);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = (word + i) <= 15;
    end
    return mask;
  endfunction

  function automatic logic [255:0] window_data(logic [33:0] line, int unsigned version, int unsigned word);
    logic [255:0] data;
    data = '0;
    for (int i = 0; i < 8; i++) begin
      if (word + i <= 15) begin
        data[32*i +: 32] = line_word(line, version, word + i);
      end
    end
    return data;
  endfunction

  // ADDRESS FIELDS
  function automatic logic [47:0] make_va(logic [35:0] page, int unsigned set, int unsigned word);
    return {page, 6'(set), 4'(word), 2'b00};
  endfunction

  function automatic logic [33:0] make_line(logic [27:0] ptag, int unsigned set);
    return {ptag, 6'(set)};
  endfunction

  function automatic int unsigned va_bank(logic [47:0] va);
    return int'(va[14:12]);
  endfunction

  function automatic int unsigned va_set(logic [47:0] va);
    return int'(va[11:6]);
  endfunction

  function automatic int unsigned va_word(logic [47:0] va);
    return int'(va[5:2]);
  endfunction

endpackage
