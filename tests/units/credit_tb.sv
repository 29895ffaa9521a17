// Credit return unit testbench

`timescale 1ns / 1ps

module credit_tb;
  import engine_pkg::*;

  localparam int QUEUES = 2 * LINKS;
  localparam int QUEUE_ENTRIES = 384;
  localparam int SLOTS = 256;
  localparam int RESERVE = 96;
  localparam int EARLY_ROOM = RESERVE + 8 + 1;
  localparam int RING = 512;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Ports
  logic                            core_reset = 1'b1;
  logic [LINKS-1:0]                link_open = '0;
  logic [3:0]                      credit_vc0 = 4'd8;
  logic [3:0]                      credit_vc1 = 4'd8;
  logic [LINKS-1:0]                arrival_valid = '0;
  logic [LINKS*2-1:0]              arrival_vc = '0;
  logic [LINKS-1:0]                drop_valid = '0;
  logic [PARTITIONS-1:0]           command_write = '0;
  logic [PARTITIONS*3-1:0]         command_link = '0;
  logic [PARTITIONS-1:0]           command_vc = '0;
  logic [PARTITIONS*LINKS-1:0]     command_outputs = '0;
  logic [PARTITIONS*LINKS-1:0]     command_vcs = '0;
  logic [QUEUES*9-1:0]             queue_free;
  logic [PARTITIONS*TAG_BITS-1:0]  write_tag;
  logic [PARTITIONS-1:0]           freed_valid = '0;
  logic [PARTITIONS*TAG_BITS-1:0]  freed_tag = '0;
  logic [LINKS-1:0]                lane_done = '0;
  logic [LINKS*3-1:0]              rx_credit;
  logic [PARTITIONS*9-1:0]         slots_free;

  credit_return dut (
    .clk             (clk),
    .core_reset      (core_reset),
    .link_open       (link_open),
    .credit_vc0      (credit_vc0),
    .credit_vc1      (credit_vc1),
    .arrival_valid   (arrival_valid),
    .arrival_vc      (arrival_vc),
    .drop_valid      (drop_valid),
    .command_write   (command_write),
    .command_link    (command_link),
    .command_vc      (command_vc),
    .command_outputs (command_outputs),
    .command_vcs     (command_vcs),
    .queue_free      (queue_free),
    .write_tag       (write_tag),
    .freed_valid     (freed_valid),
    .freed_tag       (freed_tag),
    .lane_done       (lane_done),
    .rx_credit       (rx_credit),
    .slots_free      (slots_free)
  );

  // A packet in the engine
  class packet_t;
    int          link;
    int          vc;
    int          partition;
    logic [5:0]  outputs;
    logic [5:0]  vcs;
    int          entries;
    logic        expect_early;
    logic [4:0]  tag;
    int          free_at;
  endclass

  // Environment settings, changed by the test sequence
  int          send_percent = 30;
  int          drop_percent = 5;
  int          dequeue_percent = 60;
  logic [5:0]  stalled = '0;
  int          steer = -1;
  int          favour_output = -1;
  logic [5:0]  flap_links = '0;
  bit          discard_on_close = 1'b0;
  bit          running = 1'b0;

  // Far engines and staging, one ring per link
  int       far [LINKS][2];
  int       far_vc2 [LINKS];
  int       granted [LINKS][2];
  int       held_link [LINKS][2];
  packet_t  staged [LINKS][8];
  int       staged_first [LINKS];
  int       staged_count [LINKS];
  int       pending [LINKS][2];
  int       contribution_done_at [LINKS];
  logic     open_before [LINKS];

  // Partitions: slot model and the decision shadow
  int       free_model [PARTITIONS];
  int       held_model [PARTITIONS];
  packet_t  freeing [PARTITIONS][RING];
  int       freeing_first [PARTITIONS];
  int       freeing_count [PARTITIONS];
  packet_t  tag_wait [PARTITIONS][2];
  int       free_before [PARTITIONS];
  int       free_seen [PARTITIONS];
  int       held_seen [PARTITIONS];

  // VC queues: entries in order, and a lagged count for queue_free
  packet_t  queue [QUEUES][RING];
  int       queue_first [QUEUES];
  int       queue_count [QUEUES];
  int       queue_lagged [QUEUES];
  int       queue_added [QUEUES];

  // Results
  int cycle = 0;
  int errors = 0;
  int writes = 0;
  int early_writes = 0;
  int held_writes = 0;
  int frees = 0;
  int pulses = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $error("cycle %0d: %s", cycle, text);
  endtask

  function automatic int grant_of(input int vc);
    return (vc == 0) ? int'(credit_vc0) : int'(credit_vc1);
  endfunction

  // Clear the environment after a core reset
  function automatic void clear_model();
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < 2; v++) begin
        far[l][v] = 0;
        granted[l][v] = 0;
        held_link[l][v] = 0;
        pending[l][v] = 0;
      end
      far_vc2[l] = 0;
      staged_first[l] = 0;
      staged_count[l] = 0;
      contribution_done_at[l] = -1;
      open_before[l] = 1'b0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      free_model[p] = SLOTS;
      held_model[p] = 0;
      freeing_first[p] = 0;
      freeing_count[p] = 0;
      tag_wait[p][0] = null;
      tag_wait[p][1] = null;
      free_before[p] = SLOTS;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_first[q] = 0;
      queue_count[q] = 0;
      queue_lagged[q] = 0;
      queue_added[q] = 0;
    end
  endfunction

  function automatic int credits_outside();
    int total;
    total = 0;
    for (int l = 0; l < LINKS; l++) begin
      total = total + far[l][0] + far[l][1] + pending[l][0] + pending[l][1];
    end
    return total;
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // Count the credit pulses of the cycle before; a closed link loses its far credits
  task automatic watch_links();
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < 3; v++) begin
        if (rx_credit[3*l + v]) begin
          pulses = pulses + 1;
          if (!open_before[l]) begin
            fail($sformatf("link %0d VC%0d: credit pulse while closed", l, v));
          end else if (v == 2) begin
            far_vc2[l] = far_vc2[l] + 1;
            if (far_vc2[l] > 1) begin
              fail($sformatf("link %0d: VC2 granted twice", l));
            end
          end else begin
            far[l][v] = far[l][v] + 1;
            if (far[l][v] + pending[l][v] + held_link[l][v] > 8) begin
              fail($sformatf("link %0d VC%0d: %0d credits out", l, v, far[l][v] + pending[l][v] + held_link[l][v]));
            end
          end
        end
      end
      if (!link_open[l]) begin
        far[l][0] = 0;
        far[l][1] = 0;
        far_vc2[l] = 0;
      end
      if (link_open[l] && !open_before[l]) begin
        granted[l][0] = grant_of(0);
        granted[l][1] = grant_of(1);
      end
      open_before[l] = link_open[l];
    end
  endtask

  // One cycle of the environment: read the outputs of the cycle before, then drive this cycle's events
  int          l_index;
  int          p_index;
  int          q_index;
  int          v_index;
  packet_t     packet;
  logic [5:0]  used_links;
  logic [3:0]  used_partitions;
  int          candidates [PARTITIONS];
  int          candidate_count;
  int          outside;

  always @(posedge clk) begin
    cycle = cycle + 1;

    arrival_valid <= '0;
    drop_valid <= '0;
    command_write <= '0;
    freed_valid <= '0;
    lane_done <= '0;

    if (core_reset) begin
      queue_free <= {QUEUES{9'(QUEUE_ENTRIES)}};
    end else if (!running) begin
      watch_links();
      queue_free <= {QUEUES{9'(QUEUE_ENTRIES)}};
    end else begin
      watch_links();

      // Tags of the writes two cycles back
      for (int p = 0; p < PARTITIONS; p++) begin
        packet = tag_wait[p][1];
        if (packet != null) begin
          packet.tag = write_tag[TAG_BITS*p +: TAG_BITS];
          if (packet.expect_early && packet.tag != 5'd0) begin
            fail($sformatf("partition %0d: tag %05b where an early return was due", p, packet.tag));
          end else if (!packet.expect_early && packet.tag != {1'b1, 3'(packet.link), 1'(packet.vc)}) begin
            fail($sformatf("partition %0d: tag %05b where {1, link %0d, VC%0d} was due", p, packet.tag, packet.link, packet.vc));
          end
        end
        tag_wait[p][1] = tag_wait[p][0];
        tag_wait[p][0] = null;
      end

      // Slot counts as the design sees them, one cycle behind the model
      for (int p = 0; p < PARTITIONS; p++) begin
        if (int'(slots_free[9*p +: 9]) != free_before[p]) begin
          fail($sformatf("partition %0d: %0d free slots, model has %0d", p, slots_free[9*p +: 9], free_before[p]));
        end
        free_before[p] = free_model[p];
        free_seen[p] = free_model[p];
        held_seen[p] = held_model[p];
      end

      // Every credit outside the buffer has a slot in every partition and an entry in every queue
      outside = credits_outside();
      for (int p = 0; p < PARTITIONS; p++) begin
        if (free_model[p] < outside) begin
          fail($sformatf("partition %0d: %0d free slots for %0d credits outside", p, free_model[p], outside));
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (QUEUE_ENTRIES - queue_count[q] < outside) begin
          fail($sformatf("queue %0d: %0d free entries for %0d credits outside", q, QUEUE_ENTRIES - queue_count[q], outside));
        end
      end

      // Close and open links now and then
      if (flap_links != '0 && chance(2)) begin
        l_index = int'($urandom_range(LINKS - 1, 0));
        if (flap_links[l_index]) begin
          link_open[l_index] <= ~link_open[l_index];
        end
      end

      // Queue counts for this cycle, missing the writes of the last two cycles
      for (int q = 0; q < QUEUES; q++) begin
        queue_free[9*q +: 9] <= 9'(QUEUE_ENTRIES - queue_lagged[q]);
      end

      // Dequeue from each output
      for (int o = 0; o < LINKS; o++) begin
        if (!stalled[o] && chance(dequeue_percent)) begin
          v_index = int'($urandom_range(1, 0));
          q_index = 2 * o + v_index;
          if (queue_count[q_index] == 0) begin
            q_index = 2 * o + 1 - v_index;
          end
          if (queue_count[q_index] != 0) begin
            packet = queue[q_index][queue_first[q_index]];
            queue_first[q_index] = (queue_first[q_index] + 1) % RING;
            queue_count[q_index] = queue_count[q_index] - 1;
            packet.entries = packet.entries - 1;
            if (packet.entries == 0) begin
              packet.free_at = cycle + 4;
              p_index = packet.partition;
              freeing[p_index][(freeing_first[p_index] + freeing_count[p_index]) % RING] = packet;
              freeing_count[p_index] = freeing_count[p_index] + 1;
            end
          end
        end
      end

      // Frees, one a partition, once the tag is known
      for (int p = 0; p < PARTITIONS; p++) begin
        if (freeing_count[p] != 0) begin
          packet = freeing[p][freeing_first[p]];
          if (packet.free_at <= cycle && tag_known(packet)) begin
            freeing_first[p] = (freeing_first[p] + 1) % RING;
            freeing_count[p] = freeing_count[p] - 1;
            freed_valid[p] <= 1'b1;
            freed_tag[TAG_BITS*p +: TAG_BITS] <= packet.tag;
            free_model[p] = free_model[p] + 1;
            if (packet.tag[4]) begin
              held_model[p] = held_model[p] - 1;
              held_link[packet.link][packet.vc] = held_link[packet.link][packet.vc] - 1;
            end
            frees = frees + 1;
          end
        end
      end

      // Lanes finish contributions
      for (int l = 0; l < LINKS; l++) begin
        if (contribution_done_at[l] >= 0 && contribution_done_at[l] <= cycle) begin
          lane_done[l] <= 1'b1;
          contribution_done_at[l] = -1;
        end
      end

      // Write starts from the staging, one a link and one a partition
      used_links = '0;
      used_partitions = '0;
      for (int l = 0; l < LINKS; l++) begin
        if (staged_count[l] != 0 && chance(70)) begin
          packet = staged[l][staged_first[l]];
          candidate_count = 0;
          for (int p = 0; p < PARTITIONS; p++) begin
            if (!used_partitions[p] && (steer < 0 || steer == p)) begin
              if (free_model[p] == 0) begin
                fail($sformatf("partition %0d: no free slot for a write that holds a credit", p));
              end else begin
                candidates[candidate_count] = p;
                candidate_count = candidate_count + 1;
              end
            end
          end
          if (candidate_count != 0) begin
            p_index = candidates[$urandom_range(candidate_count - 1, 0)];
            used_partitions[p_index] = 1'b1;
            used_links[l] = 1'b1;
            staged_first[l] = (staged_first[l] + 1) % 8;
            staged_count[l] = staged_count[l] - 1;
            pending[l][packet.vc] = pending[l][packet.vc] - 1;
            start_write(packet, p_index);
          end
        end
      end

      // Discard a staged packet on a closed link now and then
      for (int l = 0; l < LINKS; l++) begin
        if (discard_on_close && !link_open[l] && !used_links[l] && staged_count[l] != 0 && chance(50)) begin
          packet = staged[l][(staged_first[l] + staged_count[l] - 1) % 8];
          staged_count[l] = staged_count[l] - 1;
          pending[l][packet.vc] = pending[l][packet.vc] - 1;
          drop_valid[l] <= 1'b1;
          arrival_vc[2*l +: 2] <= 2'(packet.vc);
          used_links[l] = 1'b1;
        end
      end

      // Far engines send packets on their credits
      for (int l = 0; l < LINKS; l++) begin
        if (link_open[l] && !used_links[l] && chance(send_percent)) begin
          v_index = int'($urandom_range(2, 0));
          if (v_index == 2 && far_vc2[l] > 0) begin
            far_vc2[l] = far_vc2[l] - 1;
            arrival_valid[l] <= 1'b1;
            arrival_vc[2*l +: 2] <= 2'd2;
            if (chance(drop_percent)) begin
              drop_valid[l] <= 1'b1;
            end else begin
              contribution_done_at[l] = cycle + int'($urandom_range(12, 3));
            end
          end else if (v_index < 2 && far[l][v_index] > 0 && staged_count[l] < 2) begin
            far[l][v_index] = far[l][v_index] - 1;
            arrival_valid[l] <= 1'b1;
            arrival_vc[2*l +: 2] <= 2'(v_index);
            if (chance(drop_percent)) begin
              drop_valid[l] <= 1'b1;
            end else begin
              packet = new();
              packet.link = l;
              packet.vc = v_index;
              packet.tag = 5'bxxxxx;
              staged[l][(staged_first[l] + staged_count[l]) % 8] = packet;
              staged_count[l] = staged_count[l] + 1;
              pending[l][v_index] = pending[l][v_index] + 1;
            end
          end
        end
      end

      // Move the lagged queue counts on
      for (int q = 0; q < QUEUES; q++) begin
        queue_lagged[q] = queue_count[q] - queue_added[q];
        queue_added[q] = 0;
      end
    end
  end

  function automatic bit tag_known(input packet_t packet);
    return !$isunknown(packet.tag);
  endfunction

  // Start a write: decide the expected tag from the model as the design sees it
  task automatic start_write(input packet_t packet, input int p);
    bit room;
    int out;

    packet.partition = p;
    packet.outputs = '0;
    while (packet.outputs == '0) begin
      if (favour_output >= 0 && chance(60)) begin
        packet.outputs = 6'(1) << favour_output;
      end else if (chance(25)) begin
        packet.outputs = 6'($urandom());
      end else begin
        packet.outputs = 6'(1) << $urandom_range(LINKS - 1, 0);
      end
    end
    packet.vcs = 6'($urandom()) & packet.outputs;

    room = (free_seen[p] + held_seen[p]) >= EARLY_ROOM;
    for (int o = 0; o < LINKS; o++) begin
      if (packet.outputs[o] && (QUEUE_ENTRIES - queue_lagged[2*o + int'(packet.vcs[o])]) < EARLY_ROOM) begin
        room = 1'b0;
      end
    end
    packet.expect_early = room;

    command_write[p] <= 1'b1;
    command_link[3*p +: 3] <= 3'(packet.link);
    command_vc[p] <= 1'(packet.vc);
    command_outputs[LINKS*p +: LINKS] <= packet.outputs;
    command_vcs[LINKS*p +: LINKS] <= packet.vcs;
    tag_wait[p][0] = packet;

    free_model[p] = free_model[p] - 1;
    if (room) begin
      early_writes = early_writes + 1;
    end else begin
      held_model[p] = held_model[p] + 1;
      held_link[packet.link][packet.vc] = held_link[packet.link][packet.vc] + 1;
      held_writes = held_writes + 1;
    end
    writes = writes + 1;

    packet.entries = 0;
    for (int o = 0; o < LINKS; o++) begin
      if (packet.outputs[o]) begin
        out = 2 * o + int'(packet.vcs[o]);
        if (queue_count[out] >= QUEUE_ENTRIES) begin
          fail($sformatf("queue %0d overflows", out));
        end
        queue[out][(queue_first[out] + queue_count[out]) % RING] = packet;
        queue_count[out] = queue_count[out] + 1;
        queue_added[out] = queue_added[out] + 1;
        packet.entries = packet.entries + 1;
      end
    end
  endtask

  // Sequence helpers
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic reset_engine();
    @(negedge clk);
    core_reset <= 1'b1;
    link_open <= '0;
    running = 1'b0;
    idle(8);
    clear_model();
    core_reset <= 1'b0;
    idle(1);
  endtask

  task automatic drain_and_check(input string phase);
    int guard;
    bit busy;
    send_percent = 0;
    stalled = '0;
    guard = 0;
    busy = 1'b1;
    while (busy && guard < 5000) begin
      idle(1);
      busy = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        busy = busy | (staged_count[l] != 0) | (contribution_done_at[l] >= 0);
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        busy = busy | (freeing_count[p] != 0) | (free_model[p] != SLOTS);
      end
      guard = guard + 1;
    end
    idle(20);
    for (int l = 0; l < LINKS; l++) begin
      if (link_open[l]) begin
        for (int v = 0; v < 2; v++) begin
          if (far[l][v] != granted[l][v]) begin
            fail($sformatf("%s: link %0d VC%0d holds %0d credits after draining, %0d granted", phase, l, v, far[l][v], granted[l][v]));
          end
        end
        if (far_vc2[l] != 1) begin
          fail($sformatf("%s: link %0d VC2 holds %0d credits after draining", phase, l, far_vc2[l]));
        end
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (held_model[p] != 0 || free_model[p] != SLOTS) begin
        fail($sformatf("%s: partition %0d not drained", phase, p));
      end
    end
    $display("credit: %s: %0d writes (%0d early, %0d held), %0d frees, %0d pulses", phase, writes, early_writes, held_writes, frees, pulses);
  endtask

  // Test sequence
  initial begin
    clear_model();
    queue_free = {QUEUES{9'(QUEUE_ENTRIES)}};
    idle(4);
    core_reset <= 1'b0;
    idle(4);
    if ($isunknown({rx_credit, write_tag, slots_free})) begin
      fail("outputs unknown after reset");
    end
    if (rx_credit != '0) begin
      fail("credit pulse before any link is open");
    end

    // First grant on every link
    $display("credit: initial grants");
    link_open <= '1;
    idle(16);
    for (int l = 0; l < LINKS; l++) begin
      if (far[l][0] != 8 || far[l][1] != 8 || far_vc2[l] != 1) begin
        fail($sformatf("link %0d granted %0d, %0d and %0d", l, far[l][0], far[l][1], far_vc2[l]));
      end
    end

    // Light traffic returns every credit early
    running = 1'b1;
    send_percent = 30;
    dequeue_percent = 70;
    idle(3000);
    drain_and_check("light traffic");
    if (held_writes != 0) begin
      fail("light traffic held credits");
    end

    // One stalled output fills its queues and its packets keep their credits
    send_percent = 60;
    dequeue_percent = 40;
    favour_output = 0;
    stalled = 6'b000001;
    idle(3000);
    if (held_writes == 0) begin
      fail("a stalled output held no credit");
    end
    drain_and_check("stalled output");
    favour_output = -1;

    // Writes steered into one partition fill it to its reservation
    send_percent = 60;
    dequeue_percent = 3;
    steer = 0;
    held_writes = 0;
    idle(5000);
    if (held_writes == 0) begin
      fail("a crowded partition held no credit");
    end
    dequeue_percent = 70;
    drain_and_check("one partition");
    steer = -1;

    // Links closing and opening in traffic, with other grants
    credit_vc0 <= 4'd3;
    credit_vc1 <= 4'd5;
    send_percent = 50;
    dequeue_percent = 30;
    flap_links = 6'b111111;
    discard_on_close = 1'b1;
    held_writes = 0;
    favour_output = 1;
    stalled = 6'b000010;
    idle(4000);
    stalled = '0;
    favour_output = -1;
    idle(4000);
    if (held_writes == 0) begin
      fail("no credit held while links closed and opened");
    end
    flap_links = '0;
    discard_on_close = 1'b0;
    link_open <= '1;
    dequeue_percent = 70;
    drain_and_check("links closing");

    // Core reset in mid-traffic, then the grant again once the links open
    send_percent = 50;
    idle(500);
    reset_engine();
    idle(4);
    if (rx_credit != '0) begin
      fail("credit pulse after reset with the links closed");
    end
    send_percent = 0;
    link_open <= '1;
    running = 1'b1;
    idle(16);
    for (int l = 0; l < LINKS; l++) begin
      if (far[l][0] != 3 || far[l][1] != 5 || far_vc2[l] != 1) begin
        fail($sformatf("link %0d granted %0d, %0d and %0d after reset", l, far[l][0], far[l][1], far_vc2[l]));
      end
    end
    send_percent = 50;
    idle(1000);
    drain_and_check("after reset");

    if (errors == 0) begin
      $display("credit: PASS (%0d writes, %0d frees, %0d pulses)", writes, frees, pulses);
    end else begin
      $display("credit: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
