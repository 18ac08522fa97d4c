// Round-robin arbiter with a one-hot grant
module l1_rr_arbiter #(
  parameter int N = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  // Requesters at or above the pointer are favoured. The mask is kept as a thermometer code, and each set has its
  // own lowest-bit search built from a log-depth prefix OR, so no ripple chain runs along the requesters.
  localparam int LEVELS = $clog2(N - 1);

  logic [N-1:0] favoured_q;
  logic [N-1:0] favoured_request;
  logic [N-1:0] favoured_below;
  logic [N-1:0] plain_below;
  logic [N-1:0] favoured_grant;
  logic [N-1:0] plain_grant;
  logic any_favoured;

  assign favoured_request = request & favoured_q;

  // requests below each position
  always_comb begin
    logic [N-1:0] favoured_span;
    logic [N-1:0] plain_span;
    favoured_span = favoured_request << 1;
    plain_span = request << 1;
    for (int level = 0; level < LEVELS; level++) begin
      favoured_span = favoured_span | (favoured_span << (1 << level));
      plain_span = plain_span | (plain_span << (1 << level));
    end
    favoured_below = favoured_span;
    plain_below = plain_span;
  end

  assign favoured_grant = favoured_request & ~favoured_below;
  assign plain_grant = request & ~plain_below;
  assign any_favoured = |favoured_request;
  assign grant = any_favoured ? favoured_grant : plain_grant;

  // The positions above the winner are those with a request of the winning set below them, so the next mask
  // comes from the prefix vectors and does not wait for the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favoured_q <= '1;
    end else if (|request) begin
      favoured_q <= any_favoured ? favoured_below : plain_below;
    end
  end

endmodule
