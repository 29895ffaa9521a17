// Accumulation lane stand-in for the partition testbench

module accumulation_lane
  import engine_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_mode,
  input  logic [1:0]                   partition_id,
  input  logic [LINKS-1:0]             bcast_valid,
  input  logic [LINKS*BEAT_BITS-1:0]   bcast_data,
  input  logic [LINKS-1:0]             bcast_accum,
  input  logic [LINKS*6-1:0]           bcast_expected,
  input  logic [LINKS*3-1:0]           bcast_output,
  input  logic                         sum_valid,
  input  logic [COUNTER_BITS-1:0]      sum_counter,
  output logic                         sum_beat_valid,
  output logic [BEAT_BITS-1:0]         sum_beat_data,
  output logic [LINKS-1:0]             lane_done,
  output logic                         notice_valid,
  output logic [COUNTER_BITS-1:0]      notice_counter,
  output logic [2:0]                   notice_output,
  input  logic                         notice_accept,
  input  logic                         notice_refuse,
  output logic                         overrun,
  output logic                         busy
);

  localparam int ROWS = 1 << COUNTER_BITS;

  // Rows, updated in order so that several links can add to one row in an edge
  logic [31:0] row_x [ROWS];
  logic [31:0] row_y [ROWS];
  logic [31:0] row_z [ROWS];
  logic [5:0]  row_count [ROWS];
  logic [3:0]  row_tree [ROWS];
  logic [2:0]  row_output [ROWS];
  logic [ROWS-1:0] live;
  logic [ROWS-1:0] ready;
  logic [ROWS-1:0] queued;

  // Contributions being collected, one per link
  logic [LINKS-1:0]        active;
  logic [1:0]              beat [LINKS];
  logic [COUNTER_BITS-1:0] target [LINKS];
  logic [3:0]              tree [LINKS];
  logic [5:0]              expected [LINKS];
  logic [2:0]              output_link [LINKS];
  logic [31:0]             part_x [LINKS];
  logic [31:0]             part_y [LINKS];

  // Sum being sent
  logic [2:0]              sum_step;
  logic [COUNTER_BITS-1:0] sum_row;

  logic [COUNTER_BITS-1:0] last_offer;

  always @(posedge clk) begin
    if (core_reset) begin
      live = '0;
      ready = '0;
      queued = '0;
      active <= '0;
      lane_done <= '0;
      overrun <= 1'b0;
      notice_valid <= 1'b0;
      notice_counter <= '0;
      notice_output <= '0;
      last_offer <= '0;
      sum_step <= '0;
      sum_beat_valid <= 1'b0;
      sum_beat_data <= '0;
    end else begin
      lane_done <= '0;
      overrun <= 1'b0;

      // Collect and add contributions
      for (int l = 0; l < LINKS; l++) begin
        logic [BEAT_BITS-1:0] data;
        data = bcast_data[l*BEAT_BITS +: BEAT_BITS];
        if (bcast_valid[l] && bcast_accum[l] && data[16:15] == partition_id && data[18:17] == 2'(LANE)) begin
          active[l] <= 1'b1;
          beat[l] <= 2'd1;
          target[l] <= data[25:19];
          tree[l] <= data[14:11];
          expected[l] <= bcast_expected[l*6 +: 6];
          output_link[l] <= bcast_output[l*3 +: 3];
        end else if (bcast_valid[l] && active[l]) begin
          beat[l] <= beat[l] + 2'd1;
          if (beat[l] == 2'd1) begin
            part_x[l] <= data[31:0];
            part_y[l] <= data[63:32];
          end
          if (beat[l] == 2'd2) begin
            automatic logic [COUNTER_BITS-1:0] r = target[l];
            active[l] <= 1'b0;
            lane_done[l] <= 1'b1;
            if (ready[r] || queued[r]) begin
              overrun <= 1'b1;
            end else begin
              automatic logic [5:0] count = live[r] ? row_count[r] + 6'd1 : 6'd1;
              row_x[r] = (live[r] ? row_x[r] : 32'd0) + part_x[l];
              row_y[r] = (live[r] ? row_y[r] : 32'd0) + part_y[l];
              row_z[r] = (live[r] ? row_z[r] : 32'd0) + data[31:0];
              row_count[r] = count;
              row_tree[r] = tree[l];
              live[r] = 1'b1;
              if (count == expected[l]) begin
                ready[r] = 1'b1;
                row_output[r] = output_link[l];
              end
            end
          end
        end
      end

      // Offer ready rows
      if (notice_valid) begin
        if (notice_accept) begin
          ready[notice_counter] = 1'b0;
          queued[notice_counter] = 1'b1;
          notice_valid <= 1'b0;
        end else if (notice_refuse) begin
          notice_valid <= 1'b0;
        end
      end else begin
        for (int i = ROWS; i >= 1; i--) begin
          automatic logic [COUNTER_BITS-1:0] r = last_offer + COUNTER_BITS'(i);
          if (ready[r]) begin
            notice_valid <= 1'b1;
            notice_counter <= r;
            notice_output <= row_output[r];
            last_offer <= r;
          end
        end
      end

      // Send a sum in four beats
      sum_beat_valid <= 1'b0;
      sum_beat_data <= '0;
      if (sum_valid) begin
        sum_row <= sum_counter;
        sum_step <= 3'd1;
        live[sum_counter] = 1'b0;
        queued[sum_counter] = 1'b0;
        sum_beat_valid <= 1'b1;
        sum_beat_data <= {38'd0, sum_counter, 2'(LANE), partition_id, row_tree[sum_counter], 9'd0, 2'd2};
      end else if (sum_step != 3'd0) begin
        sum_step <= sum_step == 3'd3 ? 3'd0 : sum_step + 3'd1;
        sum_beat_valid <= 1'b1;
        case (sum_step)
          3'd1: sum_beat_data <= {row_y[sum_row], row_x[sum_row]};
          3'd2: sum_beat_data <= {26'd0, row_count[sum_row], row_z[sum_row]};
          default: sum_beat_data <= '0;
        endcase
      end
    end
  end

  assign busy = (|active) || (|ready) || (|queued) || notice_valid || sum_step != 3'd0 || sum_beat_valid || (|lane_done) || overrun;

  logic unused;
  assign unused = scan_mode;

endmodule
