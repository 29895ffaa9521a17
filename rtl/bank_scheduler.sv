// Bank scheduler

module bank_scheduler
  import engine_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_mode,

  // Write requests from the ingresses
  input  logic [LINKS-1:0]                write_request,
  input  logic [LINKS-1:0]                write_urgent,
  input  logic [LINKS*LINKS-1:0]          write_outputs,
  input  logic [LINKS*LINKS-1:0]          write_vcs,
  input  logic [LINKS*3-1:0]              write_refs,
  input  logic [LINKS-1:0]                write_vc,
  output logic [LINKS-1:0]                write_grant,

  // Read requests from the egresses
  input  logic [LINKS-1:0]                read_request,
  input  logic [LINKS*2-1:0]              read_partition,
  input  logic [LINKS*SLOT_BITS-1:0]      read_slot,
  input  logic [LINKS-1:0]                read_sum,
  input  logic [LINKS*2-1:0]              read_lane,
  input  logic [LINKS*COUNTER_BITS-1:0]   read_counter,
  input  logic [LINKS-1:0]                hint_request,
  input  logic [LINKS*2-1:0]              hint_partition,
  input  logic [LINKS-1:0]                head_waiting,
  input  logic [LINKS-1:0]                link_open,
  output logic [LINKS-1:0]                read_grant,

  // Free slots
  input  logic [PARTITIONS-1:0]           free_valid,
  input  logic [PARTITIONS*SLOT_BITS-1:0] free_slot,

  // Partition commands at the grant edge
  output logic [PARTITIONS-1:0]           command_write,
  output logic [PARTITIONS*3-1:0]         command_link,
  output logic [PARTITIONS*SLOT_BITS-1:0] command_slot,
  output logic [PARTITIONS*3-1:0]         command_refs,
  output logic [PARTITIONS-1:0]           command_vc,
  output logic [PARTITIONS*LINKS-1:0]     command_outputs,
  output logic [PARTITIONS*LINKS-1:0]     command_vcs,
  output logic [PARTITIONS-1:0]           command_read,
  output logic [PARTITIONS*SLOT_BITS-1:0] command_read_slot,
  output logic [PARTITIONS*LINKS-1:0]     command_read_outputs,
  output logic [PARTITIONS-1:0]           command_sum,
  output logic [PARTITIONS*2-1:0]         command_sum_lane,
  output logic [PARTITIONS*COUNTER_BITS-1:0] command_sum_counter,
  output logic [PARTITIONS*3-1:0]         command_sum_output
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

  localparam int PREFETCH = 4;

  // Clock the scheduler while any request, slot, command or sum spacing is
  // about. Every read request comes from a held head or sum, or from a
  // descriptor that this cycle's write grants pass through, so the late
  // requests themselves are left out of the enable.
  logic                  gated_clk;
  logic                  clock_active;
  logic [1:0]            sum_wait [PARTITIONS];
  logic [PARTITIONS-1:0] sum_blocked;

  assign clock_active = core_reset
                      | (|write_request)
                      | (|head_waiting)
                      | (|free_valid)
                      | (|write_grant)
                      | (|read_grant)
                      | (|sum_blocked);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_active),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Queue the prefetched free slots
  logic [SLOT_BITS-1:0] prefetch [PARTITIONS][PREFETCH];
  logic [1:0]           prefetch_read [PARTITIONS];
  logic [1:0]           prefetch_write [PARTITIONS];
  logic [2:0]           prefetch_count [PARTITIONS];
  logic [PARTITIONS-1:0] available;
  logic [PARTITIONS-1:0] write_start;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_prefetch
    assign available[p] = prefetch_count[p] != 3'd0;

    // Choose between counts worked out ahead, since a write start comes late
    logic [2:0] count_up;
    logic [2:0] count_down;
    logic [1:0] read_next;

    assign count_up = prefetch_count[p] + 3'd1;
    assign count_down = prefetch_count[p] - 3'd1;
    assign read_next = prefetch_read[p] + 2'd1;

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        prefetch_read[p] <= '0;
        prefetch_write[p] <= '0;
        prefetch_count[p] <= '0;
      end else begin
        if (write_start[p]) begin
          prefetch_read[p] <= read_next;
          prefetch_count[p] <= free_valid[p] ? prefetch_count[p] : count_down;
        end else if (free_valid[p]) begin
          prefetch_count[p] <= count_up;
        end
        prefetch_write[p] <= prefetch_write[p] + 2'(free_valid[p]);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (free_valid[p]) begin
        prefetch[p][prefetch_write[p]] <= free_slot[p*SLOT_BITS +: SLOT_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !core_reset) begin
        assert (!(free_valid[p] && !write_start[p] && prefetch_count[p] == 3'(PREFETCH)))
          else $error("scheduler: partition %0d publishes a fifth free slot", p);
      end
    end
  end

  // Take turns among links and among partitions, so that writes and later
  // their reads spread evenly
  logic [LINKS-1:0]      link_first;
  logic [LINKS-1:0]      link_before [LINKS];
  logic [1:0]            partition_turn;
  logic [PARTITIONS-1:0] partition_before [PARTITIONS];

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      link_first <= LINKS'(1);
      partition_turn <= '0;
    end else begin
      partition_turn <= partition_turn + 2'd1;
      if (|write_request) begin
        link_first <= {link_first[LINKS-2:0], link_first[LINKS-1]};
      end
    end
  end

  // Link j goes before link l when j comes first counting from the turn
  always_ff @(posedge gated_clk) begin
    logic [LINKS-1:0] next_first;
    next_first = (|write_request) ? {link_first[LINKS-2:0], link_first[LINKS-1]} : link_first;
    for (int l = 0; l < LINKS; l++) begin
      for (int j = 0; j < LINKS; j++) begin
        logic after_turn;
        after_turn = 1'b0;
        for (int k = 0; k < LINKS; k++) begin
          if (next_first[k]) begin
            after_turn = ((j - k + LINKS) % LINKS) < ((l - k + LINKS) % LINKS);
          end
        end
        link_before[l][j] <= after_turn;
      end
    end
  end

  // Partition q goes before partition p when q comes first counting from the turn
  always_ff @(posedge gated_clk) begin
    logic [1:0] next_turn;
    next_turn = partition_turn + 2'd1;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        partition_before[p][q] <= (2'(q) - next_turn) < (2'(p) - next_turn);
      end
    end
  end

  // Turn a count of up to four into a one-hot position
  function automatic logic [3:0] position_of(input logic [LINKS-1:0] ahead);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < LINKS; i++) begin
      count = count + 3'(ahead[i]);
    end
    return (count < 3'd4) ? (4'd1 << count) : 4'd0;
  endfunction

  // Collect the partitions that held heads will read. The hint is registered
  // a cycle ahead, so a grant in this cycle cancels it.
  logic [PARTITIONS-1:0] hinted;

  always_comb begin
    hinted = '0;
    for (int o = 0; o < LINKS; o++) begin
      if (hint_request[o] && !read_grant[o]) begin
        hinted[hint_partition[2*o +: 2]] = 1'b1;
      end
    end
  end

  // Match writes to partitions in one pass. Links are ranked with urgent
  // writes first, partitions with the hinted ones last, and the link of rank
  // k takes the partition at position k. An urgent write may take a hinted
  // partition, because it wins over reads; any other write may not.
  logic [LINKS-1:0]      requesting;
  logic [LINKS-1:0]      urgent;
  logic [3:0]            rank [LINKS];
  logic [3:0]            position [PARTITIONS];
  logic [PARTITIONS-1:0] planned [LINKS];
  logic [PARTITIONS-1:0] urgent_taken;

  // A grant is visible to the ingress one cycle before its request falls
  assign requesting = write_request & ~write_grant;
  assign urgent = requesting & write_urgent;

  for (genvar l = 0; l < LINKS; l++) begin : g_rank
    logic [LINKS-1:0] ahead;

    always_comb begin
      for (int j = 0; j < LINKS; j++) begin
        ahead[j] = (urgent[j] & ~urgent[l]) | ((urgent[j] == urgent[l]) & link_before[l][j]);
      end
    end

    assign rank[l] = position_of(requesting & ahead);
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_position
    logic [PARTITIONS-1:0] ahead;

    always_comb begin
      for (int q = 0; q < PARTITIONS; q++) begin
        ahead[q] = (~hinted[q] & hinted[p]) | ((hinted[q] == hinted[p]) & partition_before[p][q]);
      end
    end

    assign position[p] = position_of(LINKS'(available & ahead));
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_plan
    always_comb begin
      for (int p = 0; p < PARTITIONS; p++) begin
        planned[l][p] = requesting[l] & available[p] & (|(rank[l] & position[p])) & (urgent[l] | ~hinted[p]);
      end
    end
  end

  always_comb begin
    urgent_taken = '0;
    for (int l = 0; l < LINKS; l++) begin
      urgent_taken = urgent_taken | (urgent[l] ? planned[l] : '0);
    end
  end

  // Arbitrate reads in each partition by rotating priority
  logic [LINKS-1:0]      wants [PARTITIONS];
  logic [LINKS-1:0]      winner [PARTITIONS];
  logic [LINKS-1:0]      priority_mask [PARTITIONS];
  logic [PARTITIONS-1:0] read_taken;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_read_arbiter
    logic [LINKS-1:0] masked;
    logic [LINKS-1:0] pool;

    // Hold back a sum for 3 cycles after the partition's last sum start,
    // because a lane sends one sum of 4 beats at a time
    assign sum_blocked[p] = sum_wait[p] != 2'd0;

    always_comb begin
      for (int o = 0; o < LINKS; o++) begin
        wants[p][o] = read_request[o] & (read_partition[2*o +: 2] == 2'(p)) & ~urgent_taken[p] & ~(read_sum[o] & sum_blocked[p]);
      end
    end

    assign masked = wants[p] & priority_mask[p];
    assign pool = (|masked) ? masked : wants[p];
    assign winner[p] = pool & ~(pool - LINKS'(1));
    assign read_taken[p] = |wants[p];

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        priority_mask[p] <= '1;
      end else if (read_taken[p]) begin
        priority_mask[p] <= ~(winner[p] | (winner[p] - LINKS'(1)));
      end
    end

    // Count down from a sum start
    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        sum_wait[p] <= 2'd0;
      end else if (|(winner[p] & read_sum)) begin
        sum_wait[p] <= 2'd3;
      end else if (sum_blocked[p]) begin
        sum_wait[p] <= sum_wait[p] - 2'd1;
      end
    end

    sum_spacing: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      command_sum[p] |-> !$past(command_sum[p], 1) && !$past(command_sum[p], 2) && !$past(command_sum[p], 3));
  end

  // Serve every other output that asks for the winner's slot
  logic [LINKS-1:0] same_slot [LINKS];
  logic [LINKS-1:0] read_winner;
  logic [LINKS-1:0] served;

  always_comb begin
    for (int o = 0; o < LINKS; o++) begin
      for (int w = 0; w < LINKS; w++) begin
        same_slot[o][w] = (read_partition[2*o +: 2] == read_partition[2*w +: 2])
                        & (read_slot[SLOT_BITS*o +: SLOT_BITS] == read_slot[SLOT_BITS*w +: SLOT_BITS])
                        & ~read_sum[o]
                        & ~read_sum[w];
      end
    end
  end

  always_comb begin
    read_winner = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_winner = read_winner | winner[p];
    end
  end

  for (genvar o = 0; o < LINKS; o++) begin : g_served
    logic [PARTITIONS-1:0] own_partition;

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_own
      assign own_partition[p] = wants[p][o];
    end

    assign served[o] = read_winner[o] | ((|own_partition) & (|(read_winner & same_slot[o])));
  end

  // Drop writes planned on a partition that a read takes
  logic [PARTITIONS-1:0] write_match [LINKS];

  for (genvar l = 0; l < LINKS; l++) begin : g_write_match
    assign write_match[l] = planned[l] & (urgent[l] ? '1 : ~read_taken);
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_write_start
    always_comb begin
      write_start[p] = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        write_start[p] = write_start[p] | write_match[l][p];
      end
    end
  end

  // Register the grants, the partition of each write and the queues'
  // descriptors. The other command fields are read back in the grant cycle,
  // while the ingress and the egress still hold the granted packet.
  logic [1:0]       write_partition [LINKS];
  logic [LINKS-1:0] read_winner_granted;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      write_grant <= '0;
      read_grant <= '0;
      read_winner_granted <= '0;
      command_write <= '0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        write_grant[l] <= |write_match[l];
      end
      read_grant <= served;
      read_winner_granted <= read_winner;
      command_write <= write_start;
    end
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_write_partition
    always_ff @(posedge gated_clk) begin
      if (|write_match[l]) begin
        write_partition[l] <= {write_match[l][3] | write_match[l][2], write_match[l][3] | write_match[l][1]};
      end
    end
  end

  // Start no read on a closed link. A grant that meets one starts nothing on
  // that output, and a read that other outputs share goes ahead for them.
  logic [LINKS-1:0] read_start;

  assign read_start = read_grant & link_open;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_command
    always_ff @(posedge gated_clk) begin
      logic [LINKS-1:0] vcs;
      vcs = '0;
      for (int l = 0; l < LINKS; l++) begin
        if (write_match[l][p]) begin
          vcs = vcs | write_vcs[LINKS*l +: LINKS];
        end
      end
      if (write_start[p]) begin
        command_slot[p*SLOT_BITS +: SLOT_BITS] <= prefetch[p][prefetch_read[p]];
        command_vcs[LINKS*p +: LINKS] <= vcs;
      end
    end

    // Clear the outputs when no write starts, so that the queues take them as they stand
    always_ff @(posedge gated_clk) begin
      logic [LINKS-1:0] outputs;
      outputs = '0;
      for (int l = 0; l < LINKS; l++) begin
        if (write_match[l][p]) begin
          outputs = outputs | write_outputs[LINKS*l +: LINKS];
        end
      end
      if (core_reset) begin
        command_outputs[LINKS*p +: LINKS] <= '0;
      end else begin
        command_outputs[LINKS*p +: LINKS] <= outputs;
      end
    end

    // Read the granted write back from its ingress
    always_comb begin
      logic [2:0] link;
      logic [2:0] refs;
      logic       vc;
      link = '0;
      refs = '0;
      vc = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        if (write_grant[l] && write_partition[l] == 2'(p)) begin
          link = link | 3'(l);
          refs = refs | write_refs[3*l +: 3];
          vc = vc | write_vc[l];
        end
      end
      command_link[3*p +: 3] = link;
      command_refs[3*p +: 3] = refs;
      command_vc[p] = vc;
    end

    // Read the granted read back from its egress
    always_comb begin
      logic [LINKS-1:0]        here;
      logic [LINKS-1:0]        winner_here;
      logic [SLOT_BITS-1:0]    slot;
      logic [1:0]              lane;
      logic [COUNTER_BITS-1:0] counter;
      logic [2:0]              output_link;
      for (int o = 0; o < LINKS; o++) begin
        here[o] = read_partition[2*o +: 2] == 2'(p);
      end
      winner_here = read_winner_granted & here;
      slot = '0;
      lane = '0;
      counter = '0;
      output_link = '0;
      for (int o = 0; o < LINKS; o++) begin
        if (winner_here[o]) begin
          slot = slot | read_slot[SLOT_BITS*o +: SLOT_BITS];
          lane = lane | read_lane[2*o +: 2];
          counter = counter | read_counter[COUNTER_BITS*o +: COUNTER_BITS];
          output_link = output_link | 3'(o);
        end
      end
      command_read[p] = |(read_start & here & ~read_sum);
      command_sum[p] = |(read_start & winner_here & read_sum);
      command_read_slot[SLOT_BITS*p +: SLOT_BITS] = slot;
      command_read_outputs[LINKS*p +: LINKS] = read_start & here;
      command_sum_lane[2*p +: 2] = lane;
      command_sum_counter[COUNTER_BITS*p +: COUNTER_BITS] = counter;
      command_sum_output[3*p +: 3] = output_link;
    end
  end

  // Check the grants
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert ((read_request & ~head_waiting) == '0 || (|write_grant))
        else $error("scheduler: read request without a held head or a passing descriptor");
      for (int p = 0; p < PARTITIONS; p++) begin
        int writes;
        writes = 0;
        for (int l = 0; l < LINKS; l++) begin
          writes = writes + int'(write_match[l][p]);
        end
        assert (writes <= 1)
          else $error("scheduler: partition %0d starts %0d writes", p, writes);
        assert (!(write_start[p] && read_taken[p]))
          else $error("scheduler: partition %0d starts a read and a write", p);
        assert (!write_start[p] || available[p])
          else $error("scheduler: partition %0d written without a free slot", p);
      end
    end
  end

endmodule
