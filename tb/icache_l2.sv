`timescale 1ns/1ps

module icache_l2
  import icache_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         miss_req_valid,
  input  logic [1:0]   miss_req_id,
  input  logic [33:0]  miss_req_addr,
  output logic         miss_credit,
  output logic         fill_valid,
  output logic [1:0]   fill_id,
  output logic         fill_half,
  output logic [255:0] fill_data,
  input  logic         fill_credit,
  input  logic         snoop_valid,
  input  logic         snoop_ready,
  input  logic [33:0]  snoop_addr,
  input  logic         snoop_rsp_valid
);

  // SETTINGS
  int latency_min      = 1;   // cycles from serving a read to its first beat
  int latency_max      = 12;
  int beat_gap_max     = 3;   // extra cycles between the two beats of a read
  int credit_delay_min = 1;   // cycles from a request to its miss credit
  int credit_delay_max = 6;
  int half_order       = 0;   // 0 random, 1 half 0 first, 2 half 1 first
  bit hold_beats       = 0;
  bit hold_credits     = 0;
  bit [3:0] hold_ids   = '0;  // reads of these fill ids send no beats
  bit interleave       = 0;   // never send two beats of one read back to back while another read is ready

  // STATE
  typedef struct {
    int          id;
    logic [33:0] line;
    longint      arrival;
    longint      wait_snoops;   // snoops that must be answered before serving
    bit          served;
    int unsigned version;
    longint      next_at;       // first cycle the next beat may appear
    bit [1:0]    sent;
  } read_t;

  typedef struct {
    logic [33:0] line;
    longint      ordinal;
  } snoop_t;

  read_t       reads[$];
  snoop_t      snoops[$];
  longint      credit_due[$];
  int unsigned version[logic [33:0]];
  longint      cycle           = -1;
  longint      snoops_taken    = 0;
  longint      snoops_answered = 0;
  int          fill_credits    = 0;
  int          last_id         = -1;

  initial begin
    miss_credit = 0;
    fill_valid  = 0;
    fill_id     = 0;
    fill_half   = 0;
    fill_data   = '0;
  end

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int unsigned line_version(logic [33:0] line);
    return version.exists(line) ? version[line] : 0;
  endfunction

  always @(posedge clk) begin
    int candidates[$];
    int pick;
    bit half;
    cycle++;
    candidates.delete();

    // SNOOP ORDER
    // Snoops keep their order through a core reset, so they are followed
    // whatever the state of the link.
    if (snoop_rsp_valid && snoops.size() > 0) begin
      void'(snoops.pop_front());
      snoops_answered++;
    end
    if (snoop_valid && snoop_ready) begin
      version[snoop_addr] = line_version(snoop_addr) + 1;
      snoops.push_back('{line: snoop_addr, ordinal: snoops_taken});
      snoops_taken++;
    end

    fill_valid  <= 1'b0;
    miss_credit <= 1'b0;
    fill_id     <= 2'($urandom);
    fill_half   <= 1'($urandom);
    fill_data   <= noise();

    if (!rst_n) begin
      reads.delete();
      credit_due.delete();
      fill_credits = 0;
    end else begin

      // CREDITS AND REQUESTS
      if (fill_credit) begin
        fill_credits++;
      end
      if (miss_req_valid) begin
        read_t request;
        request.id          = int'(miss_req_id);
        request.line        = miss_req_addr;
        request.arrival     = cycle;
        request.wait_snoops = 0;
        request.served      = 0;
        request.sent        = 2'b00;
        foreach (snoops[i]) begin
          if (snoops[i].line == miss_req_addr) begin
            request.wait_snoops = snoops[i].ordinal + 1;
          end
        end
        reads.push_back(request);
        credit_due.push_back(cycle + $urandom_range(credit_delay_max, credit_delay_min));
      end

      // SERVE READS
      // The version is taken when a read is served. A read that met an
      // unanswered snoop of its line waits for that snoop's response.
      foreach (reads[i]) begin
        if (!reads[i].served && snoops_answered >= reads[i].wait_snoops) begin
          reads[i].served  = 1;
          reads[i].version = line_version(reads[i].line);
          reads[i].next_at = cycle + 1 + $urandom_range(latency_max, latency_min);
        end
      end

      // BEATS
      if (fill_credits > 0 && !hold_beats) begin
        foreach (reads[i]) begin
          if (reads[i].served && reads[i].next_at <= cycle + 1 && !hold_ids[reads[i].id]) begin
            candidates.push_back(i);
          end
        end
        if (interleave && candidates.size() > 1) begin
          foreach (candidates[i]) begin
            if (reads[candidates[i]].id == last_id) begin
              candidates.delete(i);
              break;
            end
          end
        end
        if (candidates.size() > 0) begin
          pick = candidates[$urandom_range(candidates.size() - 1, 0)];
          last_id = reads[pick].id;
          if (reads[pick].sent == 2'b00) begin
            case (half_order)
              1:       half = 1'b0;
              2:       half = 1'b1;
              default: half = 1'($urandom);
            endcase
          end else begin
            half = !reads[pick].sent[1];
          end
          fill_valid  <= 1'b1;
          fill_id     <= 2'(reads[pick].id);
          fill_half   <= half;
          fill_data   <= half_data(reads[pick].line, reads[pick].version, half);
          fill_credits--;
          reads[pick].sent[half] = 1'b1;
          if (reads[pick].sent == 2'b11) begin
            reads.delete(pick);
          end else begin
            reads[pick].next_at = cycle + 2 + $urandom_range(beat_gap_max, 0);
          end
        end
      end

      // MISS CREDITS
      if (!hold_credits) begin
        foreach (credit_due[i]) begin
          if (credit_due[i] <= cycle) begin
            miss_credit <= 1'b1;
            credit_due.delete(i);
            break;
          end
        end
      end
    end
  end

endmodule
