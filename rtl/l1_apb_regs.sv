// APB slave for REGION_SIZE and MAPPING, which live in the clk domain. The pclk side answers errors by
// itself and reaches the registers through a four-phase handshake (req out, ack back, each through
// l1_sync), holding address, data and direction in its own registers while req is high. After each of
// its resets the clk side reports itself down and serves nothing until the pclk side has echoed that
// down state back with req low, so every access that the pclk side ends with an error is one that the
// clk side never applied.
module l1_apb_regs (
  // pclk side
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  cfg_region_size,
  output logic        cfg_mapping_en
);

  localparam logic [11:0] REGION_SIZE_ADDR = 12'h000;
  localparam logic [11:0] MAPPING_ADDR     = 12'h004;
  localparam logic [3:0]  REGION_SIZE_MAX  = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_ACK_LOW
  } state_e;

  // crossing signals
  logic       req_q;
  logic       ack_q;
  logic       armed_q;
  logic       req_sync;
  logic       ack_sync;
  logic       up_sync;
  logic       up_echo_q;
  logic       echo_sync;
  logic       hold_mapping_q;
  logic       hold_write_q;
  logic [3:0] hold_wdata_q;
  logic [3:0] rdata_q;

  // pclk side: decode
  state_e     state_q;
  logic       pready_q;
  logic       pslverr_q;
  logic [3:0] prdata_q;
  logic       address_ok;
  logic       value_ok;
  logic       access_ok;
  logic       taking;

  l1_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  l1_sync u_up_sync (
    .clk (pclk),
    .d   (armed_q),
    .q   (up_sync)
  );

  assign address_ok = apb_paddr == REGION_SIZE_ADDR || apb_paddr == MAPPING_ADDR;
  assign value_ok   = !(apb_pwrite && apb_paddr == REGION_SIZE_ADDR && apb_pwdata[3:0] > REGION_SIZE_MAX);
  assign access_ok  = address_ok && value_ok && up_sync;

  // pclk side: handshake
  // An access is taken whenever psel is high outside its own pready cycle. Errors are answered at once,
  // also while the previous handshake closes. A valid access that arrives then is held by the master
  // until IDLE.
  assign taking = apb_psel && !pready_q;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state_q   <= WAIT_ACK_LOW;
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (taking && !access_ok) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (taking && ack_sync) begin
            // An ack launched before a pclk reset can still be on its way, so let it pass first.
            state_q <= WAIT_ACK_LOW;
          end else if (taking) begin
            req_q   <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!up_sync) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            req_q     <= 1'b0;
            state_q   <= WAIT_ACK_LOW;
          end else if (ack_sync) begin
            pready_q <= 1'b1;
            req_q    <= 1'b0;
            state_q  <= WAIT_ACK_LOW;
          end
        end
        default: begin
          if (taking && !access_ok) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The clk side's up state, echoed back through its own synchroniser
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      up_echo_q <= 1'b0;
    end else begin
      up_echo_q <= up_sync;
    end
  end

  // held access, stable while req is high
  always_ff @(posedge pclk) begin
    if (state_q == IDLE && taking && access_ok && !ack_sync) begin
      hold_mapping_q <= apb_paddr == MAPPING_ADDR;
      hold_write_q   <= apb_pwrite;
      hold_wdata_q   <= apb_pwdata[3:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (state_q == WAIT_ACK) begin
      prdata_q <= (ack_sync && up_sync) ? rdata_q : '0;
    end else begin
      prdata_q <= '0;
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = {28'd0, prdata_q};

  // clk side
  logic [3:0] region_size_q;
  logic       mapping_en_q;

  l1_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  l1_sync u_echo_sync (
    .clk (clk),
    .d   (up_echo_q),
    .q   (echo_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      ack_q         <= 1'b0;
      region_size_q <= '0;
      mapping_en_q  <= 1'b0;
    end else begin
      if (!req_sync) begin
        ack_q <= 1'b0;
        if (!echo_sync) begin
          armed_q <= 1'b1;
        end
      end else if (armed_q && !ack_q) begin
        ack_q <= 1'b1;
        if (hold_write_q && hold_mapping_q) begin
          mapping_en_q <= hold_wdata_q[0];
        end
        if (hold_write_q && !hold_mapping_q) begin
          region_size_q <= hold_wdata_q;
        end
      end
    end
  end

  // read data, held until the next access; 0 for a write
  always_ff @(posedge clk) begin
    if (req_sync && armed_q && !ack_q) begin
      if (hold_write_q) begin
        rdata_q <= '0;
      end else if (hold_mapping_q) begin
        rdata_q <= {3'd0, mapping_en_q};
      end else begin
        rdata_q <= region_size_q;
      end
    end
  end

  assign cfg_region_size = region_size_q;
  assign cfg_mapping_en  = mapping_en_q;

endmodule
