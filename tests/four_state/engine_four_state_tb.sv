// Engine four-state reset testbench

`timescale 1ps / 1ps

module engine_four_state_tb;

  localparam int LINKS = 6;
  localparam int CHAINS = 48;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 400;
  localparam int WAIT_LIMIT = 1000;
  localparam int REPORT_LIMIT = 20;
  localparam string LINK_NAMES [LINKS] = '{"xp", "xm", "yp", "ym", "zp", "zm"};

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h008;
  localparam logic [11:0] MCAST = 12'h040;
  localparam logic [11:0] PACKETS_IN = 12'h118;
  localparam logic [31:0] ID_VALUE = 32'h4A525452;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Links, by link number
  logic [LINKS-1:0]       rx_valid;
  logic [1:0]             rx_vc [LINKS];
  logic [63:0]            rx_data [LINKS];
  logic [2:0]             rx_credit [LINKS];
  logic [LINKS-1:0]       rx_ready;
  logic [LINKS-1:0]       tx_valid;
  logic [1:0]             tx_vc [LINKS];
  logic [63:0]            tx_data [LINKS];
  logic [2:0]             tx_credit [LINKS];
  logic [LINKS-1:0]       tx_ready;

  // AXI4-Lite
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

  logic [CHAINS-1:0] scan_out;

  torus_engine dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .xp_rx_valid  (rx_valid[0]),
    .xp_rx_vc     (rx_vc[0]),
    .xp_rx_data   (rx_data[0]),
    .xp_rx_credit (rx_credit[0]),
    .xp_rx_ready  (rx_ready[0]),
    .xp_tx_valid  (tx_valid[0]),
    .xp_tx_vc     (tx_vc[0]),
    .xp_tx_data   (tx_data[0]),
    .xp_tx_credit (tx_credit[0]),
    .xp_tx_ready  (tx_ready[0]),
    .xm_rx_valid  (rx_valid[1]),
    .xm_rx_vc     (rx_vc[1]),
    .xm_rx_data   (rx_data[1]),
    .xm_rx_credit (rx_credit[1]),
    .xm_rx_ready  (rx_ready[1]),
    .xm_tx_valid  (tx_valid[1]),
    .xm_tx_vc     (tx_vc[1]),
    .xm_tx_data   (tx_data[1]),
    .xm_tx_credit (tx_credit[1]),
    .xm_tx_ready  (tx_ready[1]),
    .yp_rx_valid  (rx_valid[2]),
    .yp_rx_vc     (rx_vc[2]),
    .yp_rx_data   (rx_data[2]),
    .yp_rx_credit (rx_credit[2]),
    .yp_rx_ready  (rx_ready[2]),
    .yp_tx_valid  (tx_valid[2]),
    .yp_tx_vc     (tx_vc[2]),
    .yp_tx_data   (tx_data[2]),
    .yp_tx_credit (tx_credit[2]),
    .yp_tx_ready  (tx_ready[2]),
    .ym_rx_valid  (rx_valid[3]),
    .ym_rx_vc     (rx_vc[3]),
    .ym_rx_data   (rx_data[3]),
    .ym_rx_credit (rx_credit[3]),
    .ym_rx_ready  (rx_ready[3]),
    .ym_tx_valid  (tx_valid[3]),
    .ym_tx_vc     (tx_vc[3]),
    .ym_tx_data   (tx_data[3]),
    .ym_tx_credit (tx_credit[3]),
    .ym_tx_ready  (tx_ready[3]),
    .zp_rx_valid  (rx_valid[4]),
    .zp_rx_vc     (rx_vc[4]),
    .zp_rx_data   (rx_data[4]),
    .zp_rx_credit (rx_credit[4]),
    .zp_rx_ready  (rx_ready[4]),
    .zp_tx_valid  (tx_valid[4]),
    .zp_tx_vc     (tx_vc[4]),
    .zp_tx_data   (tx_data[4]),
    .zp_tx_credit (tx_credit[4]),
    .zp_tx_ready  (tx_ready[4]),
    .zm_rx_valid  (rx_valid[5]),
    .zm_rx_vc     (rx_vc[5]),
    .zm_rx_data   (rx_data[5]),
    .zm_rx_credit (rx_credit[5]),
    .zm_rx_ready  (rx_ready[5]),
    .zm_tx_valid  (tx_valid[5]),
    .zm_tx_vc     (tx_vc[5]),
    .zm_tx_data   (tx_data[5]),
    .zm_tx_credit (tx_credit[5]),
    .zm_tx_ready  (tx_ready[5]),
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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Make both clocks, 941 ps and twice that, rising together
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #471;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #470;
      clk = 1'b0;
    end
  end

  // Hold the AXI reset synchronizer released, when defined, to show that the
  // check sees a domain that never leaves X
`ifdef HOLD_AXI_RESET
  initial begin
    $display("four-state: holding u_axi_reset's stages high, so the AXI registers never see reset");
    force dut.u_axi_reset.stages = 2'b11;
  end
`endif

  // Count rising edges of clk
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check outputs in the middle of every clk cycle
  int check_from = -1;
  int errors = 0;
  int other_failures = 0;
  int last_unknown = -1;
  int checked_cycles = 0;

  task automatic note_unknown(input string name, input logic unknown, input logic judged);
    if (unknown) begin
      last_unknown = cycle;
      if (judged) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("four-state: FAIL at cycle %0d, %s is unknown", cycle, name);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    logic judged;
    judged = check_from >= 0 && cycle >= check_from;
    if (judged) begin
      checked_cycles++;
    end

    // Control outputs in every cycle. scan_out is left out: in a netlist it
    // shows the last flop of each chain, which may hold data.
    for (int link = 0; link < LINKS; link++) begin
      note_unknown({LINK_NAMES[link], "_rx_credit"}, $isunknown(rx_credit[link]), judged);
      note_unknown({LINK_NAMES[link], "_rx_ready"}, $isunknown(rx_ready[link]), judged);
      note_unknown({LINK_NAMES[link], "_tx_valid"}, $isunknown(tx_valid[link]), judged);
    end
    note_unknown("axi_awready", $isunknown(axi_awready), judged);
    note_unknown("axi_wready", $isunknown(axi_wready), judged);
    note_unknown("axi_bvalid", $isunknown(axi_bvalid), judged);
    note_unknown("axi_arready", $isunknown(axi_arready), judged);
    note_unknown("axi_rvalid", $isunknown(axi_rvalid), judged);

    // Data outputs only while their valid is high
    for (int link = 0; link < LINKS; link++) begin
      if (tx_valid[link] === 1'b1) begin
        note_unknown({LINK_NAMES[link], "_tx_vc"}, $isunknown(tx_vc[link]), judged);
        note_unknown({LINK_NAMES[link], "_tx_data"}, $isunknown(tx_data[link]), judged);
      end
    end
    if (axi_bvalid === 1'b1) begin
      note_unknown("axi_bresp", $isunknown(axi_bresp), judged);
    end
    if (axi_rvalid === 1'b1) begin
      note_unknown("axi_rdata", $isunknown(axi_rdata), judged);
      note_unknown("axi_rresp", $isunknown(axi_rresp), judged);
    end
  end

  // Count credit pulses and beats that the engine sends
  int granted [LINKS][3];
  int used [LINKS][3];
  int beats_out [LINKS];
  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      for (int vc = 0; vc < 3; vc++) begin
        if (rx_credit[link][vc] === 1'b1) begin
          granted[link][vc]++;
        end
      end
      if (tx_valid[link] === 1'b1) begin
        beats_out[link]++;
      end
    end
  end

  // AXI4-Lite write, address and data together
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_done |= axi_awvalid && axi_awready === 1'b1;
      data_done |= axi_wvalid && axi_wready === 1'b1;
      @(negedge clk);
      if (address_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
      if (++waited > WAIT_LIMIT) begin
        $error("four-state: FAIL, write of 0x%03h not accepted", address);
        $finish;
      end
    end
    do begin
      @(posedge axi_clk);
      if (++waited > WAIT_LIMIT) begin
        $error("four-state: FAIL, no response to the write of 0x%03h", address);
        $finish;
      end
    end while (axi_bvalid !== 1'b1);
    if (axi_bresp !== 2'b00) begin
      other_failures++;
      $error("four-state: FAIL, write of 0x%03h answered %b", address, axi_bresp);
    end
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  // AXI4-Lite read
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++waited > WAIT_LIMIT) begin
        $error("four-state: FAIL, read of 0x%03h not accepted", address);
        $finish;
      end
    end while (axi_arready !== 1'b1);
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    while (axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (++waited > WAIT_LIMIT) begin
        $error("four-state: FAIL, no data for the read of 0x%03h", address);
        $finish;
      end
    end
    data = axi_rdata;
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  // Send one four-beat packet once the engine has granted a credit for it
  task automatic send_packet(input int link, input logic [1:0] vc, input logic [63:0] header);
    int waited;
    waited = 0;
    while (granted[link][vc] <= used[link][vc]) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        $error("four-state: FAIL, no credit on link %s VC%0d", LINK_NAMES[link], vc);
        $finish;
      end
    end
    used[link][vc]++;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      rx_valid[link] = 1'b1;
      rx_vc[link] = vc;
      rx_data[link] = beat == 0 ? header : {32'(link), 32'(beat)};
    end
    @(negedge clk);
    rx_valid[link] = 1'b0;
    rx_vc[link] = 'x;
    rx_data[link] = 'x;
  endtask

  // Unicast header to the neighbour behind one output of node (0, 0, 0)
  function automatic logic [63:0] unicast_to(input int output_link);
    logic [2:0] coordinate;
    coordinate = output_link % 2 == 0 ? 3'd1 : 3'd7;
    unicast_to = '0;
    case (output_link / 2)
      0: unicast_to[4:2] = coordinate;
      1: unicast_to[7:5] = coordinate;
      default: unicast_to[10:8] = coordinate;
    endcase
  endfunction

  logic [31:0] read_value;
  int packets_sent;
  int packets_expected;
  int packets_out;
  int waited;

  initial begin
    // Both resets asserted from the start, every input that carries data left X
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      rx_valid[link] = 1'b0;
      rx_vc[link] = 'x;
      rx_data[link] = 'x;
      tx_credit[link] = '0;
      tx_ready[link] = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b0;

    // Hold the resets for their minimum length, then release both
    $display("four-state: both resets low for %0d clk cycles from X", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    check_from = cycle;
    $display("four-state: resets released after cycle %0d, outputs checked in every cycle from here on", cycle);

    // Links quiet
    repeat (QUIET_CYCLES) @(posedge clk);
    $display("four-state: %0d quiet cycles done, %0d unknown outputs", QUIET_CYCLES, errors);

    // Read the ID, open every link and enable the engine
    axi_read(ID, read_value);
    if (read_value !== ID_VALUE) begin
      other_failures++;
      $error("four-state: FAIL, ID reads 0x%08h", read_value);
    end
    axi_write(MCAST + 4, 32'h3f);
    for (int link = 0; link < LINKS; link++) begin
      tx_ready[link] = 1'b1;
    end
    axi_write(CONTROL, 32'h1);
    waited = 0;
    while (rx_ready !== '1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        $error("four-state: FAIL, links not ready: %b", rx_ready);
        $finish;
      end
    end
    $display("four-state: every link ready at cycle %0d", cycle);

    // Grant the engine 8 packets on VC0 and VC1 of every egress
    repeat (8) begin
      @(negedge clk);
      for (int link = 0; link < LINKS; link++) begin
        tx_credit[link] = 3'b011;
      end
      @(negedge clk);
      for (int link = 0; link < LINKS; link++) begin
        tx_credit[link] = 3'b000;
      end
    end

    // Two unicasts from every link and one multicast to five links
    packets_sent = 0;
    packets_expected = 0;
    for (int link = 0; link < LINKS; link++) begin
      send_packet(link, 2'd0, unicast_to((link + 2) % LINKS));
      send_packet(link, 2'd0, unicast_to((link + 3) % LINKS));
      packets_sent += 2;
      packets_expected += 2;
    end
    send_packet(0, 2'd0, 64'h801);
    packets_sent++;
    packets_expected += LINKS - 1;

    // Wait for every packet to leave
    waited = 0;
    do begin
      @(negedge clk);
      packets_out = 0;
      for (int link = 0; link < LINKS; link++) begin
        packets_out += beats_out[link] / 4;
      end
    end while (packets_out < packets_expected && ++waited < WAIT_LIMIT);
    repeat (100) @(posedge clk);
    axi_read(PACKETS_IN, read_value);
    $display("four-state: %0d packets in, %0d out of %0d expected, PACKETS_IN reads %0d",
             packets_sent, packets_out, packets_expected, read_value);
    if (packets_out != packets_expected || read_value !== packets_sent) begin
      other_failures++;
      $error("four-state: FAIL, the traffic did not pass");
    end

    // Report
    if (errors == 0 && other_failures == 0) begin
      $display("four-state: PASS, no control output unknown in %0d cycles from cycle %0d, all known from cycle %0d",
               checked_cycles, check_from, last_unknown + 1);
    end else begin
      $error("four-state: FAIL, %0d unknown outputs in %0d cycles from cycle %0d, %0d other failures", errors,
             checked_cycles, check_from, other_failures);
    end
    $finish;
  end

endmodule
