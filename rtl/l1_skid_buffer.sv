// Two-entry skid buffer. The head register drives the output, and a second entry catches the one request that
// can arrive while the head stalls, so in_ready comes straight from a register. The data registers sit behind a
// clock gate that opens on a valid input or while the second entry is in use. The side that faces a port (the
// input, or the output with PORT_AT_OUTPUT) drives its ready or valid from a copy register that port_open holds low.
module l1_skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit PORT_AT_OUTPUT = 1'b0,
  parameter bit GATE_DATA = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_open,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic head_valid_q;
  logic spare_valid_q;
  logic ready_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] spare_q;

  logic push;
  logic load;
  logic pop;
  logic head_from_input;
  logic head_from_spare;
  logic spare_next;
  logic head_valid_next;
  logic data_clk;

  assign out_data = head_q;

  assign push = in_valid & ready_q;
  assign pop = head_valid_q & out_ready;

  // occupancy
  assign spare_next = !pop & (spare_valid_q | (push & head_valid_q));
  assign head_valid_next = spare_valid_q | push | (head_valid_q & !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_next;
      ready_q <= !spare_next;
    end
  end

  // port copy
  // The copy loads the next in_ready or out_valid ANDed with port_open, which is the level's reset ahead of its
  // reset register. It therefore equals the register gated by a copy of that reset register, without the gate.
  logic port_q;

  if (PORT_AT_OUTPUT) begin : g_valid_port
    always_ff @(posedge clk) begin
      port_q <= rst_n & head_valid_next & port_open;
    end

    assign in_ready = ready_q;
    assign out_valid = port_q;
  end else begin : g_ready_port
    always_ff @(posedge clk) begin
      port_q <= (!rst_n | !spare_next) & port_open;
    end

    assign in_ready = port_q;
    assign out_valid = head_valid_q;
  end

  // data
  // A request offered during the reset must leave the data registers as they are, because the head of the init
  // buffer is seen at the tile's ports while it is not valid.
  assign load = push & rst_n;
  assign head_from_input = load & (!head_valid_q | pop);
  assign head_from_spare = spare_valid_q & pop;

  // The gate opens on in_valid rather than on push, to keep ready_q off the enable path from the input. Every load
  // still needs push or spare_valid_q, and after a reset ready_q is low only while the spare entry is in use.
  // A buffer whose in_valid arrives too late for the gate's enable setup runs its data registers on the free
  // clock; their own load conditions still hold them.
  if (GATE_DATA) begin : g_gated
    l1_clock_gate u_data_gate (
      .clk_i(clk),
      .en_i(in_valid | spare_valid_q | !rst_n),
      .test_en_i(scan_en),
      .clk_o(data_clk)
    );
  end else begin : g_free
    assign data_clk = clk;
  end

  always_ff @(posedge data_clk) begin
    if (head_from_spare) begin
      head_q <= spare_q;
    end else if (head_from_input) begin
      head_q <= in_data;
    end
    if (load) begin
      spare_q <= in_data;
    end
  end

endmodule
