// Reset handshake that keeps both halves of a clock crossing down until each side has seen the other's reset.
module iotlb_link_reset (
  // SIDE A
  input  logic clk_a,
  input  logic rst_a_n,          // raw, asynchronous
  output logic a_reset,          // own reset, synchronized
  output logic a_peer_reset,     // reset of side b in progress
  output logic a_link_up,        // both sides out of reset, handshake finished (registered)
  output logic a_link_clear,     // clear the crossing state of side a

  // SIDE B
  input  logic clk_b,
  input  logic rst_b_n,          // raw, asynchronous
  output logic b_reset,
  output logic b_peer_reset,
  output logic b_link_up,
  output logic b_link_clear
);

  logic a_reset_n_sync;
  logic b_reset_n_sync;
  logic a_request;               // a was reset, held until b acknowledges
  logic b_request;
  logic a_acknowledge;           // a has seen the request of b
  logic b_acknowledge;
  logic a_cleared;               // side a cleared while its request was up
  logic b_cleared;
  logic a_request_at_b;
  logic b_request_at_a;
  logic a_acknowledge_at_b;
  logic b_acknowledge_at_a;

  // RESET SYNCHRONIZERS
  iotlb_sync u_sync_reset_a (
    .clk (clk_a),
    .d   (rst_a_n),
    .q   (a_reset_n_sync)
  );

  iotlb_sync u_sync_reset_b (
    .clk (clk_b),
    .d   (rst_b_n),
    .q   (b_reset_n_sync)
  );

  assign a_reset = !a_reset_n_sync;
  assign b_reset = !b_reset_n_sync;

  // HANDSHAKE SYNCHRONIZERS
  iotlb_sync u_sync_request_a (
    .clk (clk_b),
    .d   (a_request),
    .q   (a_request_at_b)
  );

  iotlb_sync u_sync_acknowledge_b (
    .clk (clk_a),
    .d   (b_acknowledge),
    .q   (b_acknowledge_at_a)
  );

  iotlb_sync u_sync_request_b (
    .clk (clk_a),
    .d   (b_request),
    .q   (b_request_at_a)
  );

  iotlb_sync u_sync_acknowledge_a (
    .clk (clk_b),
    .d   (a_acknowledge),
    .q   (a_acknowledge_at_b)
  );

  // SIDE A
  // The request stays up after a short reset until b has answered, so a pulse
  // that the slower clock never samples still takes both halves down. A side
  // clears its crossing state only once the other side has stopped, because a
  // pointer that jumps back to zero would otherwise be read as new entries.
  always_ff @(posedge clk_a) begin
    a_request     <= a_reset || (a_request && !(b_acknowledge_at_a && a_cleared));
    a_cleared     <= a_request && b_acknowledge_at_a;
    a_acknowledge <= b_request_at_a;
    a_link_up     <= !(a_reset || a_request || b_acknowledge_at_a || a_peer_reset);
  end

  assign a_peer_reset = b_request_at_a || a_acknowledge;
  assign a_link_clear = (a_request && b_acknowledge_at_a) || b_request_at_a;

  // SIDE B
  always_ff @(posedge clk_b) begin
    b_request     <= b_reset || (b_request && !(a_acknowledge_at_b && b_cleared));
    b_cleared     <= b_request && a_acknowledge_at_b;
    b_acknowledge <= a_request_at_b;
    b_link_up     <= !(b_reset || b_request || a_acknowledge_at_b || b_peer_reset);
  end

  assign b_peer_reset = a_request_at_b || b_acknowledge;
  assign b_link_clear = (b_request && a_acknowledge_at_b) || a_request_at_b;

endmodule
