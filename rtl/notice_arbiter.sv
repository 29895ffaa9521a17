// Notice arbiter

module notice_arbiter
  import engine_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,

  input  logic [LANES-1:0]                    lane_notice_valid,
  input  logic [LANES-1:0][COUNTER_BITS-1:0]  lane_notice_counter,
  input  logic [LANES-1:0][2:0]               lane_notice_output,
  output logic [LANES-1:0]                    lane_notice_accept,
  output logic [LANES-1:0]                    lane_notice_refuse,

  input  logic                                notice_accept,
  input  logic                                notice_refuse,
  output logic                                notice_valid,
  output logic [1:0]                          notice_lane,
  output logic [COUNTER_BITS-1:0]             notice_counter,
  output logic [2:0]                          notice_output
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

  // Route the answer to the lane that offered the notice
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_notice_accept[lane] = notice_valid && notice_accept && notice_lane == 2'(lane);
      lane_notice_refuse[lane] = notice_valid && notice_refuse && notice_lane == 2'(lane);
    end
  end

  // Pick the next offering lane after the last one taken
  logic [1:0]              last_lane;
  logic [LANES-1:0]        after_last;
  logic [LANES-1:0]        candidates;
  logic                    pick_valid;
  logic [1:0]              pick_lane;
  logic [COUNTER_BITS-1:0] pick_counter;
  logic [2:0]              pick_output;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      after_last[lane] = 2'(lane) > last_lane;
    end
    candidates = (|(lane_notice_valid & after_last)) ? lane_notice_valid & after_last : lane_notice_valid;
    pick_valid = |candidates;
    pick_lane = '0;
    pick_counter = '0;
    pick_output = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidates[lane]) begin
        pick_lane = 2'(lane);
        pick_counter = lane_notice_counter[lane];
        pick_output = lane_notice_output[lane];
      end
    end
  end

  // Hold a notice until it is answered, then leave the port low for one cycle
  // so that the spine can tell one notice from the next.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      notice_valid <= 1'b0;
      notice_lane <= '0;
      notice_counter <= '0;
      notice_output <= '0;
      last_lane <= '0;
    end else if (notice_valid) begin
      if (notice_accept || notice_refuse) begin
        notice_valid <= 1'b0;
      end
    end else if (pick_valid) begin
      notice_valid <= 1'b1;
      notice_lane <= pick_lane;
      notice_counter <= pick_counter;
      notice_output <= pick_output;
      last_lane <= pick_lane;
    end
  end

  // Check the answers
  answer_without_notice: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    (notice_accept || notice_refuse) |-> notice_valid);

  answer_both: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    !(notice_accept && notice_refuse));

endmodule
