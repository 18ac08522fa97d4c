// Round-robin arbiter with a one-hot grant
module l1_rr_arbiter #(
  parameter int N = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  // Requesters at or above the pointer are favoured. The mask is kept as a thermometer code so that the grant
  // is two parallel lowest-bit searches and a select, with no pointer decode in front of them.
  logic [N-1:0] favoured_q;
  logic [N-1:0] favoured_request;
  logic [N-1:0] favoured_grant;
  logic [N-1:0] plain_grant;
  logic [N-1:0] above_grant;

  assign favoured_request = request & favoured_q;

  // lowest requester in each set
  always_comb begin
    logic seen_favoured;
    logic seen_plain;
    seen_favoured = 1'b0;
    seen_plain = 1'b0;
    for (int i = 0; i < N; i++) begin
      favoured_grant[i] = favoured_request[i] & !seen_favoured;
      plain_grant[i] = request[i] & !seen_plain;
      seen_favoured = seen_favoured | favoured_request[i];
      seen_plain = seen_plain | request[i];
    end
  end

  assign grant = (|favoured_request) ? favoured_grant : plain_grant;

  // pointer moves past the winner
  always_comb begin
    logic seen_grant;
    seen_grant = 1'b0;
    for (int i = 0; i < N; i++) begin
      above_grant[i] = seen_grant;
      seen_grant = seen_grant | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favoured_q <= '1;
    end else if (|request) begin
      favoured_q <= above_grant;
    end
  end

endmodule
