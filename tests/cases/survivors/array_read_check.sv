// A bank's macro outputs reach its ports only from a read in the cycle before, at the set they serve.
module array_read_check #(
  parameter int WAYS = 4
) (
  input logic                clk,
  input logic                reset_q,
  input logic [WAYS-1:0]     tag_enable,
  input logic [WAYS-1:0]     tag_write,
  input logic [5:0]          tag_address [WAYS],
  input logic [2*WAYS-1:0]   data_enable,
  input logic [2*WAYS-1:0]   data_write,
  input logic [5:0]          data_address [2*WAYS],
  input logic                line_load,
  input logic                f3_valid,
  input logic                f3_reuse,
  input logic [5:0]          f3_set,
  input logic [WAYS-1:0]     f3_live,
  input logic [WAYS-1:0]     f3_tag_busy,
  input logic [WAYS-1:0]     way_hit,
  input logic                s3_valid,
  input logic [5:0]          s3_set,
  input logic [WAYS-1:0]     s3_lend,
  input logic [WAYS-1:0]     s3_live,
  input logic                f4_hit,
  input logic                held_ok
);

  // READS OF THE CYCLE BEFORE
  logic [WAYS-1:0]   tag_read;
  logic [5:0]        tag_read_set [WAYS];
  logic [2*WAYS-1:0] data_read;
  logic [5:0]        data_read_set [2*WAYS];

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      tag_read[way] <= tag_enable[way] && !tag_write[way];
      tag_read_set[way] <= tag_address[way];
    end
    for (int macro = 0; macro < 2 * WAYS; macro++) begin
      data_read[macro] <= data_enable[macro] && !data_write[macro];
      data_read_set[macro] <= data_address[macro];
    end
  end

  function automatic logic tag_fresh(input int way, input logic [5:0] set);
    return tag_read[way] && tag_read_set[way] == set;
  endfunction

  function automatic logic line_fresh(input int way, input logic [5:0] set);
    return tag_fresh(way, set)
           && data_read[2 * way] && data_read_set[2 * way] == set
           && data_read[2 * way + 1] && data_read_set[2 * way + 1] == set;
  endfunction

  // Assertions take these as nets, because a function body would see the values after the edge
  logic [WAYS-1:0] fetch_tag_fresh;
  logic [WAYS-1:0] snoop_tag_fresh;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      fetch_tag_fresh[way] = tag_fresh(way, f3_set);
      snoop_tag_fresh[way] = tag_fresh(way, s3_set);
    end
  end

  // LINE REGISTER SOURCE
  // Set when the line register takes a fetch's line from macros read for it, cleared by any
  // other load, such as the one in every reset cycle.
  logic line_good = 1'b0;
  logic loaded_fresh;

  always_comb begin
    loaded_fresh = f3_valid && !f3_reuse;
    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way] && !line_fresh(way, f3_set)) begin
        loaded_fresh = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_good <= loaded_fresh;
    end
  end

  // CHECKS
  logic   fetch_compare;
  logic   started = 1'b0;
  longint compares = 0;
  longint snoop_compares = 0;
  longint windows = 0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      started <= 1'b1;
    end
  end

  assign fetch_compare = started && f3_valid && !f3_reuse;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assert property (@(posedge clk) fetch_compare && f3_live[way] && !f3_tag_busy[way]
                     |-> fetch_tag_fresh[way])
      else $error("survivors: %m fetch compare of way %0d in set %0d uses a tag not read for it",
                  way, $sampled(f3_set));

    assert property (@(posedge clk) started && s3_valid && s3_lend[way] && s3_live[way]
                     |-> snoop_tag_fresh[way])
      else $error("survivors: %m snoop compare of way %0d in set %0d uses a lent tag not read for it",
                  way, $sampled(s3_set));
  end

  assert property (@(posedge clk) started && (f4_hit || held_ok) |-> line_good)
    else $error("survivors: %m returns or holds a line that was not read for a fetch");

  always_ff @(posedge clk) begin
    if (fetch_compare) begin
      compares <= compares + 1;
    end
    if (started && s3_valid && |(s3_lend & s3_live)) begin
      snoop_compares <= snoop_compares + 1;
    end
    if (started && f4_hit) begin
      windows <= windows + 1;
    end
  end

  final begin
    $display("survivors: arrays %m fetch compares %0d lent snoop compares %0d windows %0d",
             compares, snoop_compares, windows);
  end

endmodule

bind icache_bank array_read_check #(.WAYS(WAYS)) u_array_read_check (
  .tag_enable   ({g_way[3].u_fetch_tag.enable, g_way[2].u_fetch_tag.enable,
                  g_way[1].u_fetch_tag.enable, g_way[0].u_fetch_tag.enable}),
  .tag_write    ({g_way[3].u_fetch_tag.write, g_way[2].u_fetch_tag.write,
                  g_way[1].u_fetch_tag.write, g_way[0].u_fetch_tag.write}),
  .tag_address  ('{g_way[0].u_fetch_tag.address, g_way[1].u_fetch_tag.address,
                   g_way[2].u_fetch_tag.address, g_way[3].u_fetch_tag.address}),
  .data_enable  ({g_way[3].g_half[1].u_data.enable, g_way[3].g_half[0].u_data.enable,
                  g_way[2].g_half[1].u_data.enable, g_way[2].g_half[0].u_data.enable,
                  g_way[1].g_half[1].u_data.enable, g_way[1].g_half[0].u_data.enable,
                  g_way[0].g_half[1].u_data.enable, g_way[0].g_half[0].u_data.enable}),
  .data_write   ({g_way[3].g_half[1].u_data.write, g_way[3].g_half[0].u_data.write,
                  g_way[2].g_half[1].u_data.write, g_way[2].g_half[0].u_data.write,
                  g_way[1].g_half[1].u_data.write, g_way[1].g_half[0].u_data.write,
                  g_way[0].g_half[1].u_data.write, g_way[0].g_half[0].u_data.write}),
  .data_address ('{g_way[0].g_half[0].u_data.address, g_way[0].g_half[1].u_data.address,
                   g_way[1].g_half[0].u_data.address, g_way[1].g_half[1].u_data.address,
                   g_way[2].g_half[0].u_data.address, g_way[2].g_half[1].u_data.address,
                   g_way[3].g_half[0].u_data.address, g_way[3].g_half[1].u_data.address}),
  .line_load    (u_line_gate.enable),
  .*
);
