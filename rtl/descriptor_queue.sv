// Descriptor queue of one output

module descriptor_queue
  import engine_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           scan_mode,

  // Write starts that name this output
  input  logic [PARTITIONS-1:0]          enqueue_valid,
  input  logic [PARTITIONS-1:0]          enqueue_vc,
  input  logic [PARTITIONS*SLOT_BITS-1:0] enqueue_slot,

  // Heads of the VC queues
  output logic [1:0]                     head_valid,
  output logic [2*DESCRIPTOR_BITS-1:0]   head_descriptor,
  output logic [1:0]                     stored_valid,
  output logic [2*2-1:0]                 stored_partition,
  input  logic [1:0]                     head_pop,

  // Ready sums
  input  logic                           sum_push,
  input  logic [1:0]                     sum_push_partition,
  input  logic [1:0]                     sum_push_lane,
  input  logic [COUNTER_BITS-1:0]        sum_push_counter,
  output logic                           sum_room,
  output logic                           sum_valid,
  output logic [1:0]                     sum_partition,
  output logic [1:0]                     sum_lane,
  output logic [COUNTER_BITS-1:0]        sum_counter,
  input  logic                           sum_pop,

  // Free entries of each VC queue
  output logic [2*QUEUE_FREE_BITS-1:0]   queue_free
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

  localparam int WORD_ENTRIES = 6;
  localparam int WORD_BITS = WORD_ENTRIES * DESCRIPTOR_BITS;
  localparam int SUM_ENTRIES = 4;
  localparam int SUM_BITS = 2 + 2 + COUNTER_BITS;

  // Clock the queue only while it has work
  logic gated_clk;
  logic clock_active;
  logic [1:0] refill_needed;
  logic read_in_flight;
  logic pending_valid;
  logic [2:0] sum_count;

  assign clock_active = core_reset
                      | (|enqueue_valid)
                      | (|head_pop)
                      | (|refill_needed)
                      | read_in_flight
                      | pending_valid
                      | sum_push
                      | sum_pop;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_active),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Store the words
  logic                 ram_write;
  logic [6:0]           ram_write_address;
  logic [63:0]          ram_write_data;
  logic                 ram_read;
  logic [6:0]           ram_read_address;
  logic [63:0]          ram_read_data;

  queue_ram u_ram (
    .clk           (gated_clk),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // Name the incoming descriptors
  logic [DESCRIPTOR_BITS-1:0] incoming [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_incoming
    assign incoming[p] = {2'(p), enqueue_slot[p*SLOT_BITS +: SLOT_BITS]};
  end

  // Share the memory ports between the VC queues
  logic                 read_vc;
  logic [2:0]           read_entry;
  logic [5:0]           pending_word;
  logic                 pending_vc;
  logic [WORD_BITS-1:0] pending_data;

  logic [1:0]                 complete;
  logic [1:0]                 pending_here;
  logic [WORD_BITS-1:0]       assembled [2];
  logic [5:0]                 tail_word_address [2];
  logic [1:0]                 refill_issue;
  logic [1:0]                 refill_request;
  logic [2:0]                 refill_entry [2];
  logic [6:0]                 refill_address [2];

  for (genvar v = 0; v < 2; v++) begin : g_vc

    logic                       head_held;
    logic [DESCRIPTOR_BITS-1:0] head_register;
    logic [DESCRIPTOR_BITS-1:0] tail [WORD_ENTRIES];
    logic [2:0]                 tail_count;
    logic [6:0]                 write_word;
    logic [6:0]                 read_word;
    logic [2:0]                 read_index;
    logic [QUEUE_FREE_BITS-1:0] free_entries;

    // Select this VC's incoming descriptors
    logic [PARTITIONS-1:0] arriving;
    logic [PARTITIONS-1:0] first_arriving;
    logic                  any_arriving;
    logic [DESCRIPTOR_BITS-1:0] first_descriptor;

    always_comb begin
      for (int p = 0; p < PARTITIONS; p++) begin
        arriving[p] = enqueue_valid[p] & (enqueue_vc[p] == 1'(v));
      end
    end

    assign any_arriving = |arriving;

    always_comb begin
      first_arriving = '0;
      for (int p = PARTITIONS - 1; p >= 0; p--) begin
        if (arriving[p]) begin
          first_arriving = '0;
          first_arriving[p] = 1'b1;
        end
      end
    end

    always_comb begin
      first_descriptor = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        first_descriptor = first_descriptor | (first_arriving[p] ? incoming[p] : '0);
      end
    end

    // Locate the entry behind the head. Both flags are registered, because
    // the head and the refill hang on them early in the cycle.
    logic       behind_empty;
    logic       next_in_tail;
    logic       next_pending;
    logic       own_read;
    logic [8:0] behind;

    assign next_pending = pending_here[v] & (pending_word == read_word[5:0]);
    assign own_read = read_in_flight & (read_vc == 1'(v));

    // Present the head, passing a descriptor through an empty queue
    logic pass_through;

    assign pass_through = behind_empty & ~own_read & any_arriving;
    assign head_valid[v] = head_held | pass_through;
    assign head_descriptor[v*DESCRIPTOR_BITS +: DESCRIPTOR_BITS] = head_held ? head_register : first_descriptor;
    assign stored_valid[v] = head_held;
    assign stored_partition[2*v +: 2] = head_register[SLOT_BITS +: 2];

    // Decide how the head is refilled
    logic head_free;
    logic to_head;
    logic from_tail;

    assign head_free = ~head_held | head_pop[v];
    assign to_head = head_free & pass_through;
    assign from_tail = head_free & ~behind_empty & next_in_tail & ~own_read;
    assign refill_needed[v] = ~head_held & ~behind_empty & ~own_read;
    assign refill_request[v] = head_free & ~behind_empty & ~next_in_tail & ~next_pending & ~own_read;
    assign refill_entry[v] = read_index;
    assign refill_address[v] = {1'(v), read_word[5:0]};

    // Place every arrival in the tail. One that goes straight to the head is
    // passed over by the read position, as if taken from the tail, which keeps
    // the head decision off the word-completion path.
    logic [3:0] tail_position [PARTITIONS];
    logic [2:0] tail_added;

    always_comb begin
      logic [3:0] position;
      position = 4'(tail_count);
      for (int p = 0; p < PARTITIONS; p++) begin
        tail_position[p] = position;
        position = position + 4'(arriving[p]);
      end
      tail_added = 3'(position - 4'(tail_count));
    end

    assign complete[v] = (4'(tail_count) + 4'(tail_added)) >= 4'(WORD_ENTRIES);
    assign tail_word_address[v] = write_word[5:0];

    // Assemble the word that the arrivals complete
    always_comb begin
      for (int e = 0; e < WORD_ENTRIES; e++) begin
        logic [DESCRIPTOR_BITS-1:0] entry;
        entry = (3'(e) < tail_count) ? tail[e] : '0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (arriving[p] && (tail_position[p] == 4'(e))) begin
            entry = incoming[p];
          end
        end
        assembled[v][e*DESCRIPTOR_BITS +: DESCRIPTOR_BITS] = entry;
      end
    end

    // Advance the tail
    always_ff @(posedge gated_clk) begin
      for (int e = 0; e < WORD_ENTRIES; e++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (arriving[p] && ((tail_position[p] == 4'(e)) || (tail_position[p] == 4'(e + WORD_ENTRIES)))) begin
            tail[e] <= incoming[p];
          end
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        tail_count <= '0;
        write_word <= '0;
      end else if (complete[v]) begin
        tail_count <= 3'(4'(tail_count) + 4'(tail_added) - 4'(WORD_ENTRIES));
        write_word <= write_word + 7'd1;
      end else begin
        tail_count <= tail_count + tail_added;
      end
    end

    // Advance the read position past each entry taken into the head
    logic advance;

    assign advance = from_tail | to_head | refill_issue[v];

    logic [6:0] read_word_next;
    logic [2:0] read_index_next;
    logic [6:0] write_word_next;
    logic [8:0] behind_next;

    always_comb begin
      read_word_next = read_word;
      read_index_next = read_index;
      if (advance) begin
        if (read_index == 3'(WORD_ENTRIES - 1)) begin
          read_word_next = read_word + 7'd1;
          read_index_next = '0;
        end else begin
          read_index_next = read_index + 3'd1;
        end
      end
    end

    assign write_word_next = write_word + 7'(complete[v]);
    assign behind_next = behind + 9'(tail_added) - 9'(advance);

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        read_word <= '0;
        read_index <= '0;
        behind <= '0;
        behind_empty <= 1'b1;
        next_in_tail <= 1'b1;
      end else begin
        read_word <= read_word_next;
        read_index <= read_index_next;
        behind <= behind_next;
        behind_empty <= behind_next == '0;
        next_in_tail <= read_word_next == write_word_next;
      end
    end

    // Load the head
    logic [DESCRIPTOR_BITS-1:0] tail_entry;
    logic [DESCRIPTOR_BITS-1:0] ram_entry;

    always_comb begin
      tail_entry = tail[0];
      for (int e = 1; e < WORD_ENTRIES; e++) begin
        if (read_index == 3'(e)) begin
          tail_entry = tail[e];
        end
      end
    end

    always_comb begin
      ram_entry = ram_read_data[0 +: DESCRIPTOR_BITS];
      for (int e = 1; e < WORD_ENTRIES; e++) begin
        if (read_entry == 3'(e)) begin
          ram_entry = ram_read_data[e*DESCRIPTOR_BITS +: DESCRIPTOR_BITS];
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        head_held <= 1'b0;
      end else if (own_read) begin
        head_held <= 1'b1;
        head_register <= ram_entry;
      end else if (from_tail) begin
        head_held <= 1'b1;
        head_register <= tail_entry;
      end else if (to_head) begin
        head_held <= 1'b1;
        head_register <= first_descriptor;
      end else if (head_pop[v]) begin
        head_held <= 1'b0;
      end
    end

    // Count free entries for the credit reservations
    logic [2:0] arrived;

    always_comb begin
      arrived = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        arrived = arrived + 3'(arriving[p]);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        free_entries <= QUEUE_FREE_BITS'(QUEUE_ENTRIES);
      end else begin
        free_entries <= free_entries - QUEUE_FREE_BITS'(arrived) + QUEUE_FREE_BITS'(head_pop[v]);
      end
    end

    assign queue_free[v*QUEUE_FREE_BITS +: QUEUE_FREE_BITS] = free_entries;

    // Check the queue bounds
    always_ff @(posedge clk) begin
      if (checks_armed && !core_reset) begin
        assert (behind_empty == ((read_word == write_word) && (read_index == tail_count)))
          else $error("descriptor queue VC%0d loses its place", v);
        assert (QUEUE_FREE_BITS'(arrived) <= free_entries)
          else $error("descriptor queue VC%0d overflows", v);
        assert (!head_pop[v] || head_held)
          else $error("descriptor queue VC%0d popped while empty", v);
      end
    end

  end

  // Read the memory for one refill at a time, VC0 first
  assign refill_issue[0] = refill_request[0];
  assign refill_issue[1] = refill_request[1] & ~refill_request[0];
  assign ram_read = |refill_issue;
  assign ram_read_address = refill_issue[0] ? refill_address[0] : refill_address[1];

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= ram_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ram_read) begin
      read_vc <= refill_issue[1];
      read_entry <= refill_issue[0] ? refill_entry[0] : refill_entry[1];
    end
  end

  // Write one word a cycle and park a second completed word for the next cycle.
  // Two words meet only after both tails held eight entries between them, so the
  // parked word is always written before another pair can complete.
  logic park;
  logic park_vc;

  assign park = pending_valid ? (|complete) : (&complete);
  assign park_vc = pending_valid ? complete[1] : 1'b1;

  always_comb begin
    ram_write = pending_valid | (|complete);
    if (pending_valid) begin
      ram_write_address = {pending_vc, pending_word};
      ram_write_data = {4'd0, pending_data};
    end else if (complete[0]) begin
      ram_write_address = {1'b0, tail_word_address[0]};
      ram_write_data = {4'd0, assembled[0]};
    end else begin
      ram_write_address = {1'b1, tail_word_address[1]};
      ram_write_data = {4'd0, assembled[1]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
      pending_here <= '0;
    end else begin
      pending_valid <= park;
      pending_here <= {park & park_vc, park & ~park_vc};
    end
  end

  // Clock the parked word only when a word parks
  logic park_clk;

  clock_gate u_park_gate (
    .clk         (gated_clk),
    .enable      (park),
    .test_enable (scan_mode),
    .gated_clk   (park_clk)
  );

  always_ff @(posedge park_clk) begin
    pending_vc <= park_vc;
    pending_word <= tail_word_address[park_vc];
    pending_data <= assembled[park_vc];
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(pending_valid && (&complete)))
        else $error("descriptor queue parks two words");
    end
  end

  // Queue the ready sums
  logic [SUM_BITS-1:0] sums [SUM_ENTRIES];
  logic [1:0]          sum_write_pointer;
  logic [1:0]          sum_read_pointer;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      sum_count <= '0;
      sum_write_pointer <= '0;
      sum_read_pointer <= '0;
    end else begin
      sum_count <= sum_count + 3'(sum_push) - 3'(sum_pop);
      sum_write_pointer <= sum_write_pointer + 2'(sum_push);
      sum_read_pointer <= sum_read_pointer + 2'(sum_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_push) begin
      sums[sum_write_pointer] <= {sum_push_partition, sum_push_lane, sum_push_counter};
    end
  end

  // Count a push in flight, because the router decides a cycle ahead of it
  assign sum_room = (sum_count + 3'(sum_push)) < 3'(SUM_ENTRIES);
  assign sum_valid = sum_count != 3'd0;
  assign {sum_partition, sum_lane, sum_counter} = sums[sum_read_pointer];

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!sum_push || sum_count != 3'(SUM_ENTRIES))
        else $error("ready-sum queue overflows");
      assert (!sum_pop || sum_valid)
        else $error("ready-sum queue popped while empty");
    end
  end

endmodule
