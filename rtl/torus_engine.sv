// Torus packet engine

module torus_engine
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // Link xp
  input  logic        xp_rx_valid,
  input  logic [1:0]  xp_rx_vc,
  input  logic [63:0] xp_rx_data,
  output logic [2:0]  xp_rx_credit,
  output logic        xp_rx_ready,
  output logic        xp_tx_valid,
  output logic [1:0]  xp_tx_vc,
  output logic [63:0] xp_tx_data,
  input  logic [2:0]  xp_tx_credit,
  input  logic        xp_tx_ready,

  // Link xm
  input  logic        xm_rx_valid,
  input  logic [1:0]  xm_rx_vc,
  input  logic [63:0] xm_rx_data,
  output logic [2:0]  xm_rx_credit,
  output logic        xm_rx_ready,
  output logic        xm_tx_valid,
  output logic [1:0]  xm_tx_vc,
  output logic [63:0] xm_tx_data,
  input  logic [2:0]  xm_tx_credit,
  input  logic        xm_tx_ready,

  // Link yp
  input  logic        yp_rx_valid,
  input  logic [1:0]  yp_rx_vc,
  input  logic [63:0] yp_rx_data,
  output logic [2:0]  yp_rx_credit,
  output logic        yp_rx_ready,
  output logic        yp_tx_valid,
  output logic [1:0]  yp_tx_vc,
  output logic [63:0] yp_tx_data,
  input  logic [2:0]  yp_tx_credit,
  input  logic        yp_tx_ready,

  // Link ym
  input  logic        ym_rx_valid,
  input  logic [1:0]  ym_rx_vc,
  input  logic [63:0] ym_rx_data,
  output logic [2:0]  ym_rx_credit,
  output logic        ym_rx_ready,
  output logic        ym_tx_valid,
  output logic [1:0]  ym_tx_vc,
  output logic [63:0] ym_tx_data,
  input  logic [2:0]  ym_tx_credit,
  input  logic        ym_tx_ready,

  // Link zp
  input  logic        zp_rx_valid,
  input  logic [1:0]  zp_rx_vc,
  input  logic [63:0] zp_rx_data,
  output logic [2:0]  zp_rx_credit,
  output logic        zp_rx_ready,
  output logic        zp_tx_valid,
  output logic [1:0]  zp_tx_vc,
  output logic [63:0] zp_tx_data,
  input  logic [2:0]  zp_tx_credit,
  input  logic        zp_tx_ready,

  // Link zm
  input  logic        zm_rx_valid,
  input  logic [1:0]  zm_rx_vc,
  input  logic [63:0] zm_rx_data,
  output logic [2:0]  zm_rx_credit,
  output logic        zm_rx_ready,
  output logic        zm_tx_valid,
  output logic [1:0]  zm_tx_vc,
  output logic [63:0] zm_tx_data,
  input  logic [2:0]  zm_tx_credit,
  input  logic        zm_tx_ready,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_reset_sync;
  logic core_release_stage;
  logic core_release;
  logic core_reset;
  logic axi_reset;

  sync_reset u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_sync)
  );

  // Start the core's reset two cycles after the AXI side sees it and end it
  // one cycle after. The AXI side samples it only on axi_clk edges, so this
  // keeps its readies low in every axi_clk cycle that the core spends in
  // reset and lets it raise them in the first one after. The registers hold
  // the release, as the synchronizer's do, so that registers that come up
  // cleared hold the core in reset.
  always_ff @(posedge clk) begin
    core_release_stage <= ~core_reset_sync;
    core_release <= ~core_reset_sync | core_release_stage;
  end

  assign core_reset = ~core_release;

  logic axi_reset_registered;

  sync_reset u_axi_reset (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .scan_mode    (scan_mode),
    .reset        (axi_reset),
    .reset_registered (axi_reset_registered)
  );

  // Link pins by link number
  logic [LINKS-1:0]           pin_rx_valid;
  logic [1:0]                 pin_rx_vc [LINKS];
  logic [BEAT_BITS-1:0]       pin_rx_data [LINKS];
  logic [2:0]                 pin_rx_credit [LINKS];
  logic [LINKS-1:0]           pin_rx_ready;
  logic [LINKS-1:0]           pin_tx_valid;
  logic [1:0]                 pin_tx_vc [LINKS];
  logic [BEAT_BITS-1:0]       pin_tx_data [LINKS];
  logic [2:0]                 pin_tx_credit [LINKS];
  logic [LINKS-1:0]           pin_tx_ready;

  assign pin_rx_valid = {zm_rx_valid, zp_rx_valid, ym_rx_valid, yp_rx_valid, xm_rx_valid, xp_rx_valid};
  assign pin_tx_ready = {zm_tx_ready, zp_tx_ready, ym_tx_ready, yp_tx_ready, xm_tx_ready, xp_tx_ready};

  assign pin_rx_vc[LINK_XP] = xp_rx_vc;
  assign pin_rx_vc[LINK_XM] = xm_rx_vc;
  assign pin_rx_vc[LINK_YP] = yp_rx_vc;
  assign pin_rx_vc[LINK_YM] = ym_rx_vc;
  assign pin_rx_vc[LINK_ZP] = zp_rx_vc;
  assign pin_rx_vc[LINK_ZM] = zm_rx_vc;

  assign pin_rx_data[LINK_XP] = xp_rx_data;
  assign pin_rx_data[LINK_XM] = xm_rx_data;
  assign pin_rx_data[LINK_YP] = yp_rx_data;
  assign pin_rx_data[LINK_YM] = ym_rx_data;
  assign pin_rx_data[LINK_ZP] = zp_rx_data;
  assign pin_rx_data[LINK_ZM] = zm_rx_data;

  assign pin_tx_credit[LINK_XP] = xp_tx_credit;
  assign pin_tx_credit[LINK_XM] = xm_tx_credit;
  assign pin_tx_credit[LINK_YP] = yp_tx_credit;
  assign pin_tx_credit[LINK_YM] = ym_tx_credit;
  assign pin_tx_credit[LINK_ZP] = zp_tx_credit;
  assign pin_tx_credit[LINK_ZM] = zm_tx_credit;

  assign xp_rx_credit = pin_rx_credit[LINK_XP];
  assign xm_rx_credit = pin_rx_credit[LINK_XM];
  assign yp_rx_credit = pin_rx_credit[LINK_YP];
  assign ym_rx_credit = pin_rx_credit[LINK_YM];
  assign zp_rx_credit = pin_rx_credit[LINK_ZP];
  assign zm_rx_credit = pin_rx_credit[LINK_ZM];

  assign {zm_rx_ready, zp_rx_ready, ym_rx_ready, yp_rx_ready, xm_rx_ready, xp_rx_ready} = pin_rx_ready;
  assign {zm_tx_valid, zp_tx_valid, ym_tx_valid, yp_tx_valid, xm_tx_valid, xp_tx_valid} = pin_tx_valid;

  assign xp_tx_vc = pin_tx_vc[LINK_XP];
  assign xm_tx_vc = pin_tx_vc[LINK_XM];
  assign yp_tx_vc = pin_tx_vc[LINK_YP];
  assign ym_tx_vc = pin_tx_vc[LINK_YM];
  assign zp_tx_vc = pin_tx_vc[LINK_ZP];
  assign zm_tx_vc = pin_tx_vc[LINK_ZM];

  assign xp_tx_data = pin_tx_data[LINK_XP];
  assign xm_tx_data = pin_tx_data[LINK_XM];
  assign yp_tx_data = pin_tx_data[LINK_YP];
  assign ym_tx_data = pin_tx_data[LINK_YM];
  assign zp_tx_data = pin_tx_data[LINK_ZP];
  assign zm_tx_data = pin_tx_data[LINK_ZM];

  // Spine side of every link, after the outer-edge registers
  logic [LINKS-1:0]           rx_valid;
  logic [1:0]                 rx_vc [LINKS];
  logic [BEAT_BITS-1:0]       rx_data [LINKS];
  logic [LINKS*3-1:0]         rx_credit;
  logic [LINKS-1:0]           rx_ready;
  logic [LINKS-1:0]           tx_valid;
  logic [1:0]                 tx_vc [LINKS];
  logic [BEAT_BITS-1:0]       tx_data [LINKS];
  logic [2:0]                 tx_credit [LINKS];
  logic [LINKS-1:0]           tx_ready;

  // Configuration
  logic                       link_enable;
  logic [8:0]                 node;
  logic [3:0]                 credit_vc0;
  logic [3:0]                 credit_vc1;
  logic [16*6-1:0]            mcast;
  logic [TREES*TREE_BITS-1:0] tree;
  logic [LINKS-1:0]           link_open;

  // Open a link only while both ends are ready
  logic ready;

  ready_hold u_ready_hold (
    .clk         (clk),
    .core_reset  (core_reset),
    .link_enable (link_enable),
    .ready       (ready)
  );

  assign rx_ready = {LINKS{ready}};
  assign link_open = rx_ready & tx_ready;

  // Judge each beat by both readies as they stood at the pins in its cycle.
  // A beat reaches the ingress a cycle after the pins, as tx_ready does, but
  // the ready reached the pins a cycle after it left here.
  logic             ready_at_pins;
  logic             ready_at_beats;
  logic [LINKS-1:0] beat_open;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_at_pins <= 1'b0;
      ready_at_beats <= 1'b0;
    end else begin
      ready_at_pins <= ready;
      ready_at_beats <= ready_at_pins;
    end
  end

  assign beat_open = {LINKS{ready_at_beats}} & tx_ready;

  // Ingresses
  logic [LINKS-1:0]           write_request;
  logic [LINKS-1:0]           write_urgent;
  logic [LINKS*LINKS-1:0]     write_outputs;
  logic [LINKS*LINKS-1:0]     write_vcs;
  logic [LINKS*3-1:0]         write_refs;
  logic [LINKS-1:0]           write_vc;
  logic [LINKS-1:0]           write_grant;
  logic [LINKS-1:0]           bcast_valid;
  logic [LINKS*BEAT_BITS-1:0] bcast_data;
  logic [LINKS-1:0]           bcast_accum;
  logic [LINKS*6-1:0]         bcast_expected;
  logic [LINKS*3-1:0]         bcast_output;
  logic [LINKS*2-1:0]         bcast_partition;
  logic [LINKS-1:0]           arrival_valid;
  logic [LINKS*2-1:0]         arrival_vc;
  logic [LINKS-1:0]           drop_valid;
  logic [LINKS*5-1:0]         drop_reason;

  for (genvar l = 0; l < LINKS; l++) begin : g_ingress
    link_ingress #(
      .LINK (l)
    ) u_ingress (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_mode      (scan_mode),
      .rx_valid       (rx_valid[l]),
      .rx_vc          (rx_vc[l]),
      .rx_data        (rx_data[l]),
      .beat_open      (beat_open[l]),
      .node           (node),
      .mcast          (mcast),
      .tree           (tree),
      .write_request  (write_request[l]),
      .write_urgent   (write_urgent[l]),
      .write_outputs  (write_outputs[LINKS*l +: LINKS]),
      .write_vcs      (write_vcs[LINKS*l +: LINKS]),
      .write_refs     (write_refs[3*l +: 3]),
      .write_vc       (write_vc[l]),
      .write_grant    (write_grant[l]),
      .bcast_valid    (bcast_valid[l]),
      .bcast_data     (bcast_data[BEAT_BITS*l +: BEAT_BITS]),
      .bcast_accum    (bcast_accum[l]),
      .bcast_expected (bcast_expected[6*l +: 6]),
      .bcast_output   (bcast_output[3*l +: 3]),
      .arrival_valid  (arrival_valid[l]),
      .arrival_vc     (arrival_vc[2*l +: 2]),
      .drop_valid     (drop_valid[l]),
      .drop_reason    (drop_reason[5*l +: 5])
    );

    assign bcast_partition[2*l +: 2] = bcast_data[BEAT_BITS*l + 15 +: 2];
  end

  // Return station outputs
  logic [LINKS-1:0]                 return_valid;
  logic [LINKS*BEAT_BITS-1:0]       return_data;
  logic [PARTITIONS-1:0]            free_valid;
  logic [PARTITIONS*SLOT_BITS-1:0]  free_slot;
  logic [PARTITIONS-1:0]            freed_valid;
  logic [PARTITIONS*TAG_BITS-1:0]   freed_tag;
  logic [LINKS-1:0]                 lane_done;
  logic [PARTITIONS-1:0]            notice_valid;
  logic [PARTITIONS*2-1:0]          notice_lane;
  logic [PARTITIONS*COUNTER_BITS-1:0] notice_counter;
  logic [PARTITIONS*3-1:0]          notice_output;
  logic [PARTITIONS-1:0]            overrun;

  // Scheduler
  logic [LINKS-1:0]                 read_request;
  logic [LINKS*2-1:0]               read_partition;
  logic [LINKS*SLOT_BITS-1:0]       read_slot;
  logic [LINKS-1:0]                 read_sum;
  logic [LINKS*2-1:0]               read_lane;
  logic [LINKS*COUNTER_BITS-1:0]    read_counter;
  logic [LINKS-1:0]                 hint_request;
  logic [LINKS*2-1:0]               hint_partition;
  logic [LINKS-1:0]                 head_waiting;
  logic [LINKS-1:0]                 read_grant;
  logic [PARTITIONS*9-1:0]          slots_free;

  logic [PARTITIONS-1:0]            command_write;
  logic [PARTITIONS*3-1:0]          command_link;
  logic [PARTITIONS*SLOT_BITS-1:0]  command_slot;
  logic [PARTITIONS*3-1:0]          command_refs;
  logic [PARTITIONS-1:0]            command_vc;
  logic [PARTITIONS*LINKS-1:0]      command_outputs;
  logic [PARTITIONS*LINKS-1:0]      command_vcs;
  logic [PARTITIONS-1:0]            command_read;
  logic [PARTITIONS*SLOT_BITS-1:0]  command_read_slot;
  logic [PARTITIONS*LINKS-1:0]      command_read_outputs;
  logic [PARTITIONS-1:0]            command_sum;
  logic [PARTITIONS*2-1:0]          command_sum_lane;
  logic [PARTITIONS*COUNTER_BITS-1:0] command_sum_counter;
  logic [PARTITIONS*3-1:0]          command_sum_output;

  bank_scheduler u_scheduler (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_mode            (scan_mode),
    .write_request        (write_request),
    .write_urgent         (write_urgent),
    .write_outputs        (write_outputs),
    .write_vcs            (write_vcs),
    .write_refs           (write_refs),
    .write_vc             (write_vc),
    .write_grant          (write_grant),
    .read_request         (read_request),
    .read_partition       (read_partition),
    .read_slot            (read_slot),
    .read_sum             (read_sum),
    .read_lane            (read_lane),
    .read_counter         (read_counter),
    .hint_request         (hint_request),
    .hint_partition       (hint_partition),
    .head_waiting         (head_waiting),
    .link_open            (link_open),
    .read_grant           (read_grant),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .command_write        (command_write),
    .command_link         (command_link),
    .command_slot         (command_slot),
    .command_refs         (command_refs),
    .command_vc           (command_vc),
    .command_outputs      (command_outputs),
    .command_vcs          (command_vcs),
    .command_read         (command_read),
    .command_read_slot    (command_read_slot),
    .command_read_outputs (command_read_outputs),
    .command_sum          (command_sum),
    .command_sum_lane     (command_sum_lane),
    .command_sum_counter  (command_sum_counter),
    .command_sum_output   (command_sum_output)
  );

  // Descriptor queues and egresses
  logic [LINKS-1:0]                 sum_room;
  logic [LINKS-1:0]                 sum_push;
  logic [LINKS*2-1:0]               sum_push_partition;
  logic [LINKS*2-1:0]               sum_push_lane;
  logic [LINKS*COUNTER_BITS-1:0]    sum_push_counter;
  logic [2*LINKS*QUEUE_FREE_BITS-1:0] queue_free;
  logic [LINKS-1:0]                 packet_sent;

  for (genvar o = 0; o < LINKS; o++) begin : g_output
    logic [PARTITIONS-1:0]            enqueue_valid;
    logic [PARTITIONS-1:0]            enqueue_vc;
    logic [1:0]                       head_valid;
    logic [2*DESCRIPTOR_BITS-1:0]     head_descriptor;
    logic [1:0]                       stored_valid;
    logic [2*2-1:0]                   stored_partition;
    logic [1:0]                       head_pop;
    logic                             sum_valid;
    logic [1:0]                       sum_partition;
    logic [1:0]                       sum_lane;
    logic [COUNTER_BITS-1:0]          sum_counter;
    logic                             sum_pop;

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_enqueue
      assign enqueue_valid[p] = command_outputs[LINKS*p + o];
      assign enqueue_vc[p] = command_vcs[LINKS*p + o];
    end

    descriptor_queue u_queue (
      .clk                (clk),
      .core_reset         (core_reset),
      .scan_mode          (scan_mode),
      .enqueue_valid      (enqueue_valid),
      .enqueue_vc         (enqueue_vc),
      .enqueue_slot       (command_slot),
      .head_valid         (head_valid),
      .head_descriptor    (head_descriptor),
      .stored_valid       (stored_valid),
      .stored_partition   (stored_partition),
      .head_pop           (head_pop),
      .sum_push           (sum_push[o]),
      .sum_push_partition (sum_push_partition[2*o +: 2]),
      .sum_push_lane      (sum_push_lane[2*o +: 2]),
      .sum_push_counter   (sum_push_counter[COUNTER_BITS*o +: COUNTER_BITS]),
      .sum_room           (sum_room[o]),
      .sum_valid          (sum_valid),
      .sum_partition      (sum_partition),
      .sum_lane           (sum_lane),
      .sum_counter        (sum_counter),
      .sum_pop            (sum_pop),
      .queue_free         (queue_free[2*QUEUE_FREE_BITS*o +: 2*QUEUE_FREE_BITS])
    );

    link_egress #(
      .LINK (o)
    ) u_egress (
      .clk               (clk),
      .core_reset        (core_reset),
      .scan_mode         (scan_mode),
      .head_valid        (head_valid),
      .head_descriptor   (head_descriptor),
      .stored_valid      (stored_valid),
      .stored_partition  (stored_partition),
      .head_pop          (head_pop),
      .sum_valid         (sum_valid),
      .sum_partition     (sum_partition),
      .sum_lane          (sum_lane),
      .sum_counter       (sum_counter),
      .sum_pop           (sum_pop),
      .read_request      (read_request[o]),
      .read_partition    (read_partition[2*o +: 2]),
      .read_slot         (read_slot[SLOT_BITS*o +: SLOT_BITS]),
      .read_sum          (read_sum[o]),
      .read_lane         (read_lane[2*o +: 2]),
      .read_counter      (read_counter[COUNTER_BITS*o +: COUNTER_BITS]),
      .hint_request      (hint_request[o]),
      .hint_partition    (hint_partition[2*o +: 2]),
      .head_waiting      (head_waiting[o]),
      .read_grant        (read_grant[o]),
      .return_valid      (return_valid[o]),
      .return_data       (return_data[BEAT_BITS*o +: BEAT_BITS]),
      .node              (node),
      .tree              (tree),
      .tx_credit         (tx_credit[o]),
      .tx_ready          (link_open[o]),
      .tx_valid          (tx_valid[o]),
      .tx_vc             (tx_vc[o]),
      .tx_data           (tx_data[o]),
      .packet_sent       (packet_sent[o])
    );
  end

  // Sum notices
  logic [PARTITIONS-1:0] notice_accept;
  logic [PARTITIONS-1:0] notice_refuse;

  notice_router u_notice_router (
    .clk                (clk),
    .core_reset         (core_reset),
    .notice_valid       (notice_valid),
    .notice_lane        (notice_lane),
    .notice_counter     (notice_counter),
    .notice_output      (notice_output),
    .notice_accept      (notice_accept),
    .notice_refuse      (notice_refuse),
    .sum_room           (sum_room),
    .sum_push           (sum_push),
    .sum_push_partition (sum_push_partition),
    .sum_push_lane      (sum_push_lane),
    .sum_push_counter   (sum_push_counter)
  );

  // Credits
  logic [PARTITIONS*TAG_BITS-1:0] write_tag;

  credit_return u_credit_return (
    .clk             (clk),
    .core_reset      (core_reset),
    .link_open       (link_open),
    .credit_vc0      (credit_vc0),
    .credit_vc1      (credit_vc1),
    .arrival_valid   (arrival_valid),
    .arrival_vc      (arrival_vc),
    .drop_valid      (drop_valid),
    .command_write   (command_write),
    .command_link    (command_link),
    .command_vc      (command_vc),
    .command_outputs (command_outputs),
    .command_vcs     (command_vcs),
    .queue_free      (queue_free),
    .write_tag       (write_tag),
    .freed_valid     (freed_valid),
    .freed_tag       (freed_tag),
    .lane_done       (lane_done),
    .rx_credit       (rx_credit),
    .slots_free      (slots_free)
  );

  // AXI4-Lite slave and registers
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  axi_lite_slave u_axi (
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

  config_regs u_config (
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
    .packet_out         (packet_sent),
    .overrun            (overrun),
    .rx_ready           (rx_ready),
    .tx_ready           (tx_ready)
  );

  // Command station
  localparam int WRITE_BITS = 3 + SLOT_BITS + 3;
  localparam int READ_BITS = SLOT_BITS + LINKS;
  localparam int SUM_BITS = 2 + COUNTER_BITS + 3;
  localparam int COMMAND_VALIDS = 3 * PARTITIONS;
  localparam int COMMAND_BITS = PARTITIONS * (WRITE_BITS + READ_BITS + SUM_BITS);

  logic [COMMAND_VALIDS-1:0] command_valid_in;
  logic [COMMAND_BITS-1:0]   command_data_in;
  logic [COMMAND_VALIDS-1:0] command_valid_out;
  logic [COMMAND_BITS-1:0]   command_data_out;

  assign command_valid_in = {command_sum, command_read, command_write};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_command_in
    assign command_data_in[(WRITE_BITS + READ_BITS + SUM_BITS)*p +: WRITE_BITS + READ_BITS + SUM_BITS] = {
      command_sum_output[3*p +: 3],
      command_sum_counter[COUNTER_BITS*p +: COUNTER_BITS],
      command_sum_lane[2*p +: 2],
      command_read_outputs[LINKS*p +: LINKS],
      command_read_slot[SLOT_BITS*p +: SLOT_BITS],
      command_refs[3*p +: 3],
      command_slot[SLOT_BITS*p +: SLOT_BITS],
      command_link[3*p +: 3]
    };
  end

  bus_station #(
    .VALID_BITS (COMMAND_VALIDS),
    .DATA_BITS  (COMMAND_BITS)
  ) u_command_station (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_mode  (scan_mode),
    .load       ((|command_write) | (|read_grant)),
    .valid_in   (command_valid_in),
    .data_in    (command_data_in),
    .valid_out  (command_valid_out),
    .data_out   (command_data_out)
  );

  // Midline station for the commands, answers, tags and broadcast lanes
  localparam int MIDLINE_VALIDS = COMMAND_VALIDS + 2 * PARTITIONS + LINKS;
  localparam int BCAST_BITS = LINKS * (BEAT_BITS + 1 + 6 + 3);
  localparam int MIDLINE_BITS = COMMAND_BITS + PARTITIONS * TAG_BITS + BCAST_BITS;

  logic [MIDLINE_VALIDS-1:0] midline_valid_out;
  logic [MIDLINE_BITS-1:0]   midline_data_out;

  bus_station #(
    .VALID_BITS (MIDLINE_VALIDS),
    .DATA_BITS  (MIDLINE_BITS)
  ) u_midline_station (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_mode  (scan_mode),
    .load       ((|bcast_valid) | (|notice_refuse) | (|notice_accept) | (|command_valid_out)),
    .valid_in   ({bcast_valid, notice_refuse, notice_accept, command_valid_out}),
    .data_in    ({bcast_output, bcast_expected, bcast_accum, bcast_data, write_tag, command_data_out}),
    .valid_out  (midline_valid_out),
    .data_out   (midline_data_out)
  );

  logic [PARTITIONS-1:0]            part_write_valid;
  logic [PARTITIONS-1:0]            part_read_valid;
  logic [PARTITIONS-1:0]            part_sum_valid;
  logic [PARTITIONS-1:0]            part_notice_accept;
  logic [PARTITIONS-1:0]            part_notice_refuse;
  logic [LINKS-1:0]                 part_bcast_valid;
  logic [COMMAND_BITS-1:0]          part_command;
  logic [PARTITIONS*TAG_BITS-1:0]   part_write_tag;
  logic [LINKS*BEAT_BITS-1:0]       part_bcast_data;
  logic [LINKS-1:0]                 part_bcast_accum;
  logic [LINKS*6-1:0]               part_bcast_expected;
  logic [LINKS*3-1:0]               part_bcast_output;

  assign {part_bcast_valid, part_notice_refuse, part_notice_accept, part_sum_valid, part_read_valid, part_write_valid} = midline_valid_out;
  assign {part_bcast_output, part_bcast_expected, part_bcast_accum, part_bcast_data, part_write_tag, part_command} = midline_data_out;

  // Partition clock enables
  logic [PARTITIONS-1:0] clock_enable;

  partition_enable u_partition_enable (
    .clk             (clk),
    .core_reset      (core_reset),
    .command_write   (command_write),
    .command_read    (command_read),
    .command_sum     (command_sum),
    .notice_valid    (notice_valid),
    .arrival_valid   (arrival_valid),
    .arrival_vc      (arrival_vc),
    .drop_valid      (drop_valid),
    .bcast_valid     (bcast_valid),
    .bcast_accum     (bcast_accum),
    .bcast_partition (bcast_partition),
    .clock_enable    (clock_enable)
  );

  // Partitions
  logic [LINKS-1:0]             part_return_valid [PARTITIONS];
  logic [LINKS*BEAT_BITS-1:0]   part_return_data [PARTITIONS];
  logic [PARTITIONS-1:0]        part_free_valid;
  logic [SLOT_BITS-1:0]         part_free_slot [PARTITIONS];
  logic [PARTITIONS-1:0]        part_freed_valid;
  logic [TAG_BITS-1:0]          part_freed_tag [PARTITIONS];
  logic [LINKS-1:0]             part_lane_done [PARTITIONS];
  logic [PARTITIONS-1:0]        part_notice_valid;
  logic [1:0]                   part_notice_lane [PARTITIONS];
  logic [COUNTER_BITS-1:0]      part_notice_counter [PARTITIONS];
  logic [2:0]                   part_notice_output [PARTITIONS];
  logic [PARTITIONS-1:0]        part_overrun;

  // Split the midline's commands by partition
  localparam int PARTITION_COMMAND_BITS = WRITE_BITS + READ_BITS + SUM_BITS;

  logic [PARTITION_COMMAND_BITS-1:0] command [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_command_split
    assign command[p] = part_command[PARTITION_COMMAND_BITS*p +: PARTITION_COMMAND_BITS];
  end

  // NW partition, X- link on its outer edge
  buffer_partition u_part_nw (
    .clk            (clk),
    .partition_id   (2'(PART_NW)),
    .core_reset     (core_reset),
    .clock_enable   (clock_enable[PART_NW]),
    .bcast_valid    (part_bcast_valid),
    .bcast_data     (part_bcast_data),
    .bcast_accum    (part_bcast_accum),
    .bcast_expected (part_bcast_expected),
    .bcast_output   (part_bcast_output),
    .write_valid    (part_write_valid[PART_NW]),
    .write_link     (command[PART_NW][0 +: 3]),
    .write_slot     (command[PART_NW][3 +: SLOT_BITS]),
    .write_refs     (command[PART_NW][3 + SLOT_BITS +: 3]),
    .write_tag      (part_write_tag[TAG_BITS*PART_NW +: TAG_BITS]),
    .read_valid     (part_read_valid[PART_NW]),
    .read_slot      (command[PART_NW][WRITE_BITS +: SLOT_BITS]),
    .read_outputs   (command[PART_NW][WRITE_BITS + SLOT_BITS +: LINKS]),
    .sum_valid      (part_sum_valid[PART_NW]),
    .sum_lane       (command[PART_NW][WRITE_BITS + READ_BITS +: 2]),
    .sum_counter    (command[PART_NW][WRITE_BITS + READ_BITS + 2 +: COUNTER_BITS]),
    .sum_output     (command[PART_NW][WRITE_BITS + READ_BITS + 2 + COUNTER_BITS +: 3]),
    .notice_accept  (part_notice_accept[PART_NW]),
    .notice_refuse  (part_notice_refuse[PART_NW]),
    .return_valid   (part_return_valid[PART_NW]),
    .return_data    (part_return_data[PART_NW]),
    .free_valid     (part_free_valid[PART_NW]),
    .free_slot      (part_free_slot[PART_NW]),
    .freed_valid    (part_freed_valid[PART_NW]),
    .freed_tag      (part_freed_tag[PART_NW]),
    .lane_done      (part_lane_done[PART_NW]),
    .notice_valid   (part_notice_valid[PART_NW]),
    .notice_lane    (part_notice_lane[PART_NW]),
    .notice_counter (part_notice_counter[PART_NW]),
    .notice_output  (part_notice_output[PART_NW]),
    .overrun        (part_overrun[PART_NW]),
    .link_rx_valid  (pin_rx_valid[LINK_XM]),
    .link_rx_vc     (pin_rx_vc[LINK_XM]),
    .link_rx_data   (pin_rx_data[LINK_XM]),
    .link_rx_credit (pin_rx_credit[LINK_XM]),
    .link_rx_ready  (pin_rx_ready[LINK_XM]),
    .link_tx_valid  (pin_tx_valid[LINK_XM]),
    .link_tx_vc     (pin_tx_vc[LINK_XM]),
    .link_tx_data   (pin_tx_data[LINK_XM]),
    .link_tx_credit (pin_tx_credit[LINK_XM]),
    .link_tx_ready  (pin_tx_ready[LINK_XM]),
    .ft_rx_valid    (rx_valid[LINK_XM]),
    .ft_rx_vc       (rx_vc[LINK_XM]),
    .ft_rx_data     (rx_data[LINK_XM]),
    .ft_rx_credit   (rx_credit[3*LINK_XM +: 3]),
    .ft_rx_ready    (rx_ready[LINK_XM]),
    .ft_tx_valid    (tx_valid[LINK_XM]),
    .ft_tx_vc       (tx_vc[LINK_XM]),
    .ft_tx_data     (tx_data[LINK_XM]),
    .ft_tx_credit   (tx_credit[LINK_XM]),
    .ft_tx_ready    (tx_ready[LINK_XM]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[PARTITION_CHAINS*PART_NW +: PARTITION_CHAINS]),
    .scan_out       (scan_out[PARTITION_CHAINS*PART_NW +: PARTITION_CHAINS])
  );

  // NE partition, X+ link on its outer edge
  buffer_partition u_part_ne (
    .clk            (clk),
    .partition_id   (2'(PART_NE)),
    .core_reset     (core_reset),
    .clock_enable   (clock_enable[PART_NE]),
    .bcast_valid    (part_bcast_valid),
    .bcast_data     (part_bcast_data),
    .bcast_accum    (part_bcast_accum),
    .bcast_expected (part_bcast_expected),
    .bcast_output   (part_bcast_output),
    .write_valid    (part_write_valid[PART_NE]),
    .write_link     (command[PART_NE][0 +: 3]),
    .write_slot     (command[PART_NE][3 +: SLOT_BITS]),
    .write_refs     (command[PART_NE][3 + SLOT_BITS +: 3]),
    .write_tag      (part_write_tag[TAG_BITS*PART_NE +: TAG_BITS]),
    .read_valid     (part_read_valid[PART_NE]),
    .read_slot      (command[PART_NE][WRITE_BITS +: SLOT_BITS]),
    .read_outputs   (command[PART_NE][WRITE_BITS + SLOT_BITS +: LINKS]),
    .sum_valid      (part_sum_valid[PART_NE]),
    .sum_lane       (command[PART_NE][WRITE_BITS + READ_BITS +: 2]),
    .sum_counter    (command[PART_NE][WRITE_BITS + READ_BITS + 2 +: COUNTER_BITS]),
    .sum_output     (command[PART_NE][WRITE_BITS + READ_BITS + 2 + COUNTER_BITS +: 3]),
    .notice_accept  (part_notice_accept[PART_NE]),
    .notice_refuse  (part_notice_refuse[PART_NE]),
    .return_valid   (part_return_valid[PART_NE]),
    .return_data    (part_return_data[PART_NE]),
    .free_valid     (part_free_valid[PART_NE]),
    .free_slot      (part_free_slot[PART_NE]),
    .freed_valid    (part_freed_valid[PART_NE]),
    .freed_tag      (part_freed_tag[PART_NE]),
    .lane_done      (part_lane_done[PART_NE]),
    .notice_valid   (part_notice_valid[PART_NE]),
    .notice_lane    (part_notice_lane[PART_NE]),
    .notice_counter (part_notice_counter[PART_NE]),
    .notice_output  (part_notice_output[PART_NE]),
    .overrun        (part_overrun[PART_NE]),
    .link_rx_valid  (pin_rx_valid[LINK_XP]),
    .link_rx_vc     (pin_rx_vc[LINK_XP]),
    .link_rx_data   (pin_rx_data[LINK_XP]),
    .link_rx_credit (pin_rx_credit[LINK_XP]),
    .link_rx_ready  (pin_rx_ready[LINK_XP]),
    .link_tx_valid  (pin_tx_valid[LINK_XP]),
    .link_tx_vc     (pin_tx_vc[LINK_XP]),
    .link_tx_data   (pin_tx_data[LINK_XP]),
    .link_tx_credit (pin_tx_credit[LINK_XP]),
    .link_tx_ready  (pin_tx_ready[LINK_XP]),
    .ft_rx_valid    (rx_valid[LINK_XP]),
    .ft_rx_vc       (rx_vc[LINK_XP]),
    .ft_rx_data     (rx_data[LINK_XP]),
    .ft_rx_credit   (rx_credit[3*LINK_XP +: 3]),
    .ft_rx_ready    (rx_ready[LINK_XP]),
    .ft_tx_valid    (tx_valid[LINK_XP]),
    .ft_tx_vc       (tx_vc[LINK_XP]),
    .ft_tx_data     (tx_data[LINK_XP]),
    .ft_tx_credit   (tx_credit[LINK_XP]),
    .ft_tx_ready    (tx_ready[LINK_XP]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[PARTITION_CHAINS*PART_NE +: PARTITION_CHAINS]),
    .scan_out       (scan_out[PARTITION_CHAINS*PART_NE +: PARTITION_CHAINS])
  );

  // SW partition, Z- link on its outer edge
  buffer_partition u_part_sw (
    .clk            (clk),
    .partition_id   (2'(PART_SW)),
    .core_reset     (core_reset),
    .clock_enable   (clock_enable[PART_SW]),
    .bcast_valid    (part_bcast_valid),
    .bcast_data     (part_bcast_data),
    .bcast_accum    (part_bcast_accum),
    .bcast_expected (part_bcast_expected),
    .bcast_output   (part_bcast_output),
    .write_valid    (part_write_valid[PART_SW]),
    .write_link     (command[PART_SW][0 +: 3]),
    .write_slot     (command[PART_SW][3 +: SLOT_BITS]),
    .write_refs     (command[PART_SW][3 + SLOT_BITS +: 3]),
    .write_tag      (part_write_tag[TAG_BITS*PART_SW +: TAG_BITS]),
    .read_valid     (part_read_valid[PART_SW]),
    .read_slot      (command[PART_SW][WRITE_BITS +: SLOT_BITS]),
    .read_outputs   (command[PART_SW][WRITE_BITS + SLOT_BITS +: LINKS]),
    .sum_valid      (part_sum_valid[PART_SW]),
    .sum_lane       (command[PART_SW][WRITE_BITS + READ_BITS +: 2]),
    .sum_counter    (command[PART_SW][WRITE_BITS + READ_BITS + 2 +: COUNTER_BITS]),
    .sum_output     (command[PART_SW][WRITE_BITS + READ_BITS + 2 + COUNTER_BITS +: 3]),
    .notice_accept  (part_notice_accept[PART_SW]),
    .notice_refuse  (part_notice_refuse[PART_SW]),
    .return_valid   (part_return_valid[PART_SW]),
    .return_data    (part_return_data[PART_SW]),
    .free_valid     (part_free_valid[PART_SW]),
    .free_slot      (part_free_slot[PART_SW]),
    .freed_valid    (part_freed_valid[PART_SW]),
    .freed_tag      (part_freed_tag[PART_SW]),
    .lane_done      (part_lane_done[PART_SW]),
    .notice_valid   (part_notice_valid[PART_SW]),
    .notice_lane    (part_notice_lane[PART_SW]),
    .notice_counter (part_notice_counter[PART_SW]),
    .notice_output  (part_notice_output[PART_SW]),
    .overrun        (part_overrun[PART_SW]),
    .link_rx_valid  (pin_rx_valid[LINK_ZM]),
    .link_rx_vc     (pin_rx_vc[LINK_ZM]),
    .link_rx_data   (pin_rx_data[LINK_ZM]),
    .link_rx_credit (pin_rx_credit[LINK_ZM]),
    .link_rx_ready  (pin_rx_ready[LINK_ZM]),
    .link_tx_valid  (pin_tx_valid[LINK_ZM]),
    .link_tx_vc     (pin_tx_vc[LINK_ZM]),
    .link_tx_data   (pin_tx_data[LINK_ZM]),
    .link_tx_credit (pin_tx_credit[LINK_ZM]),
    .link_tx_ready  (pin_tx_ready[LINK_ZM]),
    .ft_rx_valid    (rx_valid[LINK_ZM]),
    .ft_rx_vc       (rx_vc[LINK_ZM]),
    .ft_rx_data     (rx_data[LINK_ZM]),
    .ft_rx_credit   (rx_credit[3*LINK_ZM +: 3]),
    .ft_rx_ready    (rx_ready[LINK_ZM]),
    .ft_tx_valid    (tx_valid[LINK_ZM]),
    .ft_tx_vc       (tx_vc[LINK_ZM]),
    .ft_tx_data     (tx_data[LINK_ZM]),
    .ft_tx_credit   (tx_credit[LINK_ZM]),
    .ft_tx_ready    (tx_ready[LINK_ZM]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[PARTITION_CHAINS*PART_SW +: PARTITION_CHAINS]),
    .scan_out       (scan_out[PARTITION_CHAINS*PART_SW +: PARTITION_CHAINS])
  );

  // SE partition, Z+ link on its outer edge
  buffer_partition u_part_se (
    .clk            (clk),
    .partition_id   (2'(PART_SE)),
    .core_reset     (core_reset),
    .clock_enable   (clock_enable[PART_SE]),
    .bcast_valid    (part_bcast_valid),
    .bcast_data     (part_bcast_data),
    .bcast_accum    (part_bcast_accum),
    .bcast_expected (part_bcast_expected),
    .bcast_output   (part_bcast_output),
    .write_valid    (part_write_valid[PART_SE]),
    .write_link     (command[PART_SE][0 +: 3]),
    .write_slot     (command[PART_SE][3 +: SLOT_BITS]),
    .write_refs     (command[PART_SE][3 + SLOT_BITS +: 3]),
    .write_tag      (part_write_tag[TAG_BITS*PART_SE +: TAG_BITS]),
    .read_valid     (part_read_valid[PART_SE]),
    .read_slot      (command[PART_SE][WRITE_BITS +: SLOT_BITS]),
    .read_outputs   (command[PART_SE][WRITE_BITS + SLOT_BITS +: LINKS]),
    .sum_valid      (part_sum_valid[PART_SE]),
    .sum_lane       (command[PART_SE][WRITE_BITS + READ_BITS +: 2]),
    .sum_counter    (command[PART_SE][WRITE_BITS + READ_BITS + 2 +: COUNTER_BITS]),
    .sum_output     (command[PART_SE][WRITE_BITS + READ_BITS + 2 + COUNTER_BITS +: 3]),
    .notice_accept  (part_notice_accept[PART_SE]),
    .notice_refuse  (part_notice_refuse[PART_SE]),
    .return_valid   (part_return_valid[PART_SE]),
    .return_data    (part_return_data[PART_SE]),
    .free_valid     (part_free_valid[PART_SE]),
    .free_slot      (part_free_slot[PART_SE]),
    .freed_valid    (part_freed_valid[PART_SE]),
    .freed_tag      (part_freed_tag[PART_SE]),
    .lane_done      (part_lane_done[PART_SE]),
    .notice_valid   (part_notice_valid[PART_SE]),
    .notice_lane    (part_notice_lane[PART_SE]),
    .notice_counter (part_notice_counter[PART_SE]),
    .notice_output  (part_notice_output[PART_SE]),
    .overrun        (part_overrun[PART_SE]),
    .link_rx_valid  (pin_rx_valid[LINK_ZP]),
    .link_rx_vc     (pin_rx_vc[LINK_ZP]),
    .link_rx_data   (pin_rx_data[LINK_ZP]),
    .link_rx_credit (pin_rx_credit[LINK_ZP]),
    .link_rx_ready  (pin_rx_ready[LINK_ZP]),
    .link_tx_valid  (pin_tx_valid[LINK_ZP]),
    .link_tx_vc     (pin_tx_vc[LINK_ZP]),
    .link_tx_data   (pin_tx_data[LINK_ZP]),
    .link_tx_credit (pin_tx_credit[LINK_ZP]),
    .link_tx_ready  (pin_tx_ready[LINK_ZP]),
    .ft_rx_valid    (rx_valid[LINK_ZP]),
    .ft_rx_vc       (rx_vc[LINK_ZP]),
    .ft_rx_data     (rx_data[LINK_ZP]),
    .ft_rx_credit   (rx_credit[3*LINK_ZP +: 3]),
    .ft_rx_ready    (rx_ready[LINK_ZP]),
    .ft_tx_valid    (tx_valid[LINK_ZP]),
    .ft_tx_vc       (tx_vc[LINK_ZP]),
    .ft_tx_data     (tx_data[LINK_ZP]),
    .ft_tx_credit   (tx_credit[LINK_ZP]),
    .ft_tx_ready    (tx_ready[LINK_ZP]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[PARTITION_CHAINS*PART_SE +: PARTITION_CHAINS]),
    .scan_out       (scan_out[PARTITION_CHAINS*PART_SE +: PARTITION_CHAINS])
  );

  // Y link stations in place of the partition outer-edge registers
  for (genvar y = 0; y < 2; y++) begin : g_y_station
    localparam int L = (y == 0) ? LINK_YP : LINK_YM;

    link_feedthrough u_station (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_mode      (scan_mode),
      .link_rx_valid  (pin_rx_valid[L]),
      .link_rx_vc     (pin_rx_vc[L]),
      .link_rx_data   (pin_rx_data[L]),
      .link_rx_credit (pin_rx_credit[L]),
      .link_rx_ready  (pin_rx_ready[L]),
      .link_tx_valid  (pin_tx_valid[L]),
      .link_tx_vc     (pin_tx_vc[L]),
      .link_tx_data   (pin_tx_data[L]),
      .link_tx_credit (pin_tx_credit[L]),
      .link_tx_ready  (pin_tx_ready[L]),
      .ft_rx_valid    (rx_valid[L]),
      .ft_rx_vc       (rx_vc[L]),
      .ft_rx_data     (rx_data[L]),
      .ft_rx_credit   (rx_credit[3*L +: 3]),
      .ft_rx_ready    (rx_ready[L]),
      .ft_tx_valid    (tx_valid[L]),
      .ft_tx_vc       (tx_vc[L]),
      .ft_tx_data     (tx_data[L]),
      .ft_tx_credit   (tx_credit[L]),
      .ft_tx_ready    (tx_ready[L])
    );
  end

  // Return station, with the four partitions' lanes ORed pairwise
  logic [LINKS-1:0]           north_return_valid;
  logic [LINKS-1:0]           south_return_valid;
  logic [LINKS*BEAT_BITS-1:0] north_return_data;
  logic [LINKS*BEAT_BITS-1:0] south_return_data;

  assign north_return_valid = part_return_valid[PART_NW] | part_return_valid[PART_NE];
  assign south_return_valid = part_return_valid[PART_SW] | part_return_valid[PART_SE];
  assign north_return_data = part_return_data[PART_NW] | part_return_data[PART_NE];
  assign south_return_data = part_return_data[PART_SW] | part_return_data[PART_SE];

  localparam int RETURN_VALIDS = 2 * LINKS + 4 * PARTITIONS;
  localparam int RETURN_BITS = LINKS * BEAT_BITS + PARTITIONS * (SLOT_BITS + TAG_BITS + 2 + COUNTER_BITS + 3);

  logic [RETURN_VALIDS-1:0] return_valid_in;
  logic [RETURN_BITS-1:0]   return_data_in;
  logic [LINKS-1:0]         lane_done_in;

  assign lane_done_in = part_lane_done[0] | part_lane_done[1] | part_lane_done[2] | part_lane_done[3];

  always_comb begin
    return_data_in[LINKS*BEAT_BITS-1:0] = north_return_data | south_return_data;
    for (int p = 0; p < PARTITIONS; p++) begin
      return_data_in[LINKS*BEAT_BITS + (SLOT_BITS + TAG_BITS + 2 + COUNTER_BITS + 3)*p +: SLOT_BITS + TAG_BITS + 2 + COUNTER_BITS + 3] = {
        part_notice_output[p],
        part_notice_counter[p],
        part_notice_lane[p],
        part_freed_tag[p],
        part_free_slot[p]
      };
    end
  end

  assign return_valid_in = {part_overrun, part_notice_valid, part_freed_valid, part_free_valid, lane_done_in, north_return_valid | south_return_valid};

  logic [RETURN_VALIDS-1:0] return_valid_out;
  logic [RETURN_BITS-1:0]   return_data_out;

  bus_station #(
    .VALID_BITS (RETURN_VALIDS),
    .DATA_BITS  (RETURN_BITS)
  ) u_return_station (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_mode  (scan_mode),
    .load       (|return_valid_in),
    .valid_in   (return_valid_in),
    .data_in    (return_data_in),
    .valid_out  (return_valid_out),
    .data_out   (return_data_out)
  );

  assign {overrun, notice_valid, freed_valid, free_valid, lane_done, return_valid} = return_valid_out;
  assign return_data = return_data_out[LINKS*BEAT_BITS-1:0];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_return_fields
    assign {notice_output[3*p +: 3], notice_counter[COUNTER_BITS*p +: COUNTER_BITS], notice_lane[2*p +: 2], freed_tag[TAG_BITS*p +: TAG_BITS], free_slot[SLOT_BITS*p +: SLOT_BITS]} =
      return_data_out[LINKS*BEAT_BITS + (SLOT_BITS + TAG_BITS + 2 + COUNTER_BITS + 3)*p +: SLOT_BITS + TAG_BITS + 2 + COUNTER_BITS + 3];
  end

  // Spine scan chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PARTITION_CHAINS] = '0;

endmodule
