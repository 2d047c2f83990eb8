// ============================================================================
// kit_cells.sv : simulation models of instantiated kit cells
// ============================================================================

// verilator lint_off DECLFILENAME
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Enable latch, transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
// verilator lint_on DECLFILENAME
