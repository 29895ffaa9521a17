// Engine smoke test

`timescale 1ps/1ps

module engine_smoke_tb;

  import engine_pkg::*;

  localparam int HALF_LOW = 470;
  localparam int HALF_HIGH = 471;
  localparam int PERIOD = HALF_LOW + HALF_HIGH;
  localparam int LATENCY = 15;
  localparam logic [2:0] NODE_X = 3'd3;
  localparam logic [2:0] NODE_Y = 3'd3;
  localparam logic [2:0] NODE_Z = 3'd3;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Link pins by link number
  logic [LINKS-1:0]     rx_valid;
  logic [1:0]           rx_vc [LINKS];
  logic [63:0]          rx_data [LINKS];
  logic [2:0]           rx_credit [LINKS];
  logic [LINKS-1:0]     rx_ready;
  logic [LINKS-1:0]     tx_valid;
  logic [1:0]           tx_vc [LINKS];
  logic [63:0]          tx_data [LINKS];
  logic [2:0]           tx_credit [LINKS];
  logic [LINKS-1:0]     tx_ready;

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

  torus_engine u_dut (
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

  // Make both clocks in one process, so that their common edges fall in one step
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF_LOW;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #HALF_HIGH;
      clk = 1'b0;
    end
  end

  int errors = 0;

  // Drive and sample the engine halfway between core edges, where the AXI
  // clock is high halfway through its own cycle. This keeps the bench free
  // of races with the engine's edges in every simulator.
  task automatic axi_step();
    do @(negedge clk); while (axi_clk != 1'b1);
  endtask

  // AXI4-Lite accesses
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_step();
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_bready <= 1'b1;
    // Each half is taken at the edge that follows a cycle in which ready is high
    fork
      begin
        logic ready;
        do begin
          ready = axi_awready;
          axi_step();
        end while (!ready);
        axi_awvalid <= 1'b0;
      end
      begin
        logic ready;
        do begin
          ready = axi_wready;
          axi_step();
        end while (!ready);
        axi_wvalid <= 1'b0;
      end
    join
    while (!axi_bvalid) axi_step();
    if (axi_bresp != 2'd0) begin
      $error("write of 0x%03h answered %0d", address, axi_bresp);
      errors++;
    end
    axi_step();
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_step();
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    axi_rready <= 1'b1;
    begin
      logic ready;
      do begin
        ready = axi_arready;
        axi_step();
      end while (!ready);
    end
    axi_arvalid <= 1'b0;
    while (!axi_rvalid) axi_step();
    data = axi_rdata;
    if (axi_rresp != 2'd0) begin
      $error("read of 0x%03h answered %0d", address, axi_rresp);
      errors++;
    end
    axi_step();
    axi_rready <= 1'b0;
  endtask

  // Far ends of the links: count the credits the engine grants, and grant
  // credits to the engine's egress and return one for every packet it sends
  int rx_credits [LINKS][3];
  logic [2:0] tx_credit_owed [LINKS];
  int tx_credit_count [LINKS][3];

  for (genvar l = 0; l < LINKS; l++) begin : g_far
    always @(negedge clk) begin
      for (int v = 0; v < 3; v++) begin
        if (rx_credit[l][v]) begin
          rx_credits[l][v] = rx_credits[l][v] + 1;
        end
      end
    end

    always @(negedge clk) begin
      logic [2:0] pulse;
      pulse = '0;
      for (int v = 0; v < 3; v++) begin
        if (tx_credit_count[l][v] > 0 && rx_ready[l]) begin
          pulse[v] = 1'b1;
          tx_credit_count[l][v] = tx_credit_count[l][v] - 1;
        end
      end
      tx_credit[l] <= pulse;
    end
  end

  // Received packets, with the time of their first beat
  logic [255:0] received [LINKS][$];
  logic [1:0]   received_vc [LINKS][$];
  longint       received_time [LINKS][$];

  for (genvar l = 0; l < LINKS; l++) begin : g_monitor
    int               beat_index = 0;
    logic [3:0][63:0] beats;
    logic [1:0]       first_vc;
    longint           first_time;

    always @(negedge clk) begin
      if (tx_valid[l]) begin
        if (beat_index == 0) begin
          first_time = $time;
          first_vc = tx_vc[l];
        end else if (tx_vc[l] != first_vc) begin
          $error("link %0d: VC changes inside a packet", l);
          errors++;
        end
        beats[beat_index] = tx_data[l];
        if (beat_index == 3) begin
          received[l].push_back(beats);
          received_vc[l].push_back(first_vc);
          received_time[l].push_back(first_time);
          beat_index = 0;
          tx_credit_count[l][first_vc] = tx_credit_count[l][first_vc] + 1;
        end else begin
          beat_index = beat_index + 1;
        end
      end else if (beat_index != 0) begin
        $error("link %0d: valid falls inside a packet", l);
        errors++;
        beat_index = 0;
      end
    end
  end

  // Send one packet on a link, one beat a cycle
  task automatic send_packet(input int link, input logic [1:0] vc, input logic [63:0] beat [4], output longint start_time);
    @(negedge clk);
    if (rx_credits[link][vc] == 0) begin
      $error("link %0d: no VC%0d credit to send with", link, vc);
      errors++;
    end
    rx_credits[link][vc] = rx_credits[link][vc] - 1;
    start_time = $time;
    for (int k = 0; k < 4; k++) begin
      rx_valid[link] <= 1'b1;
      rx_vc[link] <= vc;
      rx_data[link] <= beat[k];
      @(negedge clk);
    end
    rx_valid[link] <= 1'b0;
  endtask

  // Give the destination that leaves by an output
  function automatic logic [8:0] destination(input int output_link);
    logic [2:0] x;
    logic [2:0] y;
    logic [2:0] z;
    x = NODE_X;
    y = NODE_Y;
    z = NODE_Z;
    case (output_link)
      LINK_XP: x = NODE_X + 3'd1;
      LINK_XM: x = NODE_X - 3'd1;
      LINK_YP: y = NODE_Y + 3'd1;
      LINK_YM: y = NODE_Y - 3'd1;
      LINK_ZP: z = NODE_Z + 3'd1;
      default: z = NODE_Z - 3'd1;
    endcase
    return {z, y, x};
  endfunction

  // Make a TREE register value; dest is {z, y, x}
  function automatic logic [31:0] tree_entry(input logic [5:0] expected, input logic [2:0] link,
                                            input logic unicast, input logic [8:0] dest);
    logic [31:0] value;
    value = '0;
    value[5:0] = expected;
    value[10:8] = link;
    value[12] = unicast;
    value[18:16] = dest[2:0];
    value[22:20] = dest[5:3];
    value[26:24] = dest[8:6];
    return value;
  endfunction

  string link_name [LINKS] = '{"xp", "xm", "yp", "ym", "zp", "zm"};

  initial begin
    logic [31:0] value;
    int pairs;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    tx_ready = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      rx_vc[l] = '0;
      rx_data[l] = '0;
      for (int v = 0; v < 3; v++) begin
        rx_credits[l][v] = 0;
        tx_credit_count[l][v] = 0;
      end
    end

    // Reset both domains
    $display("smoke: reset");
    repeat (12) @(negedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (8) @(negedge clk);

    for (int l = 0; l < LINKS; l++) begin
      if (tx_valid[l] !== 1'b0 || rx_ready[l] !== 1'b0 || rx_credit[l] !== 3'd0) begin
        $error("link %0d: control outputs not low after reset", l);
        errors++;
      end
    end

    // Configure
    $display("smoke: configure over AXI4-Lite");
    axi_read(REG_ID, value);
    if (value != ENGINE_ID) begin
      $error("ID reads 0x%08h", value);
      errors++;
    end
    axi_write(REG_NODE, {21'd0, NODE_Z, 1'b0, NODE_Y, 1'b0, NODE_X});
    axi_write(REG_CONTROL, 32'd1);

    // The far ends are ready and grant their credits
    tx_ready <= '1;
    for (int l = 0; l < LINKS; l++) begin
      tx_credit_count[l][0] = 8;
      tx_credit_count[l][1] = 8;
      tx_credit_count[l][2] = 1;
    end
    repeat (300) @(negedge clk);

    for (int l = 0; l < LINKS; l++) begin
      if (rx_ready[l] !== 1'b1) begin
        $error("link %s: rx ready low after enable", link_name[l]);
        errors++;
      end
      if (rx_credits[l][0] != 8 || rx_credits[l][1] != 8 || rx_credits[l][2] != 1) begin
        $error("link %s: granted %0d/%0d/%0d credits", link_name[l], rx_credits[l][0], rx_credits[l][1], rx_credits[l][2]);
        errors++;
      end
    end

    // Send one packet on every pair of links, one at a time
    $display("smoke: one unicast packet on each of the 30 pairs");
    pairs = 0;
    for (int input_link = 0; input_link < LINKS; input_link++) begin
      for (int output_link = 0; output_link < LINKS; output_link++) begin
        logic [63:0] beat [4];
        longint start_time;
        longint latency;
        logic [255:0] packet;
        logic [1:0] packet_vc;
        longint packet_time;

        if (output_link == input_link) begin
          continue;
        end
        beat[0] = {$urandom(), $urandom()};
        beat[0][1:0] = TYPE_UNICAST;
        beat[0][10:2] = destination(output_link);
        for (int k = 1; k < 4; k++) begin
          beat[k] = {$urandom(), $urandom()};
        end

        send_packet(input_link, 2'd0, beat, start_time);
        repeat (LATENCY + 8) @(negedge clk);

        if (received[output_link].size() != 1) begin
          $error("%s to %s: %0d packets out", link_name[input_link], link_name[output_link], received[output_link].size());
          errors++;
        end else begin
          // Read and delete rather than pop, which an array of queues does not
          // return correctly in every simulator
          packet = received[output_link][0];
          packet_vc = received_vc[output_link][0];
          packet_time = received_time[output_link][0];
          received[output_link].delete(0);
          received_vc[output_link].delete(0);
          received_time[output_link].delete(0);
          latency = (packet_time - start_time) / PERIOD;
          $display("smoke: %s to %s in %0d cycles", link_name[input_link], link_name[output_link], latency);
          if (latency != LATENCY) begin
            $error("%s to %s: latency %0d cycles", link_name[input_link], link_name[output_link], latency);
            errors++;
          end
          if (packet_vc != 2'd0) begin
            $error("%s to %s: left on VC%0d", link_name[input_link], link_name[output_link], packet_vc);
            errors++;
          end
          for (int k = 0; k < 4; k++) begin
            if (packet[64*k +: 64] != beat[k]) begin
              $error("%s to %s: beat %0d is %016h, sent %016h", link_name[input_link], link_name[output_link], k, packet[64*k +: 64], beat[k]);
              errors++;
            end
          end
        end
        for (int l = 0; l < LINKS; l++) begin
          if (l != output_link && received[l].size() != 0) begin
            $error("%s to %s: a packet left by %s", link_name[input_link], link_name[output_link], link_name[l]);
            errors++;
            received[l].delete();
            received_vc[l].delete();
            received_time[l].delete();
          end
        end
        pairs++;
      end
    end
    $display("smoke: %0d pairs sent", pairs);

    // A multicast packet to every output reaches the five others with one read
    $display("smoke: multicast from each link to the other five");
    axi_write(REG_MCAST + 12'd4 * 12'd9, 32'h3F);
    for (int input_link = 0; input_link < LINKS; input_link++) begin
      logic [63:0] beat [4];
      longint start_time;
      beat[0] = {$urandom(), $urandom()};
      beat[0][1:0] = TYPE_MULTICAST;
      beat[0][14:11] = 4'd9;
      for (int k = 1; k < 4; k++) begin
        beat[k] = {$urandom(), $urandom()};
      end
      send_packet(input_link, 2'd0, beat, start_time);
      repeat (LATENCY + 8) @(negedge clk);
      for (int l = 0; l < LINKS; l++) begin
        int expected_count;
        expected_count = (l == input_link) ? 0 : 1;
        if (received[l].size() != expected_count) begin
          $error("multicast from %s: %0d packets out by %s", link_name[input_link], received[l].size(), link_name[l]);
          errors++;
        end else if (expected_count == 1) begin
          longint latency;
          latency = (received_time[l][0] - start_time) / PERIOD;
          if (latency != LATENCY || received[l][0] != {beat[3], beat[2], beat[1], beat[0]}) begin
            $error("multicast from %s to %s: latency %0d, or the beats differ", link_name[input_link], link_name[l], latency);
            errors++;
          end
        end
        received[l].delete();
        received_vc[l].delete();
        received_time[l].delete();
      end
    end

    // Two contributions to each of two counters: tree 3 forwards an
    // accumulate sum on X+, tree 5 a unicast sum that leaves by Y-
    $display("smoke: accumulate two pairs of contributions");
    axi_write(REG_TREE + 12'd4 * 12'd3, tree_entry(6'd2, 3'(LINK_XP), 1'b0, 9'd0));
    axi_write(REG_TREE + 12'd4 * 12'd5, tree_entry(6'd2, 3'd0, 1'b1, {NODE_Z, NODE_Y - 3'd1, NODE_X}));
    begin
      int          sender [4];
      logic [3:0]  tree_of [4];
      logic [1:0]  partition_of [4];
      logic [1:0]  lane_of [4];
      logic [6:0]  counter_of [4];
      logic [31:0] force_x [4];
      logic [31:0] force_y [4];
      logic [31:0] force_z [4];
      longint      start_time;
      sender = '{LINK_XM, LINK_ZP, LINK_YP, LINK_ZM};
      tree_of = '{4'd3, 4'd3, 4'd5, 4'd5};
      partition_of = '{2'd2, 2'd2, 2'd0, 2'd0};
      lane_of = '{2'd1, 2'd1, 2'd0, 2'd0};
      counter_of = '{7'd17, 7'd17, 7'd5, 7'd5};
      for (int c = 0; c < 4; c++) begin
        logic [63:0] beat [4];
        force_x[c] = $urandom();
        force_y[c] = $urandom();
        force_z[c] = $urandom();
        beat[0] = '0;
        beat[0][1:0] = TYPE_ACCUMULATE;
        beat[0][14:11] = tree_of[c];
        beat[0][16:15] = partition_of[c];
        beat[0][18:17] = lane_of[c];
        beat[0][25:19] = counter_of[c];
        beat[1] = {force_y[c], force_x[c]};
        beat[2] = {32'd0, force_z[c]};
        beat[3] = '0;
        send_packet(sender[c], 2'd2, beat, start_time);
      end
      repeat (40) @(negedge clk);
      for (int t = 0; t < 2; t++) begin
        int          output_link;
        logic [1:0]  vc_expected;
        logic [63:0] header;
        logic [255:0] packet;
        output_link = (t == 0) ? LINK_XP : LINK_YM;
        vc_expected = (t == 0) ? 2'd2 : 2'd0;
        if (received[output_link].size() != 1) begin
          $error("sum of tree %0d: %0d packets out by %s", tree_of[2*t], received[output_link].size(), link_name[output_link]);
          errors++;
        end else begin
          packet = received[output_link][0];
          header = packet[63:0];
          if (received_vc[output_link][0] != vc_expected) begin
            $error("sum of tree %0d left on VC%0d", tree_of[2*t], received_vc[output_link][0]);
            errors++;
          end
          if (t == 0 && (header[1:0] != TYPE_ACCUMULATE || header[14:11] != 4'd3 || header[16:15] != 2'd2
                         || header[18:17] != 2'd1 || header[25:19] != 7'd17)) begin
            $error("accumulate sum header %016h", header);
            errors++;
          end
          if (t == 1 && (header[1:0] != TYPE_UNICAST || header[10:2] != {NODE_Z, NODE_Y - 3'd1, NODE_X})) begin
            $error("unicast sum header %016h", header);
            errors++;
          end
          if (packet[127:64] != {force_y[2*t] + force_y[2*t+1], force_x[2*t] + force_x[2*t+1]}
              || packet[159:128] != force_z[2*t] + force_z[2*t+1] || packet[165:160] != 6'd2) begin
            $error("sum of tree %0d carries %016h %016h", tree_of[2*t], packet[127:64], packet[191:128]);
            errors++;
          end
          $display("smoke: sum of tree %0d left by %s on VC%0d", tree_of[2*t], link_name[output_link], received_vc[output_link][0]);
        end
        received[output_link].delete();
        received_vc[output_link].delete();
        received_time[output_link].delete();
      end
    end

    // Every credit must be back
    repeat (20) @(negedge clk);
    for (int l = 0; l < LINKS; l++) begin
      if (rx_credits[l][0] != 8 || rx_credits[l][2] != 1) begin
        $error("link %s: %0d VC0 and %0d VC2 credits at the far end after the run", link_name[l], rx_credits[l][0], rx_credits[l][2]);
        errors++;
      end
    end

    axi_read(REG_PACKETS_OUT, value);
    if (value != 32'(pairs + 5 * LINKS + 2)) begin
      $error("PACKETS_OUT reads %0d, expected %0d", value, pairs + 5 * LINKS + 2);
      errors++;
    end

    if (errors == 0) begin
      $display("smoke: PASS");
    end else begin
      $error("smoke: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 20000);
    $error("smoke: timeout");
    $finish;
  end

endmodule
