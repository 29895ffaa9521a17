// Buffer partition

module buffer_partition
  import engine_pkg::*;
(
  input  logic                          clk,
  input  logic [1:0]                    partition_id,
  input  logic                          core_reset,
  input  logic                          clock_enable,

  // Ingress broadcast
  input  logic [LINKS-1:0]              bcast_valid,
  input  logic [LINKS*BEAT_BITS-1:0]    bcast_data,
  input  logic [LINKS-1:0]              bcast_accum,
  input  logic [LINKS*6-1:0]            bcast_expected,
  input  logic [LINKS*3-1:0]            bcast_output,

  // Commands
  input  logic                          write_valid,
  input  logic [2:0]                    write_link,
  input  logic [SLOT_BITS-1:0]          write_slot,
  input  logic [2:0]                    write_refs,
  input  logic [TAG_BITS-1:0]           write_tag,
  input  logic                          read_valid,
  input  logic [SLOT_BITS-1:0]          read_slot,
  input  logic [LINKS-1:0]              read_outputs,
  input  logic                          sum_valid,
  input  logic [1:0]                    sum_lane,
  input  logic [COUNTER_BITS-1:0]       sum_counter,
  input  logic [2:0]                    sum_output,
  input  logic                          notice_accept,
  input  logic                          notice_refuse,

  // Return lanes
  output logic [LINKS-1:0]              return_valid,
  output logic [LINKS*BEAT_BITS-1:0]    return_data,

  // Slot bookkeeping
  output logic                          free_valid,
  output logic [SLOT_BITS-1:0]          free_slot,
  output logic                          freed_valid,
  output logic [TAG_BITS-1:0]           freed_tag,

  // Accumulation
  output logic [LINKS-1:0]              lane_done,
  output logic                          notice_valid,
  output logic [1:0]                    notice_lane,
  output logic [COUNTER_BITS-1:0]       notice_counter,
  output logic [2:0]                    notice_output,
  output logic                          overrun,

  // Own link, outer edge
  input  logic                          link_rx_valid,
  input  logic [1:0]                    link_rx_vc,
  input  logic [BEAT_BITS-1:0]          link_rx_data,
  output logic [2:0]                    link_rx_credit,
  output logic                          link_rx_ready,
  output logic                          link_tx_valid,
  output logic [1:0]                    link_tx_vc,
  output logic [BEAT_BITS-1:0]          link_tx_data,
  input  logic [2:0]                    link_tx_credit,
  input  logic                          link_tx_ready,

  // Own link, spine edge
  output logic                          ft_rx_valid,
  output logic [1:0]                    ft_rx_vc,
  output logic [BEAT_BITS-1:0]          ft_rx_data,
  input  logic [2:0]                    ft_rx_credit,
  input  logic                          ft_rx_ready,
  input  logic                          ft_tx_valid,
  input  logic [1:0]                    ft_tx_vc,
  input  logic [BEAT_BITS-1:0]          ft_tx_data,
  output logic [2:0]                    ft_tx_credit,
  output logic                          ft_tx_ready,

  // Scan
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [PARTITION_CHAINS-1:0]   scan_in,
  output logic [PARTITION_CHAINS-1:0]   scan_out
);

  // Registers on the ungated branch
  logic       reset;
  logic [1:0] partition;
  logic       spine_enable;

  always_ff @(posedge clk) begin
    reset <= core_reset;
    partition <= partition_id;
    spine_enable <= clock_enable;
  end

  link_feedthrough u_feedthrough (
    .clk            (clk),
    .core_reset     (reset),
    .scan_mode      (scan_mode),
    .link_rx_valid  (link_rx_valid),
    .link_rx_vc     (link_rx_vc),
    .link_rx_data   (link_rx_data),
    .link_rx_credit (link_rx_credit),
    .link_rx_ready  (link_rx_ready),
    .link_tx_valid  (link_tx_valid),
    .link_tx_vc     (link_tx_vc),
    .link_tx_data   (link_tx_data),
    .link_tx_credit (link_tx_credit),
    .link_tx_ready  (link_tx_ready),
    .ft_rx_valid    (ft_rx_valid),
    .ft_rx_vc       (ft_rx_vc),
    .ft_rx_data     (ft_rx_data),
    .ft_rx_credit   (ft_rx_credit),
    .ft_rx_ready    (ft_rx_ready),
    .ft_tx_valid    (ft_tx_valid),
    .ft_tx_vc       (ft_tx_vc),
    .ft_tx_data     (ft_tx_data),
    .ft_tx_credit   (ft_tx_credit),
    .ft_tx_ready    (ft_tx_ready)
  );

  // Root clock gate
  logic busy;
  logic root_enable;
  logic core_clk;

  assign root_enable = spine_enable | busy | reset;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_mode),
    .gated_clk   (core_clk)
  );

  // Input registers
  logic                        in_write_valid;
  logic [2:0]                  in_write_link;
  logic [SLOT_BITS-1:0]        in_write_slot;
  logic [2:0]                  in_write_refs;
  logic [TAG_BITS-1:0]         in_write_tag;
  logic                        in_read_valid;
  logic [SLOT_BITS-1:0]        in_read_slot;
  logic [LINKS-1:0]            in_read_outputs;
  logic                        in_sum_valid;
  logic [1:0]                  in_sum_lane;
  logic [COUNTER_BITS-1:0]     in_sum_counter;
  logic [2:0]                  in_sum_output;
  logic                        in_notice_accept;
  logic                        in_notice_refuse;
  logic [LINKS-1:0]            in_bcast_valid;
  logic [LINKS-1:0]            in_bcast_accum;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      in_write_valid <= 1'b0;
      in_read_valid <= 1'b0;
      in_sum_valid <= 1'b0;
      in_notice_accept <= 1'b0;
      in_notice_refuse <= 1'b0;
      in_bcast_valid <= '0;
      in_bcast_accum <= '0;
    end else begin
      in_write_valid <= write_valid;
      in_read_valid <= read_valid;
      in_sum_valid <= sum_valid;
      in_notice_accept <= notice_accept;
      in_notice_refuse <= notice_refuse;
      in_bcast_valid <= bcast_valid;
      in_bcast_accum <= bcast_accum;
    end
  end

  always_ff @(posedge core_clk) begin
    in_write_link <= write_link;
    in_write_slot <= write_slot;
    in_write_refs <= write_refs;
    in_write_tag <= write_tag;
    in_read_slot <= read_slot;
    in_read_outputs <= read_outputs;
    in_sum_lane <= sum_lane;
    in_sum_counter <= sum_counter;
    in_sum_output <= sum_output;
  end

  // Broadcast registers, each clocked only for a valid beat on its lane
  logic [LINKS-1:0][BEAT_BITS-1:0] in_bcast_data;
  logic [LINKS-1:0][5:0]           in_bcast_expected;
  logic [LINKS-1:0][2:0]           in_bcast_output;

  for (genvar l = 0; l < LINKS; l++) begin : g_bcast
    logic                 lane_clk;
    logic [BEAT_BITS-1:0] data;
    logic [5:0]           expected;
    logic [2:0]           output_link;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (bcast_valid[l]),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= bcast_data[l*BEAT_BITS +: BEAT_BITS];
      expected <= bcast_expected[l*6 +: 6];
      output_link <= bcast_output[l*3 +: 3];
    end

    assign in_bcast_data[l] = data;
    assign in_bcast_expected[l] = expected;
    assign in_bcast_output[l] = output_link;
  end

  // Banks
  logic [BANKS-1:0]                bank_enable;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][SLOT_BITS-1:0] bank_address;
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_write_data;
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_read_data;
  logic                            access_busy;

  write_select u_write_select (
    .clk             (core_clk),
    .core_reset      (reset),
    .write_valid     (in_write_valid),
    .write_link      (in_write_link),
    .write_slot      (in_write_slot),
    .read_valid      (in_read_valid),
    .read_slot       (in_read_slot),
    .bcast_data      (in_bcast_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .busy            (access_busy)
  );

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    bank_ram u_bank (
      .clk        (core_clk),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (bank_write_data[k]),
      .read_data  (bank_read_data[k])
    );
  end

  // Slot bookkeeping
  logic                 release_valid;
  logic [SLOT_BITS-1:0] release_slot;
  logic                 free_busy;
  logic                 count_busy;

  slot_free_list u_free_list (
    .clk           (core_clk),
    .core_reset    (reset),
    .take_valid    (in_write_valid),
    .take_slot     (in_write_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .busy          (free_busy)
  );

  reference_counts u_reference_counts (
    .clk           (core_clk),
    .core_reset    (reset),
    .write_valid   (in_write_valid),
    .write_slot    (in_write_slot),
    .write_refs    (in_write_refs),
    .write_tag     (in_write_tag),
    .read_valid    (in_read_valid),
    .read_slot     (in_read_slot),
    .read_outputs  (in_read_outputs),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .freed_valid   (freed_valid),
    .freed_tag     (freed_tag),
    .busy          (count_busy)
  );

  // Accumulation lanes
  logic [LANES-1:0]                   lane_sum_valid;
  logic [LANES-1:0]                   sum_beat_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]    sum_beat_data;
  logic [LANES-1:0][LINKS-1:0]        lane_done_by_lane;
  logic [LANES-1:0]                   lane_notice_valid;
  logic [LANES-1:0][COUNTER_BITS-1:0] lane_notice_counter;
  logic [LANES-1:0][2:0]              lane_notice_output;
  logic [LANES-1:0]                   lane_notice_accept;
  logic [LANES-1:0]                   lane_notice_refuse;
  logic [LANES-1:0]                   lane_overrun;
  logic [LANES-1:0]                   lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_sum_valid[lane] = in_sum_valid && in_sum_lane == 2'(lane);

    accumulation_lane #(.LANE(lane)) u_lane (
      .clk            (core_clk),
      .core_reset     (reset),
      .scan_mode      (scan_mode),
      .partition_id   (partition),
      .bcast_valid    (in_bcast_valid),
      .bcast_data     (in_bcast_data),
      .bcast_accum    (in_bcast_accum),
      .bcast_expected (in_bcast_expected),
      .bcast_output   (in_bcast_output),
      .sum_valid      (lane_sum_valid[lane]),
      .sum_counter    (in_sum_counter),
      .sum_beat_valid (sum_beat_valid[lane]),
      .sum_beat_data  (sum_beat_data[lane]),
      .lane_done      (lane_done_by_lane[lane]),
      .notice_valid   (lane_notice_valid[lane]),
      .notice_counter (lane_notice_counter[lane]),
      .notice_output  (lane_notice_output[lane]),
      .notice_accept  (lane_notice_accept[lane]),
      .notice_refuse  (lane_notice_refuse[lane]),
      .overrun        (lane_overrun[lane]),
      .busy           (lane_busy[lane])
    );
  end

  notice_arbiter u_notice_arbiter (
    .clk                 (core_clk),
    .core_reset          (reset),
    .lane_notice_valid   (lane_notice_valid),
    .lane_notice_counter (lane_notice_counter),
    .lane_notice_output  (lane_notice_output),
    .lane_notice_accept  (lane_notice_accept),
    .lane_notice_refuse  (lane_notice_refuse),
    .notice_accept       (in_notice_accept),
    .notice_refuse       (in_notice_refuse),
    .notice_valid        (notice_valid),
    .notice_lane         (notice_lane),
    .notice_counter      (notice_counter),
    .notice_output       (notice_output)
  );

  // Return lanes
  logic return_busy;

  read_lanes u_read_lanes (
    .clk            (core_clk),
    .core_reset     (reset),
    .read_valid     (in_read_valid),
    .read_outputs   (in_read_outputs),
    .bank_read_data (bank_read_data),
    .sum_valid      (in_sum_valid),
    .sum_lane       (in_sum_lane),
    .sum_output     (in_sum_output),
    .sum_beat_valid (sum_beat_valid),
    .sum_beat_data  (sum_beat_data),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .busy           (return_busy)
  );

  // Merge credits and overruns of the lanes
  logic [LINKS-1:0] lanes_done;
  logic [2:0]       overrun_total;
  logic [2:0]       overrun_pending;

  always_comb begin
    lanes_done = '0;
    overrun_total = overrun_pending;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_done = lanes_done | lane_done_by_lane[lane];
      overrun_total = overrun_total + 3'(lane_overrun[lane]);
    end
  end

  // Send overruns one a cycle, because two lanes can drop in the same cycle
  // and each drop is counted.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      lane_done <= '0;
      overrun <= 1'b0;
      overrun_pending <= '0;
    end else begin
      lane_done <= lanes_done;
      overrun <= overrun_total != 3'd0;
      overrun_pending <= overrun_total - 3'(overrun_total != 3'd0);
    end
  end

  // Keep the clock for the beats that follow any contribution header. The
  // header's partition is not decoded here, because this term feeds the root
  // gate's enable, which must settle within about half a cycle.
  logic [2:0] accum_follow;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      accum_follow <= '0;
    end else begin
      accum_follow <= {accum_follow[1:0], |in_bcast_accum};
    end
  end

  // Hold the root gate open while any work is in flight
  assign busy = access_busy
              | return_busy
              | free_busy
              | count_busy
              | (|lane_busy)
              | notice_valid
              | (|lane_done)
              | overrun
              | (overrun_pending != 3'd0)
              | (|in_bcast_accum)
              | (|accum_follow);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
