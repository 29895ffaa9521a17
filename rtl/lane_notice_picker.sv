// Next ready row to offer

module lane_notice_picker
  import engine_pkg::*;
(
  input  logic [(1 << COUNTER_BITS)-1:0] ready,
  input  logic                           notice_valid,
  input  logic [COUNTER_BITS-1:0]        notice_counter,
  output logic                           found,
  output logic [COUNTER_BITS-1:0]        row
);

  localparam int ROWS = 1 << COUNTER_BITS;

  // Find the lowest set bit through a binary tree, to keep the depth at log2 of the rows
  function automatic logic [COUNTER_BITS:0] lowest_set(input logic [ROWS-1:0] vector);
    logic                    node_valid [1:2*ROWS-1];
    logic [COUNTER_BITS-1:0] node_index [1:2*ROWS-1];
    for (int r = 0; r < ROWS; r++) begin
      node_valid[ROWS + r] = vector[r];
      node_index[ROWS + r] = COUNTER_BITS'(r);
    end
    for (int n = ROWS - 1; n >= 1; n--) begin
      node_valid[n] = node_valid[2*n] | node_valid[2*n+1];
      node_index[n] = node_valid[2*n] ? node_index[2*n] : node_index[2*n+1];
    end
    return {node_valid[1], node_index[1]};
  endfunction

  // Leave out the row on offer, and start after it
  logic [ROWS-1:0]         eligible;
  logic [ROWS-1:0]         above;
  logic                    upper_found;
  logic [COUNTER_BITS-1:0] upper_row;
  logic                    any_found;
  logic [COUNTER_BITS-1:0] any_row;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      eligible[r] = ready[r] && !(notice_valid && notice_counter == COUNTER_BITS'(r));
      above[r] = COUNTER_BITS'(r) > notice_counter;
    end
  end

  assign {upper_found, upper_row} = lowest_set(eligible & above);
  assign {any_found, any_row} = lowest_set(eligible);

  assign found = any_found;
  assign row = upper_found ? upper_row : any_row;

endmodule
