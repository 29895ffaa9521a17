// Slot free list

module slot_free_list
  import engine_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 take_valid,
  input  logic [SLOT_BITS-1:0] take_slot,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic                 busy
);

  // Arm the checks once reset has been held for five cycles. Before that the
  // state is unknown, and the four registers between the reset pin and here
  // can hold a pulse of up to four cycles from their power-up state.
  bit [3:0] reset_cycles = 4'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd5) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 4'd5) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int PUBLISHED_MAX = 4;

  logic [SLOTS-1:0] free_map;
  logic [2:0]       published;

  // Find the lowest free slot in two levels of 16, first within each group
  // and then among the groups, to keep the search short for the clock.
  localparam int GROUP = 16;
  localparam int GROUPS = SLOTS / GROUP;

  logic [GROUPS-1:0]            group_any;
  logic [GROUPS-1:0][GROUP-1:0] group_lowest;
  logic [GROUPS-1:0][3:0]       group_index;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0] bits;
    logic [GROUP-1:0] below;
    logic             seen;

    assign bits = free_map[g*GROUP +: GROUP];
    assign group_any[g] = |bits;

    always_comb begin
      seen = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        below[i] = seen;
        seen = seen | bits[i];
      end
      group_lowest[g] = bits & ~below;
      group_index[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (group_lowest[g][i]) begin
          group_index[g] = group_index[g] | 4'(i);
        end
      end
    end
  end

  logic [GROUPS-1:0]    groups_below;
  logic [GROUPS-1:0]    first_group;
  logic [SLOTS-1:0]     lowest;
  logic                 any_free;
  logic [SLOT_BITS-1:0] lowest_slot;

  logic groups_seen;

  always_comb begin
    groups_seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      groups_below[g] = groups_seen;
      groups_seen = groups_seen | group_any[g];
    end
    first_group = group_any & ~groups_below;
    any_free = |group_any;
    lowest_slot = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lowest[g*GROUP +: GROUP] = first_group[g] ? group_lowest[g] : '0;
      if (first_group[g]) begin
        lowest_slot = lowest_slot | {4'(g), group_index[g]};
      end
    end
  end

  // Publish while the spine holds fewer than four unused slots
  logic room;
  logic publish;

  assign room = (published != 3'(PUBLISHED_MAX)) | take_valid;
  assign publish = room & any_free;

  // Update the map and the published count
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] released;

  assign taken = room ? lowest : '0;
  assign released = release_valid ? (SLOTS'(1) << release_slot) : '0;

  logic any_free_before;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_map <= '1;
      published <= '0;
      free_valid <= 1'b0;
      free_slot <= '0;
      any_free_before <= 1'b1;
    end else begin
      free_map <= (free_map & ~taken) | released;
      published <= published + 3'(publish) - 3'(take_valid);
      free_valid <= publish;
      if (publish) begin
        free_slot <= lowest_slot;
      end
      any_free_before <= any_free;
    end
  end

  // Keep the clock for publishing from a registered free flag, because the
  // full search is too deep for the root clock gate's enable. A flag one
  // cycle old only adds a cycle of clock, and a slot released into an empty
  // map is published while the release itself holds the gate open.
  assign busy = (published != 3'(PUBLISHED_MAX) && any_free_before) | take_valid | free_valid;

  // Check the slot protocol
  slot_released_twice: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    release_valid |-> !free_map[release_slot]);

  slot_taken_unpublished: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    take_valid |-> (published != 3'd0) && !free_map[take_slot]);

endmodule
