// ============================================================================
// fec_out_stage.sv : output data stage drained by the ready pin
// ============================================================================

module fec_out_stage import fec_pkg::*; #(
  parameter int INDEX_BITS = $clog2(STAGE_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [LANE_BITS-1:0] push_data,
  input  logic                 ready,
  output logic [LANE_BITS-1:0] data_out
);

  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS-1:0] read_index;

  // Write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Read side
  fec_stage_pointer u_read_pointer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (ready),
    .write_pointer (write_pointer),
    .read_index    (read_index)
  );

  fec_lane_store #(
    .DEPTH (STAGE_DEPTH)
  ) u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_en    (push),
    .write_index (write_pointer[INDEX_BITS-1:0]),
    .write_data  (push_data),
    .read_index  (read_index),
    .read_data   (data_out)
  );

endmodule
