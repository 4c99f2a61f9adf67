module rdu_config_cdc
  import rdu_pkg::*;
(
  input  logic             pclk,
  input  logic             pclk_reset,
  input  logic             ctrl_enable,
  input  logic [PEERS-1:0] peer_mask,
  input  logic             config_written,
  output logic             config_pending,

  input  logic             clk,
  input  logic             reset,
  output logic             core_enable,
  output logic [PEERS-1:0] core_peer_mask
);

  logic             send_toggle;
  logic             resend;
  logic             start;
  logic [PEERS:0]   send_word;
  logic             acknowledged;
  logic             request;
  logic             receive_toggle;

  // apb side
  assign start = resend & (acknowledged == send_toggle);
  assign config_pending = resend | (acknowledged != send_toggle);

  // either reset sets resend to send the configuration again
  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      send_toggle <= 1'b0;
      resend <= 1'b1;
    end else begin
      send_toggle <= send_toggle ^ start;
      resend <= config_written | (resend & ~start);
    end
  end

  // the reset can toggle the request once more, and the core side then takes
  // the word again, so the word loads only outside the reset
  always_ff @(posedge pclk) begin
    if (start && !pclk_reset) begin
      send_word <= {ctrl_enable, peer_mask};
    end
  end

  // the acknowledge takes no reset, so that the apb side waits after its
  // reset until the core side has taken or dropped the last request
  rdu_sync u_sync_config_acknowledge (
    .clk(pclk),
    .reset(1'b0),
    .d(receive_toggle),
    .q(acknowledged)
  );

  // simulation: the word changes only at an edge that toggles the request
  // outside the reset; synthesis drops the checks and their registers
  logic           checks_on;
  logic           previous_toggle;
  logic           previous_reset;
  logic [PEERS:0] previous_word;

  initial checks_on = 1'b0;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    previous_toggle <= send_toggle;
    previous_reset <= pclk_reset;
    previous_word <= send_word;
  end

  always_ff @(posedge pclk) begin
    if (checks_on && send_word != previous_word) begin
      assert (send_toggle != previous_toggle && !previous_reset)
        else $error("configuration crossing: the word changed without a request toggle or in the reset");
    end
  end

  // core side
  rdu_sync u_sync_config_request (
    .clk(clk),
    .reset(reset),
    .d(send_toggle),
    .q(request)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_toggle <= 1'b0;
      core_enable <= 1'b0;
      core_peer_mask <= '1;
    end else if (request != receive_toggle) begin
      receive_toggle <= request;
      {core_enable, core_peer_mask} <= send_word;
    end
  end

endmodule
