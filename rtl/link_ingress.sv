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
  input  logic                     link_open,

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

  localparam int DIMENSION = LINK / 2;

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

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid & link_open;
    end
  end

  always_ff @(posedge in_clk) begin
    in_vc <= rx_vc;
    in_data <= rx_data;
  end

  // Framing
  logic [1:0] frame_count;
  logic       beat_taken;
  logic       header_taken;

  assign beat_taken = in_valid & link_open;
  assign header_taken = beat_taken & (frame_count == 2'd0);

  always_ff @(posedge clk) begin
    if (core_reset || !link_open) begin
      frame_count <= 2'd0;
    end else if (beat_taken) begin
      frame_count <= frame_count + 2'd1;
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

  // Staging queue state
  logic   head_valid;
  logic   next_valid;
  logic   head_slot;
  logic   tail_slot;
  entry_t head_entry;
  entry_t next_entry;
  logic   current_slot;
  logic   current_keep;
  logic   current_queued;
  logic   cancel_pending;

  // Lane state
  logic       send_active;
  logic       send_slot;
  logic [1:0] send_index;

  // Queue moves
  logic push;
  logic pop;
  logic start_write;
  logic start_accum;
  logic tail_is_head;
  logic cancel_request;
  logic remove;
  logic head_valid_popped;
  logic next_valid_popped;
  logic head_valid_next;
  logic next_valid_next;
  logic lane_clear_next;
  logic request_next;

  assign push = header_taken & ~header_drop;
  assign tail_is_head = ~next_valid;

  // Cancel a packet cut off by a closed link unless its transfer has begun
  assign cancel_request = (~link_open & current_queued & (frame_count != 2'd0)) | cancel_pending;
  assign start_write = write_grant;
  assign start_accum = head_valid & head_entry.accum & ~send_active & ~(cancel_request & tail_is_head);
  assign pop = start_write | start_accum;

  // Hold back the removal of a requesting head for a cycle, because a grant may already be on its way
  assign remove = cancel_request & ~(tail_is_head & (pop | write_request));

  assign head_valid_popped = pop ? next_valid : head_valid;
  assign next_valid_popped = pop ? 1'b0 : next_valid;

  always_comb begin
    head_valid_next = head_valid_popped | push;
    next_valid_next = next_valid_popped | (push & head_valid_popped);
    if (remove) begin
      if (next_valid_popped) begin
        next_valid_next = 1'b0;
      end else begin
        head_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      head_slot <= 1'b0;
      tail_slot <= 1'b0;
      current_queued <= 1'b0;
      cancel_pending <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
      if (pop) begin
        head_slot <= ~head_slot;
      end
      if (push || remove) begin
        tail_slot <= ~tail_slot;
      end
      if (header_taken) begin
        current_queued <= push;
      end else if (remove || (pop && tail_is_head)) begin
        current_queued <= 1'b0;
      end
      cancel_pending <= cancel_request & ~remove & ~(pop & tail_is_head);
    end
  end

  // Queue entries, loaded on every header so that a late drop decision stays off the enables
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_entry <= '0;
    end else if (pop && next_valid) begin
      head_entry <= next_entry;
    end else if (header_taken && !head_valid_popped) begin
      head_entry <= decoded;
    end
    if (header_taken && head_valid_popped) begin
      next_entry <= decoded;
    end
  end

  // Current packet
  always_ff @(posedge clk) begin
    if (core_reset || !link_open) begin
      current_keep <= 1'b0;
    end else if (header_taken) begin
      current_keep <= ~header_drop;
    end
    if (header_taken) begin
      current_slot <= tail_slot;
    end
  end

  // Staging, two packets of four beats
  logic [BEAT_BITS-1:0] stage [2][4];
  logic [1:0][3:0]      stage_write;
  logic [1:0][3:0]      stage_clk;
  logic                 store_header;

  // Store every header while a slot is free; a dropped one is simply overwritten later
  assign store_header = header_taken & (~(head_valid & next_valid) | pop);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_beat
      if (k == 0) begin : g_header
        assign stage_write[s][k] = store_header & (tail_slot == 1'(s));
      end else begin : g_payload
        assign stage_write[s][k] = beat_taken & current_keep & (frame_count == 2'(k)) & (current_slot == 1'(s));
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
  logic       load_slot;
  logic [1:0] load_index;
  logic       bcast_clk;

  assign start = start_write | start_accum;
  assign send_load = start | send_active;
  assign load_slot = start ? head_slot : send_slot;
  assign load_index = start ? 2'd0 : send_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      send_active <= 1'b0;
      send_slot <= 1'b0;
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
      bcast_expected <= head_entry.expected;
      bcast_output <= head_entry.output_link;
    end
  end

  // Write request, raised once the lane will be free for the broadcast that a grant starts
  assign lane_clear_next = ~start & (~send_active | send_index[1]);

  always_comb begin
    if (pop) begin
      request_next = next_valid ? ~next_entry.accum : ~decoded.accum;
    end else if (head_valid) begin
      request_next = ~head_entry.accum;
    end else begin
      request_next = ~decoded.accum;
    end
    request_next = request_next & head_valid_next & lane_clear_next;
    request_next = request_next & ~(cancel_request & ~remove & tail_is_head & ~pop);
  end

  // Count each packet's wait from its decode, so that a lag inherited from the packet ahead makes it urgent at once
  logic [1:0] head_age;
  logic [1:0] next_age;
  logic [1:0] head_age_next;

  function automatic logic [1:0] older(input logic [1:0] age);
    return (age == 2'd3) ? age : age + 2'd1;
  endfunction

  always_comb begin
    if (pop) begin
      head_age_next = next_valid ? older(next_age) : 2'd0;
    end else if (head_valid) begin
      head_age_next = older(head_age);
    end else begin
      head_age_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_request <= 1'b0;
      write_urgent <= 1'b0;
      head_age <= 2'd0;
      next_age <= 2'd0;
    end else begin
      write_request <= request_next;
      write_urgent <= request_next & (head_age_next == 2'd3);
      head_age <= head_age_next;
      next_age <= (push && head_valid_popped) ? 2'd0 : older(next_age);
    end
  end

  assign write_outputs = head_entry.outputs;
  assign write_vcs = head_entry.vcs;
  assign write_refs = head_entry.refs;
  assign write_vc = head_entry.vc[0];

  // Arrivals, drops and removals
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
        arrival_vc <= next_valid ? next_entry.vc : head_entry.vc;
      end
    end
  end

  // Checks
  logic send_current;
  logic request_before;

  always_ff @(posedge clk) begin
    request_before <= write_request & ~core_reset;
    if (core_reset) begin
      send_current <= 1'b0;
    end else if (start) begin
      send_current <= current_queued & tail_is_head & (frame_count != 2'd0);
    end else if (header_taken) begin
      send_current <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push && head_valid_popped && next_valid_popped))
        else $error("ingress %0d: staging overflow", LINK);
      assert (!(write_grant && !request_before))
        else $error("ingress %0d: grant without request", LINK);
      assert (!(write_grant && send_active))
        else $error("ingress %0d: grant while the lane is busy", LINK);
      assert (!(header_taken && remove))
        else $error("ingress %0d: removal meets a header", LINK);
      assert (!(send_load && current_keep && frame_count != 2'd0 && load_index >= frame_count && (start ? current_queued && tail_is_head : send_current)))
        else $error("ingress %0d: beat %0d sent before it arrived", LINK, load_index);
    end
  end

endmodule
