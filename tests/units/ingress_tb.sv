// Link ingress unit testbench

`timescale 1ns / 1ps

module ingress_tb;
  import engine_pkg::*;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Stimulus, shared by one ingress of each link number
  logic                  core_reset = 1'b1;
  logic                  scan_mode = 1'b0;
  logic                  rx_valid = 1'b0;
  logic [1:0]            rx_vc = 2'd0;
  logic [BEAT_BITS-1:0]  rx_data = '0;
  logic                  beat_open = 1'b0;
  logic [8:0]            node = '0;
  logic [16*6-1:0]       mcast = '0;
  logic [16*27-1:0]      tree = '0;

  // Ports of each ingress
  logic [LINKS-1:0]                 write_request;
  logic [LINKS-1:0]                 write_urgent;
  logic [LINKS-1:0][LINKS-1:0]      write_outputs;
  logic [LINKS-1:0][LINKS-1:0]      write_vcs;
  logic [LINKS-1:0][2:0]            write_refs;
  logic [LINKS-1:0]                 write_vc;
  logic [LINKS-1:0]                 write_grant = '0;
  logic [LINKS-1:0]                 bcast_valid;
  logic [LINKS-1:0][BEAT_BITS-1:0]  bcast_data;
  logic [LINKS-1:0]                 bcast_accum;
  logic [LINKS-1:0][5:0]            bcast_expected;
  logic [LINKS-1:0][2:0]            bcast_output;
  logic [LINKS-1:0]                 arrival_valid;
  logic [LINKS-1:0][1:0]            arrival_vc;
  logic [LINKS-1:0]                 drop_valid;
  logic [LINKS-1:0][4:0]            drop_reason;

  for (genvar n = 0; n < LINKS; n++) begin : g_dut
    link_ingress #(.LINK(n)) dut (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_mode      (scan_mode),
      .rx_valid       (rx_valid),
      .rx_vc          (rx_vc),
      .rx_data        (rx_data),
      .beat_open      (beat_open),
      .node           (node),
      .mcast          (mcast),
      .tree           (tree),
      .write_request  (write_request[n]),
      .write_urgent   (write_urgent[n]),
      .write_outputs  (write_outputs[n]),
      .write_vcs      (write_vcs[n]),
      .write_refs     (write_refs[n]),
      .write_vc       (write_vc[n]),
      .write_grant    (write_grant[n]),
      .bcast_valid    (bcast_valid[n]),
      .bcast_data     (bcast_data[n]),
      .bcast_accum    (bcast_accum[n]),
      .bcast_expected (bcast_expected[n]),
      .bcast_output   (bcast_output[n]),
      .arrival_valid  (arrival_valid[n]),
      .arrival_vc     (arrival_vc[n]),
      .drop_valid     (drop_valid[n]),
      .drop_reason    (drop_reason[n])
    );
  end

  // Expected handling of one packet at one ingress
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_ACCUM = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  class packet_t;
    logic [1:0]                kind = KIND_WRITE;
    logic [4:0]                reason = '0;
    logic [1:0]                vc = '0;
    logic [LINKS-1:0]          outputs = '0;
    logic [LINKS-1:0]          vcs = '0;
    logic [2:0]                refs = '0;
    logic [5:0]                expected = '0;
    logic [2:0]                output_link = '0;
    logic [3:0][BEAT_BITS-1:0] beats = '0;
    int                        sent = 0;
    int                        decoded = 0;
    int                        complete = 0;
    logic                      partial = 1'b0;
    int                        received = 4;
  endclass

  // Packets sent and not yet decoded, and kept packets not yet on the lane.
  // Rings stand in for queues, which Verilator fills wrongly when an array of
  // them is pushed to in a loop.
  localparam int RING = 32;

  packet_t decode_ring [LINKS][RING];
  packet_t kept_ring [LINKS][RING];
  int      decode_first [LINKS];
  int      decode_count [LINKS];
  int      kept_first [LINKS];
  int      kept_count [LINKS];

  function automatic void push_decode(input int l, input packet_t p);
    decode_ring[l][(decode_first[l] + decode_count[l]) % RING] = p;
    decode_count[l] = decode_count[l] + 1;
  endfunction

  function automatic packet_t pop_decode(input int l);
    packet_t p;
    p = decode_ring[l][decode_first[l]];
    decode_first[l] = (decode_first[l] + 1) % RING;
    decode_count[l] = decode_count[l] - 1;
    return p;
  endfunction

  function automatic void push_kept(input int l, input packet_t p);
    kept_ring[l][(kept_first[l] + kept_count[l]) % RING] = p;
    kept_count[l] = kept_count[l] + 1;
  endfunction

  function automatic packet_t kept_front(input int l);
    return kept_ring[l][kept_first[l]];
  endfunction

  function automatic packet_t kept_back(input int l);
    return kept_ring[l][(kept_first[l] + kept_count[l] - 1) % RING];
  endfunction

  function automatic packet_t pop_kept_front(input int l);
    packet_t p;
    p = kept_ring[l][kept_first[l]];
    kept_first[l] = (kept_first[l] + 1) % RING;
    kept_count[l] = kept_count[l] - 1;
    return p;
  endfunction

  function automatic packet_t pop_kept_back(input int l);
    kept_count[l] = kept_count[l] - 1;
    return kept_ring[l][(kept_first[l] + kept_count[l]) % RING];
  endfunction

  packet_t current [LINKS];
  int      sending [LINKS];
  logic    request_before [LINKS];
  int      beat_index [LINKS];
  int      cycle = 0;
  int      errors = 0;
  int      checked_writes = 0;
  int      checked_accums = 0;
  int      checked_drops [5];
  int      removals = 0;
  int      partial_starts = 0;
  int      urgent_seen = 0;
  int      requests_at_completion = 0;

  // Reference route, written from the specification
  function automatic int route(input logic [8:0] at, input logic [8:0] dest);
    int result;
    result = -1;
    for (int d = 2; d >= 0; d--) begin
      int distance;
      distance = (int'(dest[3*d +: 3]) - int'(at[3*d +: 3]) + 8) % 8;
      if (distance != 0) begin
        result = 2 * d + ((distance > 4) ? 1 : 0);
      end
    end
    return result;
  endfunction

  function automatic logic output_vc(input logic [8:0] at, input int arrival, input logic [1:0] vc, input int out);
    logic [2:0] coordinate;
    logic       wrap;
    logic       same;
    coordinate = at[3*(out/2) +: 3];
    wrap = (out % 2 == 0) ? (coordinate == 3'd7) : (coordinate == 3'd0);
    same = (arrival / 2) == (out / 2);
    return wrap | (same & vc[0]);
  endfunction

  function automatic packet_t expect_packet(input int link, input logic [1:0] vc, input logic [3:0][BEAT_BITS-1:0] beats);
    packet_t p;
    logic [63:0] header;
    logic [1:0]  kind;
    logic [3:0]  group;
    logic [5:0]  mask;
    logic [26:0] entry;
    int          out;

    p = new();
    p.beats = beats;
    p.vc = vc;
    p.sent = cycle;
    header = beats[0];
    kind = header[1:0];
    group = header[14:11];
    if (kind == TYPE_RESERVED || vc == 2'd3 || ((kind == TYPE_ACCUMULATE) != (vc == 2'd2))) begin
      p.kind = KIND_DROP;
      p.reason = 5'b10000;
    end else if (kind == TYPE_UNICAST) begin
      out = route(node, header[10:2]);
      if (out < 0) begin
        p.kind = KIND_DROP;
        p.reason = 5'b00001;
      end else begin
        p.kind = KIND_WRITE;
        p.outputs = LINKS'(1) << out;
        p.vcs = LINKS'(output_vc(node, link, vc, out)) << out;
        p.refs = 3'd1;
      end
    end else if (kind == TYPE_MULTICAST) begin
      mask = mcast[6*group +: 6] & ~(6'(1) << link);
      if (mask == 6'd0) begin
        p.kind = KIND_DROP;
        p.reason = 5'b00010;
      end else begin
        p.kind = KIND_WRITE;
        p.outputs = mask;
        for (int o = 0; o < LINKS; o++) begin
          if (mask[o]) begin
            p.vcs[o] = output_vc(node, link, vc, o);
            p.refs = p.refs + 3'd1;
          end
        end
      end
    end else if (header[18:17] >= 2'(LANES)) begin
      p.kind = KIND_DROP;
      p.reason = 5'b00100;
    end else begin
      entry = tree[27*group +: 27];
      if (entry[12]) begin
        out = route(node, {entry[26:24], entry[22:20], entry[18:16]});
      end else begin
        out = int'(entry[10:8]);
      end
      if (entry[5:0] == 6'd0 || out < 0 || out > 5) begin
        p.kind = KIND_DROP;
        p.reason = 5'b01000;
      end else begin
        p.kind = KIND_ACCUM;
        p.expected = entry[5:0];
        p.output_link = 3'(out);
      end
    end
    return p;
  endfunction

  function automatic logic [63:0] random_beat();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] make_header(input logic [1:0] kind, input logic [8:0] dest, input logic [3:0] group, input logic [1:0] lane);
    logic [63:0] header;
    header = random_beat();
    header[1:0] = kind;
    header[10:2] = dest;
    header[14:11] = group;
    header[18:17] = lane;
    return header;
  endfunction

  // Count removals with three packets in the staging
  int full_removals = 0;
  int full_removals_before;

  for (genvar n = 0; n < LINKS; n++) begin : g_full_removal
    always @(posedge clk) begin
      if (!core_reset && g_dut[n].dut.remove && g_dut[n].dut.count == 2'd3) begin
        full_removals++;
      end
    end
  end

  // Scheduler stand-in: grants after a random delay, at once when urgent
  logic [LINKS-1:0] grant_enable = '1;
  int               grant_delay_limit = 0;
  int               grant_wait [LINKS];
  int               grant_target [LINKS];

  always @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      write_grant[l] <= 1'b0;
      if (!core_reset && write_request[l] && !write_grant[l] && grant_enable[l]) begin
        if (write_urgent[l] || grant_wait[l] >= grant_target[l]) begin
          write_grant[l] <= 1'b1;
          grant_wait[l] = 0;
          grant_target[l] = (grant_delay_limit == 0) ? 0 : int'($urandom_range(grant_delay_limit, 0));
        end else begin
          grant_wait[l] = grant_wait[l] + 1;
        end
      end
    end
  end

  // Checker
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!core_reset) begin
      for (int l = 0; l < LINKS; l++) begin
        check_link(l);
      end
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $error("cycle %0d: %s", cycle, text);
  endtask

  task automatic check_link(input int l);
    packet_t p;

    // Arrivals and drops
    if (arrival_valid[l]) begin
      if (decode_count[l] == 0) begin
        fail($sformatf("link %0d: arrival with nothing sent", l));
      end else begin
        p = pop_decode(l);
        if (cycle - p.sent != 3) begin
          fail($sformatf("link %0d: header decoded %0d cycles after it was sent, not 3", l, cycle - p.sent));
        end
        if (arrival_vc[l] != p.vc) begin
          fail($sformatf("link %0d: arrival VC %0d, expected %0d", l, arrival_vc[l], p.vc));
        end
        if (drop_valid[l] != (p.kind == KIND_DROP) || drop_reason[l] != p.reason) begin
          fail($sformatf("link %0d: drop %0b reason %05b, expected %0b reason %05b (header %016h VC%0d)",
                         l, drop_valid[l], drop_reason[l], p.kind == KIND_DROP, p.reason, p.beats[0], p.vc));
        end
        if (p.kind == KIND_DROP) begin
          for (int r = 0; r < 5; r++) begin
            if (p.reason[r]) begin
              checked_drops[r] = checked_drops[r] + 1;
            end
          end
        end else begin
          // The last beat is taken two cycles after the header's arrival is seen
          p.decoded = cycle;
          p.complete = p.partial ? -1 : cycle + 2;
          push_kept(l, p);
        end
      end
    end else if (drop_valid[l]) begin
      if (drop_reason[l] != 5'd0) begin
        fail($sformatf("link %0d: drop with a reason but no arrival", l));
      end else if (kept_count[l] == 0 || !kept_back(l).partial) begin
        fail($sformatf("link %0d: removal of a packet that was not cut off", l));
      end else begin
        p = pop_kept_back(l);
        if (arrival_vc[l] != p.vc) begin
          fail($sformatf("link %0d: removal VC %0d, expected %0d", l, arrival_vc[l], p.vc));
        end
        removals = removals + 1;
      end
    end

    // Broadcast beats
    if (bcast_valid[l]) begin
      if (bcast_accum[l]) begin
        if (sending[l] != 0) begin
          fail($sformatf("link %0d: contribution starts inside a packet", l));
        end else if (kept_count[l] == 0 || kept_front(l).kind != KIND_ACCUM) begin
          fail($sformatf("link %0d: contribution on the lane out of order", l));
        end else begin
          current[l] = pop_kept_front(l);
          if (bcast_expected[l] != current[l].expected || bcast_output[l] != current[l].output_link) begin
            fail($sformatf("link %0d: contribution expected %0d output %0d, not %0d and %0d",
                           l, bcast_expected[l], bcast_output[l], current[l].expected, current[l].output_link));
          end
          if (bcast_data[l] != current[l].beats[0]) begin
            fail($sformatf("link %0d: contribution header %016h, expected %016h", l, bcast_data[l], current[l].beats[0]));
          end
          if (current[l].partial) begin
            partial_starts = partial_starts + 1;
            fail($sformatf("link %0d: contribution cut off by the link starts on the lane", l));
          end else if (cycle < current[l].complete + 2) begin
            fail($sformatf("link %0d: contribution on the lane %0d cycles after its last beat", l, cycle - current[l].complete));
          end
          checked_accums = checked_accums + 1;
          sending[l] = 3;
          beat_index[l] = 1;
        end
      end else if (sending[l] == 0) begin
        fail($sformatf("link %0d: beat on the lane with no packet", l));
      end else begin
        if ((!current[l].partial || beat_index[l] < current[l].received) && bcast_data[l] != current[l].beats[beat_index[l]]) begin
          fail($sformatf("link %0d: beat %0d is %016h, expected %016h", l, beat_index[l], bcast_data[l], current[l].beats[beat_index[l]]));
        end
        sending[l] = sending[l] - 1;
        beat_index[l] = beat_index[l] + 1;
      end
    end else if (sending[l] != 0) begin
      fail($sformatf("link %0d: gap in a packet on the lane", l));
    end

    // Requests only for a whole packet at the head, urgent from 3 cycles after its last beat
    if (write_request[l]) begin
      int age;
      age = 0;
      if (kept_count[l] == 0 || kept_front(l).kind != KIND_WRITE) begin
        fail($sformatf("link %0d: write request with no write at the head", l));
      end else if (kept_front(l).partial) begin
        fail($sformatf("link %0d: write request for a packet cut off by the link", l));
      end else if (cycle < kept_front(l).complete) begin
        fail($sformatf("link %0d: write request %0d cycles before the last beat", l, kept_front(l).complete - cycle));
      end else begin
        age = cycle - kept_front(l).complete;
      end
      if (write_urgent[l] != (age >= 3)) begin
        fail($sformatf("link %0d: urgent %0b at age %0d", l, write_urgent[l], age));
      end
      if (write_urgent[l]) begin
        urgent_seen = urgent_seen + 1;
      end
    end else if (write_urgent[l]) begin
      fail($sformatf("link %0d: urgent without a request", l));
    end

    // Grants
    if (write_grant[l]) begin
      if (!request_before[l]) begin
        fail($sformatf("link %0d: grant without request", l));
      end else if (sending[l] != 0) begin
        fail($sformatf("link %0d: request while the lane is busy", l));
      end else if (kept_count[l] == 0 || kept_front(l).kind != KIND_WRITE) begin
        fail($sformatf("link %0d: write granted with no write at the head", l));
      end else begin
        current[l] = pop_kept_front(l);
        if (write_outputs[l] != current[l].outputs || write_vcs[l] != current[l].vcs || write_refs[l] != current[l].refs || write_vc[l] != current[l].vc[0]) begin
          fail($sformatf("link %0d: write outputs %06b VCs %06b refs %0d VC %0d, expected %06b %06b %0d %0d (header %016h)",
                         l, write_outputs[l], write_vcs[l], write_refs[l], write_vc[l],
                         current[l].outputs, current[l].vcs, current[l].refs, current[l].vc[0], current[l].beats[0]));
        end
        if (current[l].partial) begin
          partial_starts = partial_starts + 1;
          fail($sformatf("link %0d: write granted for a packet cut off by the link", l));
        end
        checked_writes = checked_writes + 1;
        sending[l] = 4;
        beat_index[l] = 0;
      end
    end
    request_before[l] = write_request[l];

    // A whole write at the head asks at once while the lane is idle
    if (!write_grant[l] && sending[l] == 0 && kept_count[l] != 0 && kept_front(l).kind == KIND_WRITE
        && !kept_front(l).partial && cycle >= kept_front(l).complete) begin
      if (!write_request[l]) begin
        fail($sformatf("link %0d: no write request %0d cycles after the last beat, with the lane idle", l, cycle - kept_front(l).complete));
      end else if (cycle == kept_front(l).complete) begin
        requests_at_completion = requests_at_completion + 1;
      end
    end
  endtask

  // Link driver, on the falling edge so that the design sees registered inputs
  task automatic send(input logic [1:0] vc, input logic [3:0][BEAT_BITS-1:0] beats, input int beats_sent = 4);
    packet_t p;
    int      l;
    for (int k = 0; k < beats_sent; k++) begin
      @(negedge clk);
      if (k == 0) begin
        l = 0;
        while (l < LINKS) begin
          p = expect_packet(l, vc, beats);
          if (beats_sent < 4) begin
            p.partial = 1'b1;
            p.received = beats_sent;
          end
          push_decode(l, p);
          l = l + 1;
        end
      end
      rx_valid <= 1'b1;
      rx_vc <= vc;
      rx_data <= beats[k];
    end
    @(negedge clk);
    rx_valid <= 1'b0;
    rx_data <= random_beat();
  endtask

  // Close the link in the cycle that beat `taken` of a packet arrives, while
  // the beat before it waits in the ingress register, so that exactly `taken`
  // beats of it are taken
  task automatic send_closing(input logic [1:0] vc, input logic [3:0][BEAT_BITS-1:0] beats, input int taken);
    packet_t p;
    for (int k = 0; k <= taken; k++) begin
      @(negedge clk);
      if (k == 0) begin
        for (int l = 0; l < LINKS; l++) begin
          p = expect_packet(l, vc, beats);
          p.partial = 1'b1;
          p.received = taken;
          push_decode(l, p);
        end
      end
      rx_valid <= 1'b1;
      rx_vc <= vc;
      rx_data <= beats[k];
      if (k == taken) begin
        beat_open <= 1'b0;
      end
    end
    @(negedge clk);
    rx_data <= random_beat();
    @(negedge clk);
    rx_valid <= 1'b0;
  endtask

  // Close the link in the cycle after a whole packet's last beat arrived,
  // with that beat still in the ingress register
  task automatic send_then_close(input logic [1:0] vc, input logic [3:0][BEAT_BITS-1:0] beats);
    packet_t p;
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      if (k == 0) begin
        for (int l = 0; l < LINKS; l++) begin
          p = expect_packet(l, vc, beats);
          push_decode(l, p);
        end
      end
      rx_valid <= 1'b1;
      rx_vc <= vc;
      rx_data <= beats[k];
    end
    @(negedge clk);
    beat_open <= 1'b0;
    rx_data <= random_beat();
    @(negedge clk);
    rx_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic close_link();
    @(negedge clk);
    beat_open <= 1'b0;
  endtask

  task automatic drain();
    int guard;
    bit busy;
    guard = 0;
    while (guard < 200) begin
      busy = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        busy = busy | (decode_count[l] != 0) | (kept_count[l] != 0) | (sending[l] != 0);
      end
      if (!busy) begin
        break;
      end
      @(negedge clk);
      guard = guard + 1;
    end
    if (guard >= 200) begin
      fail("packets still waiting after 200 cycles");
      for (int l = 0; l < LINKS; l++) begin
        decode_count[l] = 0;
        kept_count[l] = 0;
        sending[l] = 0;
      end
    end
    idle(2);
  endtask

  // Configuration helpers
  function automatic logic [26:0] tree_entry(input logic [5:0] expected, input logic [2:0] link, input logic unicast, input logic [8:0] dest);
    logic [26:0] entry;
    entry = '0;
    entry[5:0] = expected;
    entry[10:8] = link;
    entry[12] = unicast;
    entry[18:16] = dest[2:0];
    entry[22:20] = dest[5:3];
    entry[26:24] = dest[8:6];
    return entry;
  endfunction

  task automatic random_tables();
    for (int g = 0; g < 16; g++) begin
      mcast[6*g +: 6] = 6'($urandom());
      tree[27*g +: 27] = tree_entry(6'($urandom_range(63, 1)), 3'($urandom_range(5, 0)), 1'($urandom()), 9'($urandom()));
    end
  endtask

  function automatic logic [3:0][BEAT_BITS-1:0] packet_beats(input logic [63:0] header);
    logic [3:0][BEAT_BITS-1:0] beats;
    beats[0] = header;
    for (int k = 1; k < 4; k++) begin
      beats[k] = random_beat();
    end
    return beats;
  endfunction

  // Test sequence
  logic [8:0] positions [4];
  int         removals_before;
  int         choice;

  initial begin
    positions[0] = 9'o000;
    positions[1] = 9'o777;
    positions[2] = 9'o345;
    positions[3] = 9'o407;
    for (int l = 0; l < LINKS; l++) begin
      decode_first[l] = 0;
      decode_count[l] = 0;
      kept_first[l] = 0;
      kept_count[l] = 0;
      grant_wait[l] = 0;
      grant_target[l] = 0;
      sending[l] = 0;
      request_before[l] = 1'b0;
    end
    for (int r = 0; r < 5; r++) begin
      checked_drops[r] = 0;
    end

    // Reset
    idle(4);
    @(negedge clk);
    core_reset <= 1'b0;
    beat_open <= 1'b1;
    idle(2);
    for (int l = 0; l < LINKS; l++) begin
      if ($isunknown({write_request[l], write_urgent[l], write_outputs[l], write_vcs[l], write_refs[l], write_vc[l],
                      bcast_valid[l], bcast_accum[l], bcast_expected[l], bcast_output[l],
                      arrival_valid[l], arrival_vc[l], drop_valid[l], drop_reason[l]})) begin
        fail($sformatf("link %0d: control output unknown after reset", l));
      end
    end

    // Route every destination from a few positions
    $display("ingress: unicast routes to all 512 destinations from %0d positions", 4);
    for (int n = 0; n < 4; n++) begin
      node = positions[n];
      for (int d = 0; d < 512; d++) begin
        send(2'(d % 2), packet_beats(make_header(TYPE_UNICAST, 9'(d), 4'($urandom()), 2'($urandom()))));
        idle(2);
      end
      drain();
    end
    $display("ingress: %0d writes checked, %0d self drops", checked_writes, checked_drops[0]);

    // Multicast groups from every link
    $display("ingress: multicast masks");
    for (int n = 0; n < 4; n++) begin
      node = positions[n];
      random_tables();
      mcast[6*3 +: 6] = 6'd0;
      mcast[6*5 +: 6] = 6'b111111;
      mcast[6*7 +: 6] = 6'b000001;
      for (int g = 0; g < 16; g++) begin
        send(2'd0, packet_beats(make_header(TYPE_MULTICAST, 9'($urandom()), 4'(g), 2'd0)));
        idle(1);
        send(2'd1, packet_beats(make_header(TYPE_MULTICAST, 9'($urandom()), 4'(g), 2'd0)));
        idle(1);
      end
      drain();
    end

    // Contributions and every drop reason
    $display("ingress: contributions and drops");
    node = 9'o123;
    random_tables();
    tree[27*1 +: 27] = tree_entry(6'd0, 3'd2, 1'b0, 9'd0);
    tree[27*2 +: 27] = tree_entry(6'd4, 3'd6, 1'b0, 9'd0);
    tree[27*3 +: 27] = tree_entry(6'd4, 3'd7, 1'b0, 9'd0);
    tree[27*4 +: 27] = tree_entry(6'd4, 3'd0, 1'b1, 9'o123);
    tree[27*5 +: 27] = tree_entry(6'd9, 3'd7, 1'b1, 9'o124);
    tree[27*6 +: 27] = tree_entry(6'd1, 3'd5, 1'b0, 9'd0);
    for (int i = 0; i < 200; i++) begin
      choice = int'($urandom_range(9, 0));
      case (choice)
        0: send(2'd2, packet_beats(make_header(TYPE_ACCUMULATE, 9'($urandom()), 4'($urandom()), 2'($urandom_range(1, 0)))));
        1: send(2'd2, packet_beats(make_header(TYPE_ACCUMULATE, 9'($urandom()), 4'($urandom()), 2'($urandom_range(3, 2)))));
        2: send(2'd2, packet_beats(make_header(TYPE_ACCUMULATE, 9'($urandom()), 4'($urandom_range(6, 1)), 2'($urandom_range(1, 0)))));
        3: send(2'($urandom_range(1, 0)), packet_beats(make_header(TYPE_ACCUMULATE, 9'($urandom()), 4'($urandom()), 2'd0)));
        4: send(2'd2, packet_beats(make_header(2'($urandom_range(1, 0)), 9'($urandom()), 4'($urandom()), 2'd0)));
        5: send(2'($urandom_range(2, 0)), packet_beats(make_header(TYPE_RESERVED, 9'($urandom()), 4'($urandom()), 2'd0)));
        6: send(2'd3, packet_beats(make_header(2'($urandom()), 9'($urandom()), 4'($urandom()), 2'($urandom()))));
        7: send(2'($urandom_range(1, 0)), packet_beats(make_header(TYPE_UNICAST, node, 4'($urandom()), 2'd0)));
        8: send(2'($urandom_range(1, 0)), packet_beats(make_header(TYPE_MULTICAST, 9'($urandom()), 4'($urandom()), 2'd0)));
        default: send(2'($urandom_range(1, 0)), packet_beats(make_header(TYPE_UNICAST, 9'($urandom()), 4'($urandom()), 2'd0)));
      endcase
      if ($urandom_range(1, 0) == 0) begin
        idle(int'($urandom_range(3, 0)));
      end
    end
    drain();
    for (int r = 0; r < 5; r++) begin
      if (checked_drops[r] == 0) begin
        fail($sformatf("drop reason %0d never seen", r));
      end
    end
    $display("ingress: %0d contributions, drops by reason self %0d mcast %0d lane %0d tree %0d type %0d",
             checked_accums, checked_drops[0], checked_drops[1], checked_drops[2], checked_drops[3], checked_drops[4]);

    // Back-to-back packets with late grants fill the staging
    $display("ingress: back-to-back packets, grants up to 4 cycles late");
    grant_delay_limit = 4;
    random_tables();
    for (int i = 0; i < 400; i++) begin
      if ($urandom_range(3, 0) == 0) begin
        send(2'd2, packet_beats(make_header(TYPE_ACCUMULATE, 9'($urandom()), 4'($urandom()), 2'($urandom_range(1, 0)))));
      end else begin
        send(2'($urandom_range(1, 0)), packet_beats(make_header(2'($urandom_range(1, 0)), 9'($urandom()), 4'($urandom()), 2'd0)));
      end
      // Drop valid for the cycle between packets now and then
      if ($urandom_range(4, 0) == 0) begin
        idle(1);
      end
    end
    drain();
    if (urgent_seen == 0) begin
      fail("no urgent request seen");
    end
    $display("ingress: %0d writes, %0d contributions, %0d urgent cycles", checked_writes, checked_accums, urgent_seen);

    // Framing restarts: cut packets off with the link closed at each beat
    $display("ingress: link closed inside packets");
    grant_delay_limit = 0;
    node = 9'o000;
    for (int cut = 1; cut < 4; cut++) begin
      for (int hold = 0; hold < 2; hold++) begin
        removals_before = removals;
        grant_enable = hold ? '0 : '1;
        send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o001, 4'd0, 2'd0)), cut);
        close_link();
        // Beats while closed are ignored
        @(negedge clk);
        rx_valid <= 1'b1;
        rx_data <= make_header(TYPE_UNICAST, 9'o002, 4'd0, 2'd0);
        idle(3);
        rx_valid <= 1'b0;
        idle(3);
        if (removals != removals_before + LINKS) begin
          fail($sformatf("cut after %0d beats, grants %0s: %0d removals, expected %0d",
                         cut, hold ? "held" : "open", removals - removals_before, LINKS));
        end
        grant_enable = '1;
        beat_open <= 1'b1;
        idle(1);
        send(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o070, 4'd0, 2'd0)));
        drain();
      end
    end

    // The link closes while the next beat waits in the ingress register. Every
    // request is granted at once, so a request for the cut packet would show.
    $display("ingress: link closed with the next beat in the ingress register");
    for (int taken = 1; taken < 4; taken++) begin
      for (int kind = 0; kind < 2; kind++) begin
        removals_before = removals;
        if (kind == 0) begin
          send_closing(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o001, 4'd0, 2'd0)), taken);
        end else begin
          send_closing(2'd2, packet_beats(make_header(TYPE_ACCUMULATE, 9'd0, 4'd6, 2'd0)), taken);
        end
        idle(4);
        if (removals != removals_before + LINKS) begin
          fail($sformatf("%0s cut after %0d beats: %0d removals, expected %0d",
                         kind ? "contribution" : "write", taken, removals - removals_before, LINKS));
        end
        beat_open <= 1'b1;
        idle(1);
        send(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o070, 4'd0, 2'd0)));
        drain();
      end
    end

    // A packet whose last beat arrived in the last open cycle is kept
    $display("ingress: link closed in the cycle after a whole packet");
    for (int kind = 0; kind < 2; kind++) begin
      removals_before = removals;
      if (kind == 0) begin
        send_then_close(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o001, 4'd0, 2'd0)));
      end else begin
        send_then_close(2'd2, packet_beats(make_header(TYPE_ACCUMULATE, 9'd0, 4'd6, 2'd0)));
      end
      idle(4);
      if (removals != removals_before) begin
        fail($sformatf("%0s whole before the close: %0d removals, expected none",
                       kind ? "contribution" : "write", removals - removals_before));
      end
      beat_open <= 1'b1;
      idle(1);
      drain();
    end

    // The same behind a whole packet that waits for its grant
    for (int taken = 1; taken < 4; taken++) begin
      removals_before = removals;
      grant_enable = '0;
      send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o001, 4'd0, 2'd0)));
      send_closing(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o100, 4'd0, 2'd0)), taken);
      idle(2);
      grant_enable = '1;
      idle(2);
      if (removals != removals_before + LINKS) begin
        fail($sformatf("cut after %0d beats behind a waiting packet: %0d removals, expected %0d", taken, removals - removals_before, LINKS));
      end
      beat_open <= 1'b1;
      drain();
    end

    // The link closes on a packet behind two whole packets that wait for
    // their grants, so that the staging holds three. Each order gives the cut
    // packet a VC that differs from the one at the head.
    $display("ingress: link closed with three packets in the staging");
    tree[27*9 +: 27] = tree_entry(6'd2, 3'd4, 1'b0, 9'd0);
    for (int taken = 1; taken < 4; taken++) begin
      for (int order = 0; order < 3; order++) begin
        removals_before = removals;
        full_removals_before = full_removals;
        grant_enable = '0;
        case (order)
          0: begin
            send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o001, 4'd0, 2'd0)));
            send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o010, 4'd0, 2'd0)));
            send_closing(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o100, 4'd0, 2'd0)), taken);
          end
          1: begin
            send(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o007, 4'd0, 2'd0)));
            send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o070, 4'd0, 2'd0)));
            send_closing(2'd2, packet_beats(make_header(TYPE_ACCUMULATE, 9'd0, 4'd9, 2'd1)), taken);
          end
          default: begin
            send(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o100, 4'd0, 2'd0)));
            send(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o700, 4'd0, 2'd0)));
            send_closing(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o002, 4'd0, 2'd0)), taken);
          end
        endcase
        idle(2);
        grant_enable = '1;
        idle(2);
        if (removals != removals_before + LINKS || full_removals != full_removals_before + LINKS) begin
          fail($sformatf("cut after %0d beats behind two waiting packets: %0d removals, %0d from three held, expected %0d",
                         taken, removals - removals_before, full_removals - full_removals_before, LINKS));
        end
        beat_open <= 1'b1;
        drain();
      end
    end
    $display("ingress: %0d removals with three packets held", full_removals);

    // A cut-off packet behind a waiting one
    grant_enable = '0;
    send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o001, 4'd0, 2'd0)));
    send(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o100, 4'd0, 2'd0)), 2);
    close_link();
    idle(3);
    grant_enable = '1;
    beat_open <= 1'b1;
    drain();

    // A cut-off contribution that finds the lane busy
    send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o001, 4'd0, 2'd0)));
    send(2'd2, packet_beats(make_header(TYPE_ACCUMULATE, 9'd0, 4'd6, 2'd0)), 1);
    close_link();
    idle(3);
    beat_open <= 1'b1;
    drain();
    if (partial_starts != 0) begin
      fail($sformatf("%0d cut-off packets sent on with stale beats", partial_starts));
    end
    $display("ingress: %0d removals, none sent on", removals);

    // Reset in mid-traffic, then a packet at once
    $display("ingress: reset in mid-traffic");
    send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o001, 4'd0, 2'd0)));
    send(2'd1, packet_beats(make_header(TYPE_UNICAST, 9'o002, 4'd0, 2'd0)), 2);
    core_reset <= 1'b1;
    rx_valid <= 1'b1;
    idle(8);
    rx_valid <= 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      decode_count[l] = 0;
      kept_count[l] = 0;
      sending[l] = 0;
    end
    core_reset <= 1'b0;
    send(2'd0, packet_beats(make_header(TYPE_UNICAST, 9'o003, 4'd0, 2'd0)));
    drain();

    if (requests_at_completion == 0) begin
      fail("no write request seen in the cycle of the last beat");
    end

    if (errors == 0) begin
      $display("ingress: PASS (%0d writes, %0d contributions, %0d requests in the cycle of the last beat)",
               checked_writes, checked_accums, requests_at_completion);
    end else begin
      $display("ingress: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
