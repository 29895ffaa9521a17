// Link egress unit test

`timescale 1ps/1ps

module egress_tb;

  import engine_pkg::*;

  localparam int PERIOD = 1000;
  localparam int LINK = LINK_XP;
  localparam int RETURN_DELAY = 6;
  localparam int TX_DELAY = 7;

  logic clk;
  logic core_reset;
  logic scan_mode;

  logic [1:0]                   head_valid;
  logic [2*DESCRIPTOR_BITS-1:0] head_descriptor;
  logic [1:0]                   stored_valid;
  logic [2*2-1:0]               stored_partition;
  logic [1:0]                   head_pop;
  logic                         sum_valid;
  logic [1:0]                   sum_partition;
  logic [1:0]                   sum_lane;
  logic [COUNTER_BITS-1:0]      sum_counter;
  logic                         sum_pop;
  logic                         read_request;
  logic [1:0]                   read_partition;
  logic [SLOT_BITS-1:0]         read_slot;
  logic                         read_sum;
  logic [1:0]                   read_lane;
  logic [COUNTER_BITS-1:0]      read_counter;
  logic                         hint_request;
  logic [1:0]                   hint_partition;
  logic                         read_grant;
  logic                         return_valid;
  logic [BEAT_BITS-1:0]         return_data;
  logic [8:0]                   node;
  logic [TREES*TREE_BITS-1:0]   tree;
  logic [2:0]                   tx_credit;
  logic                         tx_ready;
  logic                         tx_valid;
  logic [1:0]                   tx_vc;
  logic [BEAT_BITS-1:0]         tx_data;
  logic                         packet_sent;

  link_egress #(
    .LINK (LINK)
  ) u_dut (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_mode         (scan_mode),
    .head_valid        (head_valid),
    .head_descriptor   (head_descriptor),
    .stored_valid      (stored_valid),
    .stored_partition  (stored_partition),
    .head_pop          (head_pop),
    .sum_valid         (sum_valid),
    .sum_partition     (sum_partition),
    .sum_lane          (sum_lane),
    .sum_counter       (sum_counter),
    .sum_pop           (sum_pop),
    .read_request      (read_request),
    .read_partition    (read_partition),
    .read_slot         (read_slot),
    .read_sum          (read_sum),
    .read_lane         (read_lane),
    .read_counter      (read_counter),
    .hint_request      (hint_request),
    .hint_partition    (hint_partition),
    .read_grant        (read_grant),
    .return_valid      (return_valid),
    .return_data       (return_data),
    .node              (node),
    .tree              (tree),
    .tx_credit         (tx_credit),
    .tx_ready          (tx_ready),
    .tx_valid          (tx_valid),
    .tx_vc             (tx_vc),
    .tx_data           (tx_data),
    .packet_sent       (packet_sent)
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

  // Queue heads and their packets
  logic [DESCRIPTOR_BITS-1:0] descriptors [2][$];
  logic [255:0]               contents [2][$];
  logic [COUNTER_BITS+3:0]    sums [$];
  logic [255:0]               sum_contents [$];

  // Beats due on the return lane and at the link, by cycle
  logic [63:0] lane_beat [longint];
  logic [63:0] link_beat [longint];
  logic [1:0]  link_vc [longint];
  bit          link_first [longint];

  // Far end
  int     far_credits [3];
  int     credit_due [longint];
  longint cycle;
  bit     grant_next;
  int     grant_percent;
  int     fill_percent;
  int     sum_percent;
  int     credit_delay;
  bit     far_ready;
  longint sent [3];
  longint granted [3];
  longint beats_out;
  longint sent_pulses;
  longint last_request;
  longint last_grant;
  longint closed_grants;

  // Schedule credit pulses at the far end, keyed by cycle and VC
  task automatic add_credits(input longint when, input int v, input int count);
    longint key;
    key = 4 * when + v;
    if (credit_due.exists(key)) begin
      credit_due[key] = credit_due[key] + count;
    end else begin
      credit_due[key] = count;
    end
  endtask

  // Make the packet that a head reads back
  function automatic logic [255:0] new_packet(input logic [DESCRIPTOR_BITS-1:0] descriptor);
    logic [255:0] packet;
    packet = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    packet[63:54] = descriptor;
    return packet;
  endfunction

  // Make a sum packet for a tree
  function automatic logic [255:0] new_sum(input logic [3:0] tree_number);
    logic [255:0] packet;
    packet = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    packet[1:0] = TYPE_ACCUMULATE;
    packet[14:11] = tree_number;
    return packet;
  endfunction

  // Expect the header and VC of a sum at the link
  function automatic logic [65:0] rewrite(input logic [63:0] header);
    logic [TREE_BITS-1:0] entry;
    logic [63:0]          beat;
    logic [1:0]           vc;
    logic                 wrap;
    entry = tree[header[14:11]*TREE_BITS +: TREE_BITS];
    beat = header;
    wrap = node[2:0] == 3'd7;
    beat[4:2] = entry[18:16];
    beat[7:5] = entry[22:20];
    beat[10:8] = entry[26:24];
    if (entry[12]) begin
      beat[1:0] = TYPE_UNICAST;
      vc = {1'b0, wrap};
    end else begin
      beat[1:0] = TYPE_ACCUMULATE;
      vc = 2'd2;
    end
    return {vc, beat};
  endfunction

  // One cycle, driven and checked halfway between edges
  logic [1:0] popped;
  logic       sum_popped;

  task automatic step();
    @(negedge clk);
    cycle++;

    // Follow the edge in the queue models
    for (int v = 0; v < 2; v++) begin
      if (popped[v]) begin
        descriptors[v].delete(0);
        contents[v].delete(0);
      end
      if ($urandom_range(99) < fill_percent && descriptors[v].size() < 8) begin
        logic [DESCRIPTOR_BITS-1:0] descriptor;
        descriptor = DESCRIPTOR_BITS'($urandom());
        descriptors[v].push_back(descriptor);
        contents[v].push_back(new_packet(descriptor));
      end
    end
    if (sum_popped) begin
      sums.delete(0);
      sum_contents.delete(0);
    end
    if ($urandom_range(99) < sum_percent && sums.size() < 4) begin
      logic [3:0] tree_number;
      tree_number = 4'($urandom());
      sums.push_back(COUNTER_BITS + 4'($urandom()));
      sum_contents.push_back(new_sum(tree_number));
    end

    // Drive the heads
    for (int v = 0; v < 2; v++) begin
      head_valid[v] = descriptors[v].size() != 0;
      stored_valid[v] = head_valid[v];
      head_descriptor[v*DESCRIPTOR_BITS +: DESCRIPTOR_BITS] = head_valid[v] ? descriptors[v][0] : '0;
      stored_partition[2*v +: 2] = head_descriptor[v*DESCRIPTOR_BITS + SLOT_BITS +: 2];
    end
    sum_valid = sums.size() != 0;
    {sum_partition, sum_lane, sum_counter} = sum_valid ? sums[0][COUNTER_BITS+3:0] : '0;

    // Drive the grant decided last cycle, the return lane and the far end
    read_grant = grant_next;
    return_valid = lane_beat.exists(cycle);
    return_data = return_valid ? lane_beat[cycle] : '0;
    tx_ready = far_ready;
    for (int v = 0; v < 3; v++) begin
      tx_credit[v] = 1'b0;
      if (far_ready && credit_due.exists(4 * cycle + v)) begin
        tx_credit[v] = 1'b1;
        if (credit_due[4 * cycle + v] > 1) begin
          add_credits(cycle + 1, v, credit_due[4 * cycle + v] - 1);
        end
        credit_due.delete(4 * cycle + v);
      end
      if (tx_credit[v]) begin
        sent_pulses++;
        far_credits[v]++;
      end
    end
    #1;

    // Check the link against the beats due this cycle
    if (link_beat.exists(cycle)) begin
      check(tx_valid === 1'b1, $sformatf("cycle %0d: beat missing at the link", cycle));
      check(tx_data === link_beat[cycle], $sformatf("cycle %0d: beat %016h, expected %016h", cycle, tx_data, link_beat[cycle]));
      check(tx_vc === link_vc[cycle], $sformatf("cycle %0d: VC%0d, expected VC%0d", cycle, tx_vc, link_vc[cycle]));
    end else begin
      check(tx_valid === 1'b0, $sformatf("cycle %0d: unexpected beat at the link", cycle));
    end
    if (tx_valid === 1'b1) begin
      beats_out++;
    end
    check(packet_sent === link_first.exists(cycle), $sformatf("cycle %0d: packet count pulse %b", cycle, packet_sent));

    // The far end takes each packet against a credit and returns it later
    if (tx_valid === 1'b1 && link_first.exists(cycle) && far_ready) begin
      far_credits[tx_vc]--;
      sent[tx_vc]++;
      check(far_credits[tx_vc] >= 0, $sformatf("cycle %0d: packet on VC%0d without a credit", cycle, tx_vc));
      add_credits(cycle + credit_delay, tx_vc, 1);
    end

    // Follow the grant of this cycle
    popped = head_pop;
    sum_popped = sum_pop;
    if (read_grant && !far_ready) begin
      check(head_pop == 2'b00 && !sum_pop, $sformatf("cycle %0d: grant on a closed link pops %b%b", cycle, head_pop, sum_pop));
      last_grant = cycle;
      closed_grants++;
    end else if (read_grant) begin
      logic [255:0] packet;
      logic [1:0]   vc;
      check($countones({head_pop, sum_pop}) == 1, $sformatf("cycle %0d: grant pops %b%b", cycle, head_pop, sum_pop));
      check(cycle - last_grant >= 4, $sformatf("cycle %0d: reads %0d cycles apart", cycle, cycle - last_grant));
      last_grant = cycle;
      if (sum_pop) begin
        logic [65:0] rewritten;
        packet = sum_contents[0];
        check(read_sum && {read_partition, read_lane, read_counter} == sums[0][COUNTER_BITS+3:0], "granted sum not shown");
        rewritten = rewrite(packet[63:0]);
        packet[63:0] = rewritten[63:0];
        vc = rewritten[65:64];
        granted[2]++;
      end else begin
        int v;
        v = head_pop[1] ? 1 : 0;
        packet = contents[v][0];
        check(!read_sum && {read_partition, read_slot} == descriptors[v][0], "granted head not shown");
        vc = 2'(v);
        granted[v]++;
      end
      for (int k = 0; k < 4; k++) begin
        lane_beat[cycle + RETURN_DELAY + k] = (k == 0 && sum_pop) ? sum_contents[0][63:0] : packet[64*k +: 64];
        if (far_ready) begin
          link_beat[cycle + TX_DELAY + k] = packet[64*k +: 64];
          link_vc[cycle + TX_DELAY + k] = vc;
          if (k == 0) begin
            link_first[cycle + TX_DELAY] = 1'b1;
          end
        end
      end
    end

    // Decide the grant of the next cycle
    if (read_request) begin
      check(!read_grant && cycle - last_grant >= 3, $sformatf("cycle %0d: request too early", cycle));
      last_request = cycle;
    end
    grant_next = read_request && ($urandom_range(99) < grant_percent);
  endtask

  // Drop the far end's ready: the egress stops at once and loses what is in
  // flight. The beat already in the link register still leaves.
  task automatic drop_ready(input int cycles);
    longint lost [$];
    far_ready = 1'b0;
    foreach (link_beat[c]) begin
      if (c > cycle + 1) begin
        lost.push_back(c);
      end
    end
    foreach (lost[k]) begin
      link_beat.delete(lost[k]);
      link_vc.delete(lost[k]);
      if (link_first.exists(lost[k])) begin
        link_first.delete(lost[k]);
      end
    end
    credit_due.delete();
    for (int v = 0; v < 3; v++) begin
      far_credits[v] = 0;
    end
    repeat (cycles) step();
    far_ready = 1'b1;
    grant_credits();
  endtask

  task automatic grant_credits();
    add_credits(cycle + 2, 0, 8);
    add_credits(cycle + 2, 1, 8);
    add_credits(cycle + 2, 2, 1);
  endtask

  task automatic phase(input string name, input int cycles, input int grant, input int fill, input int sum, input int delay);
    longint beats_before;
    beats_before = beats_out;
    grant_percent = grant;
    fill_percent = fill;
    sum_percent = sum;
    credit_delay = delay;
    repeat (cycles) step();
    $display("egress: %s, %0d cycles, link busy %0d%%, grants %0d/%0d/%0d", name, cycles,
             (beats_out - beats_before) * 100 / cycles, granted[0], granted[1], granted[2]);
  endtask

  // Tree table: even trees forward a unicast sum, odd ones an accumulate sum
  function automatic logic [TREES*TREE_BITS-1:0] make_tree();
    logic [TREES*TREE_BITS-1:0] table_bits;
    for (int t = 0; t < TREES; t++) begin
      logic [TREE_BITS-1:0] entry;
      entry = TREE_BITS'($urandom());
      entry[12] = (t % 2) == 0;
      table_bits[t*TREE_BITS +: TREE_BITS] = entry;
    end
    return table_bits;
  endfunction

  initial begin
    longint busy_before;

    core_reset = 1'b1;
    scan_mode = 1'b0;
    head_valid = '0;
    head_descriptor = '0;
    stored_valid = '0;
    stored_partition = '0;
    sum_valid = 1'b0;
    sum_partition = '0;
    sum_lane = '0;
    sum_counter = '0;
    read_grant = 1'b0;
    return_valid = 1'b0;
    return_data = '0;
    tx_credit = '0;
    tx_ready = 1'b0;
    node = 9'd0;
    tree = make_tree();
    cycle = 0;
    grant_next = 1'b0;
    popped = '0;
    sum_popped = 1'b0;
    far_ready = 1'b0;
    last_request = -10;
    last_grant = -10;
    closed_grants = 0;
    beats_out = 0;
    sent_pulses = 0;
    for (int v = 0; v < 3; v++) begin
      far_credits[v] = 0;
      sent[v] = 0;
      granted[v] = 0;
    end

    repeat (4) @(negedge clk);
    core_reset = 1'b0;

    // Nothing leaves without credits
    $display("egress: no credits while the far end is not ready");
    fill_percent = 50;
    sum_percent = 50;
    grant_percent = 100;
    credit_delay = 4;
    repeat (50) step();
    check(granted[0] + granted[1] + granted[2] == 0, "read granted without credits");

    // Credits granted, every request granted at once
    far_ready = 1'b1;
    grant_credits();
    phase("full rate, node x = 0", 2000, 100, 100, 100, 4);
    check(beats_out * 100 / 2000 >= 95, "link not kept busy at full rate");
    // Sums wait for the single VC2 credit, so only the two VC queues share evenly
    check(granted[0] * 4 > granted[1] * 3 && granted[1] * 4 > granted[0] * 3 && granted[2] * 4 > granted[0],
          "VCs and sums not served in turn");

    // Unicast sums leave on VC1 where X+ is the wrap link. Let the reads in
    // flight leave first, because a sum takes its VC from the node at the grant.
    grant_percent = 0;
    repeat (12) step();
    node = 9'd7;
    phase("full rate, node x = 7", 1000, 100, 100, 100, 4);
    phase("lost requests", 3000, 50, 60, 30, 10);
    phase("long credit loop", 3000, 100, 100, 40, 60);
    phase("sparse", 3000, 70, 5, 5, 3);

    // Far end drops ready in mid-traffic, several times
    for (int k = 0; k < 6; k++) begin
      $display("egress: far end not ready for %0d cycles", 3 + 4 * k);
      fill_percent = 100;
      sum_percent = 50;
      grant_percent = 100;
      repeat ($urandom_range(40, 10)) step();
      drop_ready(3 + 4 * k);
    end

    // Far end drops ready in the cycle of a grant, which then starts nothing
    for (int k = 0; k < 4; k++) begin
      repeat ($urandom_range(40, 10)) step();
      while (!grant_next) begin
        step();
      end
      drop_ready(8);
    end
    $display("egress: %0d grants met a closed link", closed_grants);
    check(closed_grants >= 4, "fewer grants met a closed link than were arranged");
    phase("after ready drops", 2000, 80, 80, 40, 8);

    // Let everything leave
    fill_percent = 0;
    sum_percent = 0;
    repeat (200) step();
    begin
      longint last_due;
      if (link_beat.last(last_due)) begin
        check(last_due < cycle, "beats still due after the drain");
      end
    end
    $display("egress: sent %0d/%0d/%0d packets on VC0/VC1/VC2", sent[0], sent[1], sent[2]);

    if (errors == 0) begin
      $display("egress: PASS");
    end else begin
      $error("egress: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 40000);
    $error("egress: timeout");
    $finish;
  end

endmodule
