// ============================================================================
// fec_lane_fifo.sv : lane FIFO with a combinational head
// ============================================================================

module fec_lane_fifo import fec_pkg::*; #(
  parameter int DEPTH      = 8,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [LANE_BITS-1:0] push_data,
  input  logic                 pop,
  output logic [LANE_BITS-1:0] head
);

  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;

  // Pointers carry no wrap bit because the command source tracks the fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  fec_lane_store #(
    .DEPTH (DEPTH)
  ) u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_en    (push),
    .write_index (write_pointer),
    .write_data  (push_data),
    .read_index   (read_pointer),
    .read_data    (head),
    .read_index_b (read_pointer),
    .read_data_b  ()
  );

endmodule
