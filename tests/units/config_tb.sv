// Configuration and AXI4-Lite unit testbench

`timescale 1ns / 1ps

module config_tb;
  import engine_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int TIMEOUT = 64;

  // Clocks: axi_clk rises with every other rising edge of clk
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #0.5;
    clk = 1'b1;
    axi_clk = 1'b1;
    #0.5;
    clk = 1'b0;
    #0.5;
    clk = 1'b1;
    #0.5;
    clk = 1'b0;
    axi_clk = 1'b0;
  end

  // Resets through the synchronizers, as at the top: the AXI side takes the
  // core reset from the synchronizer, and the core two clk cycles later at
  // the start and one at the end
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic core_reset_sync;
  logic core_release_stage;
  logic core_release;
  logic core_reset;
  logic axi_reset;

  sync_reset u_core_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_sync)
  );

  always @(posedge clk) begin
    core_release_stage <= ~core_reset_sync;
    core_release <= ~core_reset_sync | core_release_stage;
  end

  assign core_reset = ~core_release;

  logic axi_reset_registered;

  sync_reset u_axi_sync (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .scan_mode    (scan_mode),
    .reset        (axi_reset),
    .reset_registered (axi_reset_registered)
  );

  // AXI4-Lite
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // Bridge
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  // Configuration and events
  logic                   link_enable;
  logic [8:0]             node;
  logic [3:0]             credit_vc0;
  logic [3:0]             credit_vc1;
  logic [16*6-1:0]        mcast;
  logic [16*27-1:0]       tree;
  logic [LINKS-1:0]       arrival_valid = '0;
  logic [LINKS-1:0]       drop_valid = '0;
  logic [LINKS*5-1:0]     drop_reason = '0;
  logic [LINKS-1:0]       packet_out = '0;
  logic [PARTITIONS-1:0]  overrun = '0;
  logic [LINKS-1:0]       rx_ready = '0;
  logic [LINKS-1:0]       tx_ready = '0;

  axi_lite_slave u_slave (
    .axi_clk            (axi_clk),
    .axi_reset          (axi_reset),
.axi_reset_registered (axi_reset_registered),
    .core_reset         (core_reset_sync),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  config_regs u_regs (
    .clk                (clk),
    .core_reset         (core_reset),
    .axi_reset          (axi_reset),
    .scan_mode          (scan_mode),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .link_enable        (link_enable),
    .node               (node),
    .credit_vc0         (credit_vc0),
    .credit_vc1         (credit_vc1),
    .mcast              (mcast),
    .tree               (tree),
    .arrival_valid      (arrival_valid),
    .drop_valid         (drop_valid),
    .drop_reason        (drop_reason),
    .packet_out         (packet_out),
    .overrun            (overrun),
    .rx_ready           (rx_ready),
    .tx_ready           (tx_ready)
  );

  int errors = 0;
  int transfers = 0;
  int clk_count = 0;

  always @(posedge clk) begin
    clk_count = clk_count + 1;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $error("clk %0d: %s", clk_count, text);
  endtask

  // Register model: stored fields of every writable register, in register layout
  localparam logic [31:0] MASK_CONTROL = 32'h0000_0001;
  localparam logic [31:0] MASK_NODE = 32'h0000_0777;
  localparam logic [31:0] MASK_CREDIT = 32'h0000_00FF;
  localparam logic [31:0] MASK_MCAST = 32'h0000_003F;
  localparam logic [31:0] MASK_TREE = 32'h0777_173F;

  logic [31:0] model_control;
  logic [31:0] model_node;
  logic [31:0] model_credit;
  logic [31:0] model_mcast [16];
  logic [31:0] model_tree [16];
  longint      model_counter [8];

  function automatic void model_reset();
    model_control = 32'd0;
    model_node = 32'd0;
    model_credit = 32'h88;
    for (int g = 0; g < 16; g++) begin
      model_mcast[g] = 32'd0;
      model_tree[g] = 32'd0;
    end
    for (int c = 0; c < 8; c++) begin
      model_counter[c] = 0;
    end
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return (word <= 12'h014) || (word >= 12'h040 && word <= 12'h0BC) || (word >= 12'h100 && word <= 12'h11C);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == REG_ID) begin
      return ENGINE_ID;
    end else if (word == REG_PARAMS) begin
      return 32'h0006_0400 | 32'(LANES);
    end else if (word == REG_CONTROL) begin
      return model_control;
    end else if (word == REG_NODE) begin
      return model_node;
    end else if (word == REG_CREDIT) begin
      return model_credit;
    end else if (word == REG_STATUS) begin
      return {18'd0, tx_ready, 2'd0, rx_ready};
    end else if (word >= REG_MCAST && word < REG_MCAST + 12'h040) begin
      return model_mcast[(word - REG_MCAST) >> 2];
    end else if (word >= REG_TREE && word < REG_TREE + 12'h040) begin
      return model_tree[(word - REG_TREE) >> 2];
    end else if (word >= REG_DROP_SELF && word <= REG_PACKETS_OUT) begin
      return (model_counter[(word - REG_DROP_SELF) >> 2] > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : model_counter[(word - REG_DROP_SELF) >> 2][31:0];
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] mask);
    logic [31:0] bytes;
    for (int b = 0; b < 4; b++) begin
      bytes[8*b +: 8] = {8{strobe[b]}};
    end
    return (old & ~(bytes & mask)) | (data & bytes & mask);
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == REG_CONTROL) begin
      model_control = merge(model_control, data, strobe, MASK_CONTROL);
    end else if (word == REG_NODE) begin
      model_node = merge(model_node, data, strobe, MASK_NODE);
    end else if (word == REG_CREDIT) begin
      model_credit = merge(model_credit, data, strobe, MASK_CREDIT);
    end else if (word >= REG_MCAST && word < REG_MCAST + 12'h040) begin
      model_mcast[(word - REG_MCAST) >> 2] = merge(model_mcast[(word - REG_MCAST) >> 2], data, strobe, MASK_MCAST);
    end else if (word >= REG_TREE && word < REG_TREE + 12'h040) begin
      model_tree[(word - REG_TREE) >> 2] = merge(model_tree[(word - REG_TREE) >> 2], data, strobe, MASK_TREE);
    end else if (word >= REG_DROP_SELF && word <= REG_PACKETS_OUT) begin
      model_counter[(word - REG_DROP_SELF) >> 2] = 0;
    end
  endfunction

  function automatic logic [3:0] mapped_grant(input logic [3:0] raw);
    return (raw == 4'd0 || raw > 4'd8) ? 4'd8 : raw;
  endfunction

  task automatic check_outputs(input string when);
    if (link_enable != model_control[0]) begin
      fail($sformatf("%s: link_enable %0b, expected %0b", when, link_enable, model_control[0]));
    end
    if (node != {model_node[10:8], model_node[6:4], model_node[2:0]}) begin
      fail($sformatf("%s: node %03o, expected from NODE %08h", when, node, model_node));
    end
    if (credit_vc0 != mapped_grant(model_credit[3:0]) || credit_vc1 != mapped_grant(model_credit[7:4])) begin
      fail($sformatf("%s: grants %0d and %0d from CREDIT %02h", when, credit_vc0, credit_vc1, model_credit[7:0]));
    end
    for (int g = 0; g < 16; g++) begin
      if (mcast[6*g +: 6] != model_mcast[g][5:0]) begin
        fail($sformatf("%s: mcast[%0d] %06b, expected %06b", when, g, mcast[6*g +: 6], model_mcast[g][5:0]));
      end
      if (tree[27*g +: 27] != model_tree[g][26:0]) begin
        fail($sformatf("%s: tree[%0d] %07h, expected %07h", when, g, tree[27*g +: 27], model_tree[g][26:0]));
      end
    end
  endtask

  // AXI master: drives on the falling edge and sees handshakes on the rising edge
  int handshake_count;

  task automatic write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, output bit accepted);
    int  t;
    bit  aw_done;
    bit  w_done;
    t = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    accepted = 1'b0;
    while (!(aw_done && w_done) && t < TIMEOUT) begin
      @(negedge axi_clk);
      axi_awvalid = !aw_done && t >= aw_delay;
      axi_awaddr = address;
      axi_wvalid = !w_done && t >= w_delay;
      axi_wdata = data;
      axi_wstrb = strobe;
      handshake_count = clk_count + 1;
      @(posedge axi_clk);
      if (axi_awvalid && axi_awready) begin
        aw_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1'b1;
      end
      t = t + 1;
    end
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    accepted = aw_done && w_done;
  endtask

  task automatic write_response(input int ready_delay, output logic [1:0] response, output bit answered);
    int t;
    t = 0;
    answered = 1'b0;
    response = 2'bxx;
    while (!answered && t < TIMEOUT) begin
      axi_bready = t >= ready_delay;
      @(posedge axi_clk);
      if (axi_bvalid && axi_bready) begin
        answered = 1'b1;
        response = axi_bresp;
      end
      @(negedge axi_clk);
      t = t + 1;
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected, input int aw_delay = 0, input int w_delay = 0, input int ready_delay = 0);
    bit         accepted;
    bit         answered;
    logic [1:0] response;
    write_start(address, data, strobe, aw_delay, w_delay, accepted);
    if (!accepted) begin
      fail($sformatf("write to %03h not accepted", address));
      return;
    end
    write_response(ready_delay, response, answered);
    if (!answered) begin
      fail($sformatf("write to %03h never answered", address));
    end else if (response != expected) begin
      fail($sformatf("write to %03h answered %0d, expected %0d", address, response, expected));
    end
    if (expected == OKAY) begin
      model_write(address, data, strobe);
    end
    transfers = transfers + 1;
  endtask

  task automatic read_start(input logic [11:0] address, output bit accepted);
    int t;
    t = 0;
    accepted = 1'b0;
    while (!accepted && t < TIMEOUT) begin
      @(negedge axi_clk);
      axi_arvalid = 1'b1;
      axi_araddr = address;
      @(posedge axi_clk);
      if (axi_arready) begin
        accepted = 1'b1;
      end
      t = t + 1;
    end
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
  endtask

  task automatic read_response(input int ready_delay, output logic [31:0] data, output logic [1:0] response, output bit answered);
    int t;
    t = 0;
    answered = 1'b0;
    data = 'x;
    response = 2'bxx;
    while (!answered && t < TIMEOUT) begin
      axi_rready = t >= ready_delay;
      @(posedge axi_clk);
      if (axi_rvalid && axi_rready) begin
        answered = 1'b1;
        data = axi_rdata;
        response = axi_rresp;
      end
      @(negedge axi_clk);
      t = t + 1;
    end
    axi_rready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, input int ready_delay = 0);
    bit accepted;
    bit answered;
    read_start(address, accepted);
    if (!accepted) begin
      fail($sformatf("read of %03h not accepted", address));
      return;
    end
    read_response(ready_delay, data, response, answered);
    if (!answered) begin
      fail($sformatf("read of %03h never answered", address));
    end
    transfers = transfers + 1;
  endtask

  task automatic check_read(input logic [11:0] address, input int ready_delay = 0);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response, ready_delay);
    if (mapped(address)) begin
      if (response != OKAY || data !== model_read(address)) begin
        fail($sformatf("read of %03h gave %08h response %0d, expected %08h", address, data, response, model_read(address)));
      end
    end else if (response != SLVERR || data !== 32'd0) begin
      fail($sformatf("read of unmapped %03h gave %08h response %0d", address, data, response));
    end
  endtask

  task automatic check_all_registers();
    for (int a = 0; a < 12'h120; a = a + 4) begin
      if (mapped(12'(a))) begin
        check_read(12'(a));
      end
    end
    check_outputs("register sweep");
  endtask

  // Core reset in the last two clk cycles, sampled halfway through each
  logic [1:0] core_reset_history = 2'b11;

  always @(negedge clk) begin
    core_reset_history = {core_reset_history[0], core_reset};
  end

  // Monitor: no ready in an axi_clk cycle that the core spends partly in reset, and handshakes counted
  int         aw_handshakes = 0;
  int         b_handshakes = 0;
  logic [1:0] last_bresp;
  bit         aw_taken = 1'b0;
  bit         reset_seen = 1'b0;
  bit         aw_after_reset = 1'b0;

  always @(posedge axi_clk) begin
    if ((|core_reset_history) && (axi_awready || axi_wready || axi_arready)) begin
      fail("AXI ready while the core is in reset");
    end
    if (axi_reset && (axi_bvalid || axi_rvalid)) begin
      fail("AXI response during the AXI reset");
    end
    if (axi_awvalid && axi_awready) begin
      aw_handshakes = aw_handshakes + 1;
      aw_taken = 1'b1;
      aw_after_reset = reset_seen && !core_reset;
    end
    if (axi_bvalid && axi_bready) begin
      b_handshakes = b_handshakes + 1;
      last_bresp = axi_bresp;
    end
    if (core_reset) begin
      reset_seen = 1'b1;
    end
  end

  // Monitor: the core side takes only requests that the AXI side issued, and
  // none that a reset left behind
  int outstanding = 0;

  always @(posedge axi_clk) begin
    if (axi_reset) begin
      outstanding = 0;
    end else if (u_slave.issue_write || u_slave.issue_read) begin
      outstanding = outstanding + 1;
    end
  end

  always @(posedge clk) begin
    if (core_reset || axi_reset) begin
      outstanding = 0;
    end else if (u_regs.request_pending) begin
      if (outstanding == 0) begin
        fail("core side takes a request that was never issued");
      end
      outstanding = 0;
    end
  end

  // Step one clk cycle, dropping the write valids once they are taken
  task automatic clk_step();
    @(negedge clk);
    if (aw_taken) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
  endtask

  task automatic start_node_write(input logic [31:0] value);
    aw_handshakes = 0;
    b_handshakes = 0;
    aw_taken = 1'b0;
    reset_seen = 1'b0;
    aw_after_reset = 1'b0;
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = REG_NODE;
    axi_wdata = value;
    axi_wstrb = 4'hF;
  endtask

  // Events on clk, driven on the falling edge
  task automatic clk_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  int pulse_at = -1;

  always @(negedge clk) begin
    if (pulse_at >= 0) begin
      arrival_valid[0] = clk_count == pulse_at;
    end
  end

  task automatic random_events(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      arrival_valid = LINKS'($urandom());
      drop_valid = LINKS'($urandom());
      packet_out = LINKS'($urandom());
      overrun = PARTITIONS'($urandom());
      for (int l = 0; l < LINKS; l++) begin
        drop_reason[5*l +: 5] = 5'(1) << $urandom_range(4, 0);
        if ($urandom_range(4, 0) == 0) begin
          drop_reason[5*l +: 5] = 5'd0;
        end
        if (drop_valid[l]) begin
          for (int r = 0; r < 5; r++) begin
            if (drop_reason[5*l + r]) begin
              model_counter[r] = model_counter[r] + 1;
            end
          end
        end
        model_counter[6] = model_counter[6] + longint'(arrival_valid[l]);
        model_counter[7] = model_counter[7] + longint'(packet_out[l]);
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        model_counter[5] = model_counter[5] + longint'(overrun[p]);
      end
    end
    @(negedge clk);
    arrival_valid = '0;
    drop_valid = '0;
    packet_out = '0;
    overrun = '0;
    clk_idle(4);
  endtask

  // Load the counters near the top. A write only clears a counter, so the
  // simulator's force sets each register, and the release at once leaves the
  // value in the register until its next count.
  logic [31:0] preload [8];
  event        preload_now;
  int          saturated_edges [8];

  for (genvar c = 0; c < 8; c++) begin : g_preload
    always @(preload_now) begin
      force u_regs.counter[c] = preload[c];
      release u_regs.counter[c];
    end

    // Count the edges that take the saturating branch
    always @(posedge u_regs.counter_clk) begin
      if (!core_reset && !u_regs.g_counter[c].clear && u_regs.g_counter[c].sum[32]) begin
        saturated_edges[c]++;
      end
    end
  end

  // Resets
  task automatic both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    clk_idle(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    model_reset();
  endtask

  task automatic wait_ready();
    int t;
    t = 0;
    while (!(axi_awready && axi_wready && axi_arready) && t < TIMEOUT) begin
      @(negedge axi_clk);
      t = t + 1;
    end
  endtask

  // Random register contents over every writable register
  task automatic fill_registers();
    axi_write(REG_CONTROL, $urandom(), 4'hF, OKAY);
    axi_write(REG_NODE, $urandom(), 4'hF, OKAY);
    axi_write(REG_CREDIT, $urandom(), 4'hF, OKAY);
    for (int g = 0; g < 16; g++) begin
      axi_write(REG_MCAST + 12'(4 * g), $urandom(), 4'hF, OKAY);
      axi_write(REG_TREE + 12'(4 * g), $urandom(), 4'hF, OKAY);
    end
  endtask

  // Test sequence
  logic [31:0] data;
  logic [1:0]  response;
  bit          accepted;
  bit          answered;
  int          offset;
  int          ready_edge;
  int          release_edge;
  logic [31:0] old_value;
  logic [11:0] address;
  logic [31:0] value;
  int          cut_count;
  int          wait_cycles;
  logic [1:0]  phases_seen;
  bit          on_axi_edge;
  bit          first_read;
  logic [2:0]  ready_halves;

  initial begin
    model_reset();

    // Both resets from power-up
    clk_idle(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clk_idle(3);
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, link_enable, request_toggle, acknowledge_toggle})) begin
      fail("control output unknown after reset");
    end

    // Reset values of every register
    $display("config: reset values");
    check_all_registers();

    // Every writable register with random strobes
    $display("config: registers with write strobes");
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(4, 0))
        0: address = REG_CONTROL;
        1: address = REG_NODE;
        2: address = REG_CREDIT;
        3: address = REG_MCAST + 12'(4 * $urandom_range(15, 0));
        default: address = REG_TREE + 12'(4 * $urandom_range(15, 0));
      endcase
      axi_write(address | 12'($urandom_range(3, 0)), $urandom(), 4'($urandom()), OKAY,
                int'($urandom_range(3, 0)), int'($urandom_range(3, 0)), int'($urandom_range(2, 0)));
      check_read(address, int'($urandom_range(2, 0)));
      check_outputs("after write");
    end
    for (int g = 0; g < 16; g++) begin
      axi_write(REG_CREDIT, 32'(g * 17), 4'h1, OKAY);
      check_outputs("credit mapping");
    end
    check_all_registers();

    // Read-only registers and status
    $display("config: read-only registers and status");
    axi_write(REG_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    axi_write(REG_PARAMS, 32'hFFFF_FFFF, 4'hF, OKAY);
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    for (int i = 0; i < 8; i++) begin
      rx_ready = LINKS'($urandom());
      tx_ready = LINKS'($urandom());
      check_read(REG_STATUS);
    end
    check_all_registers();

    // Unmapped addresses answer SLVERR and change nothing
    $display("config: unmapped addresses");
    for (int a = 12'h018; a < 12'h040; a = a + 4) begin
      axi_write(12'(a), 32'hFFFF_FFFF, 4'hF, SLVERR);
      check_read(12'(a));
    end
    for (int a = 12'h0C0; a < 12'h100; a = a + 4) begin
      axi_write(12'(a), 32'hFFFF_FFFF, 4'hF, SLVERR);
      check_read(12'(a));
    end
    for (int i = 0; i < 40; i++) begin
      address = 12'($urandom_range(12'hFFF, 12'h120));
      axi_write(address, $urandom(), 4'hF, SLVERR);
      check_read(address);
    end
    check_all_registers();

    // Counters: counts, clearing writes and saturation
    $display("config: counters");
    random_events(200);
    check_all_registers();
    for (int c = 0; c < 8; c++) begin
      axi_write(REG_DROP_SELF + 12'(4 * c), 32'd0, 4'($urandom()), OKAY);
    end
    check_all_registers();
    random_events(50);
    check_all_registers();

    // A count in the cycle of the clearing write is kept
    for (int shift = -1; shift <= 1; shift++) begin
      // Handshake at edge H, request at H + 2, cleared at H + 3; the event register adds one edge
      @(negedge axi_clk);
      pulse_at = clk_count + 2 + shift;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_awaddr = REG_PACKETS_IN;
      axi_wdata = 32'd0;
      axi_wstrb = 4'hF;
      @(posedge axi_clk);
      if (!(axi_awready && axi_wready)) begin
        fail("idle slave not ready for a clearing write");
      end
      @(negedge axi_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      write_response(0, response, answered);
      clk_idle(6);
      pulse_at = -1;
      model_counter[6] = (shift >= 0) ? 1 : 0;
      check_read(REG_PACKETS_IN);
    end

    // Saturation of every counter, from counts loaded near the top
    $display("config: counters stop at all ones");
    @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      preload[c] = 32'hFFFF_FFFF - 32'(c + 2);
      model_counter[c] = 64'(preload[c]);
      saturated_edges[c] = 0;
    end
    -> preload_now;
    random_events(40);
    check_all_registers();
    random_events(10);
    check_all_registers();
    for (int c = 0; c < 8; c++) begin
      if (saturated_edges[c] == 0) begin
        fail($sformatf("counter %0d never carried out of bit 31", c));
      end
    end
    $display("config: edges that held a counter at all ones: %0d %0d %0d %0d %0d %0d %0d %0d",
             saturated_edges[0], saturated_edges[1], saturated_edges[2], saturated_edges[3],
             saturated_edges[4], saturated_edges[5], saturated_edges[6], saturated_edges[7]);
    for (int c = 0; c < 8; c++) begin
      axi_write(REG_DROP_SELF + 12'(4 * c), 32'd0, 4'h0, OKAY);
    end
    check_all_registers();

    // Write and read in the same cycle: the write goes first
    $display("config: write and read together");
    for (int i = 0; i < 8; i++) begin
      address = REG_MCAST + 12'(4 * i);
      value = $urandom();
      @(negedge axi_clk);
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_arvalid = 1'b1;
      axi_araddr = address;
      @(posedge axi_clk);
      if (!(axi_awready && axi_wready && axi_arready)) begin
        fail("idle slave not ready on every channel");
      end
      @(negedge axi_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      write_response(0, response, answered);
      model_write(address, value, 4'hF);
      read_response(0, data, response, answered);
      if (!answered || data != model_read(address)) begin
        fail($sformatf("read beside a write gave %08h, expected the new %08h", data, model_read(address)));
      end
    end

    // Core reset alone in each cycle of a write
    $display("config: core reset alone in each cycle of a write");
    cut_count = 0;
    for (offset = 0; offset < 16; offset++) begin
      fill_registers();
      axi_bready = 1'b1;
      start_node_write(32'h0000_0555);
      repeat (offset) begin
        clk_step();
      end
      rst_n = 1'b0;
      repeat (8) begin
        clk_step();
      end
      rst_n = 1'b1;
      wait_cycles = 0;
      while (b_handshakes == 0 && wait_cycles < TIMEOUT) begin
        clk_step();
        wait_cycles = wait_cycles + 1;
      end
      clk_idle(4);
      axi_bready = 1'b0;
      if (aw_handshakes != 1 || b_handshakes != 1) begin
        fail($sformatf("core reset after %0d cycles: %0d address and %0d response handshakes", offset, aw_handshakes, b_handshakes));
      end
      // A write cut by the reset answers SLVERR; only one taken after it takes effect
      model_reset();
      if (last_bresp == SLVERR) begin
        cut_count = cut_count + 1;
        if (aw_after_reset) begin
          fail($sformatf("core reset after %0d cycles: write taken after the reset answered SLVERR", offset));
        end
      end else if (aw_after_reset) begin
        model_write(REG_NODE, 32'h0000_0555, 4'hF);
      end
      wait_ready();
      check_all_registers();
    end
    if (cut_count == 0) begin
      fail("no write was cut by a core reset");
    end
    $display("config: %0d of 16 writes cut by the core reset", cut_count);

    // An access in the first axi_clk cycle after a core reset, for a reset
    // that ends with a rising edge of axi_clk and for one that ends between two
    $display("config: access in the first axi_clk cycle after a core reset");
    phases_seen = 2'b00;
    for (offset = 0; offset < 8; offset++) begin
      @(negedge axi_clk);
      rst_n = 1'b0;
      clk_idle(8 + offset % 2);
      rst_n = 1'b1;
      model_reset();
      release_edge = clk_count;

      // Find the clk edge that ends the core reset; axi_clk rises on the odd ones
      while (core_reset !== 1'b0) begin
        @(negedge clk);
      end
      ready_edge = clk_count;
      on_axi_edge = ready_edge % 2 == 1;
      phases_seen[on_axi_edge] = 1'b1;

      // Step into the first half of the first axi_clk cycle after it
      if (!on_axi_edge) begin
        @(negedge clk);
      end
      first_read = offset >= 4;
      if (first_read) begin
        axi_arvalid = 1'b1;
        axi_araddr = REG_ID;
      end else begin
        axi_awvalid = 1'b1;
        axi_awaddr = REG_CONTROL;
        axi_wvalid = 1'b1;
        axi_wdata = 32'd1;
        axi_wstrb = 4'h1;
      end
      ready_halves = {axi_awready, axi_wready, axi_arready};
      @(negedge clk);
      ready_halves = ready_halves & {axi_awready, axi_wready, axi_arready};
      @(posedge axi_clk);
      if (ready_halves != 3'b111 || (first_read ? !axi_arready : !(axi_awready && axi_wready))) begin
        fail($sformatf("core reset ended at clk edge %0d (%0s axi_clk): readies %03b in the first axi_clk cycle after it",
                       ready_edge - release_edge, on_axi_edge ? "with" : "between edges of", ready_halves));
      end
      @(negedge axi_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;

      // The access is answered and takes effect
      if (first_read) begin
        read_response(0, data, response, answered);
        if (!answered || response != OKAY || data != ENGINE_ID) begin
          fail($sformatf("first read after a core reset: answered %0b, response %0d, data %08h", answered, response, data));
        end
      end else begin
        write_response(0, response, answered);
        if (!answered || response != OKAY) begin
          fail($sformatf("first write after a core reset: answered %0b, response %0d", answered, response));
        end
        model_write(REG_CONTROL, 32'd1, 4'h1);
      end
      check_read(REG_CONTROL);
      check_outputs("first access after a core reset");
    end
    if (phases_seen != 2'b11) begin
      fail($sformatf("core reset ended in phases %02b of axi_clk, not both", phases_seen));
    end
    $display("config: first writes and reads taken with the core reset ending on and between axi_clk edges");

    // AXI reset alone in each cycle of a write: configuration and counters keep their values
    $display("config: AXI reset alone in each cycle of a write");
    fill_registers();
    random_events(20);
    for (offset = 0; offset < 16; offset++) begin
      old_value = model_node;
      axi_bready = 1'b0;
      start_node_write(~old_value);
      repeat (offset) begin
        clk_step();
      end
      // The master drops its valids with the reset
      axi_rst_n = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      clk_idle(8);
      axi_rst_n = 1'b1;
      clk_idle(2);
      if (b_handshakes != 0) begin
        fail("response to a write abandoned by the AXI reset");
      end
      // The write is done in full or not at all
      if (node == {~old_value[10:8], ~old_value[6:4], ~old_value[2:0]}) begin
        model_write(REG_NODE, ~old_value, 4'hF);
        if (aw_handshakes == 0) begin
          fail("write done though never accepted");
        end
      end else if (node != {old_value[10:8], old_value[6:4], old_value[2:0]}) begin
        fail("AXI reset left a partial write");
      end
      wait_ready();
      check_all_registers();
      axi_write(REG_NODE, 32'h0000_0246, 4'hF, OKAY);
      check_read(REG_NODE);
    end

    // The core side must not replay the last request after an AXI reset
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) begin
        check_read(REG_ID);
      end
      axi_write(REG_PACKETS_IN, 32'd0, 4'hF, OKAY);
      random_events(20);
      @(negedge axi_clk);
      axi_rst_n = 1'b0;
      clk_idle(8);
      axi_rst_n = 1'b1;
      wait_ready();
      check_all_registers();
    end

    // Both resets together, in either order
    $display("config: both resets");
    for (offset = 0; offset < 6; offset++) begin
      fill_registers();
      write_start(REG_TREE, 32'h0777_173F, 4'hF, 0, 0, accepted);
      clk_idle(offset);
      rst_n = 1'b0;
      clk_idle(offset % 3);
      axi_rst_n = 1'b0;
      clk_idle(8);
      if (offset % 2 == 0) begin
        axi_rst_n = 1'b1;
        clk_idle(offset);
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        clk_idle(offset);
        axi_rst_n = 1'b1;
      end
      model_reset();
      wait_ready();
      check_all_registers();
    end

    if (errors == 0) begin
      $display("config: PASS (%0d transfers)", transfers);
    end else begin
      $display("config: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
