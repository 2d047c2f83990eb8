// ============================================================================
// fec_lane_store.sv : gated register file of 256-bit lane words, two reads
// ============================================================================

module fec_lane_store import fec_pkg::*; #(
  parameter int DEPTH      = 8,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write_en,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [LANE_BITS-1:0]  write_data,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [LANE_BITS-1:0]  read_data,
  input  logic [INDEX_BITS-1:0] read_index_b,
  output logic [LANE_BITS-1:0]  read_data_b
);

  logic [LANE_BITS-1:0] entry [DEPTH];

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                 entry_en;
    logic                 entry_clk;
    logic [LANE_BITS-1:0] word;

    assign entry_en = write_en && (write_index == INDEX_BITS'(i));

    fec_icg u_icg (
      .clk     (clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  // Read selects
  assign read_data   = entry[read_index];
  assign read_data_b = entry[read_index_b];

endmodule
