// ============================================================================
// fec_dec_timeout.sv : decoder idle timeout of open equations
// ============================================================================

module fec_dec_timeout
  import fec_pkg::*;
  import fec_dec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [23:0]                   dec_timeout,

  // Tracker fields
  input  ctx_state_t [CONTEXTS-1:0]     state,
  input  logic [CONTEXTS-1:0]           parity_seen,
  input  logic [CONTEXTS-1:0]           target,
  input  logic [CONTEXTS-1:0]           lock,
  input  logic [CONTEXTS-1:0][2:0]      age,
  input  logic [CONTEXTS-1:0]           miss_any,
  input  logic [CONTEXTS-1:0]           stream_busy,
  input  logic                          age_clear,

  output logic                          tick,

  // Tracker write token
  input  logic [QUIET_BITS-1:0]         quiet,
  output logic                          request,
  input  logic                          grant,
  output tracker_write_t                write,
  output logic                          count_unrecovered
);

  // ==========================================================================
  // Prescaler
  // ==========================================================================

  // Four ticks a timeout period, at least one a cycle
  logic [21:0] period;
  logic [21:0] prescale_q;

  assign period = (dec_timeout[23:2] == '0) ? 22'd1 : dec_timeout[23:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      tick       <= 1'b0;
    end else if (dec_timeout == '0) begin
      prescale_q <= '0;
      tick       <= 1'b0;
    end else if (prescale_q >= period - 22'd1) begin
      prescale_q <= '0;
      tick       <= 1'b1;
    end else begin
      prescale_q <= prescale_q + 22'd1;
      tick       <= 1'b0;
    end
  end

  // ==========================================================================
  // Expired entries
  // ==========================================================================

  logic [CONTEXTS-1:0] expire_q;
  logic [CONTEXTS-1:0] lost_q;
  logic                clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expire_q <= '0;
      clear_q  <= 1'b0;
    end else begin
      clear_q <= age_clear;
      for (int i = 0; i < CONTEXTS; i++) begin
        expire_q[i] <= !target[i] && !lock[i] && !stream_busy[i]
                    && (((state[i] == ST_OPEN) && (age[i] >= 3'd4))
                     || ((state[i] == ST_DEAD) && (age[i] == 3'd7)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      lost_q[i] <= (state[i] == ST_OPEN) && parity_seen[i] && miss_any[i];
    end
  end

  // ==========================================================================
  // One entry a grant
  // ==========================================================================

  logic [CTX_BITS-1:0] pick;

  assign pick    = lowest_index(expire_q);
  assign request = (expire_q != '0) && (quiet >= QUIET_BITS'(2)) && !clear_q && !age_clear;

  always_comb begin
    write = '0;
    write.first.valid     = 1'b1;
    write.first.index     = pick;
    write.first.set_state = 1'b1;
    write.first.state     = (state[pick] == ST_OPEN) ? ST_DEAD : ST_EMPTY;
  end

  assign count_unrecovered = grant && lost_q[pick];

endmodule
