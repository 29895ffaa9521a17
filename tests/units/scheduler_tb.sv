// Bank scheduler unit test

`timescale 1ps/1ps

module scheduler_tb;

  import engine_pkg::*;

  localparam int PERIOD = 1000;
  localparam int PREFETCH = 4;
  localparam int STARVE_LIMIT = 40;

  logic clk;
  logic core_reset;
  logic scan_mode;

  logic [LINKS-1:0]                write_request;
  logic [LINKS-1:0]                write_urgent;
  logic [LINKS*LINKS-1:0]          write_outputs;
  logic [LINKS*LINKS-1:0]          write_vcs;
  logic [LINKS*3-1:0]              write_refs;
  logic [LINKS-1:0]                write_vc;
  logic [LINKS-1:0]                write_grant;
  logic [LINKS-1:0]                read_request;
  logic [LINKS*2-1:0]              read_partition;
  logic [LINKS*SLOT_BITS-1:0]      read_slot;
  logic [LINKS-1:0]                read_sum;
  logic [LINKS*2-1:0]              read_lane;
  logic [LINKS*COUNTER_BITS-1:0]   read_counter;
  logic [LINKS-1:0]                hint_request;
  logic [LINKS*2-1:0]              hint_partition;
  logic [LINKS-1:0]                head_waiting;
  logic [LINKS-1:0]                link_open;
  logic [LINKS-1:0]                read_grant;
  logic [PARTITIONS-1:0]           free_valid;
  logic [PARTITIONS*SLOT_BITS-1:0] free_slot;
  logic [PARTITIONS-1:0]           command_write;
  logic [PARTITIONS*3-1:0]         command_link;
  logic [PARTITIONS*SLOT_BITS-1:0] command_slot;
  logic [PARTITIONS*3-1:0]         command_refs;
  logic [PARTITIONS-1:0]           command_vc;
  logic [PARTITIONS*LINKS-1:0]     command_outputs;
  logic [PARTITIONS*LINKS-1:0]     command_vcs;
  logic [PARTITIONS-1:0]           command_read;
  logic [PARTITIONS*SLOT_BITS-1:0] command_read_slot;
  logic [PARTITIONS*LINKS-1:0]     command_read_outputs;
  logic [PARTITIONS-1:0]           command_sum;
  logic [PARTITIONS*2-1:0]         command_sum_lane;
  logic [PARTITIONS*COUNTER_BITS-1:0] command_sum_counter;
  logic [PARTITIONS*3-1:0]         command_sum_output;

  bank_scheduler u_dut (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_mode            (scan_mode),
    .write_request        (write_request),
    .write_urgent         (write_urgent),
    .write_outputs        (write_outputs),
    .write_vcs            (write_vcs),
    .write_refs           (write_refs),
    .write_vc             (write_vc),
    .write_grant          (write_grant),
    .read_request         (read_request),
    .read_partition       (read_partition),
    .read_slot            (read_slot),
    .read_sum             (read_sum),
    .read_lane            (read_lane),
    .read_counter         (read_counter),
    .hint_request         (hint_request),
    .hint_partition       (hint_partition),
    .head_waiting         (head_waiting),
    .link_open            (link_open),
    .read_grant           (read_grant),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .command_write        (command_write),
    .command_link         (command_link),
    .command_slot         (command_slot),
    .command_refs         (command_refs),
    .command_vc           (command_vc),
    .command_outputs      (command_outputs),
    .command_vcs          (command_vcs),
    .command_read         (command_read),
    .command_read_slot    (command_read_slot),
    .command_read_outputs (command_read_outputs),
    .command_sum          (command_sum),
    .command_sum_lane     (command_sum_lane),
    .command_sum_counter  (command_sum_counter),
    .command_sum_output   (command_sum_output)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Traffic settings
  int write_percent;
  int read_percent;
  int sum_percent;
  int multicast_percent;
  int hint_percent;
  int publish_percent;
  int partition_mask;
  int close_percent;
  longint closed_grants;

  // Ingress and egress state
  int          write_wait [LINKS];
  int          lane_busy [LINKS];
  int          read_wait [LINKS];
  longint      cycle;
  longint      writes;
  longint      reads;
  longint      served_extra;
  longint      sums_read;
  longint      urgent_writes;
  longint      busy_starts;

  // Requests of the cycle before, which the grants answer
  logic [LINKS-1:0]              last_write_request;
  logic [LINKS-1:0]              last_write_urgent;
  logic [LINKS-1:0]              last_read_request;
  logic [LINKS*2-1:0]            last_read_partition;
  logic [LINKS*SLOT_BITS-1:0]    last_read_slot;
  logic [LINKS-1:0]              last_read_sum;
  logic [LINKS-1:0]              last_write_grant;

  // Sum starts of each partition, and the sum grants of each output
  longint last_sum_start [PARTITIONS];
  longint last_sum_grant [PARTITIONS];
  longint sum_grant_cycle [LINKS];
  bit     inject_sum [LINKS];
  int     inject_partition [LINKS];

  // Free slots published by each partition and not yet taken
  logic [SLOT_BITS-1:0] published [PARTITIONS][$];
  logic [SLOT_BITS-1:0] next_slot [PARTITIONS];

  // Check the grants of this cycle against the requests of the cycle before
  task automatic check_grants();
    logic [PARTITIONS-1:0] written;
    logic [PARTITIONS-1:0] urgent_taken;
    logic [PARTITIONS-1:0] asked;

    // Every start of a partition is one access
    for (int p = 0; p < PARTITIONS; p++) begin
      check(int'(command_write[p]) + int'(command_read[p]) + int'(command_sum[p]) <= 1,
            $sformatf("cycle %0d: partition %0d starts two accesses", cycle, p));
    end

    // Writes
    written = '0;
    urgent_taken = '0;
    for (int l = 0; l < LINKS; l++) begin
      if (write_grant[l]) begin
        int partition;
        int count;
        check(last_write_request[l] && !last_write_grant[l], $sformatf("cycle %0d: link %0d granted without a request", cycle, l));
        count = 0;
        partition = 0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (command_write[p] && command_link[3*p +: 3] == 3'(l)) begin
            count++;
            partition = p;
          end
        end
        check(count == 1, $sformatf("cycle %0d: link %0d written to %0d partitions", cycle, l, count));
        if (count == 1) begin
          check(command_refs[3*partition +: 3] == write_refs[3*l +: 3] && command_vc[partition] == write_vc[l]
                && command_outputs[LINKS*partition +: LINKS] == write_outputs[LINKS*l +: LINKS]
                && command_vcs[LINKS*partition +: LINKS] == write_vcs[LINKS*l +: LINKS],
                $sformatf("cycle %0d: command of partition %0d does not carry link %0d's packet", cycle, partition, l));
          check(published[partition].size() != 0, $sformatf("cycle %0d: partition %0d written without a free slot", cycle, partition));
          if (published[partition].size() != 0) begin
            check(command_slot[SLOT_BITS*partition +: SLOT_BITS] == published[partition][0],
                  $sformatf("cycle %0d: partition %0d writes slot %0d, oldest free is %0d", cycle, partition,
                            command_slot[SLOT_BITS*partition +: SLOT_BITS], published[partition][0]));
            published[partition].delete(0);
          end
          written[partition] = 1'b1;
          if (last_write_urgent[l]) begin
            urgent_taken[partition] = 1'b1;
            urgent_writes++;
          end
        end
        writes++;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      check(command_write[p] == written[p], $sformatf("cycle %0d: partition %0d writes for no link", cycle, p));
      check(command_write[p] || command_outputs[LINKS*p +: LINKS] == '0, $sformatf("cycle %0d: partition %0d names outputs without a write", cycle, p));
    end

    // Reads; a sum may start only 4 cycles after the partition's last sum
    asked = '0;
    for (int o = 0; o < LINKS; o++) begin
      int p;
      p = last_read_partition[2*o +: 2];
      if (last_read_request[o] && !(last_read_sum[o] && cycle - last_sum_grant[p] < 4)) begin
        asked[p] = 1'b1;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (command_sum[p]) begin
        check(cycle - last_sum_start[p] >= 4,
              $sformatf("cycle %0d: partition %0d starts a sum %0d cycles after the last", cycle, p, cycle - last_sum_start[p]));
        last_sum_start[p] = cycle;
      end
    end

    // A sum granted on a closed link starts nothing but still spaces the next
    for (int o = 0; o < LINKS; o++) begin
      if (read_grant[o] && last_read_sum[o]) begin
        last_sum_grant[last_read_partition[2*o +: 2]] = cycle;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      bit reading;
      reading = command_read[p] | command_sum[p];
      for (int o = 0; o < LINKS; o++) begin
        if (read_grant[o] && !link_open[o] && last_read_partition[2*o +: 2] == 2'(p)) begin
          reading = 1'b1;
        end
      end
      if (asked[p] && !urgent_taken[p]) begin
        check(reading, $sformatf("cycle %0d: partition %0d has read requests and no read", cycle, p));
      end
      if (urgent_taken[p]) begin
        check(!reading, $sformatf("cycle %0d: partition %0d reads beside an urgent write", cycle, p));
      end
      if (asked[p] && !urgent_taken[p]) begin
        check(!command_write[p], $sformatf("cycle %0d: partition %0d takes a write over a read", cycle, p));
      end
      busy_starts += int'(command_write[p] | reading);
    end
    for (int o = 0; o < LINKS; o++) begin
      int p;
      p = last_read_partition[2*o +: 2];
      if (read_grant[o] && !link_open[o]) begin
        check(last_read_request[o], $sformatf("cycle %0d: output %0d granted without a request", cycle, o));
        check(!command_read_outputs[LINKS*p + o] && !(command_sum[p] && command_sum_output[3*p +: 3] == 3'(o)),
              $sformatf("cycle %0d: output %0d starts a read on a closed link", cycle, o));
        closed_grants++;
      end else if (read_grant[o]) begin
        check(last_read_request[o], $sformatf("cycle %0d: output %0d granted without a request", cycle, o));
        if (last_read_sum[o]) begin
          check(command_sum[p] && command_sum_output[3*p +: 3] == 3'(o)
                && command_sum_lane[2*p +: 2] == read_lane[2*o +: 2]
                && command_sum_counter[COUNTER_BITS*p +: COUNTER_BITS] == read_counter[COUNTER_BITS*o +: COUNTER_BITS],
                $sformatf("cycle %0d: sum of output %0d not commanded", cycle, o));
          sum_grant_cycle[o] = cycle;
          sums_read++;
        end else begin
          check(command_read[p] && command_read_outputs[LINKS*p + o]
                && command_read_slot[SLOT_BITS*p +: SLOT_BITS] == last_read_slot[SLOT_BITS*o +: SLOT_BITS],
                $sformatf("cycle %0d: read of output %0d not commanded", cycle, o));
          reads++;
        end
      end else if (last_read_request[o] && !last_read_sum[o] && command_read[p]
                   && command_read_slot[SLOT_BITS*p +: SLOT_BITS] == last_read_slot[SLOT_BITS*o +: SLOT_BITS]) begin
        check(1'b0, $sformatf("cycle %0d: output %0d asks for the slot being read and is not served", cycle, o));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      int count;
      count = 0;
      for (int o = 0; o < LINKS; o++) begin
        count += int'(command_read_outputs[LINKS*p + o]);
        if (command_read[p] && command_read_outputs[LINKS*p + o]) begin
          check(read_grant[o], $sformatf("cycle %0d: partition %0d serves output %0d without its grant", cycle, p, o));
        end
      end
      if (command_read[p] && count > 1) begin
        served_extra += count - 1;
      end
    end
  endtask

  // One cycle, driven and checked halfway between edges
  task automatic step();
    @(negedge clk);
    cycle++;

    // Close links at random for this cycle
    for (int o = 0; o < LINKS; o++) begin
      link_open[o] = $urandom_range(99) >= close_percent;
    end
    #1;
    check_grants();

    // Partitions publish free slots, never more than four untaken
    for (int p = 0; p < PARTITIONS; p++) begin
      free_valid[p] = ((partition_mask >> p) & 1) && published[p].size() < PREFETCH
                      && ($urandom_range(99) < publish_percent);
      free_slot[SLOT_BITS*p +: SLOT_BITS] = next_slot[p];
    end

    // Ingresses: a request is held until granted, and the lane is busy for
    // three cycles after the grant
    last_write_grant = write_grant;
    for (int l = 0; l < LINKS; l++) begin
      if (write_grant[l]) begin
        write_request[l] = 1'b1;
        lane_busy[l] = 3;
        write_wait[l] = 0;
      end else if (lane_busy[l] > 0) begin
        write_request[l] = 1'b0;
        lane_busy[l]--;
      end else if (write_request[l]) begin
        write_wait[l]++;
      end else if ($urandom_range(99) < write_percent) begin
        write_request[l] = 1'b1;
        write_wait[l] = 0;
        write_outputs[LINKS*l +: LINKS] = LINKS'($urandom());
        write_vcs[LINKS*l +: LINKS] = LINKS'($urandom());
        write_refs[3*l +: 3] = 3'($urandom());
        write_vc[l] = 1'($urandom());
      end
      if (write_grant[l]) begin
        write_urgent[l] = 1'b0;
      end else begin
        write_urgent[l] = write_request[l] && write_wait[l] >= 2 && lane_busy[l] == 0;
      end
      check(write_wait[l] < STARVE_LIMIT, $sformatf("cycle %0d: link %0d waits %0d cycles for a write", cycle, l, write_wait[l]));
    end

    // Egresses: a request is held until granted, the granted head is shown in
    // the grant cycle, and the next request comes three cycles later
    for (int o = 0; o < LINKS; o++) begin
      if (read_grant[o]) begin
        read_request[o] = 1'b0;
        read_wait[o] = -3;
      end else if (read_wait[o] < 0) begin
        read_wait[o]++;
      end else if (read_request[o]) begin
        read_wait[o]++;
        check(read_wait[o] < STARVE_LIMIT, $sformatf("cycle %0d: output %0d waits %0d cycles for a read", cycle, o, read_wait[o]));
      end
      if (read_wait[o] == 0 && !read_request[o] && !read_grant[o] && (inject_sum[o] || $urandom_range(99) < read_percent)) begin
        read_request[o] = 1'b1;
        read_sum[o] = inject_sum[o] || $urandom_range(99) < sum_percent;
        read_partition[2*o +: 2] = inject_sum[o] ? 2'(inject_partition[o]) : 2'($urandom());
        read_slot[SLOT_BITS*o +: SLOT_BITS] = SLOT_BITS'($urandom());
        read_lane[2*o +: 2] = 2'($urandom());
        read_counter[COUNTER_BITS*o +: COUNTER_BITS] = COUNTER_BITS'($urandom());
        // Copy another output's request, as the heads of a multicast packet do
        if (!inject_sum[o] && $urandom_range(99) < multicast_percent) begin
          int other;
          other = $urandom_range(LINKS - 1);
          if (other != o && read_request[other] && !read_sum[other]) begin
            read_sum[o] = 1'b0;
            read_partition[2*o +: 2] = read_partition[2*other +: 2];
            read_slot[SLOT_BITS*o +: SLOT_BITS] = read_slot[SLOT_BITS*other +: SLOT_BITS];
          end
        end
      end
      inject_sum[o] = 1'b0;
      // The hint predicts most requests; a wrong one only costs a write a cycle
      if ($urandom_range(99) < hint_percent) begin
        hint_request[o] = read_request[o];
        hint_partition[2*o +: 2] = read_partition[2*o +: 2];
      end else begin
        hint_request[o] = 1'($urandom());
        hint_partition[2*o +: 2] = 2'($urandom());
      end
      head_waiting[o] = read_request[o] || ($urandom_range(99) < 10);
    end
    #1;

    // Remember what the next grants answer
    last_write_request = write_request;
    last_write_urgent = write_urgent;
    last_read_request = read_request;
    last_read_partition = read_partition;
    last_read_slot = read_slot;
    last_read_sum = read_sum;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (free_valid[p]) begin
        published[p].push_back(next_slot[p]);
        next_slot[p] = next_slot[p] + SLOT_BITS'(1);
      end
    end
  endtask

  task automatic phase(input string name, input int cycles, input int write, input int read, input int sum,
                       input int multicast, input int hint, input int publish, input int mask);
    longint writes_before;
    longint reads_before;
    longint starts_before;
    writes_before = writes;
    reads_before = reads + sums_read;
    starts_before = busy_starts;
    write_percent = write;
    read_percent = read;
    sum_percent = sum;
    multicast_percent = multicast;
    hint_percent = hint;
    publish_percent = publish;
    partition_mask = mask;
    repeat (cycles) step();
    $display("scheduler: %s, %0d cycles, %0d writes, %0d reads, %0.2f starts a cycle, %0d urgent writes, %0d outputs served beside a read",
             name, cycles, writes - writes_before, reads + sums_read - reads_before,
             real'(busy_starts - starts_before) / cycles, urgent_writes, served_extra);
  endtask

  // Two outputs ask for sums in one partition in the same cycle: one starts at
  // once and the other exactly 4 cycles later
  task automatic sum_pair(input int first, input int second, input int partition);
    int     waited;
    longint raised;
    longint gap;
    write_percent = 0;
    read_percent = 0;
    waited = 0;
    while ((read_request != '0 || last_read_request != '0) && waited < STARVE_LIMIT) begin
      step();
      waited++;
    end
    repeat (4) step();
    sum_grant_cycle[first] = -1;
    sum_grant_cycle[second] = -1;
    inject_sum[first] = 1'b1;
    inject_sum[second] = 1'b1;
    inject_partition[first] = partition;
    inject_partition[second] = partition;
    step();
    raised = cycle;
    check(read_request[first] && read_request[second] && read_sum[first] && read_sum[second],
          $sformatf("cycle %0d: sum requests of outputs %0d and %0d not raised together", cycle, first, second));
    repeat (12) step();
    check(sum_grant_cycle[first] == raised + 1 || sum_grant_cycle[second] == raised + 1,
          $sformatf("sums of outputs %0d and %0d asked at %0d: neither granted in the next cycle", first, second, raised));
    check(sum_grant_cycle[first] >= 0 && sum_grant_cycle[second] >= 0,
          $sformatf("sums of outputs %0d and %0d in partition %0d: granted at %0d and %0d", first, second, partition,
                    sum_grant_cycle[first], sum_grant_cycle[second]));
    gap = sum_grant_cycle[second] - sum_grant_cycle[first];
    check(gap == 4 || gap == -4,
          $sformatf("sums of outputs %0d and %0d in partition %0d granted %0d cycles apart, not 4", first, second, partition, gap));
    $display("scheduler: sums of outputs %0d and %0d in partition %0d granted at cycles %0d and %0d",
             first, second, partition, sum_grant_cycle[first], sum_grant_cycle[second]);
  endtask

  initial begin
    core_reset = 1'b1;
    scan_mode = 1'b0;
    write_request = '0;
    write_urgent = '0;
    write_outputs = '0;
    write_vcs = '0;
    write_refs = '0;
    write_vc = '0;
    read_request = '0;
    read_partition = '0;
    read_slot = '0;
    read_sum = '0;
    read_lane = '0;
    read_counter = '0;
    hint_request = '0;
    hint_partition = '0;
    head_waiting = '0;
    link_open = '1;
    close_percent = 0;
    closed_grants = 0;
    free_valid = '0;
    free_slot = '0;
    last_write_request = '0;
    last_write_urgent = '0;
    last_read_request = '0;
    last_read_partition = '0;
    last_read_slot = '0;
    last_read_sum = '0;
    last_write_grant = '0;
    cycle = 0;
    writes = 0;
    reads = 0;
    served_extra = 0;
    sums_read = 0;
    urgent_writes = 0;
    busy_starts = 0;
    for (int l = 0; l < LINKS; l++) begin
      write_wait[l] = 0;
      lane_busy[l] = 0;
      read_wait[l] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      next_slot[p] = SLOT_BITS'(p * 64);
      last_sum_start[p] = -100;
      last_sum_grant[p] = -100;
    end
    for (int o = 0; o < LINKS; o++) begin
      sum_grant_cycle[o] = -1;
      inject_sum[o] = 1'b0;
      inject_partition[o] = 0;
    end
    write_percent = 0;
    read_percent = 0;

    repeat (4) @(negedge clk);
    core_reset = 1'b0;

    phase("light traffic", 2000, 5, 5, 10, 20, 50, 80, 15);
    phase("writes alone", 2000, 60, 0, 0, 0, 0, 100, 15);
    phase("reads alone", 2000, 0, 60, 20, 30, 80, 100, 15);
    phase("full load", 5000, 40, 60, 10, 20, 80, 100, 15);
    phase("multicast heads", 3000, 30, 80, 0, 80, 80, 100, 15);
    phase("one partition publishing", 3000, 30, 30, 10, 10, 50, 100, 1);
    phase("slow publishing", 3000, 50, 50, 10, 10, 50, 30, 15);
    phase("hints off", 3000, 40, 60, 10, 20, 0, 100, 15);
    phase("crowded sums", 3000, 30, 70, 60, 0, 50, 100, 15);
    close_percent = 20;
    phase("links closing", 3000, 40, 70, 20, 60, 50, 100, 15);
    close_percent = 0;
    $display("scheduler: %0d grants met a closed link", closed_grants);
    if (closed_grants == 0) begin
      check(1'b0, "no grant met a closed link");
    end

    $display("scheduler: two outputs ask for sums in one partition together");
    sum_pair(1, 4, 2);
    sum_pair(0, 5, 0);
    sum_pair(3, 2, 3);

    if (errors == 0) begin
      $display("scheduler: PASS");
    end else begin
      $error("scheduler: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 40000);
    $error("scheduler: timeout");
    $finish;
  end

endmodule
