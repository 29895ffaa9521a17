// Sum notice router

module notice_router
  import engine_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_reset,

  // Notices from the return station
  input  logic [PARTITIONS-1:0]            notice_valid,
  input  logic [PARTITIONS*2-1:0]          notice_lane,
  input  logic [PARTITIONS*COUNTER_BITS-1:0] notice_counter,
  input  logic [PARTITIONS*3-1:0]          notice_output,

  // Answers, registered beside the command station
  output logic [PARTITIONS-1:0]            notice_accept,
  output logic [PARTITIONS-1:0]            notice_refuse,

  // Ready-sum queues
  input  logic [LINKS-1:0]                 sum_room,
  output logic [LINKS-1:0]                 sum_push,
  output logic [LINKS*2-1:0]               sum_push_partition,
  output logic [LINKS*2-1:0]               sum_push_lane,
  output logic [LINKS*COUNTER_BITS-1:0]    sum_push_counter
);

  // An answered partition keeps offering the same notice until the answer
  // has gone round, and then lowers it for at least a cycle. Ignore it until
  // that low cycle is seen, so that one sum is never queued twice.
  logic [PARTITIONS-1:0] answered;
  logic [PARTITIONS-1:0] offered;
  logic [1:0]            first;
  logic [PARTITIONS-1:0] ahead [PARTITIONS];

  assign offered = notice_valid & ~answered;

  // Rotate the priority, keeping for each partition the set of partitions ahead of it
  always_ff @(posedge clk) begin
    logic [1:0] next_first;
    next_first = (|offered) ? first + 2'd1 : first;
    if (core_reset) begin
      first <= '0;
    end else begin
      first <= next_first;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        ahead[p][q] <= (2'(q) - next_first) < (2'(p) - next_first);
      end
    end
  end

  // Take one notice for each output, by rotating priority. The queue counts
  // a registered push in its room, so the push can wait for the edge.
  logic [PARTITIONS-1:0]           accept_next;
  logic [PARTITIONS-1:0]           refuse_next;
  logic [LINKS-1:0]                push_next;
  logic [LINKS*2-1:0]              push_partition_next;
  logic [LINKS*2-1:0]              push_lane_next;
  logic [LINKS*COUNTER_BITS-1:0]   push_counter_next;

  always_comb begin
    accept_next = '0;
    refuse_next = '0;
    push_next = '0;
    push_partition_next = '0;
    push_lane_next = '0;
    push_counter_next = '0;
    for (int o = 0; o < LINKS; o++) begin
      logic [PARTITIONS-1:0] asking;
      logic [PARTITIONS-1:0] chosen;
      logic                  found;
      for (int p = 0; p < PARTITIONS; p++) begin
        asking[p] = offered[p] & (notice_output[3*p +: 3] == 3'(o));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        chosen[p] = asking[p] & ~(|(asking & ahead[p]));
      end
      found = |asking;
      if (sum_room[o]) begin
        accept_next = accept_next | chosen;
        push_next[o] = found;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (chosen[p]) begin
            push_partition_next[2*o +: 2] = 2'(p);
            push_lane_next[2*o +: 2] = notice_lane[2*p +: 2];
            push_counter_next[COUNTER_BITS*o +: COUNTER_BITS] = notice_counter[COUNTER_BITS*p +: COUNTER_BITS];
          end
        end
      end else begin
        refuse_next = refuse_next | asking;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      notice_accept <= '0;
      notice_refuse <= '0;
      answered <= '0;
      sum_push <= '0;
    end else begin
      notice_accept <= accept_next;
      notice_refuse <= refuse_next;
      answered <= accept_next | refuse_next | (answered & notice_valid);
      sum_push <= push_next;
    end
  end

  always_ff @(posedge clk) begin
    sum_push_partition <= push_partition_next;
    sum_push_lane <= push_lane_next;
    sum_push_counter <= push_counter_next;
  end

endmodule
