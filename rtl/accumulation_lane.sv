// Accumulation lane

module accumulation_lane
  import engine_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_mode,
  input  logic [1:0]                   partition_id,

  // Contributions
  input  logic [LINKS-1:0]             bcast_valid,
  input  logic [LINKS*BEAT_BITS-1:0]   bcast_data,
  input  logic [LINKS-1:0]             bcast_accum,
  input  logic [LINKS*6-1:0]           bcast_expected,
  input  logic [LINKS*3-1:0]           bcast_output,

  // Sum read
  input  logic                         sum_valid,
  input  logic [COUNTER_BITS-1:0]      sum_counter,
  output logic                         sum_beat_valid,
  output logic [BEAT_BITS-1:0]         sum_beat_data,

  // Credits
  output logic [LINKS-1:0]             lane_done,

  // Notices
  output logic                         notice_valid,
  output logic [COUNTER_BITS-1:0]      notice_counter,
  output logic [2:0]                   notice_output,
  input  logic                         notice_accept,
  input  logic                         notice_refuse,
  output logic                         overrun,
  output logic                         busy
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

  localparam int ROWS = 1 << COUNTER_BITS;

  // Gate the lane clock by its own work
  logic lane_clk;
  logic lane_active;
  logic arriving;

  assign lane_active = core_reset | busy | arriving | sum_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_active),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk)
  );

  // Input slots
  logic                    pick_valid;
  logic [2:0]              pick_link;
  logic [COUNTER_BITS-1:0] pick_counter;
  logic                    stage1_valid;
  logic [2:0]              stage1_link;
  logic [COUNTER_BITS-1:0] stage1_counter;
  logic [31:0]             issued_x;
  logic [31:0]             issued_y;
  logic [31:0]             issued_z;
  logic [5:0]              issued_expected;
  logic [2:0]              issued_output;
  logic [3:0]              issued_tree;
  logic                    input_busy;

  lane_input_queue #(.LANE(LANE)) u_input (
    .clk             (lane_clk),
    .core_reset      (core_reset),
    .partition_id    (partition_id),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .bcast_accum     (bcast_accum),
    .bcast_expected  (bcast_expected),
    .bcast_output    (bcast_output),
    .hold            (sum_valid),
    .pick_valid      (pick_valid),
    .pick_link       (pick_link),
    .pick_counter    (pick_counter),
    .issued_valid    (stage1_valid),
    .issued_link     (stage1_link),
    .issued_x        (issued_x),
    .issued_y        (issued_y),
    .issued_z        (issued_z),
    .issued_expected (issued_expected),
    .issued_output   (issued_output),
    .issued_tree     (issued_tree),
    .arriving        (arriving),
    .busy            (input_busy)
  );

  // Counter memories: x and y, then z, count and tree
  logic                    read_enable;
  logic [COUNTER_BITS-1:0] read_address;
  logic [63:0]             xy_read_data;
  logic [63:0]             zc_read_data;
  logic                    stage2_valid;
  logic [COUNTER_BITS-1:0] stage2_counter;
  logic [63:0]             stage2_xy;
  logic [37:0]             stage2_zc;
  logic [3:0]              stage2_tree;

  // A sum read takes the read port, and the update waits a cycle
  assign read_enable = sum_valid | pick_valid;
  assign read_address = sum_valid ? sum_counter : pick_counter;

  counter_ram u_xy_ram (
    .clk           (lane_clk),
    .write_enable  (stage2_valid),
    .write_address (stage2_counter),
    .write_data    (stage2_xy),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (xy_read_data)
  );

  counter_ram u_zc_ram (
    .clk           (lane_clk),
    .write_enable  (stage2_valid),
    .write_address (stage2_counter),
    .write_data    ({22'b0, stage2_tree, stage2_zc}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (zc_read_data)
  );

  // Row flags
  logic [ROWS-1:0] live;
  logic [ROWS-1:0] ready;
  logic [ROWS-1:0] queued;
  logic [2:0]      row_output [ROWS];

  // Read the picked row's flags along with the memories, so that the add
  // stage starts from registers. The add stage's own update is forwarded. An
  // acceptance leaves the row held, and a sum read never meets a pick.
  logic                    added;
  logic                    complete;
  logic                    pick_live;
  logic                    pick_held;
  logic                    pick_writing;
  logic                    pick_written;
  logic                    stage1_live;
  logic                    stage1_held;
  logic                    stage1_writing;
  logic                    stage1_written;

  assign pick_live = live[pick_counter] | (added && stage1_counter == pick_counter);
  assign pick_held = ready[pick_counter] | queued[pick_counter] | (complete && stage1_counter == pick_counter);

  // Choose the bypass a cycle early: the row now in the add stage is the one
  // being written next cycle, and the row being written now was written last cycle
  assign pick_writing = added && stage1_counter == pick_counter;
  assign pick_written = stage2_valid && stage2_counter == pick_counter;

  // Hold the contribution while the memories read its row
  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pick_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pick_valid) begin
      stage1_link <= pick_link;
      stage1_counter <= pick_counter;
      stage1_live <= pick_live;
      stage1_held <= pick_held;
      stage1_writing <= pick_writing;
      stage1_written <= pick_written;
    end
  end

  // Add, dropping a contribution to a row whose sum has not left
  logic                    dropped;
  logic                    stage3_valid;
  logic [63:0]             stage3_xy;
  logic [37:0]             stage3_zc;
  logic [63:0]             base_xy;
  logic [37:0]             base_zc;
  logic [31:0]             sum_x;
  logic [31:0]             sum_y;
  logic [31:0]             sum_z;
  logic [5:0]              sum_count;

  assign added = stage1_valid & ~stage1_held;
  assign dropped = stage1_valid & stage1_held;

  // Take the newest copy of the row. The memory returns the old word when it
  // is written in the cycle of the read, so the row written last cycle is kept
  // beside the one being written.
  always_comb begin
    if (!stage1_live) begin
      base_xy = '0;
      base_zc = '0;
    end else if (stage1_writing) begin
      base_xy = stage2_xy;
      base_zc = stage2_zc;
    end else if (stage1_written) begin
      base_xy = stage3_xy;
      base_zc = stage3_zc;
    end else begin
      base_xy = xy_read_data;
      base_zc = zc_read_data[37:0];
    end
  end

  assign sum_x = base_xy[31:0] + issued_x;
  assign sum_y = base_xy[63:32] + issued_y;
  assign sum_z = base_zc[31:0] + issued_z;
  assign sum_count = base_zc[37:32] + 6'd1;
  assign complete = added && sum_count == issued_expected;

  // Write back
  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= added;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (added) begin
      stage2_counter <= stage1_counter;
      stage2_xy <= {sum_y, sum_x};
      stage2_zc <= {sum_count, sum_z};
      stage2_tree <= issued_tree;
    end
    if (stage2_valid) begin
      stage3_xy <= stage2_xy;
      stage3_zc <= stage2_zc;
    end
  end

  // Update the row flags
  logic [ROWS-1:0] add_mask;
  logic [ROWS-1:0] complete_mask;
  logic [ROWS-1:0] accept_mask;
  logic [ROWS-1:0] sum_mask;

  assign add_mask = added ? ROWS'(1) << stage1_counter : '0;
  assign complete_mask = complete ? ROWS'(1) << stage1_counter : '0;
  assign accept_mask = (notice_valid && notice_accept) ? ROWS'(1) << notice_counter : '0;
  assign sum_mask = sum_valid ? ROWS'(1) << sum_counter : '0;

  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      live <= '0;
      ready <= '0;
      queued <= '0;
    end else begin
      live <= (live | add_mask) & ~sum_mask;
      ready <= (ready | complete_mask) & ~accept_mask;
      queued <= (queued | accept_mask) & ~sum_mask;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (complete) begin
      row_output[stage1_counter] <= issued_output;
    end
  end

  // Return the credit of every contribution that leaves the add stage
  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      lane_done <= '0;
      overrun <= 1'b0;
    end else begin
      lane_done <= stage1_valid ? LINKS'(1) << stage1_link : '0;
      overrun <= dropped;
    end
  end

  // Sum beats
  logic [3:0]              sum_phase;
  logic [COUNTER_BITS-1:0] sum_row;
  logic [63:0]             sum_xy;
  logic [37:0]             sum_zc;

  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      sum_phase <= '0;
    end else begin
      sum_phase <= {sum_phase[2:0], sum_valid};
    end
  end

  // Capture the payload in the cycle of beat 0, since the update may read the memories next
  always_ff @(posedge lane_clk) begin
    if (sum_valid) begin
      sum_row <= sum_counter;
    end
    if (sum_phase[0]) begin
      sum_xy <= xy_read_data;
      sum_zc <= zc_read_data[37:0];
    end
  end

  always_comb begin
    sum_beat_data = '0;
    if (sum_phase[0]) begin
      sum_beat_data = {38'b0, sum_row, 2'(LANE), partition_id, zc_read_data[41:38], 9'b0, TYPE_ACCUMULATE};
    end
    if (sum_phase[1]) begin
      sum_beat_data = sum_xy;
    end
    if (sum_phase[2]) begin
      sum_beat_data = {26'b0, sum_zc};
    end
  end

  assign sum_beat_valid = |sum_phase;

  // Pick the next ready row a cycle ahead of the notice
  logic                    next_found;
  logic [COUNTER_BITS-1:0] next_row;
  logic                    candidate_valid;
  logic [COUNTER_BITS-1:0] candidate_row;

  lane_notice_picker u_picker (
    .ready          (ready),
    .notice_valid   (notice_valid),
    .notice_counter (notice_counter),
    .found          (next_found),
    .row            (next_row)
  );

  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      candidate_valid <= 1'b0;
      candidate_row <= '0;
    end else begin
      candidate_valid <= next_found;
      candidate_row <= next_row;
    end
  end

  // Offer the candidate once the notice is free or answered. The candidate
  // was picked a cycle ago and can be the row now on offer, which is then
  // kept on a refusal and never offered twice on an acceptance.
  logic load_notice;

  assign load_notice = (!notice_valid || notice_accept || notice_refuse)
                     && candidate_valid
                     && !(notice_valid && candidate_row == notice_counter);

  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      notice_valid <= 1'b0;
      notice_counter <= '0;
      notice_output <= '0;
    end else if (load_notice) begin
      notice_valid <= 1'b1;
      notice_counter <= candidate_row;
      notice_output <= row_output[candidate_row];
    end else if (notice_accept) begin
      notice_valid <= 1'b0;
    end
  end

  // Every ready row other than the one on offer is the candidate from its
  // second cycle on, and its first cycle is the write stage, so the ready
  // flags themselves stay out of the clock enable.
  assign busy = input_busy
              | stage1_valid
              | stage2_valid
              | stage3_valid
              | (|sum_phase)
              | candidate_valid
              | notice_valid
              | (|lane_done)
              | overrun;

  // Check the spine's side
  sum_spacing: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    sum_valid |-> sum_phase[2:0] == 3'b000);

  sum_of_queued_row: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    sum_valid |-> queued[sum_counter]);

  answer_without_notice: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    (notice_accept || notice_refuse) |-> notice_valid);

  answer_both: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    !(notice_accept && notice_refuse));

endmodule
