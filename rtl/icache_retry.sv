// Retry table and retry reservation, so that a line that keeps getting replays is served in turn.
module icache_retry (
  input  logic        clk,
  input  logic        reset,

  input  logic        result_valid,
  input  logic        result_window,
  input  logic        result_allocated,
  input  logic        result_own_fill,
  input  logic [2:0]  result_bank,
  input  logic [33:0] result_line,

  input  logic        snp_valid,
  input  logic [33:0] snp_line,
  input  logic        flush_start,

  output logic        held,
  output logic [2:0]  held_bank,
  output logic [33:0] held_line
);

  // A place is lost only to a replay of another line that comes both LIMIT cycles or more after
  // its line's last counted fetch and after OTHERS - 1 replays of other lines. So the lines
  // that keep places had their last replay among the last OTHERS replays or in the last
  // LIMIT - 1 cycles, and LIMIT places never run out.
  localparam int PLACES = 16;
  localparam int LIMIT = 16;
  localparam int OTHERS = 6;

  // CYCLE 5 OF EACH FETCH
  // The line comes from the miss request register, which takes the cycle 4 line every cycle
  logic       seen_q;
  logic       window_q;
  logic       allocated_q;
  logic       own_fill_q;
  logic [2:0] bank_q;

  always_ff @(posedge clk) begin
    seen_q <= result_valid && !reset;
    window_q <= result_window;
    allocated_q <= result_allocated;
    own_fill_q <= result_own_fill;
    bank_q <= result_bank;
  end

  // RETRY TABLE
  logic              used_q [PLACES];
  logic              retried_q [PLACES];
  logic              filled_q [PLACES];
  logic [3:0]        age_q [PLACES];
  logic [2:0]        others_q [PLACES];
  logic [2:0]        place_bank_q [PLACES];
  logic [33:0]       place_line_q [PLACES];
  logic [PLACES-1:0] match;
  logic [PLACES-1:0] evict;
  logic [PLACES-1:0] leave;
  logic [PLACES-1:0] free;
  logic              replay;
  logic              insert;
  logic              free_found;
  logic [3:0]        free_place;

  assign replay = seen_q && !window_q;

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      match[place] = seen_q && used_q[place] && place_bank_q[place] == bank_q && place_line_q[place] == result_line;
      evict[place] = replay && used_q[place] && !match[place] && age_q[place] == 4'(LIMIT - 1)
                     && others_q[place] == 3'(OTHERS - 1);
      leave[place] = (match[place] && window_q) || evict[place];
      free[place] = !used_q[place] || evict[place];
    end
  end

  assign insert = replay && !(|match);

  always_comb begin
    free_found = 1'b0;
    free_place = '0;
    for (int place = PLACES - 1; place >= 0; place--) begin
      if (free[place]) begin
        free_found = 1'b1;
        free_place = 4'(place);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      if (reset) begin
        used_q[place] <= 1'b0;
      end else if (insert && free_found && free_place == 4'(place)) begin
        used_q[place] <= 1'b1;
      end else if (leave[place]) begin
        used_q[place] <= 1'b0;
      end
    end
  end

  // Every free place takes the fields of each replay, so that the place chosen for it is
  // already written, and the choice stays off these paths
  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      if (free[place]) begin
        if (replay) begin
          retried_q[place] <= 1'b0;
          filled_q[place] <= allocated_q;
          place_bank_q[place] <= bank_q;
          place_line_q[place] <= result_line;
        end
      end else if (match[place]) begin
        filled_q[place] <= filled_q[place] || allocated_q;
        if (!own_fill_q && (!allocated_q || filled_q[place])) begin
          retried_q[place] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      if (free[place] || match[place]) begin
        age_q[place] <= '0;
        others_q[place] <= '0;
      end else begin
        if (age_q[place] != 4'(LIMIT - 1)) begin
          age_q[place] <= age_q[place] + 4'd1;
        end
        if (replay && others_q[place] != 3'(OTHERS - 1)) begin
          others_q[place] <= others_q[place] + 3'd1;
        end
      end
    end
  end

  // RESERVATION
  logic              held_q;
  logic [3:0]        holder_q;
  logic [3:0]        pointer_q;
  logic [2:0]        holder_bank_q;
  logic [33:0]       holder_line_q;
  logic [PLACES-1:0] ready;
  logic [PLACES-1:0] ready_ahead;
  logic [PLACES-1:0] pick;
  logic [PLACES-1:0] grant;
  logic              grant_found;
  logic [3:0]        grant_place;
  logic [2:0]        grant_bank;
  logic [33:0]       grant_line;
  logic              grant_leaves;
  logic              holder_leaves;
  logic              release_now;

  // First retried place at or after the pointer, in rotation. The choice is made from the
  // table as it stood at the start of the cycle, off the compare path, and is dropped if
  // that place is freed in the same cycle.
  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      ready[place] = used_q[place] && retried_q[place];
      ready_ahead[place] = ready[place] && 4'(place) >= pointer_q;
    end
    pick = |ready_ahead ? ready_ahead : ready;
    grant = pick & ~(pick - PLACES'(1));
  end

  assign grant_found = |ready;

  always_comb begin
    grant_place = '0;
    grant_bank = '0;
    grant_line = '0;
    holder_leaves = 1'b0;
    for (int place = 0; place < PLACES; place++) begin
      grant_place = grant_place | (grant[place] ? 4'(place) : 4'd0);
      grant_bank = grant_bank | (grant[place] ? place_bank_q[place] : 3'd0);
      grant_line = grant_line | (grant[place] ? place_line_q[place] : 34'd0);
      if (holder_q == 4'(place)) begin
        holder_leaves = leave[place];
      end
    end
  end

  assign grant_leaves = |(grant & leave);

  // The holder's line is copied while the reservation is free, so the fill unit's F4 compare
  // reads a register. A place is written again only after it was freed, which ends the holding.
  assign held = held_q;
  assign held_bank = holder_bank_q;
  assign held_line = holder_line_q;

  assign release_now = holder_leaves || (snp_valid && snp_line == held_line) || flush_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= 1'b0;
      holder_q <= '0;
      pointer_q <= '0;
    end else if (held_q) begin
      if (release_now) begin
        held_q <= 1'b0;
      end
    end else if (grant_found && !grant_leaves) begin
      held_q <= 1'b1;
      holder_q <= grant_place;
      pointer_q <= grant_place + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_q) begin
      holder_bank_q <= grant_bank;
      holder_line_q <= grant_line;
    end
  end

endmodule
