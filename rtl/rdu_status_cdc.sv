module rdu_status_cdc
  import rdu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       phase,
  input  logic [PEERS-1:0] peers_done,
  input  logic [31:0]      round_count,
  input  logic [31:0]      entry_count,
  input  logic [31:0]      stall_count,
  input  logic [4:0]       events,

  input  logic             pclk,
  input  logic             pclk_reset,
  output logic [1:0]       status_phase,
  output logic [PEERS-1:0] status_peers_done,
  output logic [31:0]      status_round_count,
  output logic [31:0]      status_entry_count,
  output logic [31:0]      status_stall_count,
  output logic [4:0]       status_events
);

  localparam int SNAPSHOT_BITS = 2 + PEERS + 3 * 32;

  logic                     send_toggle;
  logic                     acknowledged;
  logic                     idle;
  logic [4:0]               pending_events;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic [4:0]               snapshot_events;
  logic                     request;
  logic                     receive_toggle;
  logic                     arrived;

  // core side: a new snapshot as soon as the last one is acknowledged
  assign idle = acknowledged == send_toggle;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_toggle <= 1'b0;
      pending_events <= '0;
    end else if (idle) begin
      send_toggle <= ~send_toggle;
      pending_events <= '0;
    end else begin
      pending_events <= pending_events | events;
    end
  end

  // the reset can toggle the request once more, and the apb side then takes
  // the snapshot again, so the snapshot loads only outside the reset
  always_ff @(posedge clk) begin
    if (idle && !reset) begin
      snapshot <= {phase, peers_done, round_count, entry_count, stall_count};
      snapshot_events <= pending_events | events;
    end
  end

  // the acknowledge takes no reset, so that the core waits after its reset
  // until the apb side has taken or dropped the last request
  rdu_sync u_sync_status_acknowledge (
    .clk(clk),
    .reset(1'b0),
    .d(receive_toggle),
    .q(acknowledged)
  );

  // apb side
  rdu_sync u_sync_status_request (
    .clk(pclk),
    .reset(pclk_reset),
    .d(send_toggle),
    .q(request)
  );

  assign arrived = request != receive_toggle;
  assign status_events = arrived ? snapshot_events : 5'd0;

  // simulation: the apb side takes the words that the last request toggle
  // launched; synthesis drops the checks and their registers
  logic                     checks_on;
  logic                     launched_toggle;
  logic [SNAPSHOT_BITS-1:0] launched_snapshot;
  logic [4:0]               launched_events;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    launched_toggle <= send_toggle;
    if (send_toggle != launched_toggle) begin
      launched_snapshot <= snapshot;
      launched_events <= snapshot_events;
    end
  end

  always_ff @(posedge pclk) begin
    if (checks_on && !pclk_reset && arrived) begin
      assert (snapshot == launched_snapshot && snapshot_events == launched_events)
        else $error("status crossing: the snapshot changed between its request toggle and the apb side");
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      receive_toggle <= 1'b0;
      status_phase <= PHASE_CLEAR;
      status_peers_done <= '0;
      status_round_count <= 32'd0;
      status_entry_count <= 32'd0;
      status_stall_count <= 32'd0;
    end else if (arrived) begin
      receive_toggle <= request;
      {status_phase, status_peers_done, status_round_count, status_entry_count, status_stall_count} <= snapshot;
    end
  end

endmodule
