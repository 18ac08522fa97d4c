// Occupancy bound of every tile's remote response buffer, bound into the design for make rsp-bound. A core's
// local requests are held back from the cycle after one of its remote responses is buffered, so an entry lives
// at most three cycles: no more than three entries are valid at once, and only entries 0 to 3 are ever used,
// although the buffer has one entry per credit.
module l1_rsp_buffer_bound #(
  parameter int ENTRIES = 8,
  parameter int BOUND = 3,
  parameter int USED = 4
) (
  input logic               clk,
  input logic               rst_n,
  input logic [ENTRIES-1:0] valid_q
);

  int most;

  initial most = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(valid_q) > most) most = $countones(valid_q);
      if ($countones(valid_q) > BOUND) begin
        $fatal(1, "rsp-bound: %m holds %0d entries, more than %0d", $countones(valid_q), BOUND);
      end
      if (valid_q >> USED != 0) begin
        $fatal(1, "rsp-bound: %m uses an entry above %0d (valid %b)", USED - 1, valid_q);
      end
    end
  end

  final $display("rsp-bound: %m held at most %0d entries", most);

endmodule

bind l1_remote_rsp_buffer l1_rsp_buffer_bound #(.ENTRIES(ENTRIES)) u_bound (
  .clk(clk),
  .rst_n(rst_n),
  .valid_q(valid_q)
);
