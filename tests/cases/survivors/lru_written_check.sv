// A bank's replacement tree is read only after each of its nodes was written since the last core reset.
module lru_written_check #(
  parameter int WAYS = 4
) (
  input logic                    clk,
  input logic                    reset,
  input logic [5:0]              read_set,
  input logic                    any_invalid,
  input logic                    alloc_touch,
  input logic [5:0]              alloc_set,
  input logic [$clog2(WAYS)-1:0] alloc_way,
  input logic                    hit_touch_q,
  input logic [5:0]              hit_set_q,
  input logic [$clog2(WAYS)-1:0] hit_way_q
);

  localparam int LEVELS = $clog2(WAYS);

  // Nodes on the path from the root to a way's leaf
  function automatic logic [WAYS-1:1] path(input logic [LEVELS-1:0] way);
    logic [WAYS-1:1] nodes;
    int leaf;
    nodes = '0;
    leaf = WAYS + int'(way);
    for (int level = 0; level < LEVELS; level++) begin
      nodes[leaf >> (LEVELS - level)] = 1'b1;
    end
    return nodes;
  endfunction

  // WRITTEN SINCE RESET
  // Follows the tree's own priority, so a hit touch lost to an allocation in the same set
  // writes nothing.
  logic [WAYS-1:1] written [64];
  logic            reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    for (int set = 0; set < 64; set++) begin
      if (reset) begin
        written[set] <= '0;
      end else if (alloc_touch && alloc_set == 6'(set)) begin
        written[set] <= written[set] | path(alloc_way);
      end else if (hit_touch_q && hit_set_q == 6'(set)) begin
        written[set] <= written[set] | path(hit_way_q);
      end
    end
  end

  // READS OF THE TREE
  // The victim comes from the tree whenever no way of the read set is free, valid fetch or not,
  // because the bank's ret_way shows it in every cycle.
  logic   tree_read;
  logic   reset_before = 1'b0;
  int     resets = 0;
  longint reads = 0;
  longint reads_after_core_reset = 0;

  assign tree_read = reset_seen && !reset && any_invalid === 1'b0;

  // Reads after a reset other than the first show the tree refilled after a core reset
  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset === 1'b1 && reset_before !== 1'b1) begin
      resets <= resets + 1;
    end
    if (tree_read) begin
      reads <= reads + 1;
      if (resets > 1) begin
        reads_after_core_reset <= reads_after_core_reset + 1;
      end
    end
  end

  assert property (@(posedge clk) reset_seen && !reset |-> !$isunknown(any_invalid))
    else $error("survivors: %m victim choice unknown after reset");

  assert property (@(posedge clk) tree_read |-> &written[read_set])
    else $error("survivors: %m reads set %0d of the tree with bits %b written since reset",
                $sampled(read_set), $sampled(written[read_set]));

  final begin
    $display("survivors: lru %m tree reads %0d after a core reset %0d", reads, reads_after_core_reset);
  end

endmodule

bind icache_bank_lru lru_written_check #(.WAYS(WAYS)) u_lru_written_check (.*);
