// ============================================================================
// fec_bypass.sv : six-entry write bypass of one bank
// ============================================================================

module fec_bypass import fec_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [LANE_BITS-1:0] write_data,
  input  logic [ADDR_BITS-1:0] lookup_addr,
  input  logic [LANE_BITS-1:0] memory_data,
  output logic [LANE_BITS-1:0] lookup_data
);

  logic                 entry_valid [BYPASS_DEPTH];
  logic [ADDR_BITS-1:0] entry_addr  [BYPASS_DEPTH];
  logic [LANE_BITS-1:0] entry_data  [BYPASS_DEPTH];

  // Entry 0 is the bank's result register while it is being written
  assign entry_valid[0] = write_valid;
  assign entry_addr[0]  = write_addr;
  assign entry_data[0]  = write_data;

  // Older entries, one cycle apart
  for (genvar i = 1; i < BYPASS_DEPTH; i++) begin : gen_entry
    logic                 valid;
    logic [ADDR_BITS-1:0] addr;
    logic [LANE_BITS-1:0] data;
    logic                 data_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= entry_valid[i-1];
      end
    end

    always_ff @(posedge clk) begin
      addr <= entry_addr[i-1];
    end

    fec_icg u_icg (
      .clk     (clk),
      .en      (entry_valid[i-1]),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= entry_data[i-1];
    end

    assign entry_valid[i] = valid;
    assign entry_addr[i]  = addr;
    assign entry_data[i]  = data;
  end

  // Compare and newest-match select
  logic [BYPASS_DEPTH-1:0] match;
  logic [BYPASS_DEPTH-1:0] hit;
  logic                    newer_match;
  logic                    miss;

  always_comb begin
    for (int i = 0; i < BYPASS_DEPTH; i++) begin
      match[i] = entry_valid[i] && (entry_addr[i] == lookup_addr);
    end
  end

  always_comb begin
    newer_match = 1'b0;
    for (int i = 0; i < BYPASS_DEPTH; i++) begin
      hit[i]      = match[i] && !newer_match;
      newer_match = newer_match || match[i];
    end
  end

  assign miss = match == '0;

  always_comb begin
    lookup_data = memory_data & {LANE_BITS{miss}};
    for (int i = 0; i < BYPASS_DEPTH; i++) begin
      lookup_data = lookup_data | (entry_data[i] & {LANE_BITS{hit[i]}});
    end
  end

endmodule
