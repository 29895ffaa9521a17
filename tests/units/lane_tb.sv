// Accumulation lane unit test

`timescale 1ps/1ps

module lane_tb;

  import engine_pkg::*;

  localparam int PERIOD = 1000;
  localparam int ROWS = 1 << COUNTER_BITS;
  localparam int LANE = 1;
  localparam logic [1:0] PARTITION = 2'd2;
  localparam int SUM_QUEUE_DEPTH = 4;
  localparam int SUM_SPACING = 4;

  // Beat 0 to lane_done: 5 cycles, one more for each other link ahead in the
  // rotation and for each of the 2 sum reads that can fall in the wait
  localparam int DONE_LIMIT = 5 + (LINKS - 1) + 2;

  logic clk;
  logic core_reset;
  logic scan_mode;

  logic [LINKS-1:0]           bcast_valid;
  logic [LINKS*BEAT_BITS-1:0] bcast_data;
  logic [LINKS-1:0]           bcast_accum;
  logic [LINKS*6-1:0]         bcast_expected;
  logic [LINKS*3-1:0]         bcast_output;
  logic                       sum_valid;
  logic [COUNTER_BITS-1:0]    sum_counter;
  logic                       sum_beat_valid;
  logic [BEAT_BITS-1:0]       sum_beat_data;
  logic [LINKS-1:0]           lane_done;
  logic                       notice_valid;
  logic [COUNTER_BITS-1:0]    notice_counter;
  logic [2:0]                 notice_output;
  logic                       notice_accept;
  logic                       notice_refuse;
  logic                       overrun;
  logic                       busy;

  accumulation_lane #(.LANE(LANE)) u_dut (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_mode      (scan_mode),
    .partition_id   (PARTITION),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_accum    (bcast_accum),
    .bcast_expected (bcast_expected),
    .bcast_output   (bcast_output),
    .sum_valid      (sum_valid),
    .sum_counter    (sum_counter),
    .sum_beat_valid (sum_beat_valid),
    .sum_beat_data  (sum_beat_data),
    .lane_done      (lane_done),
    .notice_valid   (notice_valid),
    .notice_counter (notice_counter),
    .notice_output  (notice_output),
    .notice_accept  (notice_accept),
    .notice_refuse  (notice_refuse),
    .overrun        (overrun),
    .busy           (busy)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  int     errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $error("lane: cycle %0d: %s", cycle, message);
  endtask

  // Contributions
  typedef struct packed {
    logic [COUNTER_BITS-1:0] counter;
    logic [1:0]              partition;
    logic [1:0]              lane;
    logic [3:0]              tree;
    logic [5:0]              expected;
    logic [2:0]              output_link;
    logic [31:0]             x;
    logic [31:0]             y;
    logic [31:0]             z;
    logic [63:0]             earliest;
  } contribution_t;

  contribution_t pending [LINKS][$];
  contribution_t sending [LINKS];
  int            beat_index [LINKS];
  bit            outstanding [LINKS];
  contribution_t held [LINKS];
  longint        sent_cycle [LINKS];
  int            filler_percent = 0;

  // Reference rows
  typedef enum logic [1:0] {FREE, COUNTING, COMPLETE, ACCEPTED} row_state_t;

  row_state_t  row_state [ROWS];
  logic [31:0] row_x [ROWS];
  logic [31:0] row_y [ROWS];
  logic [31:0] row_z [ROWS];
  logic [5:0]  row_count [ROWS];
  logic [3:0]  row_tree [ROWS];
  logic [2:0]  row_output [ROWS];

  // Spine side: answers, sum queues and sum reads
  int                      accept_percent = 100;
  int                      refuse_percent = 0;
  int                      read_percent = 100;
  int                      accept_budget = -1;
  bit                      answer_driven;
  bit                      answer_accept;
  bit                      answer_refuse;
  logic [COUNTER_BITS-1:0] answer_row;
  logic                    late_accept;
  logic                    late_refuse;

  // Eager answers come in the first cycle of a notice, which the lane must also take
  bit                      eager = 1'b0;
  logic                    eager_accept;
  logic                    eager_refuse;

  assign notice_accept = eager ? notice_valid & eager_accept : late_accept;
  assign notice_refuse = eager ? notice_valid & eager_refuse : late_refuse;

  // Accepted sums in order, each with its output and the first cycle it can be read
  typedef struct packed {
    logic [COUNTER_BITS-1:0] row;
    logic [2:0]              output_link;
    logic [63:0]             ready_cycle;
  } queued_sum_t;

  queued_sum_t             sum_queue [$];
  longint                  last_sum_read = -100;
  longint                  manual_read_cycle = -1;
  logic [COUNTER_BITS-1:0] manual_read_row;
  bit                      event_sum;
  logic [COUNTER_BITS-1:0] event_sum_row;
  bit                      event_accept;
  logic [COUNTER_BITS-1:0] event_accept_row;

  // Expected sum beats
  logic [BEAT_BITS-1:0] beat_expected [$];

  // Logs for the directed checks
  longint                  done_cycles [$];
  logic [COUNTER_BITS-1:0] offers [$];
  longint                  most_done_latency = 0;
  longint                  contributions_added = 0;
  longint                  contributions_dropped = 0;
  longint                  sums_read = 0;
  logic                    last_notice_valid;
  logic [COUNTER_BITS-1:0] last_notice_counter;
  logic                    last_answered;
  int                      reset_left = 0;
  longint                  first_after_reset = -1;

  function automatic int output_load(input int o);
    int load = 0;
    foreach (sum_queue[k]) begin
      if (sum_queue[k].output_link == 3'(o)) begin
        load++;
      end
    end
    return load;
  endfunction

  // Clear the bench's side of every transfer, as the spine's reset does
  task automatic clear_reference();
    for (int r = 0; r < ROWS; r++) begin
      row_state[r] = FREE;
    end
    for (int l = 0; l < LINKS; l++) begin
      beat_index[l] = 0;
      outstanding[l] = 1'b0;
    end
    beat_expected.delete();
    sum_queue.delete();
    answer_driven = 1'b0;
    event_sum = 1'b0;
    event_accept = 1'b0;
    manual_read_cycle = -1;
    last_sum_read = -100;
    last_notice_valid = 1'b0;
    last_answered = 1'b0;
  endtask

  // Judge the contribution that the lane has just added or dropped
  task automatic judge(input int l);
    contribution_t c;
    longint        latency;
    c = held[l];
    latency = cycle - sent_cycle[l];
    if (latency > most_done_latency) begin
      most_done_latency = latency;
    end
    if (latency > longint'(DONE_LIMIT)) begin
      fail($sformatf("link %0d contribution took %0d cycles to lane_done", l, latency));
    end
    done_cycles.push_back(cycle);
    if (row_state[c.counter] == COMPLETE || row_state[c.counter] == ACCEPTED) begin
      contributions_dropped++;
      if (!overrun) begin
        fail($sformatf("contribution to held row %0d was added", c.counter));
      end
      return;
    end
    contributions_added++;
    if (overrun) begin
      fail($sformatf("contribution to row %0d was dropped", c.counter));
    end
    if (row_state[c.counter] == FREE) begin
      row_x[c.counter] = '0;
      row_y[c.counter] = '0;
      row_z[c.counter] = '0;
      row_count[c.counter] = '0;
    end
    row_x[c.counter] = row_x[c.counter] + c.x;
    row_y[c.counter] = row_y[c.counter] + c.y;
    row_z[c.counter] = row_z[c.counter] + c.z;
    row_count[c.counter] = row_count[c.counter] + 6'd1;
    row_tree[c.counter] = c.tree;
    if (row_count[c.counter] == c.expected) begin
      row_state[c.counter] = COMPLETE;
      row_output[c.counter] = c.output_link;
    end else begin
      row_state[c.counter] = COUNTING;
    end
  endtask

  // Check the outputs of the cycle that ends at this edge, then drive the next
  task automatic step();
    logic [BEAT_BITS-1:0] beat;
    queued_sum_t          entry;

    // The lane clears itself at this edge, and the bench follows
    if (core_reset) begin
      clear_reference();
      cycle++;
      core_reset <= reset_left != 0;
      if (reset_left != 0) begin
        reset_left--;
        drive_idle();
        return;
      end
      first_after_reset = cycle;
      drive_inputs(1'b0);
      return;
    end

    // Added or dropped in the cycle before
    if ($countones(lane_done) > 1) begin
      fail("two lane_done pulses in one cycle");
    end
    if (overrun && lane_done == '0) begin
      fail("overrun without lane_done");
    end
    for (int l = 0; l < LINKS; l++) begin
      if (lane_done[l]) begin
        if (!outstanding[l]) begin
          fail($sformatf("lane_done on link %0d without a contribution", l));
        end else begin
          judge(l);
          outstanding[l] = 1'b0;
        end
      end
    end

    // Apply the answer and the sum read of the cycle before
    if (event_accept) begin
      row_state[event_accept_row] = ACCEPTED;
    end
    if (event_sum) begin
      if (row_state[event_sum_row] != ACCEPTED) begin
        fail($sformatf("bench read row %0d that was not accepted", event_sum_row));
      end
      beat_expected.push_back({38'b0, event_sum_row, 2'(LANE), PARTITION, row_tree[event_sum_row], 9'b0, TYPE_ACCUMULATE});
      beat_expected.push_back({row_y[event_sum_row], row_x[event_sum_row]});
      beat_expected.push_back({26'b0, row_count[event_sum_row], row_z[event_sum_row]});
      beat_expected.push_back('0);
      row_state[event_sum_row] = FREE;
      sums_read++;
    end
    event_accept = 1'b0;
    event_sum = 1'b0;

    // Notice of this cycle
    if (notice_valid) begin
      if (row_state[notice_counter] != COMPLETE) begin
        fail($sformatf("notice for row %0d in state %s", notice_counter, row_state[notice_counter].name()));
      end else if (notice_output != row_output[notice_counter]) begin
        fail($sformatf("notice for row %0d names output %0d, not %0d", notice_counter, notice_output, row_output[notice_counter]));
      end
      if (!last_notice_valid || last_notice_counter != notice_counter || last_answered) begin
        offers.push_back(notice_counter);
      end
    end
    if (!eager && answer_driven && notice_counter != answer_row) begin
      fail("the notice changed under its answer");
    end
    last_notice_valid = notice_valid;
    last_notice_counter = notice_counter;
    last_answered = notice_accept || notice_refuse;

    // Sum beats of this cycle
    if (beat_expected.size() != 0) begin
      beat = beat_expected.pop_front();
      if (!sum_beat_valid) begin
        fail("sum beat missing");
      end else if (sum_beat_data !== beat) begin
        fail($sformatf("sum beat %h, expected %h", sum_beat_data, beat));
      end
    end else if (sum_beat_valid) begin
      fail("sum beat without a sum read");
    end

    // Record the answer that the lane saw in this cycle, and queue the sum
    if (notice_accept && notice_valid) begin
      event_accept = 1'b1;
      event_accept_row = notice_counter;
      entry.row = notice_counter;
      entry.output_link = notice_output;
      entry.ready_cycle = cycle + 1;
      sum_queue.push_back(entry);
      if (accept_budget > 0) begin
        accept_budget--;
      end
    end

    // Record the sum read driven for this cycle
    if (sum_valid) begin
      event_sum = 1'b1;
      event_sum_row = sum_counter;
    end

    cycle++;
    core_reset <= reset_left != 0;
    if (reset_left != 0) begin
      reset_left--;
      drive_idle();
      return;
    end
    drive_inputs(1'b1);
  endtask

  // Hold every input low, as the partition's input registers are in reset
  task automatic drive_idle();
    answer_driven = 1'b0;
    answer_accept = 1'b0;
    answer_refuse = 1'b0;
    late_accept <= 1'b0;
    late_refuse <= 1'b0;
    eager_accept <= 1'b0;
    eager_refuse <= 1'b0;
    sum_valid <= 1'b0;
    bcast_valid <= '0;
    bcast_accum <= '0;
  endtask

  // Drive the inputs of the next cycle, answering only notices shown out of reset
  task automatic drive_inputs(input bit answers);
    int                      candidates [$];
    int                      o;
    logic [COUNTER_BITS-1:0] row;
    logic [7:0]              seen;

    // Answer a notice that has waited a cycle
    answer_driven = 1'b0;
    answer_accept = 1'b0;
    answer_refuse = 1'b0;
    if (answers && notice_valid && !notice_accept && !notice_refuse) begin
      o = int'(notice_output);
      if ($urandom_range(99) < refuse_percent || output_load(o) >= SUM_QUEUE_DEPTH) begin
        answer_driven = 1'b1;
        answer_refuse = 1'b1;
      end else if ($urandom_range(99) < accept_percent && accept_budget != 0) begin
        answer_driven = 1'b1;
        answer_accept = 1'b1;
      end
      answer_row = notice_counter;
    end
    late_accept <= answer_accept;
    late_refuse <= answer_refuse;

    // Roll the eager answer for whatever notice the next cycle shows
    eager_accept <= 1'b0;
    eager_refuse <= 1'b0;
    if (answers) begin
      if ($urandom_range(99) < refuse_percent) begin
        eager_refuse <= 1'b1;
      end else if ($urandom_range(99) < accept_percent && accept_budget != 0) begin
        eager_accept <= 1'b1;
      end
    end

    // Read a queued sum, at least 4 cycles after the last
    sum_valid <= 1'b0;
    if (cycle - last_sum_read >= longint'(SUM_SPACING)) begin
      if (manual_read_cycle >= 0) begin
        if (cycle == manual_read_cycle) begin
          o = -1;
          foreach (sum_queue[k]) begin
            if (sum_queue[k].row == manual_read_row && sum_queue[k].ready_cycle <= cycle) begin
              o = k;
            end
          end
          if (o < 0) begin
            fail($sformatf("row %0d is not queued for its planned read", manual_read_row));
          end else begin
            sum_queue.delete(o);
            sum_valid <= 1'b1;
            sum_counter <= manual_read_row;
            last_sum_read = cycle;
          end
          manual_read_cycle = -1;
        end
      end else if ($urandom_range(99) < read_percent) begin

        // Each output reads its own sums in order, and the outputs in any order
        candidates.delete();
        seen = '0;
        foreach (sum_queue[k]) begin
          if (!seen[sum_queue[k].output_link] && sum_queue[k].ready_cycle <= cycle) begin
            candidates.push_back(k);
          end
          seen[sum_queue[k].output_link] = 1'b1;
        end
        if (candidates.size() != 0) begin
          o = candidates[$urandom_range(candidates.size() - 1)];
          row = sum_queue[o].row;
          sum_queue.delete(o);
          sum_valid <= 1'b1;
          sum_counter <= row;
          last_sum_read = cycle;
        end
      end
    end

    // Drive the broadcast lanes
    for (int l = 0; l < LINKS; l++) begin
      bcast_accum[l] <= 1'b0;
      if (beat_index[l] != 0) begin
        bcast_valid[l] <= 1'b1;
        case (beat_index[l])
          1: bcast_data[l*BEAT_BITS +: BEAT_BITS] <= {sending[l].y, sending[l].x};
          2: bcast_data[l*BEAT_BITS +: BEAT_BITS] <= {32'($urandom), sending[l].z};
          default: bcast_data[l*BEAT_BITS +: BEAT_BITS] <= {32'($urandom), 32'($urandom)};
        endcase
        beat_index[l] = (beat_index[l] == 3) ? 0 : beat_index[l] + 1;
      end else if (pending[l].size() != 0 && pending[l][0].earliest <= cycle && !outstanding[l]) begin
        sending[l] = pending[l][0];
        pending[l].delete(0);
        bcast_valid[l] <= 1'b1;
        bcast_accum[l] <= 1'b1;
        bcast_data[l*BEAT_BITS +: BEAT_BITS] <= {32'($urandom), 6'($urandom), sending[l].counter, sending[l].lane,
                                                  sending[l].partition, sending[l].tree, 9'($urandom), TYPE_ACCUMULATE};
        bcast_expected[l*6 +: 6] <= sending[l].expected;
        bcast_output[l*3 +: 3] <= sending[l].output_link;
        beat_index[l] = 1;
        if (sending[l].lane == 2'(LANE) && sending[l].partition == PARTITION) begin
          outstanding[l] = 1'b1;
          held[l] = sending[l];
          sent_cycle[l] = cycle;
        end
      end else if ($urandom_range(99) < filler_percent) begin
        bcast_valid[l] <= 1'b1;
        bcast_data[l*BEAT_BITS +: BEAT_BITS] <= {$urandom, $urandom};
        bcast_expected[l*6 +: 6] <= 6'($urandom);
        bcast_output[l*3 +: 3] <= 3'($urandom);
      end else begin
        bcast_valid[l] <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    step();
  end

  // Queue a contribution on a link, for any lane and partition
  task automatic contribute_to(input int l, input int counter, input int expected, input longint earliest,
                               input logic [1:0] lane, input logic [1:0] partition);
    contribution_t c;
    c.counter = COUNTER_BITS'(counter);
    c.partition = partition;
    c.lane = lane;
    c.tree = 4'($urandom);
    c.expected = 6'(expected);
    c.output_link = 3'($urandom_range(LINKS - 1));
    c.x = $urandom;
    c.y = $urandom;
    c.z = $urandom;
    c.earliest = earliest;
    pending[l].push_back(c);
  endtask

  // Queue a contribution on a link for this lane
  task automatic contribute(input int l, input int counter, input int expected, input longint earliest);
    contribute_to(l, counter, expected, earliest, 2'(LANE), PARTITION);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) begin
      @(negedge clk);
    end
  endtask

  function automatic bit traffic_left();
    for (int l = 0; l < LINKS; l++) begin
      if (pending[l].size() != 0 || outstanding[l] || beat_index[l] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit sums_left();
    for (int r = 0; r < ROWS; r++) begin
      if (row_state[r] == COMPLETE || row_state[r] == ACCEPTED) begin
        return 1'b1;
      end
    end
    return beat_expected.size() != 0;
  endfunction

  // Wait stop_cycle every contribution has been judged, and every sum read if asked
  task automatic drain(input string name, input bit sums = 1'b1, input int limit = 2000);
    int waited = 0;
    while ((traffic_left() || (sums && sums_left())) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s did not drain", name));
    end
    wait_cycles(3);
  endtask

  // Reset for a number of cycles from the next edge on, dropping traffic not yet sent
  task automatic apply_reset(input int length);
    @(negedge clk);
    for (int l = 0; l < LINKS; l++) begin
      pending[l].delete();
    end
    reset_left = length;
    while (reset_left != 0) begin
      wait_cycles(1);
    end
  endtask

  task automatic expect_equal(input string what, input longint got, input longint want);
    if (got != want) begin
      fail($sformatf("%s: %0d, expected %0d", what, got, want));
    end
  endtask

  // Check that every lane_done of a burst came on consecutive cycles
  task automatic expect_back_to_back(input string name, input int count);
    expect_equal($sformatf("%s lane_done pulses", name), longint'(done_cycles.size()), longint'(count));
    for (int k = 1; k < done_cycles.size(); k++) begin
      if (done_cycles[k] != done_cycles[k-1] + 1) begin
        fail($sformatf("%s: lane_done %0d came %0d cycles after the one before", name, k, done_cycles[k] - done_cycles[k-1]));
      end
    end
  endtask

  // Directed cases, from the lane model's counterexamples among others

  task automatic case_consecutive();
    longint start;
    $display("lane: one counter from three links on consecutive cycles");
    done_cycles.delete();
    start = cycle + 2;
    contribute(2, 5, 3, start);
    contribute(1, 5, 3, start + 1);
    contribute(0, 5, 3, start + 2);
    drain("consecutive");
    expect_back_to_back("consecutive", 3);

    $display("lane: one counter from two links two cycles apart");
    done_cycles.delete();
    start = cycle + 2;
    contribute(2, 6, 2, start);
    contribute(1, 6, 2, start + 2);
    drain("two apart");
    expect_equal("two apart lane_done pulses", longint'(done_cycles.size()), 2);
  endtask

  task automatic case_six_links();
    longint start;
    $display("lane: six links at once to one counter");
    done_cycles.delete();
    start = cycle + 2;
    for (int l = 0; l < LINKS; l++) begin
      contribute(l, 9, LINKS, start);
    end
    drain("six to one");
    expect_back_to_back("six to one", LINKS);

    $display("lane: six links at once to six counters");
    done_cycles.delete();
    start = cycle + 2;
    for (int l = 0; l < LINKS; l++) begin
      contribute(l, 40 + l, 1, start);
    end
    drain("six to six");
    expect_back_to_back("six to six", LINKS);
  endtask

  task automatic case_sum_read();
    longint start;
    $display("lane: sum read against updates");
    read_percent = 0;
    contribute(0, 30, 1, 0);
    contribute(1, 31, 1, 0);
    drain("sum setup", 1'b0);
    while (sum_queue.size() < 2) begin
      wait_cycles(1);
    end

    // A sum read in the cycle that a full slot would be picked delays it by one cycle
    done_cycles.delete();
    start = cycle + 2;
    contribute(3, 32, 2, start);
    manual_read_row = 7'd30;
    manual_read_cycle = start + 3;
    drain("sum against pick", 1'b0);
    expect_equal("delayed lane_done", done_cycles[0] - start, 6);

    // The update reads the memories in the cycle after a sum read
    done_cycles.delete();
    start = cycle + 2;
    contribute(4, 32, 2, start);
    manual_read_row = 7'd31;
    manual_read_cycle = start + 2;
    drain("update after sum", 1'b0);
    expect_equal("undelayed lane_done", done_cycles[0] - start, 5);
    read_percent = 100;
    drain("sum read");
  endtask

  task automatic case_overrun();
    longint start;
    $display("lane: contributions to rows whose sums have not left");
    accept_percent = 0;
    contribute(0, 12, 1, 0);
    contribute(1, 12, 1, cycle + 10);
    drain("overrun ready", 1'b0);
    expect_equal("dropped at ready", contributions_dropped, 1);
    accept_percent = 100;
    read_percent = 0;
    while (row_state[12] != ACCEPTED) begin
      wait_cycles(1);
    end
    contribute(2, 12, 1, 0);
    drain("overrun queued", 1'b0);
    expect_equal("dropped at queued", contributions_dropped, 2);
    read_percent = 100;
    drain("overrun read");
    contribute(3, 12, 1, 0);
    drain("overrun restart");
    expect_equal("dropped after restart", contributions_dropped, 2);

    // The cycle after the completing contribution, the next one is dropped
    start = cycle + 2;
    contribute(4, 13, 1, start);
    contribute(5, 13, 1, start + 1);
    drain("overrun at once");
    expect_equal("dropped at once", contributions_dropped, 3);
  endtask

  task automatic case_refuse();
    int first;
    $display("lane: notices refused and offered again");
    accept_percent = 0;
    refuse_percent = 100;
    offers.delete();
    contribute(0, 20, 1, 0);
    contribute(1, 21, 1, 0);
    drain("refuse setup", 1'b0);
    wait_cycles(20);
    if (offers.size() < 6) begin
      fail($sformatf("only %0d offers while refused", offers.size()));
    end
    for (int k = 1; k < offers.size(); k++) begin
      if (offers[k] == offers[k-1]) begin
        fail($sformatf("row %0d offered twice in a row with another row ready", offers[k]));
      end
    end

    // Take one of them, and the other is offered again and again
    accept_budget = 1;
    refuse_percent = 0;
    accept_percent = 100;
    while (accept_budget != 0) begin
      wait_cycles(1);
    end
    refuse_percent = 100;
    wait_cycles(2);
    first = (row_state[20] == COMPLETE) ? 20 : 21;
    offers.delete();
    wait_cycles(12);
    if (offers.size() < 3) begin
      fail($sformatf("only %0d offers of the last ready row", offers.size()));
    end
    foreach (offers[k]) begin
      if (offers[k] != 7'(first)) begin
        fail($sformatf("row %0d offered, expected %0d", offers[k], first));
      end
    end
    refuse_percent = 0;
    accept_percent = 100;
    accept_budget = -1;
    drain("refuse");
  endtask

  task automatic case_pointer();
    $display("lane: rows at the picker's pointer");
    contribute(0, 0, 1, 0);
    drain("pointer row 0");
    contribute(1, 0, 1, 0);
    drain("pointer row 0 again");
    contribute(2, 127, 1, 0);
    contribute(3, 127, 1, cycle + 30);
    drain("pointer row 127");
    expect_equal("pointer sums", sums_read, 4);
  endtask

  task automatic case_foreign();
    $display("lane: contributions for other lanes and partitions");
    done_cycles.delete();
    contribute_to(0, 50, 1, 0, 2'(LANE ^ 1), PARTITION);
    contribute_to(1, 50, 1, 0, 2'(LANE), PARTITION ^ 2'd1);
    contribute(2, 51, 1, 0);
    drain("foreign");
    expect_equal("foreign lane_done pulses", longint'(done_cycles.size()), 1);
    expect_equal("row 50 state", longint'(row_state[50]), longint'(FREE));
  endtask

  task automatic case_eager();
    longint start;
    $display("lane: answers in the first cycle of each notice");
    eager = 1'b1;
    read_percent = 0;
    start = cycle + 2;
    for (int l = 0; l < 3; l++) begin
      contribute(l, 80 + l, 1, start);
    end
    drain("eager burst", 1'b0);
    wait_cycles(20);
    expect_equal("eager burst sums queued", longint'(sum_queue.size()), 3);

    // Rows that complete far apart, and sums that wait, so nothing else keeps the lane's clock
    for (int l = 0; l < 3; l++) begin
      contribute(l, 90 + l, 1, cycle + 2 + 12 * l);
    end
    contribute(3, 90, 1, cycle + 4);
    drain("eager spread", 1'b0);
    wait_cycles(20);
    expect_equal("eager spread sums queued", longint'(sum_queue.size()), 6);
    read_percent = 100;
    drain("eager");
    eager = 1'b0;
  endtask

  // Random traffic on a few counters, so that contributions collide
  task automatic random_traffic(input int cycles, input int counters, input int base);
    int     expected [ROWS];
    longint stop_cycle;
    for (int r = 0; r < ROWS; r++) begin
      expected[r] = $urandom_range(1, LINKS);
    end
    stop_cycle = cycle + longint'(cycles);
    while (cycle < stop_cycle) begin
      for (int l = 0; l < LINKS; l++) begin
        if (pending[l].size() == 0 && $urandom_range(99) < 30) begin
          int r = base + $urandom_range(counters - 1);
          contribute(l, r % ROWS, expected[r % ROWS], cycle + longint'($urandom_range(3)));
        end
      end
      wait_cycles(1);
    end
  endtask

  task automatic case_random(input int cycles);
    $display("lane: random traffic for %0d cycles", cycles);
    filler_percent = 30;
    accept_percent = 70;
    refuse_percent = 10;
    read_percent = 60;
    random_traffic(cycles, 6, 100);
    accept_percent = 100;
    refuse_percent = 0;
    read_percent = 100;
    drain("random");
    filler_percent = 0;
  endtask

  task automatic case_reset();
    longint start;
    $display("lane: reset in the middle of work");
    filler_percent = 30;
    accept_percent = 50;
    read_percent = 50;
    random_traffic(200, 4, 60);

    // A contribution in the first cycle after reset, to a row that was live
    apply_reset(1);
    done_cycles.delete();
    contribute(0, 60, 2, 0);
    contribute(1, 60, 2, 0);
    wait_cycles(1);
    filler_percent = 0;
    accept_percent = 100;
    read_percent = 100;
    if (lane_done !== '0 || notice_valid !== 1'b0 || overrun !== 1'b0 || sum_beat_valid !== 1'b0) begin
      fail("outputs active in the first cycle after reset");
    end
    if (bcast_accum[0] !== 1'b1 || cycle != first_after_reset) begin
      fail("no header in the first cycle after reset");
    end
    drain("after reset");
    expect_equal("lane_done after reset", longint'(done_cycles.size()), 2);

    $display("lane: long reset in the middle of a sum read");
    read_percent = 0;
    contribute(2, 61, 1, 0);
    drain("sum before reset", 1'b0);
    while (sum_queue.size() == 0) begin
      wait_cycles(1);
    end
    read_percent = 100;
    while (!sum_valid) begin
      wait_cycles(1);
    end
    wait_cycles(1);
    apply_reset(8);
    read_percent = 100;
    wait_cycles(2);
    if (u_dut.live !== '0 || u_dut.ready !== '0 || u_dut.queued !== '0) begin
      fail("row flags survive the reset");
    end
  endtask

  // Check that the lane stops its own clock once idle
  task automatic case_idle();
    int edges = 0;
    $display("lane: idle lane stops its clock");
    contribute(0, 70, 3, 0);
    drain("idle setup");
    wait_cycles(4);
    if (busy !== 1'b0) begin
      fail("busy with only counting rows stored");
    end
    fork
      begin
        repeat (20) begin
          @(posedge u_dut.lane_clk);
          edges++;
        end
      end
      begin
        wait_cycles(20);
      end
    join_any
    disable fork;
    if (edges != 0) begin
      fail($sformatf("lane clock ran %0d edges while idle", edges));
    end
    contribute(1, 70, 3, 0);
    contribute(2, 70, 3, 0);
    drain("idle wake");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    scan_mode = 1'b0;
    core_reset = 1'b1;
    bcast_valid = '0;
    bcast_accum = '0;
    bcast_data = '0;
    bcast_expected = '0;
    bcast_output = '0;
    sum_valid = 1'b0;
    sum_counter = '0;
    late_accept = 1'b0;
    late_refuse = 1'b0;
    eager_accept = 1'b0;
    eager_refuse = 1'b0;
    clear_reference();
    reset_left = 3;
    wait_cycles(5);
    if ($isunknown({lane_done, notice_valid, overrun, sum_beat_valid, busy, notice_counter, notice_output})) begin
      fail("control outputs unknown after reset");
    end

    case_pointer();
    case_consecutive();
    case_six_links();
    case_sum_read();
    case_overrun();
    case_refuse();
    case_foreign();
    case_random(20000);
    case_reset();
    case_idle();
    case_eager();
    case_random(5000);
    $display("lane: random traffic with eager answers");
    eager = 1'b1;
    case_random(5000);
    eager = 1'b0;

    $display("lane: %0d added, %0d dropped, %0d sums read, longest wait for lane_done %0d cycles",
             contributions_added, contributions_dropped, sums_read, most_done_latency);
    if (errors == 0) begin
      $display("lane: PASS");
    end else begin
      $error("lane: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $error("lane: timeout");
    $finish;
  end

endmodule
