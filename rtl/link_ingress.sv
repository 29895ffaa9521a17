// Link ingress

module link_ingress
  import engine_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_mode,

  // Link beats
  input  logic                     rx_valid,
  input  logic [1:0]               rx_vc,
  input  logic [BEAT_BITS-1:0]     rx_data,
  input  logic                     beat_open,

  // Configuration
  input  logic [8:0]               node,
  input  logic [16*6-1:0]          mcast,
  input  logic [16*27-1:0]         tree,

  // Write request
  output logic                     write_request,
  output logic                     write_urgent,
  output logic [LINKS-1:0]         write_outputs,
  output logic [LINKS-1:0]         write_vcs,
  output logic [2:0]               write_refs,
  output logic                     write_vc,
  input  logic                     write_grant,

  // Broadcast lane
  output logic                     bcast_valid,
  output logic [BEAT_BITS-1:0]     bcast_data,
  output logic                     bcast_accum,
  output logic [5:0]               bcast_expected,
  output logic [2:0]               bcast_output,

  // Arrivals and drops
  output logic                     arrival_valid,
  output logic [1:0]               arrival_vc,
  output logic                     drop_valid,
  output logic [4:0]               drop_reason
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

  localparam int DIMENSION = LINK / 2;
  localparam int SLOTS = 3;

  // Decoded packet as it waits in the staging queue
  typedef struct packed {
    logic             accum;
    logic [1:0]       vc;
    logic [LINKS-1:0] outputs;
    logic [LINKS-1:0] vcs;
    logic [2:0]       refs;
    logic [5:0]       expected;
    logic [2:0]       output_link;
  } entry_t;

  logic                 in_clk;
  logic                 in_open;
  logic                 in_valid;
  logic [1:0]           in_vc;
  logic [BEAT_BITS-1:0] in_data;

  // Ingress register
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_mode),
    .gated_clk   (in_clk)
  );

  // Keep the link state that each beat arrived in, and judge the beat by it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_open <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      in_open <= beat_open;
      in_valid <= rx_valid & beat_open;
    end
  end

  always_ff @(posedge in_clk) begin
    in_vc <= rx_vc;
    in_data <= rx_data;
  end

  // Framing
  logic [1:0] frame_count;
  logic [1:0] frame_count_next;
  logic       beat_taken;
  logic       header_taken;

  assign beat_taken = in_valid;
  assign header_taken = beat_taken & (frame_count == 2'd0);

  always_comb begin
    if (!in_open) begin
      frame_count_next = 2'd0;
    end else if (beat_taken) begin
      frame_count_next = frame_count + 2'd1;
    end else begin
      frame_count_next = frame_count;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_count <= 2'd0;
    end else begin
      frame_count <= frame_count_next;
    end
  end

  // Header fields
  logic [1:0]  header_type;
  logic [8:0]  header_dest;
  logic [3:0]  header_group;
  logic [1:0]  header_lane;
  logic [5:0]  group_mask;
  logic [26:0] tree_entry;
  logic [8:0]  tree_dest;

  assign header_type = in_data[1:0];
  assign header_dest = in_data[10:2];
  assign header_group = in_data[14:11];
  assign header_lane = in_data[18:17];
  assign group_mask = mcast[6*header_group +: 6];
  assign tree_entry = tree[27*header_group +: 27];
  assign tree_dest = {tree_entry[26:24], tree_entry[22:20], tree_entry[18:16]};

  // Unicast route and the sum's route
  logic       unicast_self;
  logic [2:0] unicast_link;
  logic       sum_self;
  logic [2:0] sum_link;

  route_compute u_unicast_route (
    .node (node),
    .dest (header_dest),
    .self (unicast_self),
    .link (unicast_link)
  );

  route_compute u_sum_route (
    .node (node),
    .dest (tree_dest),
    .self (sum_self),
    .link (sum_link)
  );

  // VC on each output: VC1 after a wrap link, kept only in the arrival dimension
  logic [LINKS-1:0] wrap_links;
  logic [LINKS-1:0] output_vcs;

  for (genvar o = 0; o < LINKS; o++) begin : g_output_vc
    if (o % 2 == 0) begin : g_plus
      assign wrap_links[o] = node[3*(o/2) +: 3] == 3'd7;
    end else begin : g_minus
      assign wrap_links[o] = node[3*(o/2) +: 3] == 3'd0;
    end
    if (o / 2 == DIMENSION) begin : g_same
      assign output_vcs[o] = wrap_links[o] | (in_vc == 2'd1);
    end else begin : g_turn
      assign output_vcs[o] = wrap_links[o];
    end
  end

  // Outputs by type
  logic [LINKS-1:0] unicast_outputs;
  logic [LINKS-1:0] packet_outputs;
  logic [2:0]       packet_refs;

  assign unicast_outputs = LINKS'(1) << unicast_link;

  always_comb begin
    if (header_type == TYPE_MULTICAST) begin
      packet_outputs = group_mask & ~LINKS'(1 << LINK);
    end else begin
      packet_outputs = unicast_outputs;
    end
  end

  always_comb begin
    packet_refs = 3'd0;
    for (int o = 0; o < LINKS; o++) begin
      packet_refs = packet_refs + 3'(packet_outputs[o]);
    end
  end

  // Drop checks
  logic       is_accum;
  logic       type_error;
  logic       tree_error;
  logic [4:0] reasons;
  logic       header_drop;

  assign is_accum = header_type == TYPE_ACCUMULATE;
  assign type_error = (header_type == TYPE_RESERVED) | (in_vc == 2'd3) | (is_accum != (in_vc == 2'd2));
  assign tree_error = (tree_entry[5:0] == 6'd0) | (tree_entry[12] ? sum_self : (tree_entry[10:8] > 3'd5));

  always_comb begin
    reasons = 5'b00000;
    if (type_error) begin
      reasons[4] = 1'b1;
    end else if (header_type == TYPE_UNICAST) begin
      reasons[0] = unicast_self;
    end else if (header_type == TYPE_MULTICAST) begin
      reasons[1] = ~|packet_outputs;
    end else if (header_lane >= 2'(LANES)) begin
      reasons[2] = 1'b1;
    end else begin
      reasons[3] = tree_error;
    end
  end

  assign header_drop = |reasons;

  // Decoded entry
  entry_t decoded;

  assign decoded.accum = is_accum;
  assign decoded.vc = in_vc;
  assign decoded.outputs = packet_outputs;
  assign decoded.vcs = packet_outputs & output_vcs;
  assign decoded.refs = packet_refs;
  assign decoded.expected = tree_entry[5:0];
  assign decoded.output_link = tree_entry[12] ? sum_link : tree_entry[10:8];

  // Staging queue, position 0 at the head
  entry_t           queue_entry [SLOTS];
  entry_t           queue_behind [SLOTS];
  logic [SLOTS-1:0] queue_complete;
  logic [1:0]       queue_age [SLOTS];
  logic [1:0]       count;
  logic [1:0]       head_slot;
  logic [1:0]       tail_slot;
  logic [1:0]       current_slot;
  logic             arriving;

  // Lane state
  logic       send_active;
  logic [1:0] send_slot;
  logic [1:0] send_index;

  // Queue moves
  logic       push;
  logic       last_taken;
  logic       remove;
  logic       start_write;
  logic       start_accum;
  logic       pop;
  logic [1:0] count_popped;
  logic       store_header;

  assign push = header_taken & ~header_drop;
  assign last_taken = beat_taken & arriving & (frame_count == 2'd3);

  // Discard a packet cut off by a closed link at once. It has never been asked
  // for, so no grant can be on its way.
  assign remove = arriving & ~in_open;
  assign start_write = write_grant;
  assign start_accum = queue_complete[0] & queue_entry[0].accum & ~send_active;
  assign pop = start_write | start_accum;
  assign count_popped = count - 2'(pop) - 2'(remove);

  // Store every header while a slot is free; a dropped one is simply overwritten later
  assign store_header = header_taken & ((count != 2'(SLOTS)) | pop);

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] older(input logic [1:0] age);
    return (age == 2'd3) ? age : age + 2'd1;
  endfunction

  // Count each packet's wait from the cycle its last beat is taken
  logic [SLOTS:0]   complete_step;
  logic [1:0]       age_step [SLOTS+1];
  logic [SLOTS-1:0] complete_next;
  logic [1:0]       age_next [SLOTS];

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      complete_step[p] = queue_complete[p] | (last_taken & (count == 2'(p + 1)));
      age_step[p] = complete_step[p] ? older(queue_age[p]) : 2'd0;
    end
    complete_step[SLOTS] = 1'b0;
    age_step[SLOTS] = 2'd0;
  end

  // Move the queue up on a pop
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      complete_next[p] = pop ? complete_step[p + 1] : complete_step[p];
      age_next[p] = pop ? age_step[p + 1] : age_step[p];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_complete <= '0;
      count <= 2'd0;
      head_slot <= 2'd0;
      tail_slot <= 2'd0;
      arriving <= 1'b0;
      for (int p = 0; p < SLOTS; p++) begin
        queue_age[p] <= 2'd0;
      end
    end else begin
      queue_complete <= complete_next;
      count <= count_popped + 2'(push);
      arriving <= push | (arriving & ~last_taken & in_open);
      for (int p = 0; p < SLOTS; p++) begin
        queue_age[p] <= age_next[p];
      end
      if (pop) begin
        head_slot <= next_slot(head_slot);
      end
      if (push) begin
        tail_slot <= next_slot(tail_slot);
      end else if (remove) begin
        tail_slot <= current_slot;
      end
    end
  end

  // Slot of the packet being received
  always_ff @(posedge clk) begin
    if (header_taken) begin
      current_slot <= tail_slot;
    end
  end

  // Queue entries, loaded on every header so that a late drop decision stays
  // off the enables. Only the head is cleared on reset, since it drives the
  // request fields and takes nothing from an empty position.
  for (genvar p = 0; p < SLOTS - 1; p++) begin : g_behind
    assign queue_behind[p] = queue_entry[p + 1];
  end

  assign queue_behind[SLOTS-1] = queue_entry[SLOTS-1];

  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      if (core_reset && p == 0) begin
        queue_entry[p] <= '0;
      end else if (store_header && count_popped == 2'(p)) begin
        queue_entry[p] <= decoded;
      end else if (pop && count > 2'(p + 1)) begin
        queue_entry[p] <= queue_behind[p];
      end
    end
  end

  // Staging, three packets of four beats
  logic [BEAT_BITS-1:0]  stage [SLOTS][4];
  logic [SLOTS-1:0][3:0] stage_write;
  logic [SLOTS-1:0][3:0] stage_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_beat
      if (k == 0) begin : g_header
        assign stage_write[s][k] = store_header & (tail_slot == 2'(s));
      end else begin : g_payload
        assign stage_write[s][k] = beat_taken & arriving & (frame_count == 2'(k)) & (current_slot == 2'(s));
      end

      logic [BEAT_BITS-1:0] beat;

      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_write[s][k]),
        .test_enable (scan_mode),
        .gated_clk   (stage_clk[s][k])
      );

      always_ff @(posedge stage_clk[s][k]) begin
        beat <= in_data;
      end

      assign stage[s][k] = beat;
    end
  end

  // Lane sequencing
  logic       start;
  logic       send_load;
  logic [1:0] load_slot;
  logic [1:0] load_index;
  logic       bcast_clk;

  assign start = start_write | start_accum;
  assign send_load = start | send_active;
  assign load_slot = start ? head_slot : send_slot;
  assign load_index = start ? 2'd0 : send_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      send_active <= 1'b0;
      send_slot <= 2'd0;
      send_index <= 2'd0;
      bcast_valid <= 1'b0;
      bcast_accum <= 1'b0;
    end else begin
      bcast_valid <= send_load;
      bcast_accum <= start_accum;
      if (start) begin
        send_active <= 1'b1;
        send_slot <= head_slot;
        send_index <= 2'd1;
      end else if (send_active) begin
        send_active <= send_index != 2'd3;
        send_index <= send_index + 2'd1;
      end
    end
  end

  // Broadcast data
  clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (send_load | core_reset),
    .test_enable (scan_mode),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_data <= stage[load_slot][load_index];
    if (core_reset) begin
      bcast_expected <= 6'd0;
      bcast_output <= 3'd0;
    end else if (start) begin
      bcast_expected <= queue_entry[0].expected;
      bcast_output <= queue_entry[0].output_link;
    end
  end

  // Write request, raised in the cycle that the head's last beat is taken, so
  // that a grant comes no earlier than that beat is stored, and only once the
  // lane will be free for the broadcast that a grant starts. A last beat seen
  // at the ingress register is always taken, whatever the link does next.
  logic lane_clear_next;
  logic last_waiting_next;
  logic head_accum_next;
  logic request_next;

  assign lane_clear_next = ~start & (~send_active | send_index[1]);
  assign last_waiting_next = rx_valid & beat_open & arriving & (frame_count_next == 2'd3);
  assign head_accum_next = pop ? queue_entry[1].accum : queue_entry[0].accum;
  assign request_next = ~head_accum_next & lane_clear_next & (complete_next[0] | (last_waiting_next & (count_popped == 2'd1)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_request <= 1'b0;
      write_urgent <= 1'b0;
    end else begin
      write_request <= request_next;
      write_urgent <= request_next & (age_next[0] == 2'd3);
    end
  end

  assign write_outputs = queue_entry[0].outputs;
  assign write_vcs = queue_entry[0].vcs;
  assign write_refs = queue_entry[0].refs;
  assign write_vc = queue_entry[0].vc[0];

  // Arrivals, drops and removals
  logic [1:0] removed_vc;

  always_comb begin
    case (count)
      2'd2: removed_vc = queue_entry[1].vc;
      2'd3: removed_vc = queue_entry[2].vc;
      default: removed_vc = queue_entry[0].vc;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      arrival_valid <= 1'b0;
      arrival_vc <= 2'd0;
      drop_valid <= 1'b0;
      drop_reason <= 5'd0;
    end else begin
      arrival_valid <= header_taken;
      drop_valid <= (header_taken & header_drop) | remove;
      drop_reason <= header_taken ? reasons : 5'd0;
      if (header_taken) begin
        arrival_vc <= in_vc;
      end else if (remove) begin
        arrival_vc <= removed_vc;
      end
    end
  end

  // Checks
  logic request_before;

  always_ff @(posedge clk) begin
    request_before <= write_request & ~core_reset;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(push && count_popped == 2'(SLOTS)))
        else $error("ingress %0d: staging overflow", LINK);
      assert (!(write_grant && !request_before))
        else $error("ingress %0d: grant without request", LINK);
      assert (!(write_grant && send_active))
        else $error("ingress %0d: grant while the lane is busy", LINK);
      assert (!(pop && !queue_complete[0]))
        else $error("ingress %0d: packet sent before its last beat was stored", LINK);
    end
  end

endmodule
