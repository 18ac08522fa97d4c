// Remote response buffer. It holds the remote responses that could not go straight to their core, one entry per
// credit, so it never overflows. Each core takes its oldest entry. Age is kept per core as a matrix, in which row
// i marks the valid entries of the same core that were written before entry i.
module l1_remote_rsp_buffer
  import l1_pkg::*;
#(
  parameter int ENTRIES = REMOTE_CREDITS
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       write_valid,
  input  logic [2:0]                                 write_core,
  input  logic [CORE_ID_W-1:0]                       write_id,
  input  logic [31:0]                                write_rdata,
  input  logic [CORES_PER_TILE-1:0]                  dequeue,
  output logic [CORES_PER_TILE-1:0]                  waiting,
  output logic [CORES_PER_TILE-1:0][CORE_ID_W-1:0]   oldest_id,
  output logic [CORES_PER_TILE-1:0][31:0]            oldest_rdata
);

  logic [ENTRIES-1:0] valid_q;
  logic [CORES_PER_TILE-1:0] waiting_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] older_q;
  logic [ENTRIES-1:0][2:0] core_q;
  logic [ENTRIES-1:0][CORE_ID_W-1:0] id_q;
  logic [ENTRIES-1:0][31:0] rdata_q;

  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] same_core;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] slot;
  logic written;
  logic [CORES_PER_TILE-1:0] waiting_next;
  logic [ENTRIES-1:0][CORES_PER_TILE-1:0] owner;

  // oldest entry of each core
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = valid_q[i] & !(|(older_q[i] & valid_q));
      for (int c = 0; c < CORES_PER_TILE; c++) begin
        owner[i][c] = valid_q[i] & (core_q[i] == 3'(c));
      end
      leaving[i] = oldest[i] & dequeue[core_q[i]];
    end
  end

  always_comb begin
    oldest_id = '0;
    oldest_rdata = '0;
    for (int c = 0; c < CORES_PER_TILE; c++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        oldest_id[c] = oldest_id[c] | ({CORE_ID_W{owner[i][c] & oldest[i]}} & id_q[i]);
        oldest_rdata[c] = oldest_rdata[c] | ({32{owner[i][c] & oldest[i]}} & rdata_q[i]);
      end
    end
  end

  // lowest free entry
  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      slot[i] = write_valid & !valid_q[i] & !found;
      found = found | !valid_q[i];
    end
  end

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      same_core[j] = valid_q[j] & (core_q[j] == write_core);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~leaving) | slot;
    end
  end

  // The per-core waiting bit has a register of its own, loaded with what the entries hold after this edge,
  // because it feeds all 16 bank arbiters and those paths should start at one flip-flop per core. It is formed
  // from the entries that stay and the one that is written, so the late dequeue and write enter last.
  assign written = write_valid & !(&valid_q);

  always_comb begin
    for (int c = 0; c < CORES_PER_TILE; c++) begin
      logic staying;
      staying = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        staying = staying | (owner[i][c] & !(oldest[i] & dequeue[c]));
      end
      waiting_next[c] = staying | (written & (write_core == 3'(c)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= waiting_next;
    end
  end

  assign waiting = waiting_q;

  // A new entry is younger than every entry present, and its column is cleared, because a bit left there by the
  // entry's previous occupant would make the newcomer look older than the entries that outlived it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (slot[i]) begin
          older_q[i][j] <= same_core[j];
        end else if (slot[j]) begin
          older_q[i][j] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [2:0] entry_core_q;
    logic [CORE_ID_W-1:0] entry_id_q;
    logic [31:0] entry_rdata_q;

    l1_clock_gate u_entry_gate (
      .clk_i(clk),
      .en_i(slot[i] | !rst_n),
      .test_en_i(scan_en),
      .clk_o(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_core_q <= write_core;
      entry_id_q <= write_id;
      entry_rdata_q <= write_rdata;
    end

    assign core_q[i] = entry_core_q;
    assign id_q[i] = entry_id_q;
    assign rdata_q[i] = entry_rdata_q;
  end

endmodule
