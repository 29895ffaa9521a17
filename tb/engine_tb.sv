// Torus engine testbench

module engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import engine_pkg::*;
  import bench_pkg::*;

  localparam int E = 0;

  // Cycles that a link's ready stays low once it has fallen
  localparam int READY_HOLD = 256;

  // Descriptors in one word of a VC queue's memory
  localparam int DESCRIPTORS_PER_WORD = 6;

  // Cycles from the start of the streams to the write that clears the enable
  localparam int ENABLE_LEAD = 20;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic judge;

  logic        rx_valid[LINKS];
  logic [1:0]  rx_vc[LINKS];
  logic [63:0] rx_data[LINKS];
  logic [2:0]  rx_credit[LINKS];
  logic        rx_ready[LINKS];
  logic        tx_valid[LINKS];
  logic [1:0]  tx_vc[LINKS];
  logic [63:0] tx_data[LINKS];
  logic [2:0]  tx_credit[LINKS];
  logic        tx_ready[LINKS];

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  real period_ns;
  int period_ps;
  int seed;
  string test;
  longint cycle_limit;
  int total_errors;

  // Design under test
  torus_engine dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .xp_rx_valid  (rx_valid[LINK_XP]),
    .xp_rx_vc     (rx_vc[LINK_XP]),
    .xp_rx_data   (rx_data[LINK_XP]),
    .xp_rx_credit (rx_credit[LINK_XP]),
    .xp_rx_ready  (rx_ready[LINK_XP]),
    .xp_tx_valid  (tx_valid[LINK_XP]),
    .xp_tx_vc     (tx_vc[LINK_XP]),
    .xp_tx_data   (tx_data[LINK_XP]),
    .xp_tx_credit (tx_credit[LINK_XP]),
    .xp_tx_ready  (tx_ready[LINK_XP]),
    .xm_rx_valid  (rx_valid[LINK_XM]),
    .xm_rx_vc     (rx_vc[LINK_XM]),
    .xm_rx_data   (rx_data[LINK_XM]),
    .xm_rx_credit (rx_credit[LINK_XM]),
    .xm_rx_ready  (rx_ready[LINK_XM]),
    .xm_tx_valid  (tx_valid[LINK_XM]),
    .xm_tx_vc     (tx_vc[LINK_XM]),
    .xm_tx_data   (tx_data[LINK_XM]),
    .xm_tx_credit (tx_credit[LINK_XM]),
    .xm_tx_ready  (tx_ready[LINK_XM]),
    .yp_rx_valid  (rx_valid[LINK_YP]),
    .yp_rx_vc     (rx_vc[LINK_YP]),
    .yp_rx_data   (rx_data[LINK_YP]),
    .yp_rx_credit (rx_credit[LINK_YP]),
    .yp_rx_ready  (rx_ready[LINK_YP]),
    .yp_tx_valid  (tx_valid[LINK_YP]),
    .yp_tx_vc     (tx_vc[LINK_YP]),
    .yp_tx_data   (tx_data[LINK_YP]),
    .yp_tx_credit (tx_credit[LINK_YP]),
    .yp_tx_ready  (tx_ready[LINK_YP]),
    .ym_rx_valid  (rx_valid[LINK_YM]),
    .ym_rx_vc     (rx_vc[LINK_YM]),
    .ym_rx_data   (rx_data[LINK_YM]),
    .ym_rx_credit (rx_credit[LINK_YM]),
    .ym_rx_ready  (rx_ready[LINK_YM]),
    .ym_tx_valid  (tx_valid[LINK_YM]),
    .ym_tx_vc     (tx_vc[LINK_YM]),
    .ym_tx_data   (tx_data[LINK_YM]),
    .ym_tx_credit (tx_credit[LINK_YM]),
    .ym_tx_ready  (tx_ready[LINK_YM]),
    .zp_rx_valid  (rx_valid[LINK_ZP]),
    .zp_rx_vc     (rx_vc[LINK_ZP]),
    .zp_rx_data   (rx_data[LINK_ZP]),
    .zp_rx_credit (rx_credit[LINK_ZP]),
    .zp_rx_ready  (rx_ready[LINK_ZP]),
    .zp_tx_valid  (tx_valid[LINK_ZP]),
    .zp_tx_vc     (tx_vc[LINK_ZP]),
    .zp_tx_data   (tx_data[LINK_ZP]),
    .zp_tx_credit (tx_credit[LINK_ZP]),
    .zp_tx_ready  (tx_ready[LINK_ZP]),
    .zm_rx_valid  (rx_valid[LINK_ZM]),
    .zm_rx_vc     (rx_vc[LINK_ZM]),
    .zm_rx_data   (rx_data[LINK_ZM]),
    .zm_rx_credit (rx_credit[LINK_ZM]),
    .zm_rx_ready  (rx_ready[LINK_ZM]),
    .zm_tx_valid  (tx_valid[LINK_ZM]),
    .zm_tx_vc     (tx_vc[LINK_ZM]),
    .zm_tx_data   (tx_data[LINK_ZM]),
    .zm_tx_credit (tx_credit[LINK_ZM]),
    .zm_tx_ready  (tx_ready[LINK_ZM]),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Neighbours
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    link_neighbour #(.ENGINE(E), .LINK(l)) u_neighbour (
      .clk          (clk),
      .judge        (judge),
      .engine_rst_n (rst_n),
      .rx_valid     (rx_valid[l]),
      .rx_vc        (rx_vc[l]),
      .rx_data      (rx_data[l]),
      .rx_credit    (rx_credit[l]),
      .rx_ready     (rx_ready[l]),
      .tx_valid     (tx_valid[l]),
      .tx_vc        (tx_vc[l]),
      .tx_data      (tx_data[l]),
      .tx_credit    (tx_credit[l]),
      .tx_ready     (tx_ready[l])
    );
  end

  axi_master u_axi (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp)
  );

  // Make both clocks, axi_clk rising with every other rising edge of clk
  initial begin
    clk = 0;
    axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1;
      axi_clk = ~axi_clk;
      #((period_ps / 2) * 1ps);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk)
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test, cycle);
      $fatal(1, "watchdog");
    end

  // Outputs held low while a reset acts
  int core_low_cycles;
  int axi_low_cycles;
  longint ready_fell[LINKS];
  logic ready_seen[LINKS];
  logic ready_at_fall[LINKS];

  always @(posedge clk) begin
    core_low_cycles = rst_n ? 0 : core_low_cycles + 1;

    // Check that no ready falls before the core sees its reset. The core's registers see it from
    // the fourth edge after the pin falls and first clear at the fifth, so a ready that was high
    // at the fall still shows high in the values of the fourth edge.
    for (int l = 0; l < LINKS; l++) begin
      if (core_low_cycles == 1)
        ready_at_fall[l] = rx_ready[l];
      if (judge && core_low_cycles == 5 && ready_at_fall[l] === 1'b1 && rx_ready[l] !== 1'b1)
        fail($sformatf("link %0d: ready fell within 4 cycles of the core reset pin", l));
    end
    if (core_low_cycles >= 8)
      for (int l = 0; l < LINKS; l++)
        if (rx_ready[l] !== 1'b0 || rx_credit[l] !== 3'b000 || tx_valid[l] !== 1'b0)
          fail($sformatf("link %0d active during core reset (ready %b credit %b valid %b)",
                         l, rx_ready[l], rx_credit[l], tx_valid[l]));
    for (int l = 0; l < LINKS; l++) begin
      if (judge && ready_seen[l] === 1'b1 && rx_ready[l] === 1'b0)
        ready_fell[l] = cycle;
      if (judge && ready_seen[l] === 1'b0 && rx_ready[l] === 1'b1 && ready_fell[l] >= 0
          && cycle - ready_fell[l] < READY_HOLD)
        fail($sformatf("link %0d: ready rose %0d cycles after it fell", l, cycle - ready_fell[l]));
      ready_seen[l] = rx_ready[l];
    end
    if (core_low_cycles >= 8 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail($sformatf("AXI ready during core reset (aw %b w %b ar %b)", axi_awready, axi_wready, axi_arready));
  end

  always @(posedge axi_clk) begin
    axi_low_cycles = axi_rst_n ? 0 : axi_low_cycles + 1;
    if (axi_low_cycles >= 4 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
                                || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail("AXI port active during AXI reset");
    if (judge && axi_rst_n && core_low_cycles == 0
        && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("AXI control output unknown");
  end

  // One AXI transfer at a time, and one response for each
  int axi_open;
  longint axi_aw_count;
  longint axi_w_count;
  longint axi_b_count;
  longint axi_ar_count;
  longint axi_r_count;

  always @(posedge axi_clk) begin
    bit aw;
    bit w;
    bit b;
    bit ar;
    bit r;
    aw = axi_awvalid && axi_awready === 1'b1;
    w = axi_wvalid && axi_wready === 1'b1;
    b = axi_bvalid === 1'b1 && axi_bready;
    ar = axi_arvalid && axi_arready === 1'b1;
    r = axi_rvalid === 1'b1 && axi_rready;
    if (!axi_rst_n || !judge) begin
      axi_open = 0;
      axi_aw_count = 0;
      axi_w_count = 0;
      axi_b_count = 0;
      axi_ar_count = 0;
      axi_r_count = 0;
    end
    else begin
      if ((aw || ar) && axi_open > 0)
        fail($sformatf("AXI: %s address taken while another transfer waits for its response",
                       aw ? "write" : "read"));
      if (b && (axi_b_count >= axi_aw_count || axi_b_count >= axi_w_count))
        fail("AXI: write response without a write");
      if (r && axi_r_count >= axi_ar_count)
        fail("AXI: read response without a read");
      axi_aw_count += aw;
      axi_w_count += w;
      axi_b_count += b;
      axi_ar_count += ar;
      axi_r_count += r;
      axi_open += int'(aw) + int'(ar) - int'(b) - int'(r);
    end
  end

  // Helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait to a point where every process of the current cycle has run
  task automatic wait_quiet_point();
    @(negedge clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int response;
    u_axi.write(address, data, 4'hF, 0, response);
    if (trace)
      $display("cycle %0d: register 0x%03h written with %h", cycle, address, data);
    if (response != 0)
      fail($sformatf("AXI: write of %h to 0x%03h answered %0d", data, address, response));
    else
      mirror_write(E, address, data, 4'hF);
  endtask

  // Write only the bytes that the strobe selects, then read the register back
  task automatic strobe_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int response;
    u_axi.write(address, data, strobe, 0, response);
    if (response != 0)
      fail($sformatf("AXI: write of %h to 0x%03h with strobe %b answered %0d", data, address, strobe, response));
    else
      mirror_write(E, address, data, strobe);
    reg_check(address);
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    int response;
    u_axi.read(address, data, response);
    if (response != 0)
      fail($sformatf("AXI: read of 0x%03h answered %0d", address, response));
    else if (data !== mirror_read(E, address))
      fail($sformatf("AXI: register 0x%03h reads %h, expected %h", address, data, mirror_read(E, address)));
  endtask

  // Release both resets after power-up from an unknown state
  task automatic power_up();
    rst_n = 0;
    axi_rst_n = 0;
    judge = 0;
    wait_cycles(12);
    #(period_ps / 3 * 1ps);
    rst_n = 1;
    axi_rst_n = 1;
    judge = 1;
    wait_cycles(4);
  endtask

  // A random point within two clk cycles, never on an edge
  function automatic int reset_offset();
    int offset;
    offset = draw_range(40, 1, 2 * period_ps - 1);
    if (offset == period_ps)
      offset++;
    return offset;
  endfunction

  // Pulse one or both resets for the minimum length from a random point
  task automatic pulse_resets(bit core, bit axi, int offset_ps, int length_cycles);
    #(offset_ps * 1ps);
    if (core)
      rst_n = 0;
    if (axi)
      axi_rst_n = 0;
    #(length_cycles * period_ps * 1ps);
    if (core) begin
      model_reset(E);
      config_reset(E);
    end
    rst_n = 1;
    axi_rst_n = 1;
  endtask

  // Access in the first cycle after a reset ends, checking how soon it is taken
  task automatic first_access(bit write, int accept_limit);
    logic [31:0] data;
    int response;
    int accepted_after;
    if (write) begin
      u_axi.write(REG_NODE, 32'h0000_0521, 4'hF, 0, response);
      accepted_after = u_axi.write_accept_cycles;
      if (response == 0)
        mirror_write(E, REG_NODE, 32'h0000_0521, 4'hF);
    end
    else begin
      u_axi.read(REG_NODE, data, response);
      accepted_after = u_axi.read_accept_cycles;
      if (response == 0 && data !== mirror_read(E, REG_NODE))
        fail($sformatf("first read after reset: NODE reads %h, expected %h", data, mirror_read(E, REG_NODE)));
    end
    if (response != 0)
      fail($sformatf("first access after reset answered %0d", response));
    if (accepted_after > accept_limit)
      fail($sformatf("first access after reset taken after %0d axi_clk cycles, limit %0d",
                     accepted_after, accept_limit));
  endtask

  // Write the node, tables and credit grant
  task automatic configure(logic [2:0] x, logic [2:0] y, logic [2:0] z);
    reg_write(REG_NODE, {21'd0, z, 1'b0, y, 1'b0, x});
    for (int g = 0; g < GROUPS; g++)
      reg_write(REG_MCAST + 12'(4 * g), {26'd0, mcast[E][g]});
    for (int t = 0; t < TREES; t++)
      reg_write(REG_TREE + 12'(4 * t), tree[E][t]);
    reg_write(REG_CREDIT, {24'd0, credit_reg[E]});
  endtask

  function automatic logic [31:0] tree_entry(int expected, int link, bit unicast, int x, int y, int z);
    return (32'(expected) & 32'h3F) | (32'(link) << 8) | (32'(unicast) << 12)
         | (32'(x) << 16) | (32'(y) << 20) | (32'(z) << 24);
  endfunction

  // Enable the links and check that every neighbour gets exactly the grant
  task automatic enable_links();
    int waited;
    int kinds[LINKS];
    for (int l = 0; l < LINKS; l++) begin
      kinds[l] = gen_kind[l];
      gen_kind[l] = 0;
    end
    reg_write(REG_CONTROL, 32'd1);
    waited = 0;
    while (!grants_complete() && waited < READY_HOLD + 100) begin
      wait_cycles(1);
      waited++;
    end
    wait_quiet_point();
    if (trace)
      $display("cycle %0d: grants complete %0d cycles after the enable was written", cycle, waited);
    if (!grants_complete())
      for (int l = 0; l < LINKS; l++)
        if (nb_ready[l])
          fail($sformatf("link %0d: grant after enable is %0d/%0d/%0d, expected %0d/%0d/%0d (open %0d)", l,
                         tx_credits[l][0], tx_credits[l][1], tx_credits[l][2],
                         grant_of(E, 0), grant_of(E, 1), grant_of(E, 2), link_open[l]));
    for (int l = 0; l < LINKS; l++)
      gen_kind[l] = kinds[l];
  endtask

  function automatic bit grants_complete();
    for (int l = 0; l < LINKS; l++)
      if (nb_ready[l]) begin
        if (!link_open[l])
          return 0;
        for (int v = 0; v < 3; v++)
          if (tx_credits[l][v] != grant_of(E, v) && !sender_busy[l])
            return 0;
      end
    return 1;
  endfunction

  function automatic bit senders_idle();
    for (int l = 0; l < LINKS; l++) begin
      if (sender_busy[l] || gen_kind[l] != 0)
        return 0;
      for (int v = 0; v < 3; v++)
        if (send_q[l][v].size() > 0)
          return 0;
    end
    return 1;
  endfunction

  // Stop the generators and wait until every expected packet has left
  task automatic drain(int limit);
    int waited;
    int quiet;
    longint seen;
    for (int l = 0; l < LINKS; l++)
      gen_kind[l] = 0;
    waited = 0;
    while (waited < limit) begin
      wait_cycles(4);
      waited += 4;
      wait_quiet_point();
      if (senders_idle() && outstanding() == 0)
        break;
    end
    if (waited >= limit)
      fail($sformatf("drain: %0d deliveries still outstanding after %0d cycles", outstanding(), limit));

    // Let packets that a close may have lost arrive until the outputs fall quiet
    quiet = 0;
    while (outstanding_all() > 0 && quiet < 300) begin
      seen = delivered_total;
      wait_cycles(10);
      wait_quiet_point();
      quiet = (delivered_total == seen) ? quiet + 10 : 0;
    end
    wait_cycles(100);
    wait_quiet_point();
    settle("drain");
  endtask

  // Every open link's sender holds its whole grant again
  task automatic check_credits_home();
    for (int l = 0; l < LINKS; l++)
      if (link_open[l])
        for (int v = 0; v < 3; v++)
          if (tx_credits[l][v] != tx_limit[l][v])
            fail($sformatf("link %0d VC%0d: %0d credits back of %0d granted", l, v,
                           tx_credits[l][v], tx_limit[l][v]));
  endtask

  // Compare the drop and packet counters with the bench's counts
  task automatic check_counters();
    for (int r = 0; r < 5; r++)
      reg_check(REG_DROP_SELF + 12'(4 * r));
    reg_check(REG_ACCUM_OVERRUN);
    reg_check(REG_PACKETS_IN);
    reg_check(REG_PACKETS_OUT);
  endtask

  task automatic finish_checks();
    drain(20000);
    check_credits_home();
    check_counters();
  endtask

  function automatic void set_receivers(int delay, int jitter);
    for (int l = 0; l < LINKS; l++) begin
      rx_delay[l] = delay;
      rx_jitter[l] = jitter;
    end
  endfunction

  function automatic void set_generators(int kind, logic [2:0] vcs, int gap);
    for (int l = 0; l < LINKS; l++) begin
      gen_kind[l] = kind;
      gen_vcs[l] = vcs;
      gen_gap[l] = gap;
      gen_outputs[l][0] = 6'h3F;
      gen_outputs[l][1] = 6'h3F;
    end
  endfunction

  function automatic void random_tables(int stream);
    for (int g = 0; g < GROUPS; g++)
      case (g % 4)
        0: mcast[E][g] = 6'h3F;
        1: mcast[E][g] = 6'(1 << draw_range(stream, 0, 5));
        default: mcast[E][g] = 6'(draw(stream));
      endcase
  endfunction

  // Accumulation rounds

  int round_keys[$];

  // Start a round on a free counter with exactly the expected contributions
  function automatic bit start_round(int t, int stream, logic [5:0] links);
    int expected;
    int p;
    int lane;
    int c;
    int tries;
    expected = tree[E][t][5:0];
    tries = 0;
    do begin
      p = draw_range(stream, 0, PARTITIONS - 1);
      lane = draw_range(stream, 0, LANES - 1);
      c = draw_range(stream, 0, COUNTERS - 1);
      tries++;
    end while (key_busy[E][p][lane][c] && tries < 1000);
    if (key_busy[E][p][lane][c])
      return 0;
    key_busy[E][p][lane][c] = 1;
    round_keys.push_back((p << 16) | (lane << 8) | c);
    for (int k = 0; k < expected; k++) begin
      int l;
      do
        l = draw_range(stream, 0, LINKS - 1);
      while (!links[l]);
      send_q[l][2].push(make_contribution(stream, t, p, lane, c,
                                               force_value(stream), force_value(stream), force_value(stream)));
    end
    return 1;
  endfunction

  function automatic int rounds_in_flight();
    for (int k = round_keys.size() - 1; k >= 0; k--) begin
      int key;
      key = round_keys[k];
      if (!key_busy[E][key >> 16][(key >> 8) & 255][key & 255])
        round_keys.delete(k);
    end
    return round_keys.size();
  endfunction

  task automatic run_rounds(int rounds, int limit, int trees[$], int stream, logic [5:0] links);
    int started;
    started = 0;
    while (started < rounds) begin
      wait_quiet_point();
      if (rounds_in_flight() < limit)
        if (start_round(trees[draw_range(stream, 0, trees.size() - 1)], stream, links))
          started++;
    end
  endtask

  // Tests

  // Uncontended latency on every pair of links, and a five-way multicast from each link
  task automatic test_latency();
    int worst;
    string line;
    worst = 0;
    mcast[E][0] = 6'h3F;
    configure(3'd3, 3'd3, 3'd3);
    enable_links();
    wait_cycles(50);
    for (int i = 0; i < LINKS; i++) begin
      line = $sformatf("latency from link %0d:", i);
      for (int o = 0; o < LINKS; o++) begin
        if (o == i) begin
          line = {line, "  -"};
          continue;
        end
        latency_worst = 0;
        send_q[i][(i + o) % 2].push(unicast_to(50, E, o));
        wait_delivered(200);
        line = {line, $sformatf(" %2d", latency_worst)};
        if (latency_worst > worst)
          worst = latency_worst;
        wait_cycles(30);
      end
      $display("%s", line);
    end
    for (int i = 0; i < LINKS; i++) begin
      latency_worst = 0;
      send_q[i][0].push(make_multicast(50, 0));
      wait_delivered(200);
      $display("latency of a five-way multicast from link %0d: %0d", i, latency_worst);
      if (latency_worst > worst)
        worst = latency_worst;
      wait_cycles(30);
    end
    $display("FIGURE worst_latency_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("worst uncontended latency %0d cycles is above the bound of 16", worst));
    finish_checks();
  endtask

  task automatic wait_delivered(int limit);
    int waited;
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      wait_quiet_point();
    end while ((outstanding() > 0 || !senders_idle()) && waited < limit);
    if (waited >= limit)
      fail($sformatf("packet not delivered within %0d cycles", limit));
  endtask

  // Idle window, then uniform random unicast at full offered load
  task automatic test_workload();
    longint start_count;
    longint start_sent;
    longint sent_now;
    real rate;
    int window;
    window = 4000;
    configure(3'(draw(51)), 3'(draw(51)), 3'(draw(51)));
    enable_links();
    $display("node %0d,%0d,%0d: idle window", node[E][0], node[E][1], node[E][2]);
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0.3f", $realtime / 1ns);
    wait_cycles(1500);
    $display("FIGURE idle_end_ns %0.3f", $realtime / 1ns);
    set_generators(1, 3'b011, 0);
    wait_cycles(500);
    wait_quiet_point();
    start_count = delivered_total;
    start_sent = total_sent();
    $display("FIGURE load_start_ns %0.3f", $realtime / 1ns);
    for (int k = 0; k < window / 1000; k++) begin
      wait_cycles(1000);
      $display("load: %0d packets delivered after %0d cycles", delivered_total - start_count, 1000 * (k + 1));
    end
    wait_quiet_point();
    $display("FIGURE load_end_ns %0.3f", $realtime / 1ns);
    rate = real'(delivered_total - start_count) / real'(window);
    sent_now = total_sent();
    $display("offered and taken %0.3f packets a cycle", real'(sent_now - start_sent) / real'(window));
    $display("FIGURE unicast_packets_per_cycle %0.3f", rate);
    finish_checks();
  endtask

  function automatic longint total_sent();
    longint sum;
    sum = 0;
    for (int l = 0; l < LINKS; l++)
      sum += sent_packets[l];
    return sum;
  endfunction

  // Multicast and unicast mixed, then repeated fills of the buffer so that slots are reused
  task automatic test_multicast();
    random_tables(52);
    mcast[E][3] = 6'h00;
    configure(3'(draw(52)), 3'(draw(52)), 3'(draw(52)));
    enable_links();
    set_receivers(3, 6);
    set_generators(2, 3'b011, 0);
    wait_cycles(3000);
    $display("multicast: %0d packets delivered in the mixed phase", delivered_total);
    for (int round = 0; round < 10; round++) begin
      longint previous;
      int quiet;
      set_generators(round % 2 == 0 ? 3 : 2, 3'b011, 0);
      for (int l = 0; l < LINKS; l++)
        rx_stall[l] = 3'b011;
      quiet = 0;
      previous = total_sent();
      for (int k = 0; k < 3000 && quiet < 100; k++) begin
        wait_cycles(1);
        quiet = (total_sent() == previous) ? quiet + 1 : 0;
        previous = total_sent();
      end
      $display("fill %0d: senders blocked at %0d packets sent, %0d deliveries waiting", round, total_sent(),
               outstanding());
      set_generators(0, 3'b011, 0);
      for (int l = 0; l < LINKS; l++)
        rx_stall[l] = 3'b000;
      drain(8000);
      check_credits_home();
    end
    finish_checks();
  endtask

  // Accumulation from all links at once and in random rounds, with both kinds of sum and an overrun
  task automatic test_accumulate();
    int trees[$];
    tree[E][0] = tree_entry(6, LINK_XP, 0, 0, 0, 0);
    tree[E][1] = tree_entry(3, 0, 1, 3, 5, 3);
    tree[E][2] = tree_entry(1, LINK_ZM, 0, 0, 0, 0);
    tree[E][3] = tree_entry(63, 0, 1, 1, 3, 3);
    tree[E][4] = tree_entry(2, LINK_YM, 0, 0, 0, 0);
    tree[E][5] = tree_entry(4, 0, 1, 3, 3, 6);
    tree[E][7] = tree_entry(1, LINK_ZP, 0, 0, 0, 0);
    for (int l = 0; l < LINKS; l++)
      tree[E][8 + l] = tree_entry(1, l, 0, 0, 0, 0);
    configure(3'd3, 3'd3, 3'd3);
    for (int t = 0; t < TREES; t++)
      reg_check(REG_TREE + 12'(4 * t));
    enable_links();

    // Same counter from all six links in one cycle
    for (int k = 0; k < 8; k++) begin
      int p;
      int lane;
      int c;
      p = k % PARTITIONS;
      lane = k % LANES;
      c = draw_range(53, 0, COUNTERS - 1);
      key_busy[E][p][lane][c] = 1;
      wait_quiet_point();
      for (int l = 0; l < LINKS; l++)
        send_q[l][2].push(make_contribution(53, 0, p, lane, c,
                                                 force_value(53), force_value(53), force_value(53)));
      wait_delivered(400);
    end
    $display("accumulate: six contributions to one counter in one cycle, 8 rounds done");

    // Six links to one lane, different counters, in one cycle
    for (int k = 0; k < 4; k++) begin
      wait_quiet_point();
      for (int l = 0; l < LINKS; l++) begin
        int c;
        c = 16 * l + k;
        key_busy[E][k][k % LANES][c] = 1;
        send_q[l][2].push(make_contribution(53, 2, k, k % LANES, c,
                                                 force_value(53), force_value(53), force_value(53)));
      end
      wait_delivered(400);
    end
    $display("accumulate: six counters of one lane in one cycle done");

    // Random rounds of every tree, with unicast traffic beside them
    trees = '{0, 1, 2, 3, 4, 5};
    set_receivers(3, 5);
    set_generators(1, 3'b011, 30);
    run_rounds(150, 24, trees, 54, 6'h3F);
    set_generators(0, 3'b011, 0);
    drain(20000);
    $display("accumulate: 150 random rounds done");

    // Rewrite a tree while idle and use it
    tree[E][1] = tree_entry(2, 0, 1, 6, 3, 3);
    reg_write(REG_TREE + 12'd4, tree[E][1]);
    trees = '{1};
    run_rounds(10, 4, trees, 54, 6'h3F);
    drain(4000);

    test_overrun();
    test_held_sums();
    test_descending_rows();
    test_pick_order();
    test_offer_rotation();
    finish_checks();
  endtask

  // In every lane, two contributions to a row that expects one, from the links on either side of
  // the link picked last. The lane takes the one above that link first, so the other is an overrun.
  task automatic test_pick_order();
    for (int k = 0; k < PARTITIONS * LANES; k++) begin
      int p;
      int lane;
      int c;
      p = k / LANES;
      lane = k % LANES;
      c = 70 + k;

      // Set the lane's last pick to Y+
      key_busy[E][p][lane][c] = 1;
      send_q[LINK_YP][2].push(make_contribution(65, 8 + LINK_XP, p, lane, c,
                                                force_value(65), force_value(65), force_value(65)));
      wait_delivered(200);

      // Send from X- and Z+ in one cycle after the lane has gone idle
      wait_cycles(30);
      wait_quiet_point();
      key_busy[E][p][lane][c] = 1;
      send_q[LINK_XM][2].push(make_contribution(65, 8 + LINK_XP, p, lane, c,
                                                force_value(65), force_value(65), force_value(65)));
      send_q[LINK_ZP][2].push(make_contribution(65, 8 + LINK_XP, p, lane, c,
                                                force_value(65), force_value(65), force_value(65)));
      wait_delivered(200);
    end
    reg_check(REG_ACCUM_OVERRUN);
    $display("accumulate: pick order after an idle lane checked in every lane, %0d overruns counted",
             overrun_count[E]);
  endtask

  // In every lane, a sum for an open output completed above two refused sums for Z+, in each group of
  // eight rows in turn, and then sums of the other lane. Each must leave while Z+ still refuses.
  task automatic test_offer_rotation();
    int open_outputs[5];
    open_outputs = '{LINK_XP, LINK_XM, LINK_YP, LINK_YM, LINK_ZM};
    for (int k = 0; k < PARTITIONS * LANES; k++) begin
      int p;
      int lane;
      int other;
      p = k / LANES;
      lane = k % LANES;
      other = (lane + 1) % LANES;

      // Fill the sum queue and the VC2 credit of Z+
      rx_stall[LINK_ZP] = 3'b100;
      wait_quiet_point();
      for (int c = 120; c < 125; c++) begin
        key_busy[E][p][lane][c] = 1;
        send_q[c % LINKS][2].push(make_contribution(66, 7, p, lane, c,
                                                    force_value(66), force_value(66), force_value(66)));
      end
      wait_cycles(60);

      // Two refused rows, then an open row just above them
      for (int g = 0; g < 16; g++) begin
        int row;
        int output_link;
        row = 8 * g + 5;
        output_link = open_outputs[g % 5];
        wait_quiet_point();
        for (int j = 0; j < 2; j++) begin
          key_busy[E][p][lane][row + j] = 1;
          send_q[(g + j) % LINKS][2].push(make_contribution(66, 7, p, lane, row + j,
                                                            force_value(66), force_value(66), force_value(66)));
        end
        wait_cycles(30);
        wait_quiet_point();
        key_busy[E][p][lane][row + 2] = 1;
        send_q[(g + 2) % LINKS][2].push(make_contribution(66, 8 + output_link, p, lane, row + 2,
                                                          force_value(66), force_value(66), force_value(66)));
        wait_sum_left(output_link, 1000, $sformatf("partition %0d lane %0d row %0d", p, lane, row + 2));
      end

      // Sums of the other lane, each alone
      for (int j = 0; j < 4; j++) begin
        int output_link;
        output_link = open_outputs[j];
        wait_cycles(7 * j);
        wait_quiet_point();
        key_busy[E][p][other][8 + j] = 1;
        send_q[j][2].push(make_contribution(66, 8 + output_link, p, other, 8 + j,
                                            force_value(66), force_value(66), force_value(66)));
        wait_sum_left(output_link, 1000, $sformatf("partition %0d lane %0d row %0d", p, other, 8 + j));
      end

      // Release Z+ and take every held sum
      rx_stall[LINK_ZP] = 3'b000;
      wait_delivered(3000);
      $display("offer rotation: partition %0d lane %0d done", p, lane);
    end
  endtask

  // Wait until no sum is expected on an output, while Z+ holds its own
  task automatic wait_sum_left(int output_link, int limit, string row);
    int waited;
    waited = 0;
    do begin
      wait_cycles(5);
      waited += 5;
      wait_quiet_point();
    end while ((sums[E][output_link].size() != 0 || !senders_idle()) && waited < limit);
    if (waited >= limit)
      fail($sformatf("offer rotation: %s waits behind the sums that Z+ refuses", row));
  endtask

  // In every lane, sums held for want of credits, contributions to them, and a sum to an open output beside them
  task automatic test_held_sums();
    for (int p = 0; p < PARTITIONS; p++)
      for (int lane = 0; lane < LANES; lane++) begin
        int base;
        int link;
        base = 20 + 8 * (LANES * p + lane);
        link = p + lane;

        // Complete more rows for Z+ than its sum queue and VC2 credit hold
        rx_stall[LINK_ZP] = 3'b100;
        wait_quiet_point();
        for (int k = 0; k < 6; k++) begin
          key_busy[E][p][lane][base + k] = 1;
          send_q[(link + k) % LINKS][2].push(make_contribution(55, 7, p, lane, base + k,
                                                    force_value(55), force_value(55), force_value(55)));
        end
        wait_cycles(80);
        wait_quiet_point();
        if (sums[E][LINK_ZP].size() == 0)
          fail($sformatf("held sums: partition %0d lane %0d: no sum waits for Z+", p, lane));

        // Send a contribution to every row whose sum waits
        for (int k = 0; k < 6; k++)
          if (rows[E][p][lane][base + k].complete)
            send_q[(link + k + 1) % LINKS][2].push(make_contribution(55, 7, p, lane, base + k,
                                                          force_value(55), force_value(55), force_value(55)));

        // Complete every other row of the lane for the open outputs while Z+ still waits. A sum
        // leaves once its own output holds the credits, so the refused sums for Z+ must not keep
        // any of them in the lane.
        for (int c = 0; c < COUNTERS; c++)
          if (c < base || c >= base + 6) begin
            int output_link;
            output_link = (c % (LINKS - 1) < LINK_ZP) ? c % (LINKS - 1) : LINK_ZM;
            key_busy[E][p][lane][c] = 1;
            send_q[c % LINKS][2].push(make_contribution(55, 8 + output_link, p, lane, c,
                                                        force_value(55), force_value(55), force_value(55)));
          end
        for (int waited = 0; waited < 2000 && !open_sums_left(); waited += 10) begin
          wait_cycles(10);
          wait_quiet_point();
        end
        if (!open_sums_left())
          fail($sformatf("held sums: partition %0d lane %0d: sums for open outputs wait behind those for Z+",
                         p, lane));
        reg_check(REG_ACCUM_OVERRUN);

        // Release Z+ and take every sum once
        rx_stall[LINK_ZP] = 3'b000;
        wait_delivered(400);
        wait_cycles(20);
        $display("held sums: partition %0d lane %0d done, %0d overruns counted", p, lane, overrun_count[E]);
      end
    reg_check(REG_ACCUM_OVERRUN);
  endtask

  function automatic bit open_sums_left();
    for (int l = 0; l < LINKS; l++)
      if (l != LINK_ZP && sums[E][l].size() != 0)
        return 0;
    for (int l = 0; l < LINKS; l++)
      if (send_q[l][2].size() != 0)
        return 0;
    return 1;
  endfunction

  // Complete one row a lane at a time from the highest counter down, so that each is found by the wrapping search
  task automatic test_descending_rows();
    for (int c = COUNTERS - 1; c >= 0; c--) begin
      wait_quiet_point();
      for (int k = 0; k < PARTITIONS * LANES; k++) begin
        key_busy[E][k / LANES][k % LANES][c] = 1;
        send_q[k % LINKS][2].push(make_contribution(53, 8 + (k + c) % LINKS, k / LANES, k % LANES, c,
                                                       force_value(53), force_value(53), force_value(53)));
      end
      wait_delivered(400);
    end
    $display("accumulate: every counter of every lane completed from the top down");
  endtask

  // A sum held for want of a VC2 credit, and a contribution to its counter in that time
  task automatic test_overrun();
    int c1;
    int c2;
    c1 = 100;
    c2 = 101;
    rx_stall[LINK_ZP] = 3'b100;
    key_busy[E][1][0][c1] = 1;
    send_q[LINK_XM][2].push(make_contribution(55, 7, 1, 0, c1, 32'd5, 32'd6, 32'd7));
    wait_delivered(200);
    key_busy[E][1][0][c2] = 1;
    send_q[LINK_XM][2].push(make_contribution(55, 7, 1, 0, c2, 32'd8, 32'd9, 32'd10));
    wait_cycles(40);
    wait_quiet_point();
    if (outstanding() != 1)
      fail($sformatf("overrun: %0d deliveries outstanding, expected the held sum only", outstanding()));
    send_q[LINK_XP][2].push(make_contribution(55, 7, 1, 0, c2, 32'd1, 32'd1, 32'd1));
    wait_cycles(40);
    wait_quiet_point();
    if (overrun_count[E] != 1)
      fail("overrun: the bench did not predict the overrun");
    if (tx_credits[LINK_XP][2] != 1)
      fail("overrun: the VC2 credit of the dropped contribution did not come back");
    reg_check(REG_ACCUM_OVERRUN);
    reg_write(REG_ACCUM_OVERRUN, 32'd0);
    reg_check(REG_ACCUM_OVERRUN);
    rx_stall[LINK_ZP] = 3'b000;
    wait_delivered(200);
    key_busy[E][1][0][c2] = 1;
    send_q[LINK_YP][2].push(make_contribution(55, 7, 1, 0, c2, 32'd100, 32'd200, 32'd300));
    wait_delivered(200);
    $display("accumulate: overrun checked");
  endtask

  // Registers over AXI, every drop reason, and the counters
  task automatic test_drops();
    logic [11:0] unmapped[5];
    logic [31:0] data;
    int response;
    int write_response;
    unmapped = '{12'h018, 12'h03C, 12'h0C0, 12'h120, 12'hFFC};

    // Reset values and read-only registers
    reg_check(REG_ID);
    reg_check(REG_PARAMS);
    reg_check(REG_CONTROL);
    reg_check(REG_NODE);
    reg_check(REG_CREDIT);
    reg_check(REG_STATUS);
    u_axi.write(REG_ID, 32'h1234_5678, 4'hF, 0, response);
    if (response != 0)
      fail($sformatf("write to ID answered %0d", response));
    reg_check(REG_ID);

    // Every table entry, with unused bits set
    for (int g = 0; g < GROUPS; g++) begin
      data = draw(56);
      u_axi.write(REG_MCAST + 12'(4 * g), data, 4'hF, g % 3, response);
      mirror_write(E, REG_MCAST + 12'(4 * g), data, 4'hF);
    end
    for (int t = 0; t < TREES; t++) begin
      data = draw(56);
      u_axi.write(REG_TREE + 12'(4 * t), data, 4'hF, t % 3, response);
      mirror_write(E, REG_TREE + 12'(4 * t), data, 4'hF);
    end
    for (int g = 0; g < GROUPS; g++)
      reg_check(REG_MCAST + 12'(4 * g));
    for (int t = 0; t < TREES; t++)
      reg_check(REG_TREE + 12'(4 * t));

    // Byte strobes and the ignored address bits
    reg_write(REG_NODE, 32'h0000_0765);
    u_axi.write(REG_NODE + 12'd1, 32'h0000_0300, 4'b0010, 0, response);
    mirror_write(E, REG_NODE, 32'h0000_0300, 4'b0010);
    reg_check(REG_NODE + 12'd3);
    u_axi.write(REG_NODE, 32'h0000_0077, 4'b0001, 0, response);
    mirror_write(E, REG_NODE, 32'h0000_0077, 4'b0001);
    reg_check(REG_NODE);
    for (int b = 0; b < 4; b++)
      strobe_write(REG_TREE + 12'd20, draw(64), 4'(1 << b));
    strobe_write(REG_TREE + 12'd24, draw(64), 4'b0101);
    strobe_write(REG_MCAST + 12'd20, 32'hFFFF_FFFF, 4'b1110);
    strobe_write(REG_CREDIT, 32'h0000_0033, 4'b1110);
    strobe_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110);

    // Addresses outside the map
    foreach (unmapped[k]) begin
      logic [11:0] address;
      address = unmapped[k];
      u_axi.write(address, 32'hFFFF_FFFF, 4'hF, 0, response);
      if (response != 2)
        fail($sformatf("write to unmapped 0x%03h answered %0d", address, response));
      u_axi.read(address, data, response);
      if (response != 2 || data != 0)
        fail($sformatf("read of unmapped 0x%03h answered %0d with %h", address, response, data));
    end

    // Check that a read in the same cycle as a write sees the new value
    fork
      u_axi.write(REG_NODE, 32'h0000_0123, 4'hF, 0, write_response);
      u_axi.read(REG_NODE, data, response);
    join
    mirror_write(E, REG_NODE, 32'h0000_0123, 4'hF);
    if (write_response != 0 || response != 0 || data !== 32'h0000_0123)
      fail($sformatf("write and read together: read %h (%0d), expected 00000123", data, response));
    axi_overlap();

    // Tables for the drops
    for (int g = 0; g < GROUPS; g++)
      mcast[E][g] = 6'h3F;
    mcast[E][1] = 6'h00;
    for (int t = 0; t < TREES; t++)
      tree[E][t] = tree_entry(2, t % 6, 0, 0, 0, 0);
    tree[E][0] = tree_entry(0, LINK_XP, 0, 0, 0, 0);
    tree[E][1] = tree_entry(3, 0, 1, 2, 2, 2);
    tree[E][2] = tree_entry(3, 6, 0, 0, 0, 0);
    tree[E][3] = tree_entry(3, 7, 0, 0, 0, 0);
    tree[E][4] = tree_entry(1, LINK_YP, 0, 0, 0, 0);
    configure(3'd2, 3'd2, 3'd2);
    enable_links();
    reg_check(REG_STATUS);

    for (int l = 0; l < LINKS; l++) begin
      beats_t beats;
      // Unicast to this node
      drop_one(l, l % 2, make_unicast(57, 3'd2, 3'd2, 3'd2), DROP_SELF);
      // Multicast to an empty group, and to a group of the arrival link only
      drop_one(l, 0, make_multicast(57, 1), DROP_MCAST);
      mcast[E][2] = 6'(1 << l);
      reg_write(REG_MCAST + 12'd8, {26'd0, mcast[E][2]});
      drop_one(l, 1, make_multicast(57, 2), DROP_MCAST);
      // Lanes this engine does not have
      for (int lane = LANES; lane < 4; lane++)
        drop_one(l, 2, make_contribution(57, 4, l % 4, lane, 9, 1, 2, 3), DROP_LANE);
      // Trees that expect nothing, sum to this node, or name no link
      for (int t = 0; t < 4; t++)
        drop_one(l, 2, make_contribution(57, t, l % 4, 0, 9, 1, 2, 3), DROP_TREE);
      // Wrong VC or reserved type
      beats = make_unicast(57, 3'd4, 3'd2, 3'd2);
      beats[0][1:0] = TYPE_RESERVED;
      drop_one(l, l % 3, beats, DROP_TYPE);
      drop_one(l, 0, make_contribution(57, 4, 0, 0, 9, 1, 2, 3), DROP_TYPE);
      drop_one(l, 1, make_contribution(57, 4, 0, 0, 9, 1, 2, 3), DROP_TYPE);
      drop_one(l, 2, make_unicast(57, 3'd4, 3'd2, 3'd2), DROP_TYPE);
      drop_one(l, 2, make_multicast(57, 0), DROP_TYPE);
      // A kept packet between them
      send_q[l][0].push(unicast_to(57, E, (l + 1) % LINKS));
      wait_delivered(200);
    end
    $display("drops: every reason sent on every link");
    check_counters();

    // Drops from all links at once, back to back
    for (int k = 0; k < 8; k++)
      for (int l = 0; l < LINKS; l++)
        send_q[l][k % 2].push(make_unicast(57, 3'd2, 3'd2, 3'd2));
    wait_delivered(400);
    wait_cycles(40);
    check_counters();

    // Clear every counter and read zeros
    for (int r = 0; r < 8; r++) begin
      reg_write(REG_DROP_SELF + 12'(4 * r), 32'd0);
      reg_check(REG_DROP_SELF + 12'(4 * r));
    end
    finish_checks();
  endtask

  // Reads and writes presented together and a cycle or two apart, with responses taken late
  task automatic axi_overlap();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int response;
    int write_response;
    u_axi.response_delay = 3;
    for (int k = 0; k < 45; k++) begin
      int offset;
      int order;
      offset = k % 5 - 2;
      order = (k / 5) % 3;
      old_value = mirror_read(E, REG_NODE);
      new_value = draw(56) & 32'h0000_0777;

      // Start the read offset axi_clk cycles after the write, or before it when negative
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge axi_clk);
          u_axi.write(REG_NODE, new_value, 4'hF, order, write_response);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge axi_clk);
          u_axi.read(REG_NODE, data, response);
        end
      join
      mirror_write(E, REG_NODE, new_value, 4'hF);
      if (write_response != 0 || response != 0)
        fail($sformatf("AXI overlap %0d: write answered %0d, read answered %0d", k, write_response, response));
      else if (data !== old_value && data !== new_value)
        fail($sformatf("AXI overlap %0d: read %h, neither %h nor %h", k, data, old_value, new_value));
      else if (offset == 0 && order == 0 && data !== new_value)
        fail($sformatf("AXI overlap %0d: read in the cycle of the write gave %h, expected %h", k, data, new_value));
      reg_check(REG_NODE);
    end
    u_axi.response_delay = 0;
    $display("drops: reads and writes together and in adjacent cycles, with late responses, done");
  endtask

  // Send one packet that must be dropped, and time the return of its credit
  task automatic drop_one(int l, int vc, beats_t beats, int reason);
    longint previous;
    int start;
    int waited;
    while (tx_credits[l][vc] != tx_limit[l][vc] || sender_busy[l])
      wait_quiet_point();
    previous = drop_count[E][reason];
    send_q[l][vc].push(beats);
    while (!sender_busy[l])
      wait_quiet_point();
    start = int'(cycle);
    waited = 0;
    while ((tx_credits[l][vc] != tx_limit[l][vc] || sender_busy[l]) && waited < 100) begin
      wait_quiet_point();
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("link %0d VC%0d: credit of a dropped packet never came back (reason %0d)", l, vc, reason));
    else if (int'(cycle) - start > 10)
      fail($sformatf("link %0d VC%0d: credit of a dropped packet came back after %0d cycles",
                     l, vc, int'(cycle) - start));
    if (drop_count[E][reason] != previous + 1)
      fail($sformatf("bench: packet on link %0d was not predicted as drop %0d", l, reason));
  endtask

  // One output stalled, the other five flowing
  task automatic test_stall();
    longint previous[LINKS];
    longint window_count;
    configure(3'd3, 3'd3, 3'd3);
    enable_links();
    set_receivers(3, 3);
    rx_stall[LINK_YP] = 3'b111;

    // VC1 carries traffic for the stalled output, VC0 for the others
    set_generators(1, 3'b011, 0);
    for (int l = 0; l < LINKS; l++) begin
      gen_outputs[l][0] = 6'h3F & ~(6'd1 << LINK_YP);
      gen_outputs[l][1] = 6'd1 << LINK_YP;
    end
    for (int w = 0; w < 8; w++) begin
      for (int l = 0; l < LINKS; l++)
        previous[l] = delivered[E][l];
      wait_cycles(500);
      wait_quiet_point();
      window_count = 0;
      for (int l = 0; l < LINKS; l++)
        if (l != LINK_YP)
          window_count += delivered[E][l] - previous[l];
      $display("stall window %0d: %0d packets to the five open outputs, %0d waiting for Y+", w, window_count,
               outstanding());
      if (w >= 2 && window_count < 300)
        fail($sformatf("stall: only %0d packets reached the open outputs in 500 cycles", window_count));
    end
    if (received_packets[LINK_YP] != 16)
      fail($sformatf("stall: Y+ took %0d packets on a grant of 16", received_packets[LINK_YP]));

    // Release the stalled output and let everything leave
    for (int l = 0; l < LINKS; l++)
      gen_vcs[l] = 3'b001;
    rx_stall[LINK_YP] = 3'b000;
    wait_cycles(500);
    finish_checks();
    stall_wrap_queue();
  endtask

  // Fill the VC1 queue of X+ as far as the credits allow, then drain it
  task automatic stall_wrap_queue();
    int waiting;

    // Move the node to x = 7, so that everything leaving by X+ wraps onto VC1
    reg_write(REG_NODE, {21'd0, 3'd3, 1'b0, 3'd3, 1'b0, 3'd7});
    rx_stall[LINK_XP] = 3'b011;
    set_generators(1, 3'b011, 0);
    for (int l = 0; l < LINKS; l++) begin
      gen_outputs[l][0] = 6'd1 << LINK_XP;
      gen_outputs[l][1] = 6'd1 << LINK_XP;
    end

    // Send back out of X+ what arrives on it too, so that all 96 credits can feed the one queue
    for (int v = 0; v < 2; v++)
      for (int k = 0; k < 80; k++)
        send_q[LINK_XP][v].push(unicast_to(67, E, LINK_XP));
    for (int w = 0; w < 3; w++) begin
      wait_cycles(500);
      wait_quiet_point();
      $display("stall: %0d packets wait for X+ on VC1", outstanding());
    end
    // Early credits stop once fewer than 105 entries are free, and every credit is then held
    waiting = outstanding();
    if (waiting != QUEUE_ENTRIES - 104 + LINKS * (grant_of(E, 0) + grant_of(E, 1)))
      fail($sformatf("stall: %0d packets wait for X+, expected %0d", waiting,
                     QUEUE_ENTRIES - 104 + LINKS * (grant_of(E, 0) + grant_of(E, 1))));

    // Release X+ and check every packet in order
    set_generators(0, 3'b011, 0);
    rx_stall[LINK_XP] = 3'b000;
    finish_checks();
    $display("stall: %0d packets drained from the VC1 queue of X+", waiting);
    stall_threshold_burst();
  endtask

  // Bring the VC1 queue of X+ to the last count that returns credits early, then let all six
  // links write to it in one cycle, so that several decisions are in flight at the threshold.
  // Repeat it with the queue's head at each of the six places in a memory word. The node stays
  // at x = 7 from the step before.
  task automatic stall_threshold_burst();
    int below;
    int least;
    int most;
    longint base;
    below = QUEUE_ENTRIES - 105;

    // Allow for up to 8 early decisions still in flight at the threshold
    least = QUEUE_ENTRIES - 104 + LINKS * (grant_of(E, 0) + grant_of(E, 1));
    most = least + 8;
    base = delivered[E][LINK_XP];
    for (int place = 0; place < DESCRIPTORS_PER_WORD; place++) begin
      int waiting;

      // Move the head by single packets through the open output
      while ((delivered[E][LINK_XP] - base) % DESCRIPTORS_PER_WORD != place) begin
        send_q[LINK_XM][1].push(unicast_to(68, E, LINK_XP));
        wait_delivered(200);
      end
      wait_cycles(20);
      wait_quiet_point();
      rx_stall[LINK_XP] = 3'b011;

      // Fill to one entry below the threshold, every credit returned early. The egress still
      // holds the VC1 credits of X+ and sends that many first.
      for (int k = 0; k < below + rx_cap[LINK_XP][1]; k++)
        send_q[k % LINKS][(k / LINKS) % 2].push(unicast_to(68, E, LINK_XP));
      wait_held(below, 2000);
      check_credits_home();

      // Start one packet on every link in the same cycle, then offer more than the credits allow
      for (int l = 0; l < LINKS; l++)
        send_q[l][0].push(unicast_to(68, E, LINK_XP));
      wait_cycles(12);
      wait_quiet_point();
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < 20; k++)
          send_q[l][k % 2].push(unicast_to(68, E, LINK_XP));
      wait_cycles(300);
      wait_quiet_point();
      waiting = outstanding();
      $display("stall: %0d packets wait for X+ on VC1 after a burst at the threshold, head at place %0d",
               waiting, place);
      if (waiting < least || waiting > most)
        fail($sformatf("stall: %0d packets wait for X+ after the burst, expected %0d to %0d", waiting, least, most));

      // Release X+ and check every packet in order
      rx_stall[LINK_XP] = 3'b000;
      drain(20000);
      check_credits_home();
    end
    check_counters();
  endtask

  // Wait until a given number of packets wait in the engine and no sender has work left
  task automatic wait_held(int count, int limit);
    int waited;
    waited = 0;
    do begin
      wait_cycles(4);
      waited += 4;
      wait_quiet_point();
    end while ((outstanding() != count || !senders_idle()) && waited < limit);
    wait_cycles(40);
    wait_quiet_point();
    if (outstanding() != count)
      fail($sformatf("stall: %0d packets wait for X+, expected %0d", outstanding(), count));
  endtask

  // Idle until every clock gate has closed, then a packet and a credit on each link
  task automatic test_idle();
    int trees[$];
    for (int t = 0; t < LINKS; t++)
      tree[E][t] = tree_entry(1, t, 0, 0, 0, 0);
    configure(3'd3, 3'd3, 3'd3);
    enable_links();

    // A packet on every link in one cycle after a long idle
    wait_cycles(400);
    wait_quiet_point();
    for (int l = 0; l < LINKS; l++)
      send_q[l][0].push(unicast_to(58, E, (l + 1) % LINKS));
    wait_delivered(200);
    wait_cycles(40);
    wait_quiet_point();
    check_credits_home();
    $display("idle: a packet on each link after 400 idle cycles delivered");

    // One contribution at a time from every link to every lane, each after the gates have closed
    for (int l = 0; l < LINKS; l++) begin
      for (int p = 0; p < PARTITIONS; p++)
        for (int lane = 0; lane < LANES; lane++) begin
          int c;
          c = 64 + 8 * l + 2 * p + lane;
          wait_cycles(50);
          wait_quiet_point();
          key_busy[E][p][lane][c] = 1;
          send_q[l][2].push(make_contribution(58, (l + 1) % LINKS, p, lane, c, 32'(l), 32'(p), 32'(lane)));
          wait_delivered(200);
        end
      $display("idle: lone contributions from link %0d to every lane delivered", l);
    end
    wait_cycles(40);
    wait_quiet_point();
    check_credits_home();

    // Credits and sums returned long after the engine went idle
    set_receivers(300, 0);
    wait_quiet_point();
    for (int l = 0; l < LINKS; l++) begin
      send_q[l][0].push(unicast_to(58, E, (l + 2) % LINKS));
      send_q[(l + 3) % LINKS][2].push(make_contribution(58, l, l % 4, 0, 40 + l, 1, 2, 3));
    end
    wait_delivered(200);
    wait_cycles(700);
    set_receivers(3, 0);
    probe_egress_credits();
    $display("idle: credits returned to an idle engine all count");

    // A core reset while idle
    wait_cycles(300);
    fork
      pulse_resets(1, 0, reset_offset(), 8);
    join
    first_access(0, 3);
    configure(3'd3, 3'd3, 3'd3);
    enable_links();
    wait_cycles(300);
    wait_quiet_point();
    for (int l = 0; l < LINKS; l++)
      send_q[l][1].push(unicast_to(58, E, (l + 3) % LINKS));
    wait_delivered(200);
    finish_checks();
  endtask

  // With no credit returned, exactly the grant of every output VC leaves
  task automatic probe_egress_credits();
    longint previous[LINKS];
    for (int l = 0; l < LINKS; l++) begin
      rx_stall[l] = 3'b111;
      previous[l] = received_packets[l];
    end
    wait_quiet_point();
    for (int o = 0; o < LINKS; o++) begin
      int straight;
      int turning;
      straight = o ^ 1;
      turning = (o + 2) % LINKS;
      for (int k = 0; k < rx_cap[o][1]; k++)
        send_q[straight][1].push(unicast_to(59, E, o));
      for (int k = 0; k < rx_cap[o][0]; k++)
        send_q[turning][0].push(unicast_to(59, E, o));
      for (int k = 0; k < 2; k++) begin
        int c;
        c = 60 + 2 * o + k;
        key_busy[E][o % 4][1][c] = 1;
        send_q[turning][2].push(make_contribution(59, o, o % 4, 1, c, 4, 5, 6));
      end
    end
    wait_cycles(400);
    for (int o = 0; o < LINKS; o++)
      if (received_packets[o] - previous[o] != rx_cap[o][0] + rx_cap[o][1] + rx_cap[o][2])
        fail($sformatf("output %0d sent %0d packets on a grant of %0d", o, received_packets[o] - previous[o],
                       rx_cap[o][0] + rx_cap[o][1] + rx_cap[o][2]));
    for (int l = 0; l < LINKS; l++)
      rx_stall[l] = 3'b000;
    wait_delivered(2000);
  endtask

  // Core resets alone in traffic, at the minimum length, from random points
  task automatic test_reset_core();
    for (int k = 0; k < 5; k++) begin
      random_tables(60);
      configure(3'(draw(60)), 3'(draw(60)), 3'(draw(60)));
      if (k > 0) begin
        credit_reg[E] = 8'(draw(60));
        reg_write(REG_CREDIT, {24'd0, credit_reg[E]});
      end
      enable_links();
      set_receivers(3, 4);
      set_generators(2, 3'b011, k * 10);
      wait_cycles(draw_range(60, 200, 700));

      // Start the reset inside a packet of one link
      wait_quiet_point();
      for (int waited = 0; waited < 1000 && sender_beat[k % LINKS] != 1; waited++)
        wait_quiet_point();
      $display("reset %0d: core reset at cycle %0d in beat %0d of a packet on link %0d, %0d deliveries in flight",
               k, cycle, sender_beat[k % LINKS], k % LINKS, outstanding());
      pulse_resets(1, 0, draw_range(60, 1, period_ps / 2), 8);
      first_access(k % 2, 3);
      wait_cycles(20);
      wait_quiet_point();
      for (int l = 0; l < LINKS; l++)
        if (link_open[l] || tx_credits[l][0] != 0)
          fail($sformatf("link %0d still open after the core reset", l));
    end
    random_tables(60);
    configure(3'(draw(60)), 3'(draw(60)), 3'(draw(60)));
    enable_links();
    set_generators(2, 3'b011, 0);
    wait_cycles(1000);
    finish_checks();
  endtask

  // AXI resets alone and with the core reset, and core resets in each cycle of a register transfer
  task automatic test_reset_axi();
    logic [31:0] data;
    int response;
    logic [31:0] old_value;
    logic [31:0] new_value;

    random_tables(61);
    configure(3'd1, 3'd6, 3'd4);
    enable_links();
    set_receivers(3, 4);
    set_generators(2, 3'b011, 0);

    // AXI reset alone inside a write, with traffic flowing
    for (int k = 0; k < 8; k++) begin
      old_value = tree[E][15];
      new_value = draw(61) & 32'h0777_173F;
      fork
        u_axi.write(REG_TREE + 12'd60, new_value, 4'hF, k % 3, response);
        begin
          @(posedge axi_clk);
          wait_cycles(k);
          pulse_resets(0, 1, reset_offset(), 8);
        end
      join
      first_access(0, 4);
      u_axi.read(REG_TREE + 12'd60, data, response);
      if (response != 0 || (data !== old_value && data !== new_value))
        fail($sformatf("AXI reset in a write: TREE[15] reads %h, neither %h nor %h", data, old_value, new_value));
      tree[E][15] = data;
      wait_cycles(draw_range(61, 20, 80));
    end
    $display("reset: AXI reset alone in transfers done, traffic unaffected");

    // Both resets together, released in either order
    for (int k = 0; k < 3; k++) begin
      int offset;
      wait_cycles(draw_range(61, 100, 300));
      offset = reset_offset();
      #(offset * 1ps);
      rst_n = 0;
      axi_rst_n = 0;
      #(8 * period_ps * 1ps);
      model_reset(E);
      config_reset(E);
      if (k == 1)
        axi_rst_n = 1;
      else
        rst_n = 1;
      #((k + 1) * period_ps * 1ps);
      rst_n = 1;
      axi_rst_n = 1;
      first_access(k % 2, 4);
      random_tables(61);
      configure(3'd1, 3'd6, 3'd4);
      enable_links();
    end
    $display("reset: both resets together done");
    drain(20000);
    check_credits_home();
    check_counters();

    // Core reset in each cycle of a read and of a write, links idle
    for (int k = 0; k < 16; k++) begin
      reg_write(REG_NODE, 32'h0000_0456);
      fork
        u_axi.read(REG_NODE, data, response);
        begin
          @(posedge axi_clk);
          wait_cycles(k);
          pulse_resets(1, 0, 1 + draw_range(61, 0, period_ps - 2), 8);
        end
      join
      if (!((response == 0 && data === 32'h0000_0456) || response == 2))
        fail($sformatf("core reset %0d cycles into a read: answered %0d with %h", k, response, data));
      first_access(0, 3);
    end
    for (int k = 0; k < 16; k++) begin
      reg_write(REG_NODE, 32'h0000_0456);
      fork
        u_axi.write(REG_NODE, 32'h0000_0712, 4'hF, 0, response);
        begin
          @(posedge axi_clk);
          wait_cycles(k);
          pulse_resets(1, 0, 1 + draw_range(61, 0, period_ps - 2), 8);
        end
      join
      if (response != 0 && response != 2)
        fail($sformatf("core reset %0d cycles into a write: answered %0d", k, response));
      first_access(0, 3);
    end
    $display("reset: core reset in each cycle of a register transfer done");

    // AXI reset in each cycle of a write
    for (int k = 0; k < 12; k++) begin
      reg_write(REG_NODE, 32'h0000_0456);
      fork
        u_axi.write(REG_NODE, 32'h0000_0712, 4'hF, 0, response);
        begin
          @(posedge axi_clk);
          wait_cycles(k);
          pulse_resets(0, 1, 1 + draw_range(61, 0, period_ps - 2), 8);
        end
      join
      u_axi.read(REG_NODE, data, response);
      if (response != 0 || (data !== 32'h0000_0456 && data !== 32'h0000_0712))
        fail($sformatf("AXI reset %0d cycles into a write: NODE reads %h", k, data));
      mirror_write(E, REG_NODE, data, 4'hF);
    end
    $display("reset: AXI reset in each cycle of a write done");

    random_tables(61);
    configure(3'd5, 3'd0, 3'd7);
    enable_links();
    set_generators(2, 3'b011, 0);
    wait_cycles(500);
    finish_checks();
  endtask

  // Neighbours drop their ready in mid-packet, as a far engine does when it resets
  task automatic test_link_reset();
    logic [31:0] status;
    int response;
    int trees[$];
    int closes;
    int waited;
    trees = '{0, 1, 2, 3, 4, 5};
    closes = 0;
    for (int t = 0; t < TREES; t++)
      tree[E][t] = tree_entry(1, t % 6, 0, 0, 0, 0);
    random_tables(62);
    configure(3'd3, 3'd3, 3'd3);
    enable_links();
    set_receivers(3, 4);
    set_generators(2, 3'b011, 0);

    // The neighbour resets in the middle of its own packet
    for (int k = 0; k < 2 * LINKS; k++) begin
      int l;
      int hold;
      l = k % LINKS;
      fork
        run_rounds(6, 4, trees, 62, 6'h3F);
        wait_cycles(draw_range(62, 100, 300));
      join
      wait_quiet_point();
      waited = 0;
      while (sender_beat[l] != 1 + k % 2 && waited < 3000) begin
        wait_quiet_point();
        waited++;
      end
      if (waited >= 3000)
        fail($sformatf("link %0d: the neighbour never got into a packet", l));
      nb_ready[l] = 0;
      closes++;
      hold = draw_range(62, READY_HOLD, READY_HOLD + 60);
      if (k < LINKS) begin
        u_axi.read(REG_STATUS, status, response);
        if (status[8 + l] !== 1'b0 || status[5:0] !== 6'h3F)
          fail($sformatf("STATUS reads %h with link %0d not ready", status, l));
      end
      wait_cycles(hold);
      wait_quiet_point();
      nb_ready[l] = 1;

      // VC2 credits are never held by the buffer, so that grant comes at once. The rest of
      // the grant can wait for held packets to leave and is checked when the traffic drains.
      wait_cycles(40);
      wait_quiet_point();
      if (!link_open[l] || credit_pulses[l][2] != 1)
        fail($sformatf("link %0d: VC2 grant of %0d after the neighbour came back", l, credit_pulses[l][2]));
    end
    $display("link reset: neighbours reset in mid-packet done");
    drain(20000);
    check_credits_home();

    // The neighbour resets while the engine is in the middle of a packet to it
    for (int l = 0; l < LINKS; l++) begin
      int from;
      from = (l + 1) % LINKS;
      send_q[from][0].push(unicast_to(62, E, l));
      while (receiver_beat[l] != 1)
        wait_quiet_point();
      nb_ready[l] = 0;
      closes++;
      wait_cycles(draw_range(62, READY_HOLD, READY_HOLD + 60));
      wait_quiet_point();
      nb_ready[l] = 1;
      for (int k = 0; k < 3; k++)
        send_q[from][k % 2].push(unicast_to(62, E, l));
      wait_delivered(300);
    end
    $display("link reset: engine cut off in mid-packet done, %0d packets lost", lost_packets);
    drain(4000);
    check_credits_home();

    // Clear the enable with packets waiting in the buffer and others on their way out
    for (int l = 0; l < LINKS; l++)
      rx_stall[l] = (l < 3) ? 3'b011 : 3'b000;
    set_generators(2, 3'b011, 0);
    wait_cycles(300);
    set_generators(0, 3'b011, 0);
    while (!senders_idle())
      wait_quiet_point();
    wait_cycles(2);
    reg_write(REG_CONTROL, 32'd0);
    closes += LINKS;
    wait_cycles(20);
    wait_quiet_point();
    for (int l = 0; l < LINKS; l++)
      if (link_open[l])
        fail($sformatf("link %0d still open 20 cycles after the enable was cleared", l));
    reg_check(REG_STATUS);
    $display("link reset: enable cleared with %0d deliveries waiting", outstanding_all());
    wait_cycles(100);
    enable_links();
    for (int l = 0; l < LINKS; l++)
      rx_stall[l] = 3'b000;
    drain(8000);
    check_credits_home();
    $display("link reset: enable cleared and set again, %0d packets lost in all", lost_packets);
    check_counters_after_closes(closes);
  endtask

  // Compare the counters after link closes, where a packet cut by a close may or may not count
  task automatic check_counters_after_closes(int closes);
    logic [31:0] status;
    int response;
    reg_check(REG_ACCUM_OVERRUN);
    for (int r = 0; r < 5; r++) begin
      u_axi.read(REG_DROP_SELF + 12'(4 * r), status, response);
      if (status < drop_count[E][r] || status > drop_count[E][r] + cut_drops[E][r])
        fail($sformatf("drop counter %0d reads %0d, bench counted %0d and %0d more in cut packets", r, status,
                       drop_count[E][r], cut_drops[E][r]));
    end
    u_axi.read(REG_PACKETS_IN, status, response);
    if (status < packets_in[E] || status > packets_in[E] + closes)
      fail($sformatf("PACKETS_IN reads %0d, bench sent %0d whole packets and closed links %0d times", status,
                     packets_in[E], closes));
    u_axi.read(REG_PACKETS_OUT, status, response);
    if (status < packets_out[E] || status > packets_out[E] + 2 * closes)
      fail($sformatf("PACKETS_OUT reads %0d, bench saw %0d whole packets and closed links %0d times", status,
                     packets_out[E], closes));
  endtask

  // Wait until a neighbour's ready drop has ended
  task automatic wait_drop(int n, int limit, string where);
    int waited;
    waited = 0;
    while (!ready_drop[n].done && waited < limit) begin
      wait_cycles(1);
      wait_quiet_point();
      waited++;
    end
    if (!ready_drop[n].done) begin
      fail($sformatf("%s: the ready drop on link %0d was never placed", where, n));
      ready_drop[n].mode = 0;
      nb_ready[n] = 1;
      wait_cycles(2);
      wait_quiet_point();
    end
  endtask

  // Wait until nothing more is expected, or nothing has left for 100 cycles
  task automatic wait_left(int limit);
    int quiet;
    int waited;
    longint seen;
    quiet = 0;
    waited = 0;
    while ((outstanding() > 0 || !senders_idle()) && quiet < 100 && waited < limit) begin
      seen = delivered_total;
      wait_cycles(10);
      wait_quiet_point();
      waited += 10;
      quiet = (delivered_total == seen) ? quiet + 10 : 0;
    end
  endtask

  // Streams and the phases of a packet in them at which a far end drops its ready
  string kind_names[3] = '{"VC0 stream", "VC1 stream", "VC0 stream with sums"};
  string phase_names[5] = '{"beat 0", "beat 1", "beat 2", "beat 3", "the next header"};

  // Every output in turn streams packets back to back, and its far end drops its ready with the
  // first low cycle at each beat of one packet and at the header after it
  task automatic test_close_phase();
    int closes;
    int worst;
    closes = 0;
    worst = 0;
    for (int t = 0; t < LINKS; t++)
      tree[E][t] = tree_entry(1, t, 0, 0, 0, 0);
    configure(3'd3, 3'd3, 3'd3);
    enable_links();
    set_receivers(3, 0);
    for (int o = 0; o < LINKS; o++) begin
      string misses;
      misses = "";
      for (int kind = 0; kind < 3; kind++)
        for (int phase = 0; phase <= 4; phase++) begin
          int lost;
          close_in_stream(o, kind, phase, lost);
          closes++;
          if (lost > worst)
            worst = lost;
          if (lost > 3)
            misses = {misses, $sformatf(" %s at %s lost %0d;", kind_names[kind], phase_names[phase], lost)};
        end
      if (misses != "")
        fail($sformatf("close phase: output %0d lost more than 3 packets in a close, ready first low:%s", o, misses));
      $display("close phase: output %0d done, worst loss so far %0d packets in a close", o, worst);
    end
    drain(20000);
    check_credits_home();
    check_counters_after_closes(closes);
  endtask

  // Queue a stream for output o behind credits that its far end holds back, release them, and
  // drop the far end's ready at one phase of a packet in the stream. Kind 0 streams VC0, kind 1
  // VC1, and kind 2 VC0 with sums on VC2 among them, the drop placed against a sum.
  task automatic close_in_stream(int o, int kind, int phase, output int lost);
    int source;
    int vc;
    int waited;
    longint lost_before;
    source = (kind == 1) ? o ^ 1 : (o + 2) % LINKS;
    vc = (kind == 1) ? 1 : 0;

    // Queue the stream behind withheld credits
    rx_stall[o] = 3'b111;
    wait_quiet_point();
    for (int k = 0; k < 30 + grant_of(E, vc); k++)
      send_q[source][vc].push(unicast_to(80, E, o));
    if (kind == 2)
      for (int k = 0; k < 4; k++)
        if (!start_round(o, 80, 6'(1 << source)))
          fail("close phase: no free counter for a sum");
    waited = 0;
    while (!senders_idle() && waited < 1000) begin
      wait_cycles(1);
      wait_quiet_point();
      waited++;
    end
    if (!senders_idle())
      fail($sformatf("close phase: link %0d still sending the stream for output %0d after 1000 cycles", source, o));
    wait_cycles(40);
    wait_quiet_point();

    // Release the credits with the drop armed
    lost_before = lost_at[E][o];
    ready_drop[o] = '{mode: DROP_AT_HEADER, offset: phase, skip: (kind == 2) ? 0 : 4,
                      vcs: (kind == 2) ? 3'b100 : 3'(1 << vc), length: 300, mark: -1, follow: -1, low: -1, done: 0};
    rx_stall[o] = 3'b000;
    wait_drop(o, 2000, "close phase");
    drain(8000);
    lost = int'(lost_at[E][o] - lost_before);
    $display("close phase: output %0d, %s, ready low from %s (header in cycle %0d, the next in %0d), %0d packets lost",
             o, kind_names[kind], phase_names[phase], ready_drop[o].mark, ready_drop[o].follow, lost);

    // A close at the next header needs the stream to go on without a gap
    if (phase == 4 && ready_drop[o].follow != ready_drop[o].mark + 4)
      fail($sformatf("close phase: output %0d, %s: no header in the cycle after the packet (cycle %0d)",
                     o, kind_names[kind], ready_drop[o].mark + 4));
  endtask

  // Every link in turn sends one packet whose far end drops its ready in the cycle after the
  // last beat, or one or two cycles later. The packet must leave once.
  task automatic test_close_after_packet();
    for (int t = 0; t < LINKS; t++)
      tree[E][8 + t] = tree_entry(2, t, 0, 0, 0, 0);
    configure(3'd3, 3'd3, 3'd3);
    enable_links();
    set_receivers(3, 0);
    for (int l = 0; l < LINKS; l++) begin
      for (int vc = 0; vc < 3; vc++)
        for (int delay = 0; delay < 3; delay++)
          close_after_packet(l, vc, delay);
      $display("close after packet: link %0d done", l);
    end
    finish_checks();
  endtask

  task automatic close_after_packet(int l, int vc, int delay);
    int o;
    int p;
    int lane;
    int c;
    int got;
    longint start_count;
    string kind;
    beats_t beats;
    o = (l + 1 + 2 * vc) % LINKS;
    kind = "packet";
    if (vc == 2)
      kind = "sum";
    start_count = delivered[E][o];

    // A contribution completes a row that another link's contribution started
    if (vc == 2) begin
      do begin
        p = draw_range(81, 0, PARTITIONS - 1);
        lane = draw_range(81, 0, LANES - 1);
        c = draw_range(81, 0, COUNTERS - 1);
      end while (key_busy[E][p][lane][c]);
      key_busy[E][p][lane][c] = 1;
      wait_quiet_point();
      send_q[(l + 3) % LINKS][2].push(make_contribution(81, 8 + o, p, lane, c,
                                                        force_value(81), force_value(81), force_value(81)));
      wait_cycles(20);
      beats = make_contribution(81, 8 + o, p, lane, c, force_value(81), force_value(81), force_value(81));
    end
    else
      beats = unicast_to(81, E, o);

    // Send it with the drop armed against its last beat
    wait_quiet_point();
    ready_drop[l] = '{mode: DROP_AFTER_PACKET, offset: delay, skip: 0, vcs: 3'b000, length: 300,
                      mark: -1, follow: -1, low: -1, done: 0};
    send_q[l][vc].push(beats);
    wait_drop(l, 1000, "close after packet");
    wait_left(1000);
    got = int'(delivered[E][o] - start_count);
    $display("close after packet: link %0d VC%0d, last beat in cycle %0d, ready low from cycle %0d, %0d of 1 %s left",
             l, vc, ready_drop[l].mark, ready_drop[l].low, got, kind);
    if (got != 1) begin
      fail($sformatf("close after packet: link %0d VC%0d, last beat in cycle %0d, ready first low in cycle %0d: %0d of 1 %s left",
                     l, vc, ready_drop[l].mark, ready_drop[l].low, got, kind));
      forget_output(E, o);
    end
    drain(4000);
  endtask

  // Cycles from a last beat to the ready's fall seen on each link
  bit offset_hit[LINKS][6];

  // Clear CONTROL.enable while every link streams into an output that holds no credit, four
  // times, with each link's stream a cycle later than the last link's in an order that turns
  task automatic test_enable_after_packet();
    int closes;
    closes = 0;
    configure(3'd3, 3'd3, 3'd3);
    enable_links();
    set_receivers(3, 0);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 6; k++)
        offset_hit[l][k] = 0;
    for (int round = 0; round < 4; round++) begin
      enable_round(round);
      closes += LINKS;
    end
    for (int l = 0; l < LINKS; l++)
      for (int k = 1; k <= 5; k++)
        if (!offset_hit[l][k])
          fail($sformatf("enable after packet: link %0d never had a last beat %0d cycles before its ready fell", l, k));
    drain(20000);
    check_credits_home();
    check_counters_after_closes(closes);
  endtask

  task automatic enable_round(int round);
    longint sent_before[LINKS];
    longint delivered_before[LINKS];
    int waited;

    // Use up each output's grant behind withheld credits, so that nothing can be read out
    for (int o = 0; o < LINKS; o++)
      rx_stall[o] = 3'b111;
    wait_quiet_point();
    for (int l = 0; l < LINKS; l++)
      for (int v = 0; v < 2; v++)
        for (int k = 0; k < grant_of(E, v); k++)
          send_q[l][v].push(unicast_to(82, E, l ^ 1));
    wait_delivered(1000);
    wait_cycles(20);
    wait_quiet_point();
    for (int o = 0; o < LINKS; o++)
      if (rx_held[o][0] != 0 || rx_held[o][1] != 0)
        fail($sformatf("enable after packet: output %0d still holds %0d/%0d credits", o, rx_held[o][0], rx_held[o][1]));
    for (int l = 0; l < LINKS; l++) begin
      sent_before[l] = sent_packets[l];
      delivered_before[l] = delivered[E][l ^ 1];
    end

    // Start the streams a cycle apart from an axi_clk edge, then clear the enable
    @(posedge axi_clk);
    for (int s = 0; s < 4; s++) begin
      wait_quiet_point();
      for (int l = 0; l < LINKS; l++)
        if ((l + round) % 4 == s)
          for (int k = 0; k < 20; k++)
            send_q[l][k % 2].push(unicast_to(82, E, l ^ 1));
    end
    wait_cycles(ENABLE_LEAD);
    reg_write(REG_CONTROL, 32'd0);
    waited = 0;
    while (!all_closed() && waited < 100) begin
      wait_cycles(1);
      wait_quiet_point();
      waited++;
    end
    if (!all_closed())
      fail("enable after packet: links still open 100 cycles after the enable was cleared");

    // Find each link's last whole packets against its ready's fall
    for (int l = 0; l < LINKS; l++) begin
      longint last;
      longint previous;
      last = closed_cycle[l] - sent_end[l][0];
      previous = closed_cycle[l] - sent_end[l][1];
      if (last >= 1 && last <= 5)
        offset_hit[l][last] = 1;
      if (previous >= 1 && previous <= 5)
        offset_hit[l][previous] = 1;
      $display("enable after packet: round %0d link %0d ready low from cycle %0d, last beats %0d and %0d cycles before",
               round, l, closed_cycle[l], last, previous);
    end

    // Forget the packets not started, then open the links and let everything leave
    for (int l = 0; l < LINKS; l++)
      for (int v = 0; v < 3; v++)
        send_q[l][v].clear();
    for (int o = 0; o < LINKS; o++)
      rx_stall[o] = 3'b000;
    wait_cycles(50);
    enable_links();
    wait_left(3000);
    for (int l = 0; l < LINKS; l++) begin
      longint sent;
      longint left;
      sent = sent_packets[l] - sent_before[l];
      left = delivered[E][l ^ 1] - delivered_before[l];
      if (left != sent) begin
        fail($sformatf("enable after packet: round %0d link %0d, last beats %0d and %0d cycles before the ready fell in cycle %0d: %0d of %0d whole packets left",
                       round, l, closed_cycle[l] - sent_end[l][0], closed_cycle[l] - sent_end[l][1], closed_cycle[l],
                       left, sent));
        forget_output(E, l ^ 1);
      end
    end
    drain(8000);
  endtask

  function automatic bit all_closed();
    for (int l = 0; l < LINKS; l++)
      if (link_open[l])
        return 0;
    return 1;
  endfunction

  // Everything at once, with random gaps and credit delays
  task automatic test_mixed();
    int trees[$];
    random_tables(63);
    tree[E][0] = tree_entry(3, LINK_ZP, 0, 0, 0, 0);
    tree[E][1] = tree_entry(2, 0, 1, 6, 1, 2);
    tree[E][2] = tree_entry(5, LINK_YM, 0, 0, 0, 0);
    tree[E][3] = tree_entry(1, 0, 1, 2, 2, 0);
    configure(3'd2, 3'd1, 3'd2);
    enable_links();
    set_receivers(1, 12);
    set_generators(2, 3'b011, 20);
    trees = '{0, 1, 2, 3};
    run_rounds(120, 16, trees, 63, 6'h3F);
    set_generators(0, 3'b011, 0);
    drain(20000);

    // New tables while idle
    random_tables(63);
    for (int g = 0; g < GROUPS; g++)
      reg_write(REG_MCAST + 12'(4 * g), {26'd0, mcast[E][g]});
    set_generators(2, 3'b011, 0);
    wait_cycles(2000);
    finish_checks();
  endtask

  // Run one test from power-up with a fresh bench
  task automatic run_test(string name);
    longint start;
    init_bench(seed);
    trace = $test$plusargs("trace");
    round_keys.delete();
    power_up();
    start = cycle;
    $display("test %s, seed %0d, clk period %0d ps", name, seed, period_ps);
    case (name)
      "latency":     test_latency();
      "workload":    test_workload();
      "multicast":   test_multicast();
      "accumulate":  test_accumulate();
      "drops":       test_drops();
      "stall":       test_stall();
      "idle":        test_idle();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "link_reset":  test_link_reset();
      "mixed":       test_mixed();
      "close_phase": test_close_phase();
      "close_after_packet": test_close_after_packet();
      "enable_after_packet": test_enable_after_packet();
      default:       fail($sformatf("no test named %s", name));
    endcase
    $display("test %s: %0d packets sent, %0d delivered, %0d lost to resets or closes, %0d cycles, %0d errors",
             name, total_sent(), delivered_total, lost_packets, cycle - start, errors);
    total_errors += errors;
  endtask

  // Run the test named by +test=. The link close tests also run together as link_close, to
  // keep the sign-off's count of runs.
  initial begin
    cycle = 0;
    cycle_limit = 400000;
    total_errors = 0;
    core_low_cycles = 0;
    for (int l = 0; l < LINKS; l++) begin
      ready_fell[l] = -1;
      ready_seen[l] = 1'b0;
    end
    axi_low_cycles = 0;
    axi_open = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (test == "link_close") begin
      run_test("close_phase");
      run_test("close_after_packet");
      run_test("enable_after_packet");
    end
    else
      run_test(test);
    if (total_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", total_errors);
      $fatal(1, "test failed");
    end
    $finish;
  end

endmodule
