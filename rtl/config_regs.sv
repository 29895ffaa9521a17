// Configuration registers

module config_regs
  import engine_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     axi_reset,
  input  logic                     scan_mode,

  // Register bridge
  input  logic                     request_toggle,
  input  logic                     request_write,
  input  logic [9:0]               request_address,
  input  logic [31:0]              request_data,
  input  logic [3:0]               request_strobe,
  output logic                     acknowledge_toggle,
  output logic [31:0]              response_data,
  output logic                     response_error,

  // Configuration
  output logic                     link_enable,
  output logic [8:0]               node,
  output logic [3:0]               credit_vc0,
  output logic [3:0]               credit_vc1,
  output logic [16*6-1:0]          mcast,
  output logic [16*27-1:0]         tree,

  // Events
  input  logic [LINKS-1:0]         arrival_valid,
  input  logic [LINKS-1:0]         drop_valid,
  input  logic [LINKS*5-1:0]       drop_reason,
  input  logic [LINKS-1:0]         packet_out,
  input  logic [PARTITIONS-1:0]    overrun,

  // Status
  input  logic [LINKS-1:0]         rx_ready,
  input  logic [LINKS-1:0]         tx_ready
);

  localparam int COUNTERS = 8;

  typedef struct packed {
    logic [2:0] dest_z;
    logic [2:0] dest_y;
    logic [2:0] dest_x;
    logic       unicast;
    logic [2:0] link;
    logic [5:0] expected;
  } tree_t;

  // Bridge request
  logic       request_pending;
  logic [2:0] index;
  logic [3:0] entry;
  logic       hit_fixed;
  logic       hit_mcast;
  logic       hit_tree;
  logic       hit_counter;
  logic       mapped;
  logic       write_pending;

  // A request that the AXI side has reset is dropped before it is decoded
  assign request_pending = (request_toggle != acknowledge_toggle) & ~axi_reset;
  assign index = request_address[2:0];
  assign entry = request_address[3:0];
  assign hit_fixed = (request_address[9:3] == 7'd0) & (request_address[2:0] <= 3'd5);
  assign hit_mcast = request_address[9:4] == 6'd1;
  assign hit_tree = request_address[9:4] == 6'd2;
  assign hit_counter = request_address[9:3] == 7'd8;
  assign mapped = hit_fixed | hit_mcast | hit_tree | hit_counter;
  assign write_pending = request_pending & request_write;

  // Configuration state
  logic       control_enable;
  logic [2:0] node_x;
  logic [2:0] node_y;
  logic [2:0] node_z;
  logic [3:0] credit_raw_vc0;
  logic [3:0] credit_raw_vc1;
  logic [5:0] mcast_mask [16];
  tree_t      tree_entry [16];
  logic       table_clk;
  logic       table_write;

  // Gate the table clock on writes, the state being static otherwise
  assign table_write = write_pending & (hit_fixed | hit_mcast | hit_tree);

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write | core_reset),
    .test_enable (scan_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (core_reset) begin
      control_enable <= 1'b0;
      node_x <= 3'd0;
      node_y <= 3'd0;
      node_z <= 3'd0;
      credit_raw_vc0 <= 4'd8;
      credit_raw_vc1 <= 4'd8;
      for (int g = 0; g < 16; g++) begin
        mcast_mask[g] <= 6'd0;
        tree_entry[g] <= '0;
      end
    end else if (table_write) begin
      if (hit_fixed && index == 3'd2 && request_strobe[0]) begin
        control_enable <= request_data[0];
      end
      if (hit_fixed && index == 3'd3) begin
        if (request_strobe[0]) begin
          node_x <= request_data[2:0];
          node_y <= request_data[6:4];
        end
        if (request_strobe[1]) begin
          node_z <= request_data[10:8];
        end
      end
      if (hit_fixed && index == 3'd4 && request_strobe[0]) begin
        credit_raw_vc0 <= request_data[3:0];
        credit_raw_vc1 <= request_data[7:4];
      end
      if (hit_mcast && request_strobe[0]) begin
        mcast_mask[entry] <= request_data[5:0];
      end
      if (hit_tree) begin
        if (request_strobe[0]) begin
          tree_entry[entry].expected <= request_data[5:0];
        end
        if (request_strobe[1]) begin
          tree_entry[entry].link <= request_data[10:8];
          tree_entry[entry].unicast <= request_data[12];
        end
        if (request_strobe[2]) begin
          tree_entry[entry].dest_x <= request_data[18:16];
          tree_entry[entry].dest_y <= request_data[22:20];
        end
        if (request_strobe[3]) begin
          tree_entry[entry].dest_z <= request_data[26:24];
        end
      end
    end
  end

  // Configuration outputs
  function automatic logic [3:0] grant(input logic [3:0] raw);
    return (raw == 4'd0 || raw > 4'd8) ? 4'd8 : raw;
  endfunction

  function automatic logic [31:0] tree_word(input tree_t t);
    return {5'd0, t.dest_z, 1'b0, t.dest_y, 1'b0, t.dest_x, 3'd0, t.unicast, 1'b0, t.link, 2'd0, t.expected};
  endfunction

  assign link_enable = control_enable;
  assign node = {node_z, node_y, node_x};
  assign credit_vc0 = grant(credit_raw_vc0);
  assign credit_vc1 = grant(credit_raw_vc1);

  for (genvar g = 0; g < 16; g++) begin : g_table
    logic [31:0] tree_bits;

    assign tree_bits = tree_word(tree_entry[g]);
    assign mcast[6*g +: 6] = mcast_mask[g];
    assign tree[27*g +: 27] = tree_bits[26:0];
  end

  // Event counts, registered on their way in
  function automatic logic [2:0] count_ones(input logic [LINKS-1:0] bits);
    logic [2:0] total;
    total = 3'd0;
    for (int i = 0; i < LINKS; i++) begin
      total = total + 3'(bits[i]);
    end
    return total;
  endfunction

  logic [LINKS-1:0] drops [5];
  logic [2:0]       increment [COUNTERS];

  for (genvar r = 0; r < 5; r++) begin : g_drop
    for (genvar l = 0; l < LINKS; l++) begin : g_link
      assign drops[r][l] = drop_valid[l] & drop_reason[5*l + r];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int c = 0; c < COUNTERS; c++) begin
        increment[c] <= 3'd0;
      end
    end else begin
      for (int r = 0; r < 5; r++) begin
        increment[r] <= count_ones(drops[r]);
      end
      increment[5] <= count_ones({2'b00, overrun});
      increment[6] <= count_ones(arrival_valid);
      increment[7] <= count_ones(packet_out);
    end
  end

  // Counters, in register order from DROP_SELF
  logic [31:0] counter [COUNTERS];
  logic        counter_clk;
  logic        counter_busy;

  always_comb begin
    counter_busy = core_reset | (write_pending & hit_counter);
    for (int c = 0; c < COUNTERS; c++) begin
      counter_busy = counter_busy | (increment[c] != 3'd0);
    end
  end

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_busy),
    .test_enable (scan_mode),
    .gated_clk   (counter_clk)
  );

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        clear;
    logic [32:0] sum;

    // Clear on any write, whatever its strobes, keeping a count of the same cycle
    assign clear = write_pending & hit_counter & (index == 3'(c));
    assign sum = {1'b0, counter[c]} + {30'd0, increment[c]};

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        counter[c] <= 32'd0;
      end else if (clear) begin
        counter[c] <= {29'd0, increment[c]};
      end else begin
        counter[c] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (hit_fixed) begin
      case (index)
        3'd0: read_data = ENGINE_ID;
        3'd1: read_data = {12'd0, 4'(LINKS), 4'd0, 4'(PARTITIONS), 6'd0, 2'(LANES)};
        3'd2: read_data = {31'd0, control_enable};
        3'd3: read_data = {21'd0, node_z, 1'b0, node_y, 1'b0, node_x};
        3'd4: read_data = {24'd0, credit_raw_vc1, credit_raw_vc0};
        default: read_data = {18'd0, tx_ready, 2'd0, rx_ready};
      endcase
    end else if (hit_mcast) begin
      read_data = {26'd0, mcast_mask[entry]};
    end else if (hit_tree) begin
      read_data = tree_word(tree_entry[entry]);
    end else if (hit_counter) begin
      read_data = counter[index];
    end
  end

  // Bridge response
  always_ff @(posedge clk) begin
    if (core_reset || axi_reset) begin
      acknowledge_toggle <= 1'b0;
      response_data <= 32'd0;
      response_error <= 1'b0;
    end else if (request_pending) begin
      acknowledge_toggle <= request_toggle;
      response_data <= request_write ? 32'd0 : read_data;
      response_error <= ~mapped;
    end
  end

endmodule
