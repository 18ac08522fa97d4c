// Response buffer of one serving tile in the cluster crossbar. Its head is the oldest stored entry, or
// the incoming response while the buffer is empty, and a bypassed head that is popped is simply not
// stored. The top TAG_W bits (the destination) of the stored head are also held in a register of their
// own, so the arbiters do not wait for the read multiplexer. There is no ready towards the sender, so
// the crossbar's reservation count must keep the open responses at or below DEPTH.
module l1_response_fifo #(
  parameter int WIDTH = 44,
  parameter int DEPTH = 6,
  parameter int TAG_W = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [TAG_W-1:0] out_tag
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic               empty;
  logic               push;
  logic               pop;
  logic [WIDTH-1:0]   stored;
  logic [PTR_W-1:0]   read_ptr_next;
  logic [TAG_W-1:0]   following_tag;
  logic [TAG_W-1:0]   head_tag_q;
  logic [WIDTH-1:0]   entry [DEPTH];

  // head and bypass
  assign empty     = count_q == '0;
  assign out_valid = in_valid || !empty;
  assign out_data  = empty ? in_data : stored;

  always_comb begin
    stored = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == PTR_W'(i)) begin
        stored = entry[i];
      end
    end
  end

  assign out_tag   = empty ? in_data[WIDTH-1 -: TAG_W] : head_tag_q;

  assign push = in_valid && !(empty && out_ready);
  assign pop  = out_ready && !empty;

  // pointers and fill level
  assign read_ptr_next = (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_next;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // tag of the stored head
  always_comb begin
    following_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_next == PTR_W'(i)) begin
        following_tag = entry[i][WIDTH-1 -: TAG_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (empty || (pop && count_q == COUNT_W'(1))) begin
      head_tag_q <= in_data[WIDTH-1 -: TAG_W];
    end else if (pop) begin
      head_tag_q <= following_tag;
    end
  end

  // storage
  // The entry under the write pointer is free whenever a response arrives, so every arriving response
  // is clocked in there, even one that leaves by the bypass. This keeps the late grant out of the gate
  // enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    l1_clock_gate u_gate (
      .clk_i     (clk),
      .en_i      ((in_valid && write_ptr_q == PTR_W'(i)) || !rst_n),
      .test_en_i (scan_en),
      .clk_o     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entry[i] = data_q;
  end

endmodule
