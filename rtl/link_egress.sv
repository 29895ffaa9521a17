// Link egress

module link_egress
  import engine_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_mode,

  // Queue heads
  input  logic [1:0]                   head_valid,
  input  logic [2*DESCRIPTOR_BITS-1:0] head_descriptor,
  input  logic [1:0]                   stored_valid,
  input  logic [2*2-1:0]               stored_partition,
  output logic [1:0]                   head_pop,
  input  logic                         sum_valid,
  input  logic [1:0]                   sum_partition,
  input  logic [1:0]                   sum_lane,
  input  logic [COUNTER_BITS-1:0]      sum_counter,
  output logic                         sum_pop,

  // Read request
  output logic                         read_request,
  output logic [1:0]                   read_partition,
  output logic [SLOT_BITS-1:0]         read_slot,
  output logic                         read_sum,
  output logic [1:0]                   read_lane,
  output logic [COUNTER_BITS-1:0]      read_counter,
  output logic                         hint_request,
  output logic [1:0]                   hint_partition,
  output logic                         head_waiting,
  input  logic                         read_grant,

  // Return lane
  input  logic                         return_valid,
  input  logic [BEAT_BITS-1:0]         return_data,

  // Configuration
  input  logic [8:0]                   node,
  input  logic [TREES*TREE_BITS-1:0]   tree,

  // Link
  input  logic [2:0]                   tx_credit,
  input  logic                         tx_ready,
  output logic                         tx_valid,
  output logic [1:0]                   tx_vc,
  output logic [BEAT_BITS-1:0]         tx_data,
  output logic                         packet_sent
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

  // Reads start at the grant edge and their first beat reaches the return
  // station six cycles later
  localparam int RETURN_DELAY = 6;
  localparam int READ_SPACING = 2;

  logic gated_clk;
  logic clock_active;

  logic [3:0]              credit [3];
  logic [1:0]              wait_count;
  logic [2:0]              rotate;
  logic [2:0]              choice;
  logic [RETURN_DELAY:1]   flight_valid;
  logic [RETURN_DELAY:1]   flight_live;
  logic [RETURN_DELAY:1]   flight_sum;
  logic [RETURN_DELAY:1]   flight_vc;
  logic                    sending;
  logic                    sending_live;
  logic [1:0]              beat;
  logic                    credits_held;

  assign credits_held = (credit[0] != '0) | (credit[1] != '0) | (credit[2] != '0);

  assign clock_active = core_reset
                      | (|head_valid)
                      | sum_valid
                      | read_grant
                      | (|flight_valid)
                      | sending
                      | tx_valid
                      | packet_sent
                      | (wait_count != '0)
                      | hint_request
                      | (|tx_credit)
                      | (~tx_ready & credits_held);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_active),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // A unicast sum leaves on VC1 where this output is the wrap link of the node
  logic sum_vc;

  always_comb begin
    case (LINK)
      LINK_XP: sum_vc = node[2:0] == 3'd7;
      LINK_XM: sum_vc = node[2:0] == 3'd0;
      LINK_YP: sum_vc = node[5:3] == 3'd7;
      LINK_YM: sum_vc = node[5:3] == 3'd0;
      LINK_ZP: sum_vc = node[8:6] == 3'd7;
      default: sum_vc = node[8:6] == 3'd0;
    endcase
  end

  // Find the candidates with a credit. A sum holds a credit of both VCs it
  // might use until its header shows which one.
  logic [2:0] credit_ok;
  logic       allowed;
  logic [2:0] eligible;
  logic [2:0] hinted;

  for (genvar v = 0; v < 3; v++) begin : g_credit_ok
    assign credit_ok[v] = credit[v] != '0;
  end

  // Ready is left to the credits, which it clears a cycle later, because it
  // comes from the partition's edge too late for the request. A grant that
  // meets a closed link starts no read, and the scheduler sends no command.
  assign allowed = (wait_count == '0) & ~read_grant;
  assign eligible[0] = head_valid[0] & credit_ok[0];
  assign eligible[1] = head_valid[1] & credit_ok[1];
  assign eligible[2] = sum_valid & credit_ok[2] & (sum_vc ? credit_ok[1] : credit_ok[0]);
  assign hinted[0] = stored_valid[0] & credit_ok[0];
  assign hinted[1] = stored_valid[1] & credit_ok[1];
  assign hinted[2] = eligible[2];

  // Pick the first candidate at or after the one whose turn it is
  function automatic logic [2:0] pick(input logic [2:0] candidates, input logic [2:0] first);
    logic [2:0] later;
    logic [2:0] pool;
    later = candidates & ~(first - 3'd1);
    pool = (|later) ? later : candidates;
    return pool & ~(pool - 3'd1);
  endfunction

  logic [2:0] request_choice;
  logic [2:0] hint_choice;
  logic       allowed_next;

  assign request_choice = allowed ? pick(eligible, rotate) : '0;

  // Predict the next cycle's request from the held heads, for the write plan
  assign allowed_next = ~read_grant & (wait_count <= 2'd1);
  assign hint_choice = allowed_next ? pick(hinted, rotate) : '0;

  // Drive the request. In the grant cycle the granted head is shown
  // instead, because the scheduler reads its fields back then.
  logic [2:0]                 shown;
  logic [DESCRIPTOR_BITS-1:0] vc0_head;
  logic [DESCRIPTOR_BITS-1:0] vc1_head;
  logic [DESCRIPTOR_BITS-1:0] chosen_head;

  assign shown = read_grant ? choice : request_choice;
  assign vc0_head = head_descriptor[0 +: DESCRIPTOR_BITS];
  assign vc1_head = head_descriptor[DESCRIPTOR_BITS +: DESCRIPTOR_BITS];
  assign chosen_head = shown[1] ? vc1_head : vc0_head;

  assign read_request = |request_choice;
  assign read_sum = shown[2];
  assign read_partition = shown[2] ? sum_partition : chosen_head[SLOT_BITS +: 2];
  assign read_slot = chosen_head[SLOT_BITS-1:0];
  assign read_lane = sum_lane;
  assign read_counter = sum_counter;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      hint_request <= 1'b0;
    end else begin
      hint_request <= |hint_choice;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hint_choice[2]) begin
      hint_partition <= sum_partition;
    end else if (hint_choice[1]) begin
      hint_partition <= stored_partition[2 +: 2];
    end else begin
      hint_partition <= stored_partition[0 +: 2];
    end
  end

  assign head_waiting = (|stored_valid) | sum_valid;

  // Remember the request that a grant answers
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      choice <= '0;
    end else begin
      choice <= request_choice;
    end
  end

  logic read_start;

  assign read_start = read_grant & tx_ready;
  assign head_pop[0] = read_start & choice[0];
  assign head_pop[1] = read_start & choice[1];
  assign sum_pop = read_start & choice[2];

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      rotate <= 3'b001;
      wait_count <= '0;
    end else if (read_grant) begin
      rotate <= {choice[1:0], choice[2]};
      wait_count <= 2'(READ_SPACING);
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  // Track reads until their beats return
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      flight_valid <= '0;
      flight_live <= '0;
    end else begin
      flight_valid <= {flight_valid[RETURN_DELAY-1:1], read_start};
      flight_live <= {flight_live[RETURN_DELAY-1:1], read_start} & {RETURN_DELAY{tx_ready}};
    end
  end

  always_ff @(posedge gated_clk) begin
    flight_sum <= {flight_sum[RETURN_DELAY-1:1], choice[2]};
    flight_vc <= {flight_vc[RETURN_DELAY-1:1], choice[2] ? sum_vc : choice[1]};
  end

  // Rewrite the header of a sum from its tree entry
  logic                      first_beat;
  logic [TREE_BITS-1:0]      tree_entry;
  logic                      sum_unicast;
  logic [BEAT_BITS-1:0]      beat_data;
  logic [1:0]                first_vc;

  assign first_beat = flight_valid[RETURN_DELAY];
  assign tree_entry = tree[return_data[14:11]*TREE_BITS +: TREE_BITS];
  assign sum_unicast = tree_entry[12];

  always_comb begin
    beat_data = return_data;
    if (first_beat && flight_sum[RETURN_DELAY]) begin
      beat_data[1:0] = sum_unicast ? TYPE_UNICAST : TYPE_ACCUMULATE;
      beat_data[4:2] = tree_entry[18:16];
      beat_data[7:5] = tree_entry[22:20];
      beat_data[10:8] = tree_entry[26:24];
    end
  end

  // A sum keeps the VC whose credit it took at the grant, even if the node changed since
  always_comb begin
    if (flight_sum[RETURN_DELAY] && !sum_unicast) begin
      first_vc = 2'd2;
    end else begin
      first_vc = {1'b0, flight_vc[RETURN_DELAY]};
    end
  end

  // Send the beats, and stop a packet at once when the far end drops ready
  logic beat_live;

  assign beat_live = first_beat ? flight_live[RETURN_DELAY] : sending_live;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      sending <= 1'b0;
      sending_live <= 1'b0;
      beat <= '0;
      tx_valid <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      if (first_beat) begin
        sending <= 1'b1;
        beat <= 2'd1;
      end else if (sending) begin
        sending <= beat != 2'd3;
        beat <= beat + 2'd1;
      end
      sending_live <= beat_live & tx_ready;
      tx_valid <= (first_beat | sending) & beat_live & tx_ready;
      packet_sent <= first_beat & beat_live & tx_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (first_beat) begin
      tx_vc <= first_vc;
    end
    if (first_beat || sending) begin
      tx_data <= beat_data;
    end
  end

  // Count credits, and give back the one that a sum did not use
  logic [2:0] credit_take;

  always_comb begin
    credit_take = '0;
    if (read_start) begin
      credit_take[0] = choice[0] | (choice[2] & ~sum_vc);
      credit_take[1] = choice[1] | (choice[2] & sum_vc);
      credit_take[2] = choice[2];
    end
  end

  for (genvar v = 0; v < 3; v++) begin : g_credit
    logic credit_back;

    // A returned pulse and a give-back can meet in one cycle
    assign credit_back = first_beat && flight_sum[RETURN_DELAY] && flight_live[RETURN_DELAY]
                         && (sum_unicast ? (v == 2) : (v == int'(flight_vc[RETURN_DELAY])));

    always_ff @(posedge gated_clk) begin
      if (core_reset || !tx_ready) begin
        credit[v] <= '0;
      end else begin
        credit[v] <= credit[v] + 4'(tx_credit[v]) + 4'(credit_back) - 4'(credit_take[v]);
      end
    end
  end

  // Check the return lane against the reads in flight
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (return_valid == (first_beat | sending))
        else $error("egress %0d: return lane beat does not match a read", LINK);
      assert (!read_grant || (|choice))
        else $error("egress %0d: grant without a request", LINK);
    end
  end

endmodule
