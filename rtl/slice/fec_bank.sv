// ============================================================================
// fec_bank.sv : accumulator bank with read-XOR-write pipeline
// ============================================================================

module fec_bank import fec_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           cmd_op,
  input  logic [ADDR_BITS-1:0] cmd_addr,
  input  logic                 cmd_src,
  input  logic [LANE_BITS-1:0] fifo_word,
  input  logic [LANE_BITS-1:0] partner_word,
  output logic [LANE_BITS-1:0] result,
  output logic                 read_done
);

  localparam int HALF_BITS = LANE_BITS / 2;

  // ==========================================================================
  // Operation pipeline B0 to B3
  // ==========================================================================

  logic [1:0]           b0_op;
  logic [1:0]           b1_op;
  logic [1:0]           b2_op;
  logic [1:0]           b3_op;
  logic [ADDR_BITS-1:0] b0_addr;
  logic [ADDR_BITS-1:0] b1_addr;
  logic [ADDR_BITS-1:0] b2_addr;
  logic [ADDR_BITS-1:0] b3_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_op <= OP_NOP;
      b1_op <= OP_NOP;
      b2_op <= OP_NOP;
      b3_op <= OP_NOP;
    end else begin
      b0_op <= cmd_op;
      b1_op <= b0_op;
      b2_op <= b1_op;
      b3_op <= b2_op;
    end
  end

  always_ff @(posedge clk) begin
    b0_addr <= cmd_addr;
    b1_addr <= b0_addr;
    b2_addr <= b1_addr;
    b3_addr <= b2_addr;
  end

  // READ and XOR read the word, XOR and WRITE write it
  logic cmd_writes;
  logic b0_reads;
  logic b0_writes;
  logic b1_reads;
  logic b1_writes;
  logic b2_reads;
  logic b2_writes;
  logic b2_busy;
  logic b3_writes;

  assign cmd_writes = cmd_op[1];
  assign b0_reads   = b0_op == OP_READ || b0_op == OP_XOR;
  assign b0_writes  = b0_op[1];
  assign b1_reads   = b1_op == OP_READ || b1_op == OP_XOR;
  assign b1_writes  = b1_op[1];
  assign b2_reads   = b2_op == OP_READ || b2_op == OP_XOR;
  assign b2_writes  = b2_op[1];
  assign b2_busy    = b2_op != OP_NOP;
  assign b3_writes  = b3_op[1];
  assign read_done  = b3_op == OP_READ;

  // ==========================================================================
  // Operand, carried beside the operation
  // ==========================================================================

  logic                 b0_operand_clk;
  logic                 b1_operand_clk;
  logic                 b2_operand_clk;
  logic [LANE_BITS-1:0] b0_operand;
  logic [LANE_BITS-1:0] b1_operand;
  logic [LANE_BITS-1:0] b2_operand;

  fec_icg u_b0_operand_icg (
    .clk     (clk),
    .en      (cmd_writes),
    .test_en (scan_en),
    .gclk    (b0_operand_clk)
  );

  fec_icg u_b1_operand_icg (
    .clk     (clk),
    .en      (b0_writes),
    .test_en (scan_en),
    .gclk    (b1_operand_clk)
  );

  fec_icg u_b2_operand_icg (
    .clk     (clk),
    .en      (b1_writes),
    .test_en (scan_en),
    .gclk    (b2_operand_clk)
  );

  always_ff @(posedge b0_operand_clk) begin
    b0_operand <= (cmd_src == SRC_PARTNER) ? partner_word : fifo_word;
  end

  always_ff @(posedge b1_operand_clk) begin
    b1_operand <= b0_operand;
  end

  always_ff @(posedge b2_operand_clk) begin
    b2_operand <= b1_operand;
  end

  // ==========================================================================
  // Macros, read in B0 and written in B3
  // ==========================================================================

  logic                 sram_ce;
  logic [ADDR_BITS-1:0] sram_addr;
  logic [LANE_BITS-1:0] sram_rdata;

  logic                 sram_clk;

  assign sram_ce   = b0_reads || b3_writes;
  assign sram_addr = b3_writes ? b3_addr : b0_addr;

  // The macros draw their clock energy on every edge, enabled or not, so
  // their clock stops in the cycles that neither read nor write.
  fec_icg u_sram_icg (
    .clk     (clk),
    .en      (sram_ce),
    .test_en (scan_en),
    .gclk    (sram_clk)
  );

  fec_sram_256x128 u_sram_low (
    .clk   (sram_clk),
    .ce    (sram_ce),
    .we    (b3_writes),
    .addr  (sram_addr),
    .wdata (result[HALF_BITS-1:0]),
    .rdata (sram_rdata[HALF_BITS-1:0])
  );

  fec_sram_256x128 u_sram_high (
    .clk   (sram_clk),
    .ce    (sram_ce),
    .we    (b3_writes),
    .addr  (sram_addr),
    .wdata (result[LANE_BITS-1:HALF_BITS]),
    .rdata (sram_rdata[LANE_BITS-1:HALF_BITS])
  );

  // Read data register in B1
  logic                 read_data_clk;
  logic [LANE_BITS-1:0] read_data;

  fec_icg u_read_data_icg (
    .clk     (clk),
    .en      (b1_reads),
    .test_en (scan_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= sram_rdata;
  end

  // ==========================================================================
  // Bypass and XOR in B2
  // ==========================================================================

  logic [LANE_BITS-1:0] current_word;
  logic [LANE_BITS-1:0] result_next;
  logic                 result_clk;

  fec_bypass u_bypass (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (b3_writes),
    .write_addr  (b3_addr),
    .write_data  (result),
    .lookup_addr (b2_addr),
    .memory_data (read_data),
    .lookup_data (current_word)
  );

  assign result_next = (current_word & {LANE_BITS{b2_reads}}) ^ (b2_operand & {LANE_BITS{b2_writes}});

  fec_icg u_result_icg (
    .clk     (clk),
    .en      (b2_busy),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
