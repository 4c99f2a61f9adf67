module rdu_bank_queue
  import rdu_pkg::*;
#(
  parameter int BANK = 0,
  parameter int TICKET_BITS = 4,
  localparam int ENTRY_BITS = WORD_BITS + 34,
  localparam int COUNT_BITS = $clog2(BANK_QUEUE_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,

  // word operations of the steered beat
  input  logic [3:0]             slot_valid,
  input  logic [BANK_BITS-1:0]   slot_bank [4],
  input  logic [ENTRY_BITS-1:0]  slot_entry [4],
  input  logic [COUNT_BITS-1:0]  writes,
  output logic                   room,
  input  logic                   commit,

  // head towards the arbiter and the bank pipeline
  input  logic [TICKET_BITS-1:0] next_ticket,
  output logic                   not_empty,
  output logic [ENTRY_BITS-1:0]  head_entry,
  output logic                   head_repeat,
  output logic                   head_drain,
  output logic                   head_turn,
  input  logic                   pop
);

  localparam int POINTER_BITS = $clog2(BANK_QUEUE_DEPTH);

  logic [ENTRY_BITS-1:0]       entries [BANK_QUEUE_DEPTH];
  logic [BANK_QUEUE_DEPTH-1:0] head_select;
  logic [POINTER_BITS-1:0]     tail_pointer;
  logic [COUNT_BITS-1:0]       count;

  logic [3:0]              hit;
  logic [COUNT_BITS-1:0]   rank [4];
  logic [3:0]              fits;
  logic [POINTER_BITS-1:0] place [4];

  logic [BANK_QUEUE_DEPTH-1:0] entry_drain;
  logic [BANK_QUEUE_DEPTH-1:0] entry_turn;
  logic [BANK_QUEUE_DEPTH-1:0] entry_repeats_next;
  logic [WORD_BITS-1:0]        head_word;
  logic [3:0]                  slot_repeats_head;
  logic                        next_repeats_head;

  logic [COUNT_BITS-1:0]   count_written;

  // slots for this bank, ranked in entry order
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hit[s] = slot_valid[s] & (slot_bank[s] == BANK_BITS'(BANK));
    end
    rank[0] = '0;
    for (int s = 1; s < 4; s++) begin
      rank[s] = rank[s-1] + COUNT_BITS'(hit[s-1]);
    end
  end

  // compare against the places left, because a full queue plus a beat of four
  // writes is twice the depth and wraps the count's width
  assign room = writes <= COUNT_BITS'(BANK_QUEUE_DEPTH) - count;

  // places past the tail are written whether or not the beat commits, because
  // they hold no entry. This keeps the commit off the data enables.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fits[s] = hit[s] & ((count + rank[s]) < COUNT_BITS'(BANK_QUEUE_DEPTH));
      place[s] = tail_pointer + POINTER_BITS'(rank[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < BANK_QUEUE_DEPTH; q++) begin
      for (int s = 0; s < 4; s++) begin
        if (fits[s] && place[s] == POINTER_BITS'(q)) begin
          entries[q] <= slot_entry[s];
        end
      end
    end
  end

  // commit and pop arrive late, so they only pick one of the precounted values
  assign count_written = count + writes;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= BANK_QUEUE_DEPTH'(1);
      tail_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head_select <= {head_select[BANK_QUEUE_DEPTH-2:0], head_select[BANK_QUEUE_DEPTH-1]};
      end
      if (commit) begin
        tail_pointer <= tail_pointer + POINTER_BITS'(writes);
      end
      case ({commit, pop})
        2'b00: count <= count;
        2'b01: count <= count - 1'b1;
        2'b10: count <= count_written;
        default: count <= count_written - 1'b1;
      endcase
    end
  end

  // head and its flags, compared in every place and then selected
  always_comb begin
    head_entry = '0;
    for (int q = 0; q < BANK_QUEUE_DEPTH; q++) begin
      entry_drain[q] = (entries[q][33:32] == 2'b00);
      entry_turn[q] = entry_drain[q] & (entries[q][TICKET_BITS-1:0] == next_ticket);
      entry_repeats_next[q] = (entries[(q + 1) % BANK_QUEUE_DEPTH][ENTRY_BITS-1:34] == entries[q][ENTRY_BITS-1:34]);
      head_entry = head_entry | (entries[q] & {ENTRY_BITS{head_select[q]}});
    end
  end

  assign not_empty = (count != '0);
  assign head_drain = |(entry_drain & head_select);
  assign head_turn = |(entry_turn & head_select);

  // the interlock flag is registered from the queue's own words: after a pop
  // it is set when the new head targets the word just granted. A queue with
  // one entry takes its next head from the first slot written to it.
  assign head_word = head_entry[ENTRY_BITS-1:34];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_repeats_head[s] = hit[s] & (rank[s] == '0) & (slot_entry[s][ENTRY_BITS-1:34] == head_word);
    end
    if (count > COUNT_BITS'(1)) begin
      next_repeats_head = |(entry_repeats_next & head_select);
    end else begin
      next_repeats_head = |slot_repeats_head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_repeat <= 1'b0;
    end else begin
      head_repeat <= pop & next_repeats_head;
    end
  end

  // the checks start after the first reset cycle: until then every register
  // holds an arbitrary value in a gate-level run; synthesis drops the checks
  // and with them this flag
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(commit && !room))
        else $error("bank queue written past its depth");
      assert (!(pop && count == '0))
        else $error("empty bank queue popped");
    end
  end

endmodule
