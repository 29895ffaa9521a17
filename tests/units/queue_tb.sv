// Descriptor queue unit test

`timescale 1ps/1ps

module queue_tb;

  import engine_pkg::*;

  localparam int PERIOD = 1000;
  localparam int REFILL_LIMIT = 3;

  logic clk;
  logic core_reset;
  logic scan_mode;

  logic [PARTITIONS-1:0]           enqueue_valid;
  logic [PARTITIONS-1:0]           enqueue_vc;
  logic [PARTITIONS*SLOT_BITS-1:0] enqueue_slot;
  logic [1:0]                      head_valid;
  logic [2*DESCRIPTOR_BITS-1:0]    head_descriptor;
  logic [1:0]                      stored_valid;
  logic [2*2-1:0]                  stored_partition;
  logic [1:0]                      head_pop;
  logic                            sum_push;
  logic [1:0]                      sum_push_partition;
  logic [1:0]                      sum_push_lane;
  logic [COUNTER_BITS-1:0]         sum_push_counter;
  logic                            sum_room;
  logic                            sum_valid;
  logic [1:0]                      sum_partition;
  logic [1:0]                      sum_lane;
  logic [COUNTER_BITS-1:0]         sum_counter;
  logic                            sum_pop;
  logic [2*QUEUE_FREE_BITS-1:0]    queue_free;

  descriptor_queue u_dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_mode          (scan_mode),
    .enqueue_valid      (enqueue_valid),
    .enqueue_vc         (enqueue_vc),
    .enqueue_slot       (enqueue_slot),
    .head_valid         (head_valid),
    .head_descriptor    (head_descriptor),
    .stored_valid       (stored_valid),
    .stored_partition   (stored_partition),
    .head_pop           (head_pop),
    .sum_push           (sum_push),
    .sum_push_partition (sum_push_partition),
    .sum_push_lane      (sum_push_lane),
    .sum_push_counter   (sum_push_counter),
    .sum_room           (sum_room),
    .sum_valid          (sum_valid),
    .sum_partition      (sum_partition),
    .sum_lane           (sum_lane),
    .sum_counter        (sum_counter),
    .sum_pop            (sum_pop),
    .queue_free         (queue_free)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  int errors = 0;

  // Reference queues
  logic [DESCRIPTOR_BITS-1:0] model [2][$];
  logic [SLOT_BITS+2:0]       sum_model [$];
  int                         waiting [2];
  longint                     enqueued [2];
  longint                     dequeued [2];
  int                         most [2];
  longint                     sums_pushed;

  // Traffic settings of the running phase
  int arrive_percent;
  int vc1_percent;
  int pop_percent;
  int sum_percent;
  int limit;

  // Inputs of a directed cycle
  bit                    directed;
  logic [PARTITIONS-1:0] directed_valid;
  logic [PARTITIONS-1:0] directed_vc;
  logic [1:0]            directed_pop;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Drive one cycle at the falling edge, check at once, and follow the rising edge in the model
  task automatic step();
    logic [DESCRIPTOR_BITS-1:0] arrivals [2][$];
    bit was_empty [2];

    @(negedge clk);

    // Arrivals from the four partitions, kept within the queue's room
    enqueue_valid = '0;
    enqueue_vc = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      bit vc;
      bit arrive;
      vc = directed ? directed_vc[p] : ($urandom_range(99) < vc1_percent);
      arrive = directed ? directed_valid[p] : ($urandom_range(99) < arrive_percent);
      enqueue_slot[p*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'($urandom());
      if (arrive && model[vc].size() + arrivals[vc].size() < limit) begin
        enqueue_valid[p] = 1'b1;
        enqueue_vc[p] = vc;
        arrivals[vc].push_back({2'(p), enqueue_slot[p*SLOT_BITS +: SLOT_BITS]});
      end
    end

    // Pops of held heads, as a grant would make them
    for (int v = 0; v < 2; v++) begin
      head_pop[v] = stored_valid[v] && (directed ? directed_pop[v] : ($urandom_range(99) < pop_percent));
    end

    // Ready sums
    // The router's push is registered, so it follows the room of the cycle before
    sum_push = (sum_model.size() < 4) && ($urandom_range(99) < sum_percent);
    sum_push_partition = 2'($urandom());
    sum_push_lane = 2'($urandom());
    sum_push_counter = COUNTER_BITS'($urandom());
    sum_pop = sum_valid && ($urandom_range(99) < sum_percent);
    #1;

    // Check the heads against the reference
    for (int v = 0; v < 2; v++) begin
      was_empty[v] = model[v].size() == 0;
      if (head_valid[v]) begin
        if (was_empty[v]) begin
          check(arrivals[v].size() != 0, $sformatf("VC%0d head valid while empty", v));
          if (arrivals[v].size() != 0) begin
            check(head_descriptor[v*DESCRIPTOR_BITS +: DESCRIPTOR_BITS] == arrivals[v][0],
                  $sformatf("VC%0d passes %03h through, expected %03h", v, head_descriptor[v*DESCRIPTOR_BITS +: DESCRIPTOR_BITS], arrivals[v][0]));
          end
        end else begin
          check(head_descriptor[v*DESCRIPTOR_BITS +: DESCRIPTOR_BITS] == model[v][0],
                $sformatf("VC%0d head %03h, expected %03h", v, head_descriptor[v*DESCRIPTOR_BITS +: DESCRIPTOR_BITS], model[v][0]));
        end
        waiting[v] = 0;
      end else if (!was_empty[v]) begin
        waiting[v]++;
        check(waiting[v] <= REFILL_LIMIT, $sformatf("VC%0d head missing for %0d cycles", v, waiting[v]));
      end else begin
        check(arrivals[v].size() == 0, $sformatf("VC%0d does not pass an arrival through", v));
        waiting[v] = 0;
      end
      if (stored_valid[v]) begin
        check(!was_empty[v] && stored_partition[2*v +: 2] == model[v][0][SLOT_BITS +: 2],
              $sformatf("VC%0d holds a head from partition %0d", v, stored_partition[2*v +: 2]));
      end
      check(queue_free[v*QUEUE_FREE_BITS +: QUEUE_FREE_BITS] == QUEUE_FREE_BITS'(QUEUE_ENTRIES - model[v].size()),
            $sformatf("VC%0d shows %0d free entries, expected %0d", v, queue_free[v*QUEUE_FREE_BITS +: QUEUE_FREE_BITS], QUEUE_ENTRIES - model[v].size()));
    end
    if (sum_valid) begin
      check(sum_model.size() != 0, "sum head valid while empty");
      if (sum_model.size() != 0) begin
        check({sum_partition, sum_lane, sum_counter} == sum_model[0], "sum head differs");
      end
    end else begin
      check(sum_model.size() == 0, "sum head missing");
    end
    check(sum_room == (sum_model.size() + int'(sum_push) < 4), "sum room differs");

    // Follow the edge
    for (int v = 0; v < 2; v++) begin
      if (head_pop[v]) begin
        model[v].delete(0);
        dequeued[v]++;
      end
      for (int k = 0; k < arrivals[v].size(); k++) begin
        model[v].push_back(arrivals[v][k]);
        enqueued[v]++;
      end
      if (model[v].size() > most[v]) begin
        most[v] = model[v].size();
      end
    end
    if (sum_pop) begin
      sum_model.delete(0);
    end
    if (sum_push) begin
      sum_model.push_back({sum_push_partition, sum_push_lane, sum_push_counter});
      sums_pushed++;
    end
  endtask

  task automatic directed_step(input logic [PARTITIONS-1:0] valid, input logic [PARTITIONS-1:0] vc, input logic [1:0] pop);
    directed = 1'b1;
    directed_valid = valid;
    directed_vc = vc;
    directed_pop = pop;
    step();
    directed = 1'b0;
  endtask

  // Fill VC1 to its full depth with its head at one place of a memory word,
  // and keep the queue clocked by VC0 traffic while VC1 is full. Unless the
  // head is the last entry of its word, a full queue has wrapped onto the word
  // that the head is read from, so a stray write to the tail's word would
  // overwrite descriptors that are still unread.
  task automatic fill_vc1_at(input int place);
    int guard;
    int errors_before;
    errors_before = errors;
    $display("queue: VC1 filled to %0d with its head at place %0d of a word", QUEUE_ENTRIES, place);
    arrive_percent = 0;
    pop_percent = 0;
    sum_percent = 0;
    limit = QUEUE_ENTRIES;

    // Move the position to the place, one descriptor at a time
    guard = 0;
    while ((enqueued[1] % 6 != place || model[1].size() != 0) && guard < 40) begin
      directed_step((enqueued[1] % 6 != place) ? 4'b0001 : 4'b0000, 4'b0001, 2'b10);
      guard++;
    end
    check(model[1].size() == 0 && enqueued[1] % 6 == place, $sformatf("VC1 not brought to place %0d", place));

    // Fill with four a cycle
    guard = 0;
    while (model[1].size() < QUEUE_ENTRIES && guard < 200) begin
      directed_step(4'b1111, 4'b1111, 2'b00);
      guard++;
    end
    check(model[1].size() == QUEUE_ENTRIES, $sformatf("VC1 holds %0d, not %0d", model[1].size(), QUEUE_ENTRIES));

    // Clock the full queue with VC0 traffic, then leave it idle
    repeat (14) directed_step(4'b0010, 4'b0000, 2'b01);
    repeat (4) directed_step(4'b0000, 4'b0000, 2'b00);

    // Drain VC1 beside VC0 traffic, every head checked in order
    guard = 0;
    while ((model[0].size() != 0 || model[1].size() != 0) && guard < 1200) begin
      directed_step((guard % 3 == 0) ? 4'b0100 : 4'b0000, 4'b0000, 2'b11);
      guard++;
    end
    check(model[0].size() == 0 && model[1].size() == 0, $sformatf("VC1 not drained after a fill at place %0d", place));
    repeat (4) directed_step(4'b0000, 4'b0000, 2'b00);
    check(errors == errors_before, $sformatf("VC1 filled at place %0d: %0d mismatches", place, errors - errors_before));
    $display("queue:   VC1 %0d in %0d out", enqueued[1], dequeued[1]);
  endtask

  task automatic phase(input string name, input int cycles, input int arrive, input int vc1, input int pop, input int sum, input int room);
    $display("queue: %s, %0d cycles", name, cycles);
    arrive_percent = arrive;
    vc1_percent = vc1;
    pop_percent = pop;
    sum_percent = sum;
    limit = room;
    repeat (cycles) step();
    $display("queue:   VC0 %0d in %0d out, VC1 %0d in %0d out, deepest %0d and %0d",
             enqueued[0], dequeued[0], enqueued[1], dequeued[1], most[0], most[1]);
  endtask

  initial begin
    core_reset = 1'b1;
    scan_mode = 1'b0;
    enqueue_valid = '0;
    enqueue_vc = '0;
    enqueue_slot = '0;
    head_pop = '0;
    sum_push = 1'b0;
    sum_push_partition = '0;
    sum_push_lane = '0;
    sum_push_counter = '0;
    sum_pop = 1'b0;
    for (int v = 0; v < 2; v++) begin
      waiting[v] = 0;
      enqueued[v] = 0;
      dequeued[v] = 0;
      most[v] = 0;
    end
    sums_pushed = 0;
    directed = 1'b0;

    repeat (4) @(negedge clk);
    core_reset = 1'b0;

    // Single descriptors through an empty queue
    phase("pass-through", 400, 5, 50, 90, 10, QUEUE_ENTRIES);

    // Complete words of both VCs in one cycle while VC1 reads its last one,
    // so that VC1's head must wait for the parked word
    $display("queue: head refill from a parked word");
    arrive_percent = 0;
    pop_percent = 0;
    sum_percent = 0;
    limit = QUEUE_ENTRIES;
    directed_step(4'b1111, 4'b0000, 2'b00);
    directed_step(4'b1111, 4'b1111, 2'b01);
    directed_step(4'b1111, 4'b1100, 2'b00);
    directed_step(4'b0011, 4'b0010, 2'b10);
    directed_step(4'b0000, 4'b0000, 2'b10);
    phase("drain both", 40, 0, 50, 100, 0, QUEUE_ENTRIES);

    // Bursts of four a cycle on one VC, then on both, up to the full depth
    phase("fill VC0 with bursts", 200, 100, 0, 0, 0, QUEUE_ENTRIES);
    phase("fill VC1 with bursts", 200, 100, 100, 0, 0, QUEUE_ENTRIES);
    phase("drain both", 1200, 0, 50, 100, 0, QUEUE_ENTRIES);
    phase("bursts on both VCs", 300, 100, 50, 30, 50, QUEUE_ENTRIES);
    phase("full queues", 3000, 40, 50, 40, 50, QUEUE_ENTRIES);
    phase("drain both", 1500, 0, 50, 100, 50, QUEUE_ENTRIES);
    phase("short queues", 4000, 30, 50, 100, 30, 16);
    phase("short queues with bursts", 4000, 100, 50, 100, 30, 10);
    phase("mixed traffic", 6000, 25, 40, 60, 30, 200);
    phase("drain both", 1500, 0, 50, 100, 50, QUEUE_ENTRIES);

    // A full VC1 queue at each place of the head in a word
    for (int place = 0; place < 6; place++) begin
      fill_vc1_at(place);
    end

    check(model[0].size() == 0 && model[1].size() == 0, "queues not drained");
    check(head_valid == 2'b00, "head valid after the drain");
    check(most[0] == QUEUE_ENTRIES && most[1] == QUEUE_ENTRIES, "a VC queue never reached its full depth");
    $display("queue: %0d sums queued", sums_pushed);

    if (errors == 0) begin
      $display("queue: PASS");
    end else begin
      $error("queue: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 40000);
    $error("queue: timeout");
    $finish;
  end

endmodule
