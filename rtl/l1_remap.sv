// Address remapper: word address to tile, bank and row
module l1_remap (
  input  logic [3:0]  region_size,
  input  logic        mapping_en,
  input  logic [16:2] word_addr,
  output logic [2:0]  tile,
  output logic [3:0]  bank,
  output logic [7:0]  row
);

  logic [3:0] size;
  logic [10:0] block;
  logic [10:0] shifted;
  logic [7:0] row_mask;
  logic sequential;

  // sizes above 8 act as 8
  assign size = (region_size > 4'd8) ? 4'd8 : region_size;

  // offset[16:6] above the bank bits
  assign block = word_addr[16:6];
  assign shifted = block >> size;
  assign row_mask = ~(8'hff << size);
  assign sequential = mapping_en & (shifted[10:3] == 8'h00);

  assign bank = word_addr[5:2];

  always_comb begin
    if (sequential) begin
      tile = shifted[2:0];
      row = block[7:0] & row_mask;
    end else begin
      tile = word_addr[8:6];
      row = word_addr[16:9];
    end
  end

endmodule
