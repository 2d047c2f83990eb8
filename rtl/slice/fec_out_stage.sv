// ============================================================================
// fec_out_stage.sv : output data stage drained by the ready pin
// ============================================================================

module fec_out_stage import fec_pkg::*; #(
  parameter int INDEX_BITS    = $clog2(STAGE_DEPTH),
  parameter int SELECT_COPIES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [LANE_BITS-1:0] push_data,
  input  logic                 ready,
  output logic [LANE_BITS-1:0] data_out
);

  localparam int COPY_BITS = LANE_BITS / SELECT_COPIES;

  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] next_index;
  logic                  not_empty;
  logic [LANE_BITS-1:0]  head_entry;
  logic [LANE_BITS-1:0]  next_entry;
  logic                  head_alone;
  logic                  next_written;
  logic [LANE_BITS-1:0]  next_word;
  logic                  head_write;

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
    .read_index    (read_index),
    .not_empty     (not_empty)
  );

  assign next_index = read_index + 1'b1;

  fec_lane_store #(
    .DEPTH (STAGE_DEPTH)
  ) u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_en     (push),
    .write_index  (write_pointer[INDEX_BITS-1:0]),
    .write_data   (push_data),
    .read_index   (read_index),
    .read_data    (head_entry),
    .read_index_b (next_index),
    .read_data_b  (next_entry)
  );

  // Head registers. Two registers take turns holding the word at the read
  // pointer, and a select register names the one on the port. The other
  // one loads the word behind the head in every cycle, the word written in
  // this cycle if it lands there, so a ready only flips the select. When
  // nothing lies behind the head, it loads the head's own word, so the last
  // word taken stays on the port while the stage is empty. With the stage
  // empty, a push writes the head's own entry, and the shown register takes
  // the pushed word. Neither register waits for the ready, which meets only
  // the select and the read pointer, and the port leaves through one select
  // behind registers. Copies of the select can split its load by lanes. A
  // push into a full stage would overwrite the head's entry; the top's
  // credit count never issues one.
  assign head_alone   = write_pointer[INDEX_BITS-1:0] == next_index;
  assign next_written = push && head_alone;
  assign next_word    = !head_alone ? next_entry :
                        push        ? push_data  :
                                      head_entry;
  assign head_write   = push && !not_empty;

  for (genvar g = 0; g < SELECT_COPIES; g++) begin : gen_head
    logic                  select_q;
    (* keep *) logic       toggle_select;
    (* keep *) logic       hold_select;
    logic [COPY_BITS-1:0] even_q;
    logic [COPY_BITS-1:0] odd_q;
    logic [COPY_BITS-1:0] group_next;
    logic [COPY_BITS-1:0] group_push;

    assign group_next = next_word[g*COPY_BITS +: COPY_BITS];
    assign group_push = push_data[g*COPY_BITS +: COPY_BITS];

    // As in the read pointer, the late ready selects between kept values
    assign toggle_select = rst_n & (select_q ^ not_empty);
    assign hold_select   = rst_n & select_q;

    always_ff @(posedge clk) begin
      select_q <= ready ? toggle_select : hold_select;
    end

    always_ff @(posedge clk) begin
      if (select_q) begin
        even_q <= group_next;
      end else if (head_write) begin
        even_q <= group_push;
      end
    end

    always_ff @(posedge clk) begin
      if (!select_q) begin
        odd_q <= group_next;
      end else if (head_write) begin
        odd_q <= group_push;
      end
    end

    assign data_out[g*COPY_BITS +: COPY_BITS] = select_q ? odd_q : even_q;
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================

  // The head register holds the entry at the read pointer whenever the
  // stage holds words, and no push lands in a full stage. Both hold from the
  // first reset on, since a run may start from random register values.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_head_follows : assert property (@(posedge clk) disable iff (!rst_n || scan_en || !reset_seen)
    not_empty |-> data_out == head_entry);
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || scan_en || !reset_seen)
    !(push && not_empty && write_pointer[INDEX_BITS-1:0] == read_index));

  // An empty stage keeps the word last shown
  a_empty_holds : assert property (@(posedge clk) disable iff (!rst_n || scan_en || !reset_seen)
    !not_empty && $past(rst_n) && !$past(scan_en) |-> $stable(data_out));
`endif

endmodule
