// ============================================================================
// fec_stage_pointer.sv : output stage read pointer beside the ready pin
// ============================================================================

module fec_stage_pointer import fec_pkg::*; #(
  parameter int INDEX_BITS = $clog2(STAGE_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready,
  input  logic [INDEX_BITS:0]   write_pointer,
  output logic [INDEX_BITS-1:0] read_index,
  output logic                  not_empty
);

  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] advanced_pointer;

  // Ready arrives late and only selects between two settled values. The
  // reset goes into both values and both are kept, so that synthesis does
  // not fold the ready into the increment as an enable.
  (* keep *) logic [POINTER_BITS-1:0] advance_value;
  (* keep *) logic [POINTER_BITS-1:0] hold_value;

  assign not_empty        = write_pointer != read_pointer;
  assign advanced_pointer = not_empty ? read_pointer + 1'b1 : read_pointer;
  assign advance_value    = rst_n ? advanced_pointer : '0;
  assign hold_value       = rst_n ? read_pointer : '0;

  always_ff @(posedge clk) begin
    read_pointer <= ready ? advance_value : hold_value;
  end

  assign read_index = read_pointer[INDEX_BITS-1:0];

endmodule
