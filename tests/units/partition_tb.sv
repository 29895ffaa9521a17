// Buffer partition unit testbench

`timescale 1ns / 1ps

module partition_tb;
  import engine_pkg::*;

  localparam int EDGES = 8192;
  localparam int SLOTS = 1 << SLOT_BITS;
  localparam logic [1:0] PARTITION = 2'd2;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic clock_enable = 1'b0;

  always #0.5 clk = ~clk;

  // Ports
  logic [LINKS-1:0]                 bcast_valid;
  logic [LINKS-1:0][BEAT_BITS-1:0]  bcast_data;
  logic [LINKS-1:0]                 bcast_accum;
  logic [LINKS-1:0][5:0]            bcast_expected;
  logic [LINKS-1:0][2:0]            bcast_output;
  logic                             write_valid;
  logic [2:0]                       write_link;
  logic [SLOT_BITS-1:0]             write_slot;
  logic [2:0]                       write_refs;
  logic [TAG_BITS-1:0]              write_tag;
  logic                             read_valid;
  logic [SLOT_BITS-1:0]             read_slot;
  logic [LINKS-1:0]                 read_outputs;
  logic                             sum_valid;
  logic [1:0]                       sum_lane;
  logic [COUNTER_BITS-1:0]          sum_counter;
  logic [2:0]                       sum_output;
  logic                             notice_accept;
  logic                             notice_refuse;
  logic [LINKS-1:0]                 return_valid;
  logic [LINKS-1:0][BEAT_BITS-1:0]  return_data;
  logic                             free_valid;
  logic [SLOT_BITS-1:0]             free_slot;
  logic                             freed_valid;
  logic [TAG_BITS-1:0]              freed_tag;
  logic [LINKS-1:0]                 lane_done;
  logic                             notice_valid;
  logic [1:0]                       notice_lane;
  logic [COUNTER_BITS-1:0]          notice_counter;
  logic [2:0]                       notice_output;
  logic                             overrun;
  logic                             link_rx_valid;
  logic [1:0]                       link_rx_vc;
  logic [BEAT_BITS-1:0]             link_rx_data;
  logic [2:0]                       link_rx_credit;
  logic                             link_rx_ready;
  logic                             link_tx_valid;
  logic [1:0]                       link_tx_vc;
  logic [BEAT_BITS-1:0]             link_tx_data;
  logic [2:0]                       link_tx_credit;
  logic                             link_tx_ready;
  logic                             ft_rx_valid;
  logic [1:0]                       ft_rx_vc;
  logic [BEAT_BITS-1:0]             ft_rx_data;
  logic [2:0]                       ft_rx_credit;
  logic                             ft_rx_ready;
  logic                             ft_tx_valid;
  logic [1:0]                       ft_tx_vc;
  logic [BEAT_BITS-1:0]             ft_tx_data;
  logic [2:0]                       ft_tx_credit;
  logic                             ft_tx_ready;
  logic [PARTITION_CHAINS-1:0]      scan_out;

  // Free slot publishing at the spine edge. The monitor samples at the
  // falling edge of its clock, which must come after this testbench drives
  // the inputs for the next rising edge.
  logic monitor_clk;
  assign #0.2 monitor_clk = clk;

  free_slot_monitor #(.NAME("partition")) u_free_slots (
    .clk         (monitor_clk),
    .judge       (1'b1),
    .core_reset  (core_reset),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .freed_valid (freed_valid)
  );

  buffer_partition dut (
    .clk            (clk),
    .partition_id   (PARTITION),
    .core_reset     (core_reset),
    .clock_enable   (clock_enable),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_accum    (bcast_accum),
    .bcast_expected (bcast_expected),
    .bcast_output   (bcast_output),
    .write_valid    (write_valid),
    .write_link     (write_link),
    .write_slot     (write_slot),
    .write_refs     (write_refs),
    .write_tag      (write_tag),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_outputs   (read_outputs),
    .sum_valid      (sum_valid),
    .sum_lane       (sum_lane),
    .sum_counter    (sum_counter),
    .sum_output     (sum_output),
    .notice_accept  (notice_accept),
    .notice_refuse  (notice_refuse),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .freed_valid    (freed_valid),
    .freed_tag      (freed_tag),
    .lane_done      (lane_done),
    .notice_valid   (notice_valid),
    .notice_lane    (notice_lane),
    .notice_counter (notice_counter),
    .notice_output  (notice_output),
    .overrun        (overrun),
    .link_rx_valid  (link_rx_valid),
    .link_rx_vc     (link_rx_vc),
    .link_rx_data   (link_rx_data),
    .link_rx_credit (link_rx_credit),
    .link_rx_ready  (link_rx_ready),
    .link_tx_valid  (link_tx_valid),
    .link_tx_vc     (link_tx_vc),
    .link_tx_data   (link_tx_data),
    .link_tx_credit (link_tx_credit),
    .link_tx_ready  (link_tx_ready),
    .ft_rx_valid    (ft_rx_valid),
    .ft_rx_vc       (ft_rx_vc),
    .ft_rx_data     (ft_rx_data),
    .ft_rx_credit   (ft_rx_credit),
    .ft_rx_ready    (ft_rx_ready),
    .ft_tx_valid    (ft_tx_valid),
    .ft_tx_vc       (ft_tx_vc),
    .ft_tx_data     (ft_tx_data),
    .ft_tx_credit   (ft_tx_credit),
    .ft_tx_ready    (ft_tx_ready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Stimulus, indexed by the edge that captures it
  logic                            s_work [EDGES];
  logic [LINKS-1:0]                s_bvalid [EDGES];
  logic [LINKS-1:0][BEAT_BITS-1:0] s_bdata [EDGES];
  logic [LINKS-1:0]                s_baccum [EDGES];
  logic [LINKS-1:0][5:0]           s_bexpected [EDGES];
  logic [LINKS-1:0][2:0]           s_boutput [EDGES];
  logic                            s_write [EDGES];
  logic [2:0]                      s_write_link [EDGES];
  logic [SLOT_BITS-1:0]            s_write_slot [EDGES];
  logic [2:0]                      s_write_refs [EDGES];
  logic [TAG_BITS-1:0]             s_write_tag [EDGES];
  logic                            s_read [EDGES];
  logic [SLOT_BITS-1:0]            s_read_slot [EDGES];
  logic [LINKS-1:0]                s_read_outputs [EDGES];
  logic                            s_sum [EDGES];
  logic [1:0]                      s_sum_lane [EDGES];
  logic [COUNTER_BITS-1:0]         s_sum_counter [EDGES];
  logic [2:0]                      s_sum_output [EDGES];
  logic                            s_accept [EDGES];
  logic                            s_refuse [EDGES];

  // Expected outputs, indexed by the edge that registers them
  logic [LINKS-1:0]                x_return_valid [EDGES];
  logic [LINKS-1:0][BEAT_BITS-1:0] x_return_data [EDGES];
  logic                            x_freed [EDGES];
  logic [TAG_BITS-1:0]             x_freed_tag [EDGES];

  // Feedthrough inputs, indexed by the edge that captures them
  logic                  f_rx_valid [EDGES];
  logic [1:0]            f_rx_vc [EDGES];
  logic [BEAT_BITS-1:0]  f_rx_data [EDGES];
  logic [2:0]            f_rx_credit [EDGES];
  logic                  f_rx_ready [EDGES];
  logic                  f_tx_valid [EDGES];
  logic [1:0]            f_tx_vc [EDGES];
  logic [BEAT_BITS-1:0]  f_tx_data [EDGES];
  logic [2:0]            f_tx_credit [EDGES];
  logic                  f_tx_ready [EDGES];

  // Buffer model
  logic [BEAT_BITS-1:0] slot_beats [SLOTS][BANKS];
  logic [LINKS-1:0]     slot_pending [SLOTS];
  logic [TAG_BITS-1:0]  slot_tag [SLOTS];
  logic                 slot_allocated [SLOTS];
  int                   slot_free_from [SLOTS];
  int                   prefetch [$];
  int                   published;
  int                   allocated_count;
  int                   written [$];
  int                   output_free_from [LINKS];

  // Lane model
  logic [31:0] row_x [LANES][128];
  logic [31:0] row_y [LANES][128];
  logic [31:0] row_z [LANES][128];
  int          row_count [LANES][128];
  logic [3:0]  row_tree [LANES][128];

  int cycle = 0;
  int errors = 0;
  int checking = 0;
  int done_count [LINKS];
  int overrun_count = 0;
  int freed_count = 0;
  int expected_freed = 0;
  int publish_stall = 0;
  int core_edges = 0;
  int answer_edge = -10;
  int write_count = 0;
  int read_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge dut.core_clk) begin
    core_edges <= core_edges + 1;
  end

  task automatic fail(string message);
    errors++;
    $error("edge %0d: %s", cycle, message);
  endtask

  // Clear the schedule
  task automatic clear_from(int first);
    for (int e = first; e < EDGES; e++) begin
      s_work[e] = 1'b0;
      s_bvalid[e] = '0;
      s_bdata[e] = '0;
      s_baccum[e] = '0;
      s_bexpected[e] = '0;
      s_boutput[e] = '0;
      s_write[e] = 1'b0;
      s_write_link[e] = '0;
      s_write_slot[e] = '0;
      s_write_refs[e] = '0;
      s_write_tag[e] = '0;
      s_read[e] = 1'b0;
      s_read_slot[e] = '0;
      s_read_outputs[e] = '0;
      s_sum[e] = 1'b0;
      s_sum_lane[e] = '0;
      s_sum_counter[e] = '0;
      s_sum_output[e] = '0;
      s_accept[e] = 1'b0;
      s_refuse[e] = 1'b0;
      x_return_valid[e] = '0;
      x_return_data[e] = '0;
      x_freed[e] = 1'b0;
      x_freed_tag[e] = '0;
    end
  endtask

  task automatic reset_model();
    prefetch.delete();
    written.delete();
    published = 0;
    allocated_count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_allocated[s] = 1'b0;
      slot_free_from[s] = 0;
      slot_pending[s] = '0;
    end
    for (int o = 0; o < LINKS; o++) begin
      output_free_from[o] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 128; r++) begin
        row_count[lane][r] = 0;
      end
    end
  endtask

  function automatic logic [BEAT_BITS-1:0] random_beat();
    return {$urandom, $urandom};
  endfunction

  function automatic int count_bits(logic [LINKS-1:0] mask);
    int n = 0;
    for (int i = 0; i < LINKS; i++) begin
      n += int'(mask[i]);
    end
    return n;
  endfunction

  function automatic logic lane_free(int first, int link);
    for (int k = 0; k < BANKS; k++) begin
      if (s_bvalid[first+k][link]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Plan a write start at edge e of the next published slot
  task automatic plan_write(int e, int link, logic [LINKS-1:0] outputs, output int slot);
    if (prefetch.size() == 0) begin
      fail("no published slot to write");
      slot = -1;
      return;
    end
    if (!lane_free(e, link)) begin
      fail("testbench reused a broadcast lane");
    end
    slot = prefetch.pop_front();
    write_count++;
    s_work[e] = 1'b1;
    s_write[e] = 1'b1;
    s_write_link[e] = 3'(link);
    s_write_slot[e] = SLOT_BITS'(slot);
    s_write_refs[e] = 3'(count_bits(outputs));
    s_write_tag[e] = 5'($urandom);
    for (int k = 0; k < BANKS; k++) begin
      slot_beats[slot][k] = random_beat();
      s_bvalid[e+k][link] = 1'b1;
      s_bdata[e+k][link] = slot_beats[slot][k];
    end
    slot_pending[slot] = outputs;
    slot_tag[slot] = s_write_tag[e];
    written.push_back(slot);
  endtask

  // Plan a read start at edge e and the beats it returns
  task automatic plan_read(int e, int slot, logic [LINKS-1:0] outputs);
    read_count++;
    s_work[e] = 1'b1;
    s_read[e] = 1'b1;
    s_read_slot[e] = SLOT_BITS'(slot);
    s_read_outputs[e] = outputs;
    for (int k = 0; k < BANKS; k++) begin
      for (int o = 0; o < LINKS; o++) begin
        if (outputs[o]) begin
          if (x_return_valid[e+2+k][o]) begin
            fail("testbench planned two beats on one return lane");
          end
          x_return_valid[e+2+k][o] = 1'b1;
          x_return_data[e+2+k][o] = slot_beats[slot][k];
        end
      end
    end
    for (int o = 0; o < LINKS; o++) begin
      if (outputs[o]) begin
        output_free_from[o] = e + 4;
      end
    end
    slot_pending[slot] = slot_pending[slot] & ~outputs;
    if (slot_pending[slot] == '0) begin
      x_freed[e+4] = 1'b1;
      x_freed_tag[e+4] = slot_tag[slot];
      slot_allocated[slot] = 1'b0;
      slot_free_from[slot] = e + 5;
      allocated_count--;
      expected_freed++;
      foreach (written[i]) begin
        if (written[i] == slot) begin
          written.delete(i);
          break;
        end
      end
    end
  endtask

  // Plan a contribution arriving on link at edge e
  task automatic plan_accum(int e, int link, logic [1:0] partition, int lane, int row, logic [3:0] tree,
                            int expected, logic [2:0] output_link, logic [31:0] x, logic [31:0] y, logic [31:0] z);
    if (!lane_free(e, link)) begin
      fail("testbench reused a broadcast lane");
    end
    s_work[e] = s_work[e] | (partition == PARTITION);
    s_baccum[e][link] = 1'b1;
    s_bexpected[e][link] = 6'(expected);
    s_boutput[e][link] = output_link;
    s_bdata[e][link] = {38'($urandom), 7'(row), 2'(lane), partition, tree, 9'($urandom), TYPE_ACCUMULATE};
    s_bdata[e+1][link] = {y, x};
    s_bdata[e+2][link] = {32'($urandom), z};
    s_bdata[e+3][link] = random_beat();
    for (int k = 0; k < BANKS; k++) begin
      s_bvalid[e+k][link] = 1'b1;
    end
    if (partition == PARTITION) begin
      if (row_count[lane][row] == 0) begin
        row_x[lane][row] = '0;
        row_y[lane][row] = '0;
        row_z[lane][row] = '0;
      end
      row_x[lane][row] += x;
      row_y[lane][row] += y;
      row_z[lane][row] += z;
      row_count[lane][row]++;
      row_tree[lane][row] = tree;
    end
  endtask

  // Plan a sum read at edge e and its four beats
  task automatic plan_sum(int e, int lane, int row, int output_link);
    logic [BEAT_BITS-1:0] beats [BANKS];
    beats[0] = {38'd0, 7'(row), 2'(lane), PARTITION, row_tree[lane][row], 9'd0, TYPE_ACCUMULATE};
    beats[1] = {row_y[lane][row], row_x[lane][row]};
    beats[2] = {26'd0, 6'(row_count[lane][row]), row_z[lane][row]};
    beats[3] = '0;
    s_work[e] = 1'b1;
    s_sum[e] = 1'b1;
    s_sum_lane[e] = 2'(lane);
    s_sum_counter[e] = 7'(row);
    s_sum_output[e] = 3'(output_link);
    for (int k = 0; k < BANKS; k++) begin
      if (x_return_valid[e+2+k][output_link]) begin
        fail("testbench planned two beats on one return lane");
      end
      x_return_valid[e+2+k][output_link] = 1'b1;
      x_return_data[e+2+k][output_link] = beats[k];
    end
    output_free_from[output_link] = e + 4;
    row_count[lane][row] = 0;
  endtask

  // Drive the ports for the next edge, and the enable one edge earlier
  always @(negedge clk) begin
    automatic int e = cycle + 1;
    clock_enable <= s_work[e+1];
    bcast_valid <= s_bvalid[e];
    bcast_data <= s_bdata[e];
    bcast_accum <= s_baccum[e];
    bcast_expected <= s_bexpected[e];
    bcast_output <= s_boutput[e];
    write_valid <= s_write[e];
    write_link <= s_write_link[e];
    write_slot <= s_write_slot[e];
    write_refs <= s_write_refs[e];
    write_tag <= s_write_tag[e];
    read_valid <= s_read[e];
    read_slot <= s_read_slot[e];
    read_outputs <= s_read_outputs[e];
    sum_valid <= s_sum[e];
    sum_lane <= s_sum_lane[e];
    sum_counter <= s_sum_counter[e];
    sum_output <= s_sum_output[e];
    notice_accept <= s_accept[e];
    notice_refuse <= s_refuse[e];
    f_rx_valid[e] = 1'($urandom);
    f_rx_vc[e] = 2'($urandom);
    f_rx_data[e] = random_beat();
    f_rx_credit[e] = 3'($urandom);
    f_rx_ready[e] = 1'($urandom);
    f_tx_valid[e] = 1'($urandom);
    f_tx_vc[e] = 2'($urandom);
    f_tx_data[e] = random_beat();
    f_tx_credit[e] = 3'($urandom);
    f_tx_ready[e] = 1'($urandom);
    link_rx_valid <= f_rx_valid[e];
    link_rx_vc <= f_rx_vc[e];
    link_rx_data <= f_rx_data[e];
    ft_rx_credit <= f_rx_credit[e];
    ft_rx_ready <= f_rx_ready[e];
    ft_tx_valid <= f_tx_valid[e];
    ft_tx_vc <= f_tx_vc[e];
    ft_tx_data <= f_tx_data[e];
    link_tx_credit <= f_tx_credit[e];
    link_tx_ready <= f_tx_ready[e];
  end

  // Check what the last edge registered
  always @(negedge clk) begin
    automatic int e = cycle;
    if (checking != 0) begin
      // Control outputs are never unknown
      if ($isunknown({return_valid, free_valid, freed_valid, lane_done, notice_valid, overrun,
                      ft_rx_valid, link_rx_credit, link_rx_ready, link_tx_valid, ft_tx_credit, ft_tx_ready, scan_out})) begin
        fail("control output unknown");
      end

      // Return lanes, exact beats and zero while idle
      for (int o = 0; o < LINKS; o++) begin
        if (return_valid[o] !== x_return_valid[e][o] || return_data[o] !== x_return_data[e][o]) begin
          fail($sformatf("return lane %0d: got %0b %h, expected %0b %h", o, return_valid[o], return_data[o],
                         x_return_valid[e][o], x_return_data[e][o]));
        end
      end

      // Freed slots and their tags
      if (freed_valid !== x_freed[e] || (freed_valid && freed_tag !== x_freed_tag[e])) begin
        fail($sformatf("freed: got %0b tag %h, expected %0b tag %h", freed_valid, freed_tag, x_freed[e], x_freed_tag[e]));
      end
      if (freed_valid === 1'b1) begin
        freed_count++;
      end

      // Published slots: free, not early, at most four outstanding
      published -= int'(s_write[e-1]);
      if (free_valid === 1'b1) begin
        if (slot_allocated[free_slot]) begin
          fail($sformatf("slot %0d published while allocated", free_slot));
        end
        if (e < slot_free_from[free_slot]) begin
          fail($sformatf("slot %0d published before bank 3 of its last read", free_slot));
        end
        slot_allocated[free_slot] = 1'b1;
        allocated_count++;
        published++;
        prefetch.push_back(int'(free_slot));
        if (published > 4) begin
          fail("more than four slots published");
        end
        publish_stall = 0;
      end else if (published < 4 && allocated_count < SLOTS - 8) begin
        publish_stall++;
        if (publish_stall > 3) begin
          fail("free slots but none published");
        end
      end

      // Credits and overruns of the lanes
      for (int l = 0; l < LINKS; l++) begin
        done_count[l] += int'(lane_done[l]);
      end
      overrun_count += int'(overrun);

      // Notice falls in the edge after its answer
      if (e == answer_edge + 1 && notice_valid) begin
        fail("notice still offered after its answer");
      end

      // Feedthrough, one register each way
      if (ft_rx_valid !== f_rx_valid[e] || (ft_rx_valid && {ft_rx_vc, ft_rx_data} !== {f_rx_vc[e], f_rx_data[e]})) begin
        fail("feedthrough rx");
      end
      if (link_tx_valid !== f_tx_valid[e] || (link_tx_valid && {link_tx_vc, link_tx_data} !== {f_tx_vc[e], f_tx_data[e]})) begin
        fail("feedthrough tx");
      end
      if ({link_rx_credit, link_rx_ready, ft_tx_credit, ft_tx_ready} !== {f_rx_credit[e], f_rx_ready[e], f_tx_credit[e], f_tx_ready[e]}) begin
        fail("feedthrough credit or ready");
      end
    end
  end

  task automatic wait_edges(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_edges(12);
    if (dut.root_enable !== 1'b0) begin
      fail("root clock gate still open when idle");
    end
  endtask

  // Wait for a notice and answer it; returns the lane and row offered
  task automatic answer_notice(logic accept, output int lane, output int row, output int output_link);
    int limit = 40;
    while (notice_valid !== 1'b1 && limit > 0) begin
      wait_edges(1);
      limit--;
    end
    if (notice_valid !== 1'b1) begin
      fail("no notice offered");
      lane = -1;
      row = -1;
      output_link = -1;
      return;
    end
    lane = int'(notice_lane);
    row = int'(notice_counter);
    output_link = int'(notice_output);
    answer_edge = cycle + 3;
    s_work[answer_edge] = 1'b1;
    if (accept) begin
      s_accept[answer_edge] = 1'b1;
    end else begin
      s_refuse[answer_edge] = 1'b1;
    end
    wait_edges(5);
  endtask

  task automatic reset_for(int edges);
    @(negedge clk);
    checking = 0;
    core_reset = 1'b1;
    clear_from(cycle + 1);
    reset_model();
    repeat (edges) @(negedge clk);
    core_reset = 1'b0;
    wait_edges(2);
    checking = 1;
  endtask

  // Check the four slots published after a reset
  task automatic check_first_slots();
    wait_edges(8);
    if (prefetch.size() != 4) begin
      fail($sformatf("%0d slots published after reset, expected 4", prefetch.size()));
    end
    for (int i = 0; i < prefetch.size(); i++) begin
      if (prefetch[i] != i) begin
        fail($sformatf("slot %0d published in place %0d", prefetch[i], i));
      end
    end
  endtask

  // Sequence
  initial begin
    int slot;
    int other;
    int lane;
    int row;
    int output_link;
    int e;
    int edges_before;
    int quiet_edges;
    int distinct;
    string missing;
    bit filled [SLOTS];
    int done_before [LINKS];

    clear_from(0);
    for (int e0 = 0; e0 < EDGES; e0++) begin
      f_rx_valid[e0] = 1'b0;
      f_tx_valid[e0] = 1'b0;
    end
    reset_model();
    for (int l = 0; l < LINKS; l++) begin
      done_count[l] = 0;
    end

    $display("partition_tb: reset");
    reset_for(8);
    check_first_slots();
    wait_idle();

    $display("partition_tb: idle partition, feedthrough only");
    edges_before = core_edges;
    wait_edges(30);
    if (core_edges != edges_before) begin
      fail($sformatf("gated clock ran %0d edges while idle", core_edges - edges_before));
    end

    $display("partition_tb: unicast write with a cut-through read");
    e = cycle + 3;
    plan_write(e, LINK_YP, 6'b100000, slot);
    plan_read(e + 1, slot, 6'b100000);
    wait_edges(12);
    wait_idle();

    $display("partition_tb: multicast, one read for two outputs, then reads on consecutive cycles");
    e = cycle + 3;
    plan_write(e, LINK_XM, 6'b011101, slot);
    plan_read(e + 1, slot, 6'b000101);
    plan_read(e + 2, slot, 6'b010000);
    plan_read(e + 3, slot, 6'b001000);
    wait_edges(12);
    wait_idle();

    $display("partition_tb: back-to-back writes from four links, then reads");
    e = cycle + 3;
    for (int l = 0; l < 4; l++) begin
      plan_write(e + l, l, 6'(1 << (5 - l)), slot);
    end
    for (int l = 0; l < 4; l++) begin
      plan_read(e + 4 + l, written[written.size() - 4 + l], 6'(1 << (5 - l)));
    end
    wait_edges(16);
    wait_idle();

    $display("partition_tb: random traffic");
    for (int i = 0; i < 600; i++) begin
      e = cycle + 3;
      if (s_write[e] || s_read[e]) begin
        // keep one access start an edge
      end else if ($urandom_range(0, 1) == 0 && prefetch.size() > 0 && written.size() < 40) begin
        automatic int link = $urandom_range(0, LINKS - 1);
        automatic logic [LINKS-1:0] outputs = '0;
        if (lane_free(e, link)) begin
          while (outputs == '0) begin
            outputs = 6'($urandom) & ~6'(1 << link);
          end
          plan_write(e, link, outputs, slot);
        end
      end else if (written.size() > 0) begin
        automatic int pick = written[$urandom_range(0, written.size() - 1)];
        automatic logic [LINKS-1:0] outputs = '0;
        for (int o = 0; o < LINKS; o++) begin
          if (slot_pending[pick][o] && output_free_from[o] <= e && $urandom_range(0, 2) != 0) begin
            outputs[o] = 1'b1;
          end
        end
        if (outputs != '0) begin
          plan_read(e, pick, outputs);
        end
      end
      wait_edges(1);
    end

    $display("partition_tb: drain the buffer");
    while (written.size() > 0) begin
      e = cycle + 3;
      slot = written[0];
      other = 0;
      for (int o = 0; o < LINKS; o++) begin
        if (slot_pending[slot][o] && output_free_from[o] > e) begin
          other = 1;
        end
      end
      if (other == 0 && !s_read[e] && !s_write[e]) begin
        plan_read(e, slot, slot_pending[slot]);
      end
      wait_edges(1);
    end
    wait_edges(12);
    wait_idle();
    if (freed_count != expected_freed) begin
      fail($sformatf("%0d slots freed, expected %0d", freed_count, expected_freed));
    end
    $display("partition_tb: %0d writes, %0d read starts, %0d slots freed", write_count, read_count, freed_count);

    $display("partition_tb: fill every slot, then drain");
    other = 0;
    quiet_edges = 0;

    // Stop the fill once no slot has been published for 16 edges
    while (other < SLOTS && quiet_edges < 16) begin
      e = cycle + 3;
      if (prefetch.size() > 0) begin
        plan_write(e, other % LINKS, 6'(1 << ((other + 1) % LINKS)), slot);
        other++;
        quiet_edges = 0;
      end else begin
        quiet_edges++;
      end
      wait_edges(1);
    end
    wait_idle();
    if (prefetch.size() != 0 || allocated_count != SLOTS) begin
      fail($sformatf("full partition: %0d published, %0d allocated", prefetch.size(), allocated_count));
    end

    // Check that the fill was given every one of the 256 slots
    for (int s = 0; s < SLOTS; s++) begin
      filled[s] = 1'b0;
    end
    foreach (written[i]) begin
      filled[written[i]] = 1'b1;
    end
    distinct = 0;
    missing = "";
    for (int s = 0; s < SLOTS; s++) begin
      if (filled[s]) begin
        distinct++;
      end else begin
        missing = {missing, $sformatf(" %0d", s)};
      end
    end
    if (other != SLOTS || distinct != SLOTS) begin
      fail($sformatf("fill stopped after %0d writes into %0d distinct slots; never published:%s", other, distinct, missing));
    end
    $display("partition_tb: %0d writes into %0d distinct slots", other, distinct);
    while (written.size() > 0) begin
      e = cycle + 3;
      slot = written[0];
      if (output_free_from[$clog2(slot_pending[slot])] <= e) begin
        plan_read(e, slot, slot_pending[slot]);
      end
      wait_edges(1);
    end
    wait_edges(12);
    wait_idle();
    if (prefetch.size() != 4) begin
      fail($sformatf("%0d slots published after the drain, expected 4", prefetch.size()));
    end

    $display("partition_tb: contributions to two lanes");
    for (int l = 0; l < LINKS; l++) begin
      done_before[l] = done_count[l];
    end
    e = cycle + 3;
    plan_accum(e, LINK_XP, PARTITION, 0, 5, 4'd3, 3, 3'(LINK_ZM), 32'd10, 32'd20, -32'd30);
    plan_accum(e, LINK_XM, PARTITION, 0, 5, 4'd3, 3, 3'(LINK_ZM), 32'd1, -32'd2, 32'd3);
    plan_accum(e + 1, LINK_YP, PARTITION, 0, 5, 4'd3, 3, 3'(LINK_ZM), 32'hFFFF_FFFF, 32'd7, 32'd8);
    plan_accum(e, LINK_YM, PARTITION, 1, 9, 4'd6, 2, 3'(LINK_XP), 32'd100, 32'd200, 32'd300);
    plan_accum(e + 1, LINK_ZP, PARTITION, 1, 9, 4'd6, 2, 3'(LINK_XP), 32'd5, 32'd6, 32'd7);
    plan_accum(e, LINK_ZM, PARTITION + 2'd1, 0, 5, 4'd3, 1, 3'(LINK_XP), 32'd9, 32'd9, 32'd9);
    wait_edges(20);
    for (int l = 0; l < LINKS; l++) begin
      if (done_count[l] - done_before[l] != (l == LINK_ZM ? 0 : 1)) begin
        fail($sformatf("link %0d: %0d credits from the lanes", l, done_count[l] - done_before[l]));
      end
    end

    $display("partition_tb: notices, one refused, and sum reads");
    answer_notice(1'b0, lane, row, output_link);
    other = -1;
    for (int n = 0; n < 2; n++) begin
      answer_notice(1'b1, lane, row, output_link);
      if (!((lane == 0 && row == 5 && output_link == LINK_ZM) || (lane == 1 && row == 9 && output_link == LINK_XP)) || lane == other) begin
        fail($sformatf("notice for lane %0d row %0d output %0d", lane, row, output_link));
      end
      other = lane;
      if (lane >= 0) begin
        plan_sum(cycle + 3, lane, row, output_link);
      end
    end
    wait_edges(12);
    if (notice_valid !== 1'b0) begin
      fail("notice offered with no complete row");
    end

    $display("partition_tb: overruns in two lanes at once");
    for (int l = 0; l < LINKS; l++) begin
      done_before[l] = done_count[l];
    end
    e = cycle + 3;
    plan_accum(e, LINK_XP, PARTITION, 0, 20, 4'd1, 1, 3'(LINK_YM), 32'd1, 32'd2, 32'd3);
    plan_accum(e, LINK_XM, PARTITION, 1, 21, 4'd2, 1, 3'(LINK_YP), 32'd4, 32'd5, 32'd6);
    plan_accum(e + 16, LINK_YP, PARTITION, 0, 20, 4'd1, 1, 3'(LINK_YM), 32'd7, 32'd8, 32'd9);
    plan_accum(e + 16, LINK_YM, PARTITION, 1, 21, 4'd2, 1, 3'(LINK_YP), 32'd7, 32'd8, 32'd9);
    row_count[0][20] = 1;
    row_count[1][21] = 1;
    row_x[0][20] = 32'd1;
    row_y[0][20] = 32'd2;
    row_z[0][20] = 32'd3;
    row_x[1][21] = 32'd4;
    row_y[1][21] = 32'd5;
    row_z[1][21] = 32'd6;
    wait_edges(32);
    if (overrun_count != 2) begin
      fail($sformatf("%0d overruns, expected 2", overrun_count));
    end
    for (int l = 0; l < 4; l++) begin
      if (done_count[l] - done_before[l] != 1) begin
        fail($sformatf("link %0d: %0d credits from the lanes", l, done_count[l] - done_before[l]));
      end
    end
    for (int n = 0; n < 2; n++) begin
      answer_notice(1'b1, lane, row, output_link);
      if (lane >= 0) begin
        plan_sum(cycle + 3, lane, row, output_link);
      end
    end
    wait_edges(12);
    wait_idle();

    $display("partition_tb: core reset in mid-traffic");
    e = cycle + 3;
    plan_write(e, LINK_ZP, 6'b000011, slot);
    plan_read(e + 1, slot, 6'b000001);
    wait_edges(5);
    reset_for(8);
    check_first_slots();
    e = cycle + 3;
    plan_write(e, LINK_XP, 6'b000100, slot);
    plan_read(e + 2, slot, 6'b000100);
    wait_edges(12);
    wait_idle();

    if (errors == 0) begin
      $display("partition_tb: PASS");
    end else begin
      $display("partition_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #6000;
    $error("partition_tb: timeout");
    $finish;
  end

endmodule
