// Reset handshake that keeps both halves of a clock crossing down until each side has seen the other's reset.
module iotlb_link_reset (
  // SIDE A
  input  logic clk_a,
  input  logic rst_a_n,          // raw, asynchronous
  output logic a_reset,          // own reset, synchronized
  output logic a_peer_held,      // reset pin of side b low, seen in clk_a
  output logic a_peer_reset,     // reset of side b in progress
  output logic a_link_up,        // both sides out of reset, handshake finished (registered)
  output logic a_link_clear,     // clear the crossing state of side a

  // SIDE B
  input  logic clk_b,
  input  logic rst_b_n,          // raw, asynchronous
  output logic b_reset,
  output logic b_peer_held,
  output logic b_peer_reset,
  output logic b_link_up,
  output logic b_link_clear
);

  logic a_reset_n_sync;
  logic b_reset_n_sync;
  logic a_reset_n_at_b;          // reset pin of side a, seen in clk_b
  logic b_reset_n_at_a;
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
  logic a_request_seen;          // request of a in clk_b, while its pin is high
  logic b_request_seen;
  logic a_acknowledge_seen;
  logic b_acknowledge_seen;

  // RESET SYNCHRONIZERS
  iotlb_sync u_sync_reset_a (
    .clk   (clk_a),
    .clear (1'b0),
    .d     (rst_a_n),
    .q     (a_reset_n_sync)
  );

  iotlb_sync u_sync_reset_b (
    .clk   (clk_b),
    .clear (1'b0),
    .d     (rst_b_n),
    .q     (b_reset_n_sync)
  );

  assign a_reset = !a_reset_n_sync;
  assign b_reset = !b_reset_n_sync;

  // PEER RESET PINS
  // At power-up the faster side leaves reset before the handshake flops of the
  // slower side have taken theirs. Each side therefore also watches the other
  // side's reset pin, keeps its link closed while the pin is low and ignores
  // the other side's handshake until the pin has risen. The pulse spans at
  // least four edges of its own clock, and the request and acknowledge flops
  // take their reset by the third.
  iotlb_sync u_sync_pin_a (
    .clk   (clk_b),
    .clear (1'b0),
    .d     (rst_a_n),
    .q     (a_reset_n_at_b)
  );

  iotlb_sync u_sync_pin_b (
    .clk   (clk_a),
    .clear (1'b0),
    .d     (rst_b_n),
    .q     (b_reset_n_at_a)
  );

  assign a_peer_held = !b_reset_n_at_a;
  assign b_peer_held = !a_reset_n_at_b;

  // HANDSHAKE SYNCHRONIZERS
  iotlb_sync u_sync_request_a (
    .clk   (clk_b),
    .clear (b_reset),
    .d     (a_request),
    .q     (a_request_at_b)
  );

  iotlb_sync u_sync_acknowledge_b (
    .clk   (clk_a),
    .clear (a_reset),
    .d     (b_acknowledge),
    .q     (b_acknowledge_at_a)
  );

  iotlb_sync u_sync_request_b (
    .clk   (clk_a),
    .clear (a_reset),
    .d     (b_request),
    .q     (b_request_at_a)
  );

  iotlb_sync u_sync_acknowledge_a (
    .clk   (clk_b),
    .clear (b_reset),
    .d     (a_acknowledge),
    .q     (a_acknowledge_at_b)
  );

  assign b_request_seen     = b_request_at_a && !a_peer_held;
  assign b_acknowledge_seen = b_acknowledge_at_a && !a_peer_held;
  assign a_request_seen     = a_request_at_b && !b_peer_held;
  assign a_acknowledge_seen = a_acknowledge_at_b && !b_peer_held;

  // SIDE A
  // The request stays up after a short reset until b has answered, so a pulse
  // that the slower clock never samples still takes both halves down. A side
  // clears its crossing state only once the other side has stopped, because a
  // pointer that jumps back to zero would otherwise be read as new entries.
  always_ff @(posedge clk_a) begin
    a_request     <= a_reset || (a_request && !(b_acknowledge_seen && a_cleared));
    a_cleared     <= a_request && b_acknowledge_seen;
    a_acknowledge <= b_request_seen && !a_reset;
    a_link_up     <= !(a_reset || a_request || b_acknowledge_seen || a_peer_reset);
  end

  assign a_peer_reset = a_peer_held || b_request_seen || a_acknowledge;
  assign a_link_clear = (a_request && b_acknowledge_seen) || b_request_seen;

  // SIDE B
  always_ff @(posedge clk_b) begin
    b_request     <= b_reset || (b_request && !(a_acknowledge_seen && b_cleared));
    b_cleared     <= b_request && a_acknowledge_seen;
    b_acknowledge <= a_request_seen && !b_reset;
    b_link_up     <= !(b_reset || b_request || a_acknowledge_seen || b_peer_reset);
  end

  assign b_peer_reset = b_peer_held || a_request_seen || b_acknowledge;
  assign b_link_clear = (b_request && a_acknowledge_seen) || a_request_seen;

endmodule
