// ============================================================================
// fec_tb_pkg.sv : testbench packet, payload and peeling functions
// ============================================================================

package fec_tb_pkg;

  // --------------------------------------------------------------------------
  // Packet descriptor
  // --------------------------------------------------------------------------

  localparam logic [2:0] FAULT_NONE       = 3'd0;
  localparam logic [2:0] FAULT_EARLY_EOP  = 3'd1;
  localparam logic [2:0] FAULT_EXTRA_SOP  = 3'd2;
  localparam logic [2:0] FAULT_STRAY_BEAT = 3'd3;
  localparam logic [2:0] FAULT_KIND       = 3'd4;
  localparam logic [2:0] FAULT_LENGTH     = 3'd5;

  localparam int HOW_FORWARDED = 0;
  localparam int HOW_RECOVERED = 1;
  localparam int HOW_EITHER    = 2;
  localparam int HOW_MAY       = 3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] group;
    logic [2:0]  slot;
    logic [2:0]  path;
    logic [6:0]  length;
    logic [3:0]  epoch;
    logic [2:0]  fault;
    logic [4:0]  fault_beat;
    logic [4:0]  stall_beat;
    logic [11:0] stall_cycles;
    logic [11:0] gap;
  } packet_t;

  // --------------------------------------------------------------------------
  // Test data functions
  // --------------------------------------------------------------------------

  function automatic logic [31:0] lowbias32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] packet_key(input logic [3:0] epoch, input logic [15:0] group,
                                             input logic [2:0] slot, input logic [2:0] path);
    return ({28'd0, epoch} << 28) ^ ({16'd0, group} << 12) ^ ({29'd0, slot} << 6) ^ ({29'd0, path} << 3);
  endfunction

  function automatic logic [1023:0] data_beat(input logic [31:0] key, input int beat);
    logic [1023:0] data;
    logic [31:0]   beat_term;
    beat_term = 32'(beat) << 24;
    for (int i = 0; i < 32; i++) begin
      data[32*i +: 32] = lowbias32(key ^ beat_term ^ (32'(i) * 32'h9e3779b9));
    end
    return data;
  endfunction

  function automatic logic [63:0] data_record(input logic [31:0] key);
    return {lowbias32(key ^ 32'h5bd1e995), lowbias32(key ^ 32'h1b873593)};
  endfunction

  // --------------------------------------------------------------------------
  // Code geometry
  // --------------------------------------------------------------------------

  function automatic int position(input int slot, input int path);
    return 8 * slot + path;
  endfunction

  function automatic int diagonal_of(input int slot, input int path);
    return (slot - path + 8) % 8;
  endfunction

  function automatic int diagonal_slot(input int diagonal, input int path);
    return (diagonal + path) % 8;
  endfunction

  function automatic logic [63:0] row_members(input int slot);
    return 64'hFF << (8 * slot);
  endfunction

  function automatic logic [63:0] diagonal_members(input int diagonal);
    logic [63:0] mask;
    mask = '0;
    for (int p = 0; p < 8; p++) begin
      mask[position(diagonal_slot(diagonal, p), p)] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [63:0] equation_members(input logic [1:0] kind, input int index);
    return (kind == 2'd1) ? row_members(index) : diagonal_members(index);
  endfunction

  function automatic logic [63:0] length_mask(input int length);
    if (length >= 64) begin
      return '1;
    end
    return (64'd1 << length) - 64'd1;
  endfunction

  function automatic int ones(input logic [63:0] mask);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(mask[i]);
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Parity payload and record
  // --------------------------------------------------------------------------

  function automatic logic [1023:0] parity_beat(input logic [1:0] kind, input logic [3:0] epoch,
                                                input logic [15:0] group, input int index,
                                                input int length, input int beat);
    logic [1023:0] data;
    logic [63:0]   members;
    data    = '0;
    members = equation_members(kind, index) & length_mask(length);
    for (int q = 0; q < 64; q++) begin
      if (members[q]) begin
        data ^= data_beat(packet_key(epoch, group, 3'(q / 8), 3'(q % 8)), beat);
      end
    end
    return data;
  endfunction

  function automatic logic [63:0] parity_record(input logic [1:0] kind, input logic [3:0] epoch,
                                                input logic [15:0] group, input int index,
                                                input int length);
    logic [63:0] record;
    logic [63:0] members;
    record  = '0;
    members = equation_members(kind, index) & length_mask(length);
    for (int q = 0; q < 64; q++) begin
      if (members[q]) begin
        record ^= data_record(packet_key(epoch, group, 3'(q / 8), 3'(q % 8)));
      end
    end
    return record;
  endfunction

  function automatic logic [1023:0] packet_beat(input packet_t packet, input int beat);
    int length;
    if (packet.kind == 2'd0) begin
      return data_beat(packet_key(packet.epoch, packet.group, packet.slot, packet.path), beat);
    end
    length = (packet.length == 0 || packet.length > 64) ? 64 : int'(packet.length);
    return parity_beat(packet.kind, packet.epoch, packet.group, int'(packet.slot), length, beat);
  endfunction

  function automatic logic [63:0] packet_record(input packet_t packet);
    int length;
    if (packet.kind == 2'd0) begin
      return data_record(packet_key(packet.epoch, packet.group, packet.slot, packet.path));
    end
    length = (packet.length == 0 || packet.length > 64) ? 64 : int'(packet.length);
    return parity_record(packet.kind, packet.epoch, packet.group, int'(packet.slot), length);
  endfunction

  // --------------------------------------------------------------------------
  // Peeling closure of one group
  // --------------------------------------------------------------------------

  // Positions at or beyond the length count as known, as the decoder treats them.
  function automatic logic [63:0] peel_closure(input int length, input logic [63:0] received,
                                               input logic [7:0] rows, input logic [7:0] diagonals);
    logic [63:0] known;
    logic [63:0] missing;
    bit          changed;
    known = received | ~length_mask(length);
    do begin
      changed = 0;
      for (int i = 0; i < 8; i++) begin
        if (rows[i]) begin
          missing = row_members(i) & ~known;
          if (ones(missing) == 1) begin
            known  |= missing;
            changed = 1;
          end
        end
        if (diagonals[i]) begin
          missing = diagonal_members(i) & ~known;
          if (ones(missing) == 1) begin
            known  |= missing;
            changed = 1;
          end
        end
      end
    end while (changed);
    return known & length_mask(length);
  endfunction

  function automatic logic [19:0] group_key(input logic [3:0] epoch, input logic [15:0] group);
    return {epoch, group};
  endfunction

  function automatic int delivery_key(input logic [3:0] epoch, input logic [15:0] group,
                                      input logic [2:0] slot, input logic [2:0] path);
    return int'({6'd0, epoch, group, slot, path});
  endfunction

endpackage
