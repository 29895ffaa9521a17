// Return lanes

module read_lanes
  import engine_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,

  input  logic                                  read_valid,
  input  logic [LINKS-1:0]                      read_outputs,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]       bank_read_data,

  input  logic                                  sum_valid,
  input  logic [1:0]                            sum_lane,
  input  logic [2:0]                            sum_output,
  input  logic [LANES-1:0]                      sum_beat_valid,
  input  logic [LANES-1:0][BEAT_BITS-1:0]       sum_beat_data,

  output logic [LINKS-1:0]                      return_valid,
  output logic [LINKS-1:0][BEAT_BITS-1:0]       return_data,
  output logic                                  busy
);

  // Arm the checks once reset has been held for five cycles. Before that the
  // state is unknown, and the four registers between the reset pin and here
  // can hold a pulse of up to four cycles from their power-up state.
  bit [3:0] reset_cycles = 4'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd5) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 4'd5) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SOURCES = BANKS + LANES;

  // Follow each read from bank to bank
  logic [BANKS-1:0][LINKS-1:0] bank_outputs;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_outputs <= '0;
    end else begin
      bank_outputs[0] <= read_valid ? read_outputs : '0;
      bank_outputs[BANKS-1:1] <= bank_outputs[BANKS-2:0];
    end
  end

  // Hold each lane's sum output while the lane sends its beats
  logic [LANES-1:0][LINKS-1:0] sum_route;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_valid && sum_lane == 2'(lane)) begin
        sum_route[lane] <= LINKS'(1) << sum_output;
      end
    end
  end

  // Gather the sources of every return lane
  logic [SOURCES-1:0][LINKS-1:0]     source_outputs;
  logic [SOURCES-1:0][BEAT_BITS-1:0] source_data;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      source_outputs[k] = bank_outputs[k];
      source_data[k] = bank_read_data[k];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      source_outputs[BANKS+lane] = sum_beat_valid[lane] ? sum_route[lane] : '0;
      source_data[BANKS+lane] = sum_beat_data[lane];
    end
  end

  // Load the return registers, zero while idle because the spine ORs partitions together
  logic [LINKS-1:0]                 next_valid;
  logic [LINKS-1:0][BEAT_BITS-1:0]  next_data;

  always_comb begin
    next_valid = '0;
    next_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      next_valid = next_valid | source_outputs[s];
      for (int o = 0; o < LINKS; o++) begin
        next_data[o] = next_data[o] | ({BEAT_BITS{source_outputs[s][o]}} & source_data[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= next_data;
  end

  assign busy = read_valid | sum_valid | (|bank_outputs) | (|sum_beat_valid) | (|return_valid);

  // Check that a lane sends one sum at a time
  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum_check
    logic sum_start;

    assign sum_start = sum_valid && sum_lane == 2'(lane);

    sum_overlap: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      sum_start |-> !$past(sum_start, 1) && !$past(sum_start, 2) && !$past(sum_start, 3));
  end

  // Check that no two sources drive one return lane
  for (genvar a = 0; a < SOURCES; a++) begin : g_first
    for (genvar b = a + 1; b < SOURCES; b++) begin : g_second
      return_lane_shared: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
        (source_outputs[a] & source_outputs[b]) == '0);
    end
  end

endmodule
