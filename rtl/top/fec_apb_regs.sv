// ============================================================================
// fec_apb_regs.sv : APB register file
// ============================================================================

module fec_apb_regs (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]   pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]   prdata,
  output logic          pslverr,

  output logic [23:0]   enc_timeout_reg,
  output logic [23:0]   dec_timeout_reg,
  output logic          freeze,
  output logic          flush_request,
  output logic          clear_request,
  input  logic          clear_busy,

  input  logic [319:0]  snapshot_counters,
  input  logic [3:0]    status_enc_epoch,
  input  logic          status_configured,
  input  logic [3:0]    status_dec_epoch,
  input  logic          status_dec_epoch_valid
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_ENC_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_DEC_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_COUNTER_LO  = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_HI  = 12'h034;

  localparam logic [23:0] ENC_TIMEOUT_RESET = 24'h00_1000;
  localparam logic [23:0] DEC_TIMEOUT_RESET = 24'h01_0000;

  logic        write_access;
  logic        counter_hit;
  logic        mapped;
  logic [31:0] read_data;

  assign write_access  = psel & penable & pwrite;
  assign counter_hit   = (paddr >= ADDR_COUNTER_LO) & (paddr <= ADDR_COUNTER_HI) & (paddr[1:0] == 2'b00);
  assign mapped        = (paddr == ADDR_CTRL) | (paddr == ADDR_ENC_TIMEOUT) | (paddr == ADDR_DEC_TIMEOUT)
                       | (paddr == ADDR_STATUS) | counter_hit;

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze          <= 1'b0;
      flush_request   <= 1'b0;
      clear_request   <= 1'b0;
      enc_timeout_reg <= ENC_TIMEOUT_RESET;
      dec_timeout_reg <= DEC_TIMEOUT_RESET;
    end else begin
      flush_request <= 1'b0;
      clear_request <= 1'b0;
      if (write_access) begin
        case (paddr)
          ADDR_CTRL: begin
            flush_request <= pwdata[0];
            freeze        <= pwdata[1];
            clear_request <= pwdata[2];
          end
          ADDR_ENC_TIMEOUT: begin
            enc_timeout_reg <= pwdata[23:0];
          end
          ADDR_DEC_TIMEOUT: begin
            dec_timeout_reg <= pwdata[23:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Read data and error
  // ==========================================================================

  always_comb begin
    read_data = '0;
    case (paddr)
      ADDR_CTRL:        read_data = {30'd0, freeze, 1'b0};
      ADDR_ENC_TIMEOUT: read_data = {8'd0, enc_timeout_reg};
      ADDR_DEC_TIMEOUT: read_data = {8'd0, dec_timeout_reg};
      ADDR_STATUS:      read_data = {19'd0, status_dec_epoch_valid, status_dec_epoch,
                                     2'd0, clear_request | clear_busy, status_configured,
                                     status_enc_epoch};
      default: begin
        for (int i = 0; i < 10; i++) begin
          if (paddr == ADDR_COUNTER_LO + 12'(4 * i)) begin
            read_data = snapshot_counters[32*i +: 32];
          end
        end
      end
    endcase
  end

  // Read data and error are registered in every selected cycle, so that an
  // access phase held by reset still returns current values when it ends.
  always_ff @(posedge clk) begin
    if (psel) begin
      prdata  <= read_data;
      pslverr <= ~mapped;
    end else begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end
  end

endmodule
