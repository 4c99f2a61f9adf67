module rdu_slice
  import rdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // entry beats from the spine
  input  logic         ent_valid,
  input  logic [1:0]   ent_kind,
  input  logic [127:0] ent_data,
  output logic         ent_credit,

  // drain return
  output logic         drn_valid,
  output logic [127:0] drn_data,

  // status
  output logic         slice_idle,
  output logic         slice_ovf,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int PAYLOAD_BITS = 112;
  localparam int ENTRY_BITS = WORD_BITS + 34;
  localparam int COUNT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  // every drain that the queues can hold has its own ticket
  localparam int TICKET_BITS = $clog2(BANK_QUEUE_DEPTH * BANKS / 2);

  logic                    reset;

  logic                    port_valid;
  logic [1:0]              port_kind;
  logic [127:0]            port_data;
  logic [PAYLOAD_BITS-1:0] port_payload;

  logic                    bypass;
  logic                    pull;
  logic                    store_empty;
  logic [1:0]              store_kind;
  logic [PAYLOAD_BITS-1:0] store_payload;
  logic                    head_valid;

  logic [3:0]              slot_valid;
  logic [BANK_BITS-1:0]    slot_bank [4];
  logic [ENTRY_BITS-1:0]   slot_entry [4];
  logic [COUNT_BITS-1:0]   writes [BANKS];
  logic [BANKS-1:0]        room;
  logic                    commit;

  logic [BANKS-1:0]        not_empty;
  logic [ENTRY_BITS-1:0]   head_entry [BANKS];
  logic [BANKS-1:0]        head_repeat;
  logic [BANKS-1:0]        head_drain;
  logic [BANKS-1:0]        head_turn;
  logic [TICKET_BITS-1:0]  next_ticket;
  logic [BANKS-1:0]        grant;

  logic                    clearing;
  logic [WORD_BITS-1:0]    clear_word;

  logic [BANKS-1:0]        drain_valid;
  logic [63:0]             drain_data [BANKS];
  logic [BANKS-1:0]        busy;
  logic [BANKS-1:0]        overflow;
  logic [BANKS/2-1:0]      drain_pair;
  logic [127:0]            drain_pair_data;

  // reset and entry port registers
  // port registers take rst_n as it arrives, so that a beat sent in the first
  // cycle after reset is kept and none is taken while rst_n is low.
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    port_valid <= ent_valid & rst_n;
    port_kind <= ent_kind;
    port_data <= ent_data;
  end

  // sparse entries drop their four reserved bits, so a beat is stored in
  // 112 bits. Dense and drain beats keep the beat number at bit 64.
  always_comb begin
    port_payload = '0;
    if (port_kind == KIND_SPARSE) begin
      for (int n = 0; n < 4; n++) begin
        port_payload[28*n +: 28] = {port_data[32*n+31], port_data[32*n +: 27]};
      end
    end else begin
      port_payload[63:0] = port_data[63:0];
      port_payload[64 +: BEAT_BITS] = (port_kind == KIND_DENSE) ? port_data[64 +: BEAT_BITS] : port_data[BEAT_BITS-1:0];
    end
  end

  // input fifo and steering
  // the steering holds the head register, the last of the SLICE_FIFO_DEPTH places
  rdu_slice_input_fifo #(
    .WIDTH(PAYLOAD_BITS + 2),
    .DEPTH(SLICE_FIFO_DEPTH - 1)
  ) u_input_fifo (
    .clk(clk),
    .reset(reset),
    .push(port_valid),
    .push_data({port_kind, port_payload}),
    .bypass(bypass),
    .empty(store_empty),
    .front_data({store_kind, store_payload}),
    .pull(pull)
  );

  rdu_slice_steer #(
    .PAYLOAD_BITS(PAYLOAD_BITS),
    .TICKET_BITS(TICKET_BITS)
  ) u_steer (
    .clk(clk),
    .reset(reset),
    .push(port_valid),
    .push_kind(port_kind),
    .push_payload(port_payload),
    .bypass(bypass),
    .store_empty(store_empty),
    .store_kind(store_kind),
    .store_payload(store_payload),
    .pull(pull),
    .head_valid(head_valid),
    .slot_valid(slot_valid),
    .slot_bank(slot_bank),
    .slot_entry(slot_entry),
    .writes(writes),
    .room(room),
    .commit(commit)
  );

  // banks
  rdu_slice_clear u_clear (
    .clk(clk),
    .reset(reset),
    .clearing(clearing),
    .clear_word(clear_word)
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank
    rdu_bank_queue #(
      .BANK(b),
      .TICKET_BITS(TICKET_BITS)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .slot_valid(slot_valid),
      .slot_bank(slot_bank),
      .slot_entry(slot_entry),
      .writes(writes[b]),
      .room(room[b]),
      .commit(commit),
      .next_ticket(next_ticket),
      .not_empty(not_empty[b]),
      .head_entry(head_entry[b]),
      .head_repeat(head_repeat[b]),
      .head_drain(head_drain[b]),
      .head_turn(head_turn[b]),
      .pop(grant[b])
    );

    rdu_bank_pipe u_pipe (
      .clk(clk),
      .reset(reset),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .queue_not_empty(not_empty[b]),
      .head_entry(head_entry[b]),
      .grant(grant[b]),
      .clearing(clearing),
      .clear_word(clear_word),
      .drain_valid(drain_valid[b]),
      .drain_data(drain_data[b]),
      .busy(busy[b]),
      .overflow(overflow[b])
    );
  end

  rdu_bank_arbiter #(
    .TICKET_BITS(TICKET_BITS)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .enable(~clearing),
    .not_empty(not_empty),
    .head_repeat(head_repeat),
    .head_drain(head_drain),
    .head_turn(head_turn),
    .next_ticket(next_ticket),
    .grant(grant)
  );

  // drain return
  always_comb begin
    drain_pair_data = '0;
    for (int p = 0; p < BANKS / 2; p++) begin
      drain_pair[p] = drain_valid[2*p];
      if (drain_pair[p]) begin
        drain_pair_data = drain_pair_data | {drain_data[2*p+1], drain_data[2*p]};
      end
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
      for (int p = 0; p < BANKS / 2; p++) begin
        assert (drain_valid[2*p+1] == drain_pair[p])
          else $error("drain words of one beat left the banks apart");
      end
      assert ((drain_pair & (drain_pair - 1'b1)) == '0)
        else $error("two drain beats reached the return together");
    end
  end

  // output port registers
  always_ff @(posedge clk) begin
    ent_credit <= commit & rst_n;
    drn_valid <= (|drain_pair) & rst_n;
    drn_data <= drain_pair_data;
    slice_idle <= ~clearing & ~port_valid & ~head_valid & ~(|not_empty) & ~(|busy) & rst_n;
    slice_ovf <= (|overflow) & rst_n;
  end

  // scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
