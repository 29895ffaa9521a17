// Two torus engines joined on one link

module pair_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import engine_pkg::*;
  import bench_pkg::*;

  localparam int A = 0;
  localparam int B = 1;
  localparam int READY_HOLD = 256;

  logic clk;
  logic axi_clk;
  logic rst_n[ENGINES];
  logic axi_rst_n;
  logic judge;

  wire        rx_valid[ENGINES][LINKS];
  wire [1:0]  rx_vc[ENGINES][LINKS];
  wire [63:0] rx_data[ENGINES][LINKS];
  wire [2:0]  rx_credit[ENGINES][LINKS];
  wire        rx_ready[ENGINES][LINKS];
  wire        tx_valid[ENGINES][LINKS];
  wire [1:0]  tx_vc[ENGINES][LINKS];
  wire [63:0] tx_data[ENGINES][LINKS];
  wire [2:0]  tx_credit[ENGINES][LINKS];
  wire        tx_ready[ENGINES][LINKS];

  wire        axi_awvalid[ENGINES];
  wire        axi_awready[ENGINES];
  wire [11:0] axi_awaddr[ENGINES];
  wire        axi_wvalid[ENGINES];
  wire        axi_wready[ENGINES];
  wire [31:0] axi_wdata[ENGINES];
  wire [3:0]  axi_wstrb[ENGINES];
  wire        axi_bvalid[ENGINES];
  wire        axi_bready[ENGINES];
  wire [1:0]  axi_bresp[ENGINES];
  wire        axi_arvalid[ENGINES];
  wire        axi_arready[ENGINES];
  wire [11:0] axi_araddr[ENGINES];
  wire        axi_rvalid[ENGINES];
  wire        axi_rready[ENGINES];
  wire [31:0] axi_rdata[ENGINES];
  wire [1:0]  axi_rresp[ENGINES];

  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out[ENGINES];

  // Pins of each engine's side of the joined link
  int joined_beat[ENGINES];
  longint joined_end[ENGINES];
  longint joined_low[ENGINES];
  logic joined_ready[ENGINES];

  int paused_kind[ENDS];
  int total_errors;
  logic [5:0] saved_mcast[ENGINES][GROUPS];
  real period_ns;
  int period_ps;
  int seed;
  string test;
  longint cycle_limit;

  // Engines
  torus_engine engine_a (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n[A]),
    .axi_rst_n    (axi_rst_n),
    .xp_rx_valid  (rx_valid[0][0]),
    .xp_rx_vc     (rx_vc[0][0]),
    .xp_rx_data   (rx_data[0][0]),
    .xp_rx_credit (rx_credit[0][0]),
    .xp_rx_ready  (rx_ready[0][0]),
    .xp_tx_valid  (tx_valid[0][0]),
    .xp_tx_vc     (tx_vc[0][0]),
    .xp_tx_data   (tx_data[0][0]),
    .xp_tx_credit (tx_credit[0][0]),
    .xp_tx_ready  (tx_ready[0][0]),
    .xm_rx_valid  (rx_valid[0][1]),
    .xm_rx_vc     (rx_vc[0][1]),
    .xm_rx_data   (rx_data[0][1]),
    .xm_rx_credit (rx_credit[0][1]),
    .xm_rx_ready  (rx_ready[0][1]),
    .xm_tx_valid  (tx_valid[0][1]),
    .xm_tx_vc     (tx_vc[0][1]),
    .xm_tx_data   (tx_data[0][1]),
    .xm_tx_credit (tx_credit[0][1]),
    .xm_tx_ready  (tx_ready[0][1]),
    .yp_rx_valid  (rx_valid[0][2]),
    .yp_rx_vc     (rx_vc[0][2]),
    .yp_rx_data   (rx_data[0][2]),
    .yp_rx_credit (rx_credit[0][2]),
    .yp_rx_ready  (rx_ready[0][2]),
    .yp_tx_valid  (tx_valid[0][2]),
    .yp_tx_vc     (tx_vc[0][2]),
    .yp_tx_data   (tx_data[0][2]),
    .yp_tx_credit (tx_credit[0][2]),
    .yp_tx_ready  (tx_ready[0][2]),
    .ym_rx_valid  (rx_valid[0][3]),
    .ym_rx_vc     (rx_vc[0][3]),
    .ym_rx_data   (rx_data[0][3]),
    .ym_rx_credit (rx_credit[0][3]),
    .ym_rx_ready  (rx_ready[0][3]),
    .ym_tx_valid  (tx_valid[0][3]),
    .ym_tx_vc     (tx_vc[0][3]),
    .ym_tx_data   (tx_data[0][3]),
    .ym_tx_credit (tx_credit[0][3]),
    .ym_tx_ready  (tx_ready[0][3]),
    .zp_rx_valid  (rx_valid[0][4]),
    .zp_rx_vc     (rx_vc[0][4]),
    .zp_rx_data   (rx_data[0][4]),
    .zp_rx_credit (rx_credit[0][4]),
    .zp_rx_ready  (rx_ready[0][4]),
    .zp_tx_valid  (tx_valid[0][4]),
    .zp_tx_vc     (tx_vc[0][4]),
    .zp_tx_data   (tx_data[0][4]),
    .zp_tx_credit (tx_credit[0][4]),
    .zp_tx_ready  (tx_ready[0][4]),
    .zm_rx_valid  (rx_valid[0][5]),
    .zm_rx_vc     (rx_vc[0][5]),
    .zm_rx_data   (rx_data[0][5]),
    .zm_rx_credit (rx_credit[0][5]),
    .zm_rx_ready  (rx_ready[0][5]),
    .zm_tx_valid  (tx_valid[0][5]),
    .zm_tx_vc     (tx_vc[0][5]),
    .zm_tx_data   (tx_data[0][5]),
    .zm_tx_credit (tx_credit[0][5]),
    .zm_tx_ready  (tx_ready[0][5]),
    .axi_awvalid  (axi_awvalid[A]),
    .axi_awready  (axi_awready[A]),
    .axi_awaddr   (axi_awaddr[A]),
    .axi_wvalid   (axi_wvalid[A]),
    .axi_wready   (axi_wready[A]),
    .axi_wdata    (axi_wdata[A]),
    .axi_wstrb    (axi_wstrb[A]),
    .axi_bvalid   (axi_bvalid[A]),
    .axi_bready   (axi_bready[A]),
    .axi_bresp    (axi_bresp[A]),
    .axi_arvalid  (axi_arvalid[A]),
    .axi_arready  (axi_arready[A]),
    .axi_araddr   (axi_araddr[A]),
    .axi_rvalid   (axi_rvalid[A]),
    .axi_rready   (axi_rready[A]),
    .axi_rdata    (axi_rdata[A]),
    .axi_rresp    (axi_rresp[A]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out[A])
  );

  torus_engine engine_b (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n[B]),
    .axi_rst_n    (axi_rst_n),
    .xp_rx_valid  (rx_valid[1][0]),
    .xp_rx_vc     (rx_vc[1][0]),
    .xp_rx_data   (rx_data[1][0]),
    .xp_rx_credit (rx_credit[1][0]),
    .xp_rx_ready  (rx_ready[1][0]),
    .xp_tx_valid  (tx_valid[1][0]),
    .xp_tx_vc     (tx_vc[1][0]),
    .xp_tx_data   (tx_data[1][0]),
    .xp_tx_credit (tx_credit[1][0]),
    .xp_tx_ready  (tx_ready[1][0]),
    .xm_rx_valid  (rx_valid[1][1]),
    .xm_rx_vc     (rx_vc[1][1]),
    .xm_rx_data   (rx_data[1][1]),
    .xm_rx_credit (rx_credit[1][1]),
    .xm_rx_ready  (rx_ready[1][1]),
    .xm_tx_valid  (tx_valid[1][1]),
    .xm_tx_vc     (tx_vc[1][1]),
    .xm_tx_data   (tx_data[1][1]),
    .xm_tx_credit (tx_credit[1][1]),
    .xm_tx_ready  (tx_ready[1][1]),
    .yp_rx_valid  (rx_valid[1][2]),
    .yp_rx_vc     (rx_vc[1][2]),
    .yp_rx_data   (rx_data[1][2]),
    .yp_rx_credit (rx_credit[1][2]),
    .yp_rx_ready  (rx_ready[1][2]),
    .yp_tx_valid  (tx_valid[1][2]),
    .yp_tx_vc     (tx_vc[1][2]),
    .yp_tx_data   (tx_data[1][2]),
    .yp_tx_credit (tx_credit[1][2]),
    .yp_tx_ready  (tx_ready[1][2]),
    .ym_rx_valid  (rx_valid[1][3]),
    .ym_rx_vc     (rx_vc[1][3]),
    .ym_rx_data   (rx_data[1][3]),
    .ym_rx_credit (rx_credit[1][3]),
    .ym_rx_ready  (rx_ready[1][3]),
    .ym_tx_valid  (tx_valid[1][3]),
    .ym_tx_vc     (tx_vc[1][3]),
    .ym_tx_data   (tx_data[1][3]),
    .ym_tx_credit (tx_credit[1][3]),
    .ym_tx_ready  (tx_ready[1][3]),
    .zp_rx_valid  (rx_valid[1][4]),
    .zp_rx_vc     (rx_vc[1][4]),
    .zp_rx_data   (rx_data[1][4]),
    .zp_rx_credit (rx_credit[1][4]),
    .zp_rx_ready  (rx_ready[1][4]),
    .zp_tx_valid  (tx_valid[1][4]),
    .zp_tx_vc     (tx_vc[1][4]),
    .zp_tx_data   (tx_data[1][4]),
    .zp_tx_credit (tx_credit[1][4]),
    .zp_tx_ready  (tx_ready[1][4]),
    .zm_rx_valid  (rx_valid[1][5]),
    .zm_rx_vc     (rx_vc[1][5]),
    .zm_rx_data   (rx_data[1][5]),
    .zm_rx_credit (rx_credit[1][5]),
    .zm_rx_ready  (rx_ready[1][5]),
    .zm_tx_valid  (tx_valid[1][5]),
    .zm_tx_vc     (tx_vc[1][5]),
    .zm_tx_data   (tx_data[1][5]),
    .zm_tx_credit (tx_credit[1][5]),
    .zm_tx_ready  (tx_ready[1][5]),
    .axi_awvalid  (axi_awvalid[B]),
    .axi_awready  (axi_awready[B]),
    .axi_awaddr   (axi_awaddr[B]),
    .axi_wvalid   (axi_wvalid[B]),
    .axi_wready   (axi_wready[B]),
    .axi_wdata    (axi_wdata[B]),
    .axi_wstrb    (axi_wstrb[B]),
    .axi_bvalid   (axi_bvalid[B]),
    .axi_bready   (axi_bready[B]),
    .axi_bresp    (axi_bresp[B]),
    .axi_arvalid  (axi_arvalid[B]),
    .axi_arready  (axi_arready[B]),
    .axi_araddr   (axi_araddr[B]),
    .axi_rvalid   (axi_rvalid[B]),
    .axi_rready   (axi_rready[B]),
    .axi_rdata    (axi_rdata[B]),
    .axi_rresp    (axi_rresp[B]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out[B])
  );

  // A's X+ link joined to B's X-, neighbours on the other links
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar l = 0; l < LINKS; l++) begin : g_link
      if ((e == A && l == LINK_XP) || (e == B && l == LINK_XM)) begin : g_joined
        localparam int P = 1 - e;
        localparam int PL = l ^ 1;
        assign rx_valid[e][l] = tx_valid[P][PL];
        assign rx_vc[e][l] = tx_vc[P][PL];
        assign rx_data[e][l] = tx_data[P][PL];
        assign tx_credit[e][l] = rx_credit[P][PL];
        assign tx_ready[e][l] = rx_ready[P][PL];

        link_monitor #(.SENDER(e), .RECEIVER(P)) u_monitor (
          .clk            (clk),
          .judge          (judge),
          .sender_rst_n   (rst_n[e]),
          .receiver_rst_n (rst_n[P]),
          .tx_valid       (tx_valid[e][l]),
          .tx_vc          (tx_vc[e][l]),
          .tx_data        (tx_data[e][l]),
          .sender_ready   (rx_ready[e][l]),
          .rx_credit      (rx_credit[P][PL]),
          .receiver_ready (rx_ready[P][PL])
        );
      end
      else begin : g_neighbour
        link_neighbour #(.ENGINE(e), .LINK(l)) u_neighbour (
          .clk          (clk),
          .judge        (judge),
          .engine_rst_n (rst_n[e]),
          .rx_valid     (rx_valid[e][l]),
          .rx_vc        (rx_vc[e][l]),
          .rx_data      (rx_data[e][l]),
          .rx_credit    (rx_credit[e][l]),
          .rx_ready     (rx_ready[e][l]),
          .tx_valid     (tx_valid[e][l]),
          .tx_vc        (tx_vc[e][l]),
          .tx_data      (tx_data[e][l]),
          .tx_credit    (tx_credit[e][l]),
          .tx_ready     (tx_ready[e][l])
        );
      end
    end

    axi_master u_axi (
      .clk       (clk),
      .axi_clk   (axi_clk),
      .axi_rst_n (axi_rst_n),
      .awvalid   (axi_awvalid[e]),
      .awready   (axi_awready[e]),
      .awaddr    (axi_awaddr[e]),
      .wvalid    (axi_wvalid[e]),
      .wready    (axi_wready[e]),
      .wdata     (axi_wdata[e]),
      .wstrb     (axi_wstrb[e]),
      .bvalid    (axi_bvalid[e]),
      .bready    (axi_bready[e]),
      .bresp     (axi_bresp[e]),
      .arvalid   (axi_arvalid[e]),
      .arready   (axi_arready[e]),
      .araddr    (axi_araddr[e]),
      .rvalid    (axi_rvalid[e]),
      .rready    (axi_rready[e]),
      .rdata     (axi_rdata[e]),
      .rresp     (axi_rresp[e])
    );
  end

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

  // Follow each engine's beats onto the joined link and its own ready there
  always @(posedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      int l;
      l = (e == A) ? LINK_XP : LINK_XM;
      if (tx_valid[e][l] === 1'b1) begin
        joined_beat[e] = (joined_beat[e] >= 0 && joined_beat[e] < 3) ? joined_beat[e] + 1 : 0;
        if (joined_beat[e] == 3)
          joined_end[e] = cycle;
      end
      else
        joined_beat[e] = -1;
      if (joined_ready[e] === 1'b1 && rx_ready[e][l] !== 1'b1)
        joined_low[e] = cycle;
      joined_ready[e] = rx_ready[e][l];
    end

  // Helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet_point();
    @(negedge clk);
  endtask

  task automatic axi_write(int e, logic [11:0] address, logic [31:0] data, output int response);
    if (e == A)
      g_engine[0].u_axi.write(address, data, 4'hF, 0, response);
    else
      g_engine[1].u_axi.write(address, data, 4'hF, 0, response);
  endtask

  task automatic axi_read(int e, logic [11:0] address, output logic [31:0] data, output int response);
    if (e == A)
      g_engine[0].u_axi.read(address, data, response);
    else
      g_engine[1].u_axi.read(address, data, response);
  endtask

  task automatic reg_write(int e, logic [11:0] address, logic [31:0] data);
    int response;
    axi_write(e, address, data, response);
    if (response != 0)
      fail($sformatf("engine %0d AXI: write of %h to 0x%03h answered %0d", e, data, address, response));
    else
      mirror_write(e, address, data, 4'hF);
  endtask

  task automatic reg_check(int e, logic [11:0] address);
    logic [31:0] data;
    int response;
    axi_read(e, address, data, response);
    if (response != 0)
      fail($sformatf("engine %0d AXI: read of 0x%03h answered %0d", e, address, response));
    else if (data !== mirror_read(e, address))
      fail($sformatf("engine %0d AXI: register 0x%03h reads %h, expected %h", e, address, data,
                     mirror_read(e, address)));
  endtask

  // Write an engine's node, tables and grant, then enable it
  task automatic configure(int e, logic [2:0] x, logic [2:0] y, logic [2:0] z);
    reg_write(e, REG_NODE, {21'd0, z, 1'b0, y, 1'b0, x});
    for (int g = 0; g < GROUPS; g++)
      reg_write(e, REG_MCAST + 12'(4 * g), {26'd0, mcast[e][g]});
    for (int t = 0; t < TREES; t++)
      reg_write(e, REG_TREE + 12'(4 * t), tree[e][t]);
    reg_write(e, REG_CREDIT, {24'd0, credit_reg[e]});
    reg_write(e, REG_CONTROL, 32'd1);
  endtask

  function automatic logic [31:0] tree_entry(int expected, int link, bit unicast, int x, int y, int z);
    return (32'(expected) & 32'h3F) | (32'(link) << 8) | (32'(unicast) << 12)
         | (32'(x) << 16) | (32'(y) << 20) | (32'(z) << 24);
  endfunction

  function automatic bit link_settled(int n, bit idle_only);
    if (!nb_ready[n])
      return 1;
    if (!link_open[n])
      return 0;
    if (idle_only && sender_busy[n])
      return 1;
    for (int v = 0; v < 3; v++)
      if (tx_credits[n][v] != tx_limit[n][v])
        return 0;
    return 1;
  endfunction

  // Engine e's neighbours open with their whole grant, and its links to the other engine open
  function automatic bit engine_open(int e);
    for (int l = 0; l < LINKS; l++)
      if (peer_engine[e][l] == NEIGHBOUR && !link_settled(e * LINKS + l, 0))
        return 0;
    return monitor_open[2 * e + (1 - e)] && monitor_open[2 * (1 - e) + e];
  endfunction

  // Every link open and every sender holding its whole grant
  function automatic bit all_settled();
    for (int e = 0; e < ENGINES; e++)
      for (int l = 0; l < LINKS; l++)
        if (peer_engine[e][l] == NEIGHBOUR && !link_settled(e * LINKS + l, 0))
          return 0;
    for (int m = 0; m < ENGINES * 2; m++)
      if (m / 2 != m % 2) begin
        if (!monitor_open[m])
          return 0;
        for (int v = 0; v < 3; v++)
          if (monitor_credits[m][v] != monitor_limit[m][v])
            return 0;
      end
    return 1;
  endfunction

  task automatic report_unsettled(string where);
    for (int e = 0; e < ENGINES; e++)
      for (int l = 0; l < LINKS; l++)
        if (peer_engine[e][l] == NEIGHBOUR && !link_settled(e * LINKS + l, 0))
          fail($sformatf("%s: engine %0d link %0d holds %0d/%0d/%0d of %0d/%0d/%0d credits (open %0d)", where,
                         e, l, tx_credits[e * LINKS + l][0], tx_credits[e * LINKS + l][1],
                         tx_credits[e * LINKS + l][2], tx_limit[e * LINKS + l][0], tx_limit[e * LINKS + l][1],
                         tx_limit[e * LINKS + l][2], link_open[e * LINKS + l]));
    for (int m = 0; m < ENGINES * 2; m++)
      if (m / 2 != m % 2 && (!monitor_open[m] || monitor_credits[m][0] != monitor_limit[m][0]
                             || monitor_credits[m][1] != monitor_limit[m][1]
                             || monitor_credits[m][2] != monitor_limit[m][2]))
        fail($sformatf("%s: engine %0d holds %0d/%0d/%0d credits toward engine %0d (open %0d)", where, m / 2,
                       monitor_credits[m][0], monitor_credits[m][1], monitor_credits[m][2], m % 2, monitor_open[m]));
  endtask

  // Wait with the generators paused until engine e's links are open and its neighbours hold their grant
  task automatic wait_grants(int e);
    int kinds[ENDS];
    int waited;
    for (int n = 0; n < ENDS; n++) begin
      kinds[n] = gen_kind[n];
      gen_kind[n] = 0;
    end
    waited = 0;
    do begin
      wait_cycles(4);
      waited += 4;
      wait_quiet_point();
    end while (!engine_open(e) && waited < READY_HOLD + 400);
    if (!engine_open(e))
      report_unsettled($sformatf("grant of engine %0d", e));
    for (int n = 0; n < ENDS; n++)
      gen_kind[n] = kinds[n];
  endtask

  function automatic bit senders_idle();
    for (int n = 0; n < ENDS; n++) begin
      if (sender_busy[n] || gen_kind[n] != 0)
        return 0;
      for (int v = 0; v < 3; v++)
        if (send_q[n][v].size() > 0)
          return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit);
    int waited;
    int quiet;
    longint seen;
    for (int n = 0; n < ENDS; n++)
      gen_kind[n] = 0;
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
    wait_cycles(150);
    wait_quiet_point();
    settle("drain");
    if (!all_settled())
      report_unsettled("drain");
  endtask

  task automatic check_counters(int e);
    for (int r = 0; r < 8; r++)
      reg_check(e, REG_DROP_SELF + 12'(4 * r));
  endtask

  // Pulse one engine's core reset for the minimum length from a random point
  task automatic reset_engine(int e);
    int offset;
    offset = draw_range(40, 1, 2 * period_ps - 1);
    if (offset == period_ps)
      offset++;
    reset_engine_at(e, offset);
  endtask

  task automatic reset_engine_at(int e, int offset_ps);
    #(offset_ps * 1ps);
    rst_n[e] = 0;

    // Start no packet until the engine is configured again, so that none is predicted from a passing state
    for (int n = 0; n < ENDS; n++)
      paused_kind[n] = gen_kind[n];
    for (int n = 0; n < ENDS; n++)
      gen_kind[n] = 0;
    #(8 * period_ps * 1ps);
    model_reset_shared(e);
    config_reset(e);
    rst_n[e] = 1;
  endtask

  function automatic void random_tables(int e, int stream);
    for (int g = 0; g < GROUPS; g++)
      mcast[e][g] = (g % 3 == 0) ? 6'h3F : 6'(draw(stream));
  endfunction

  // Key of a counter free in both engines
  function automatic int free_key(int stream);
    int p;
    int lane;
    int c;
    for (int tries = 0; tries < 1000; tries++) begin
      p = draw_range(stream, 0, PARTITIONS - 1);
      lane = draw_range(stream, 0, LANES - 1);
      c = draw_range(stream, 0, COUNTERS - 1);
      if (!key_busy[A][p][lane][c] && !key_busy[B][p][lane][c])
        return (p << 16) | (lane << 8) | c;
    end
    return -1;
  endfunction

  function automatic bit key_in_use(int key);
    return key_busy[A][key >> 16][(key >> 8) & 255][key & 255] || key_busy[B][key >> 16][(key >> 8) & 255][key & 255];
  endfunction

  // Tests

  // Each engine's core reset alone, in traffic that crosses the joined link
  task automatic test_pair_reset();
    random_tables(A, 70);
    random_tables(B, 70);
    configure(A, 3'd3, 3'd3, 3'd3);
    configure(B, 3'd4, 3'd3, 3'd3);
    saved_mcast = mcast;
    wait_grants(A);
    wait_grants(B);
    for (int n = 0; n < ENDS; n++) begin
      gen_kind[n] = 2;
      gen_vcs[n] = 3'b011;
    end
    for (int n = 0; n < ENDS; n++)
      rx_delay[n] = 3;
    for (int k = 0; k < 4; k++) begin
      int e;
      e = k % 2;
      wait_cycles(draw_range(70, 300, 600));
      $display("pair reset %0d: engine %0d reset at cycle %0d, %0d deliveries in flight", k, e, cycle, outstanding());
      reset_engine(e);

      // Restore the same tables, so that packets waiting in the other engine keep their routes
      mcast[e] = saved_mcast[e];
      configure(e, e == A ? 3'd3 : 3'd4, 3'd3, 3'd3);
      wait_grants(e);
      for (int n = 0; n < ENDS; n++)
        gen_kind[n] = paused_kind[n];
      $display("pair reset %0d: links open again at cycle %0d", k, cycle);
    end
    wait_cycles(1000);
    drain(20000);
    $display("pair reset: %0d packets from before the resets lost", lost_packets);
  endtask

  // Each engine reset so that its ready on the joined link falls right after the last beat of a
  // packet it sent across, and one and two cycles later. The packet must arrive once.
  task automatic test_pair_packet_reset();
    int lead[ENGINES];
    configure(A, 3'd3, 3'd3, 3'd3);
    configure(B, 3'd4, 3'd3, 3'd3);
    saved_mcast = mcast;
    wait_grants(A);
    wait_grants(B);
    for (int n = 0; n < ENDS; n++)
      rx_delay[n] = 3;

    // Move the reset by the offset seen until it lands where wanted
    lead[A] = 14;
    lead[B] = 14;
    for (int e = 0; e < ENGINES; e++)
      for (int wanted = 1; wanted <= 3; wanted++) begin
        int offset;
        int tries;
        tries = 0;
        do begin
          packet_reset(e, lead[e] + wanted - 1, wanted % 2, offset);
          if (offset > -100)
            lead[e] -= offset - wanted;
          else
            lead[e] += 3;
          tries++;
        end while (offset != wanted && tries < 4);
        if (offset != wanted)
          fail($sformatf("pair packet reset: engine %0d's ready never fell %0d cycles after the last beat", e, wanted));
      end
    drain(20000);
  endtask

  // Send one packet from a neighbour of engine e across the joined link and out of the other
  // engine, and reset e lead cycles after the packet was queued
  task automatic packet_reset(int e, int lead, int vc, output int offset);
    int p;
    int source;
    int target;
    int got;
    longint queued;
    longint start_count;
    beats_t beats;
    p = 1 - e;
    source = e * LINKS + ((e == A) ? LINK_XM : LINK_XP);
    target = p * LINKS + ((p == B) ? LINK_XP : LINK_XM);
    if (!unicast_between(74, source, target, beats))
      fail($sformatf("pair packet reset: no packet found from end %0d to end %0d", source, target));
    start_count = delivered[p][target % LINKS];

    // Queue the packet, then start the reset just after a falling edge
    wait_quiet_point();
    queued = cycle;
    joined_end[e] = -1;
    joined_low[e] = -1;
    send_q[source][vc].push(beats);
    while (cycle < queued + lead)
      wait_quiet_point();
    reset_engine_at(e, 1);
    mcast[e] = saved_mcast[e];
    configure(e, (e == A) ? 3'd3 : 3'd4, 3'd3, 3'd3);
    wait_grants(e);
    for (int n = 0; n < ENDS; n++)
      gen_kind[n] = paused_kind[n];
    wait_cycles(50);
    wait_quiet_point();

    // Judge by the pins: a packet whose last beat came before the ready fell must arrive once
    got = int'(delivered[p][target % LINKS] - start_count);
    offset = (joined_end[e] >= queued && joined_low[e] >= queued) ? int'(joined_low[e] - joined_end[e]) : -100;
    if (offset > -100)
      $display("pair packet reset: engine %0d reset, its ready first low in cycle %0d, %0d after the last beat of a VC%0d packet to engine %0d, %0d of 1 arrived",
               e, joined_low[e], offset, vc, p, got);
    else
      $display("pair packet reset: engine %0d reset before a VC%0d packet to engine %0d had left whole, %0d of 1 arrived",
               e, vc, p, got);
    if (offset >= 1 && got != 1)
      fail($sformatf("pair packet reset: engine %0d's ready first low in cycle %0d, the last beat of a packet to engine %0d in cycle %0d: %0d of 1 arrived",
                     e, joined_low[e], p, joined_end[e], got));
    else if (got > 1)
      fail($sformatf("pair packet reset: a packet from engine %0d arrived %0d times", e, got));
  endtask

  // Sums forwarded both ways across the joined link at full rate
  task automatic test_pair_sums();
    int expected_first[TREES];
    int expected_second[TREES];
    int rounds;
    longint start;
    int keys[$];
    for (int t = 0; t < TREES; t++) begin
      int first;
      int second;
      int link;
      first = t < 8 ? A : B;
      second = 1 - first;
      expected_first[t] = 1 + t % 4;
      expected_second[t] = 2 + t % 3;
      tree[first][t] = tree_entry(expected_first[t], first == A ? LINK_XP : LINK_XM, 0, 0, 0, 0);
      link = (t % 2 == 0) ? LINK_ZP : LINK_YM;
      if (t % 3 == 0)
        tree[second][t] = tree_entry(expected_second[t], 0, 1, second == A ? 3 : 4, 5, 3);
      else
        tree[second][t] = tree_entry(expected_second[t], link, 0, 0, 0, 0);
    end
    configure(A, 3'd3, 3'd3, 3'd3);
    configure(B, 3'd4, 3'd3, 3'd3);
    wait_grants(A);
    wait_grants(B);
    for (int n = 0; n < ENDS; n++)
      rx_delay[n] = 2;
    rounds = 0;
    start = cycle;
    while (cycle < start + 5000) begin
      wait_quiet_point();
      for (int k = keys.size() - 1; k >= 0; k--)
        if (!key_in_use(keys[k]))
          keys.delete(k);
      if (keys.size() < 64) begin
        int t;
        int key;
        int first;
        t = draw_range(71, 0, TREES - 1);
        first = t < 8 ? A : B;
        key = free_key(71);
        if (key >= 0) begin
          key_busy[1 - first][key >> 16][(key >> 8) & 255][key & 255] = 1;
          keys.push_back(key);
          rounds++;
          for (int k = 0; k < expected_first[t]; k++)
            queue_contribution(first, t, key);
          for (int k = 0; k < expected_second[t] - 1; k++)
            queue_contribution(1 - first, t, key);
        end
      end
    end
    $display("pair sums: %0d rounds started by cycle %0d, %0d sums crossed A to B and %0d B to A", rounds, cycle,
             monitor_packets[A * 2 + B][2], monitor_packets[B * 2 + A][2]);
    drain(20000);
    check_counters(A);
    check_counters(B);
  endtask

  // Queue one contribution on a random neighbour link of engine e
  task automatic queue_contribution(int e, int t, int key);
    int l;
    do
      l = draw_range(72, 0, LINKS - 1);
    while (peer_engine[e][l] != NEIGHBOUR);
    send_q[e * LINKS + l][2].push(make_contribution(72, t, key >> 16, (key >> 8) & 255, key & 255,
                                                    force_value(72), force_value(72), force_value(72)));
  endtask

  // Both Y+ outputs stalled past their shared parts while cross traffic keeps flowing
  task automatic test_pair_stall();
    logic [ENDS-1:0] stalled;
    logic [ENDS-1:0] open_ends;
    longint previous[ENGINES][ENGINES];
    for (int e = 0; e < ENGINES; e++)
      for (int g = 0; g < GROUPS; g++)
        mcast[e][g] = 6'h3F;
    configure(A, 3'd3, 3'd3, 3'd3);
    configure(B, 3'd4, 3'd3, 3'd3);
    wait_grants(A);
    wait_grants(B);
    stalled = '0;
    stalled[A * LINKS + LINK_YP] = 1;
    stalled[B * LINKS + LINK_YP] = 1;
    open_ends = '0;
    for (int e = 0; e < ENGINES; e++)
      for (int l = 0; l < LINKS; l++)
        if (peer_engine[e][l] == NEIGHBOUR && l != LINK_YP)
          open_ends[e * LINKS + l] = 1;
    rx_stall[A * LINKS + LINK_YP] = 3'b111;
    rx_stall[B * LINKS + LINK_YP] = 3'b111;

    // Send VC1 to the stalled outputs, straight along X across the joined link, and VC0 to the rest
    for (int n = 0; n < ENDS; n++)
      if (peer_engine[n / LINKS][n % LINKS] == NEIGHBOUR) begin
        gen_kind[n] = 4;
        gen_vcs[n] = 3'b011;
        rx_delay[n] = 3;
        gen_targets[n][0] = open_ends & ~(ENDS'(1) << n);
        if (n == A * LINKS + LINK_XM || n == B * LINKS + LINK_XP)
          gen_targets[n][1] = stalled;
        else
          gen_targets[n][1] = stalled & ~(ENDS'(1) << n) & (ENDS'(63) << (n / LINKS * LINKS));
      end
    for (int w = 0; w < 8; w++) begin
      for (int a = 0; a < ENGINES; a++)
        for (int b = 0; b < ENGINES; b++)
          previous[a][b] = crossed[a][b];
      wait_cycles(500);
      wait_quiet_point();
      $display("pair stall window %0d: %0d packets A to B, %0d B to A, %0d waiting", w, crossed[A][B] - previous[A][B],
               crossed[B][A] - previous[B][A], outstanding());
      if (w >= 3 && (crossed[A][B] - previous[A][B] < 50 || crossed[B][A] - previous[B][A] < 50))
        fail("pair stall: traffic across the joined link stopped");
    end
    rx_stall[A * LINKS + LINK_YP] = 3'b000;
    rx_stall[B * LINKS + LINK_YP] = 3'b000;
    drain(20000);
    check_counters(A);
    check_counters(B);
  endtask

  // Power up both engines from an unknown state with a fresh bench
  task automatic power_up();
    init_bench(seed);
    trace = $test$plusargs("trace");
    peer_engine[A][LINK_XP] = B;
    peer_link[A][LINK_XP] = LINK_XM;
    peer_engine[B][LINK_XM] = A;
    peer_link[B][LINK_XM] = LINK_XP;
    rst_n[A] = 0;
    rst_n[B] = 0;
    axi_rst_n = 0;
    judge = 0;
    wait_cycles(12);
    #(period_ps / 3 * 1ps);
    rst_n[A] = 1;
    rst_n[B] = 1;
    axi_rst_n = 1;
    judge = 1;
    wait_cycles(4);
  endtask

  task automatic run_test(string name);
    power_up();
    $display("test %s, seed %0d, clk period %0d ps", name, seed, period_ps);
    case (name)
      "pair_reset": test_pair_reset();
      "pair_sums":  test_pair_sums();
      "pair_stall": test_pair_stall();
      "pair_packet_reset": test_pair_packet_reset();
      default:      fail($sformatf("no test named %s", name));
    endcase
    $display("test %s: %0d delivered, %0d lost to resets, %0d errors", name, delivered_total, lost_packets, errors);
    total_errors += errors;
  endtask

  // Run the test named by +test=, or all four
  initial begin
    cycle = 0;
    cycle_limit = 200000;
    total_errors = 0;
    for (int e = 0; e < ENGINES; e++) begin
      joined_beat[e] = -1;
      joined_end[e] = -1;
      joined_low[e] = -1;
      joined_ready[e] = 1'b0;
    end
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    rst_n[A] = 0;
    rst_n[B] = 0;
    axi_rst_n = 0;
    judge = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("test=%s", test))
      run_test(test);
    else begin
      test = "all";
      run_test("pair_reset");
      run_test("pair_sums");
      run_test("pair_stall");
      run_test("pair_packet_reset");
    end
    if (total_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", total_errors);
      $fatal(1, "test failed");
    end
    $finish;
  end

endmodule
