// Tree pseudo-LRU state of one bank, with the victim choice for one set.
module icache_bank_lru #(
  parameter int WAYS = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [5:0]              read_set,
  input  logic [WAYS-1:0]         read_valid,
  output logic [$clog2(WAYS)-1:0] victim,
  input  logic                    hit_touch,
  input  logic [5:0]              hit_set,
  input  logic [$clog2(WAYS)-1:0] hit_way,
  input  logic                    alloc_touch,
  input  logic [5:0]              alloc_set,
  input  logic [$clog2(WAYS)-1:0] alloc_way
);

  localparam int LEVELS = $clog2(WAYS);

  // Heap-ordered tree, node 1 is the root; a bit points towards the older half
  logic [WAYS-1:1] tree_q [64];
  logic [WAYS-1:1] hit_next;
  logic [WAYS-1:1] alloc_next;
  logic [LEVELS-1:0] tree_victim;
  logic              any_invalid;
  logic [LEVELS-1:0] first_invalid;

  // VICTIM
  always_comb begin
    int node;
    node = 1;
    for (int level = 0; level < LEVELS; level++) begin
      node = 2 * node + int'(tree_q[read_set][node]);
    end
    tree_victim = LEVELS'(node - WAYS);
  end

  always_comb begin
    any_invalid = 1'b0;
    first_invalid = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!read_valid[way]) begin
        any_invalid = 1'b1;
        first_invalid = LEVELS'(way);
      end
    end
  end

  assign victim = any_invalid ? first_invalid : tree_victim;

  // TOUCH
  function automatic logic [WAYS-1:1] touch(input logic [WAYS-1:1] bits, input logic [LEVELS-1:0] way);
    logic [WAYS-1:1] result;
    int leaf;
    result = bits;
    leaf = WAYS + int'(way);
    for (int level = 0; level < LEVELS; level++) begin
      result[leaf >> (LEVELS - level)] = ~leaf[LEVELS - level - 1];
    end
    return result;
  endfunction

  // The hit's update is applied a cycle later, off the F3 compare path
  logic                    hit_touch_q;
  logic [5:0]              hit_set_q;
  logic [LEVELS-1:0]       hit_way_q;

  always_ff @(posedge clk) begin
    hit_touch_q <= hit_touch && !reset;
    hit_set_q <= hit_set;
    hit_way_q <= hit_way;
  end

  assign hit_next = touch(tree_q[hit_set_q], hit_way_q);
  assign alloc_next = touch(tree_q[alloc_set], alloc_way);

  // An allocation wins over a hit in the same set
  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if (reset) begin
        tree_q[set] <= '0;
      end else if (alloc_touch && alloc_set == 6'(set)) begin
        tree_q[set] <= alloc_next;
      end else if (hit_touch_q && hit_set_q == 6'(set)) begin
        tree_q[set] <= hit_next;
      end
    end
  end

endmodule
